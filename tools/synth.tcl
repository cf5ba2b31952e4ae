foreach name {RTL_FILES SDC_FUNC NETLIST STAGES_DIR REPORT_DIR THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first because the first library sets the units (ps, fF).
foreach flavour {LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_*.lib.gz]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# The RVT buffers are read only for the port driver that the constraints name.
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan cells come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* *_ASAP7_75t_R}

# DESIGN RULES
# Registers keep their names and polarity so the equivalence and sign-off checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# RTL
# TOP names the top module, gonzales_fsc unless a derivative's top is given.
set top gonzales_fsc
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
  set top $::env(TOP)
}
set parameters {}
if {[info exists ::env(LAGS)] && $::env(LAGS) ne ""} {
  set parameters [list -parameter LAGS=$::env(LAGS)]
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# BUILD
file mkdir $::env(REPORT_DIR)
synthesize -stages $::env(STAGES_DIR)
write_netlist $::env(NETLIST)

# REPORTS
report_results > $::env(REPORT_DIR)/synth_results.txt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.txt
report_estimate > $::env(REPORT_DIR)/synth_estimate.txt
report_checks -path_count 20 > $::env(REPORT_DIR)/synth_paths.txt
