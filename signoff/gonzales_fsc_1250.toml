# Sign-off of the 1.25 GHz grade (800 ps).
include = ["signoff/gonzales_fsc_1250.limits.toml", "signoff/gonzales_fsc_shared.toml"]
design = "design.json"

# The build folder can be changed with -D build=FOLDER, to judge a trial layout.
[vars]
build = "build/gonzales_fsc_1250"

# A full layout from the RTL, so the netlist is its own synthesis.
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gonzales_fsc_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gonzales_fsc_shift.sdc"]

# POWER
# The workload run takes the grade's period; the bench defaults to 0.889 ns.
[power]
workload = "+test=workload +period_ns=0.8"

# The 1.125 GHz grade's goal of 51.0 mW at the same energy per combined sample:
# 51.0 x 1.25 / 1.125 = 56.7 mW.
[[goal]]
figure = "power_mw"
max = 56.7
