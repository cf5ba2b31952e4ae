# Sign-off of the 1.125 GHz grade (889 ps).
include = ["signoff/gonzales_fsc.limits.toml", "signoff/gonzales_fsc_shared.toml", "signoff/gonzales_fsc_frozen_except.toml"]
design = "design.json"

# The build folder can be changed with -D build=FOLDER, to judge a trial layout.
[vars]
build = "build/gonzales_fsc"

# The netlist of the change is the base's synthesized netlist with the patch spliced in,
# which make equiv_eco proves against the RTL. A fresh synthesis of the RTL laid out the
# farrow filters' arithmetic anew, and the equivalence check left it undecided.
[files]
synth = "$build/synth_eco.v"
def = "$build/final.def"
gds = "$build/final.gds"

# METAL-ONLY CHANGE
# Release 1.3.1 is wired on the spare cells of the routed release 1.3 layout, which make
# base rebuilds from a git archive of that release. M1 belongs to the cells and is
# frozen on every net that the patch leaves alone. The nets that the patch changes take
# new and lose old VIA12s on the cells' M1 pins, and are excepted by name from
# signoff/gonzales_fsc_frozen_except.toml, which make frozen_except generates from the
# patch, its spare map and the base layout. The few patch nets whose M1 items stay as
# routed, where the router reaches a pin on M2 or lands a new VIA12 on a tie's old one,
# are left out of the list from runs/frozen_m1_kept.csv, since the check fails an
# excepted name that carries no change. make check_mask compares the merged M1 and V0
# layers with the base's.
[frozen]
start = "build/base_1_3/build/gonzales_fsc/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]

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
