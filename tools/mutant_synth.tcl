foreach name {TOP FILES BLACKBOXES NETLIST STAGES_DIR THREADS} {
  if {![info exists ::env($name)]} {
    error "mutant_synth.tcl: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# LIBRARIES
foreach flavour {LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_*.lib.gz]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
# A macro that the files give as a model is not read as a Liberty cell, and its array is
# built from registers.
set modelled [expr {[info exists ::env(MODELLED_MACROS)] ? $::env(MODELLED_MACROS) : {}}]
foreach macro {fakeram7_256x32 fakeram_256x64} {
  if {$macro ni $modelled} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
if {[llength $modelled] > 0} {
  set_memory_limit 16384
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*}

# DESIGN RULES
# Registers pair by name with the RTL, so the unreset ones start alike in both designs.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
set parameters {}
if {[info exists ::env(LAGS)] && $::env(LAGS) ne ""} {
  set parameters [list -parameter LAGS=$::env(LAGS)]
}
read_rtl -top $::env(TOP) {*}$parameters {*}$blackboxes {*}$::env(FILES)
link_design $::env(TOP)

# BUILD
synthesize -stages $::env(STAGES_DIR)
write_netlist $::env(NETLIST)
