# Sign-off of the long-baseline derivative: the 1.125 GHz block with a delay buffer of
# 1,024 samples per antenna, in the release L, with the clock, ports, port delays, modes
# and latency of release 1.3.1's 1.125 GHz grade.
include = ["signoff/gonzales_fsc_deep.limits.toml", "signoff/gonzales_fsc_shared.toml"]
design = "designs/gonzales_fsc_deep.json"

# The build folder can be changed with -D build=FOLDER, to judge a trial layout.
[vars]
build = "build/gonzales_fsc_deep"

# A fresh implementation from the RTL, so the netlist is its own synthesis.
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
# The constraints of the 1.125 GHz grade serve as they are: they name ports and
# library cells only, and the derivative has the same ports and clock.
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
