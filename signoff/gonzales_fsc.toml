# Sign-off of the 1.125 GHz grade (889 ps).
include = ["signoff/gonzales_fsc.limits.toml", "signoff/gonzales_fsc_shared.toml"]
design = "design.json"

# The build folder can be changed with -D build=FOLDER, to judge a trial layout.
[vars]
build = "build/gonzales_fsc"

# A full layout from the RTL, so the netlist is its own synthesis.
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gonzales_fsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gonzales_fsc_shift.sdc"]

# POWER
# Release 1.1 gives back a tenth of the 56.8 mW of release 1.0 at TT on the workload run.
[[goal]]
figure = "power_mw"
max = 51.0
