# Sign-off of the compact outline (release 1.4): the 1.125 GHz grade in an L 15% smaller.
include = ["signoff/gonzales_fsc_compact.limits.toml", "signoff/gonzales_fsc_shared.toml"]
design = "design.json"

# The build folder can be changed with -D build=FOLDER, to judge a trial layout.
[vars]
build = "build/gonzales_fsc_compact"

# A fresh implementation from the RTL, so the netlist is its own synthesis.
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
# The same power goal as the 1.125 GHz grade in the release outline.
[[goal]]
figure = "power_mw"
max = 51.0
