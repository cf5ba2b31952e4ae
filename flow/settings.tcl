# PATHS
proc env_default {name value} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}

env_default BUILD_DIR build/gonzales_fsc
env_default NETLIST $::env(BUILD_DIR)/synth.v
env_default SDC_FUNC constraints/gonzales_fsc_func.sdc
env_default SDC_SHIFT constraints/gonzales_fsc_shift.sdc
file mkdir $::env(BUILD_DIR)

# Each stage reads the checkpoint of the one before unless IN_DB and OUT_DB say otherwise.
proc stage_checkpoints {previous current} {
  if {$previous ne ""} {
    env_default IN_DB $::env(BUILD_DIR)/$previous.odb
    if {![file exists $::env(IN_DB)]} {
      error "checkpoint $::env(IN_DB) is missing"
    }
  }
  env_default OUT_DB $::env(BUILD_DIR)/$current.odb
  set ::report_dir $::env(BUILD_DIR)/reports
  file mkdir $::report_dir
}

if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
  error "FLOW_HOME must point at a flow installation that holds platforms/asap7"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set thread_count 4

# GRADE
# One flow serves both speed grades of the block. The period stands in each grade's
# functional constraints (constraints/gonzales_fsc_func.sdc for 1125 and its generated
# copy constraints/gonzales_fsc_1250_func.sdc for 1250). Everything else that differs
# by grade is set here, with its reason; every other setting is shared.
env_default GRADE 1125
# The timing views' library names carry the grade, because the cell is gonzales_fsc in
# both and a chip must be able to tell which grade's figures it read.
switch -- $::env(GRADE) {
  1125 {
    set grade_name "1.125 GHz"
    set grade_library gonzales_fsc
  }
  1250 {
    set grade_name "1.25 GHz"
    set grade_library gonzales_fsc_1250
  }
  default {
    error "unknown GRADE $::env(GRADE), expected 1125 or 1250"
  }
}

# LIBRARIES
# LVT is the main flavour and SLVT is allowed up to a quarter of the cells. RVT is
# barred from every repair. The ECO stage moves flops with ample slack one Vt step
# up for power, and the RVT buffers are read for the port driver of the constraints.
set flavours {L SL R}
set corners {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF
set macro_masters {fakeram7_256x32 fakeram_256x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform/lef/$master.lef
}

proc corner_libraries {corner} {
  set tag $::corner_tag($corner)
  set files {}
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  lappend files {*}[glob $::lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz]
  lappend files $::lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  foreach master $::macro_masters {
    lappend files $::lib_dir/$master.lib
  }
  return $files
}

proc read_libraries {} {
  set_thread_count $::thread_count
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# Loads a checkpoint with its constraints and wire values.
proc load_checkpoint {} {
  read_libraries
  read_db $::env(IN_DB)
  read_sdc $::env(SDC_FUNC)
  set_dont_use $::dont_use
  set_wire_values
}

# WIRES
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set global_route_adjustment 0.25

# The platform estimates clock wires at the average of all layers. The tree is
# routed on M5 and above, whose resistance is well under half of that.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::global_route_adjustment
}

# OUTLINE
# One flow serves two outlines of the same block, and OUTLINE chooses one. Only the
# core box differs: the notch, the SRAM row and its channels, the lag-sum SRAM, the pin
# rows, the power grid, the spare groups and the regions all follow from it by query.
# The width is an even number of sites and the height an even number of rows, so that
# the notch edges fall on site and row edges; the aspect ratio is 1.6 in both.
#   release  the L of releases 1.0 to 1.3.1: the core box that 53% utilization of
#            release 1.0's netlist gave, kept fixed since so that the outline does not
#            follow the netlist. Die 206.064 x 129.6 um, 26,706 um2.
#   compact  the L of release 1.4, 85% of the release L's bounding box: 217 rows, the
#            most whose die with its margins and 1.6 times the width stays within
#            22,700 um2. Die 189.648 x 119.34 um, 22,632.6 um2.
# The floorplan stage prints the utilization that the current netlist gives in it.
set outline_table {
  release {core_width 203.904 core_height 127.44}
  compact {core_width 187.488 core_height 117.18}
}
env_default OUTLINE release
if {![dict exists $outline_table $::env(OUTLINE)]} {
  error "unknown OUTLINE $::env(OUTLINE), expected one of [dict keys $outline_table]"
}
set outline_name $::env(OUTLINE)
set core_width [dict get $outline_table $outline_name core_width]
set core_height [dict get $outline_table $outline_name core_height]
# The compact outline's views are told apart by their library name too.
if {$outline_name ne "release"} {
  append grade_library _$outline_name
}

# DERIVATIVE
# One flow serves the block and its long-baseline derivative (specification, Long-baseline
# derivative), and DERIVATIVE chooses one. The derivative's top wraps the block as u_core
# and names its lane loop g_deep_lane, and its delay SRAMs are fakeram_256x64 like the
# lag-sum SRAM, each behind a clock gate in its sram_256x64 wrapper. So the scripts find
# SRAMs and units by instance name, read in the block's own terms by core_name below,
# never by master. Each entry gives:
#   top              the top module, whose name the views and their libraries take
#   core_prefix      the block's instance path in the top, with its trailing dot
#   lane_scope       the name of the lane loop
#   delay_buffer     the module of the lanes' delay buffers, whose registers the path
#                    report maps to stages
#   delay_sram_gated 1 where the delay SRAMs sit behind clock gates of their own
#   delay_row_share  the share of W that the delay-buffer row takes, SRAMs and channels.
#                    The release's 0.29 W gives channels of 6.426 um beside SRAMs of
#                    8.36 um; the derivative's 0.454 W gives the same channels beside
#                    SRAMs of 16.72 um.
# The derivative is the 1.125 GHz grade in the release L alone.
set derivative_table {
  release {top gonzales_fsc      core_prefix {}      lane_scope g_lane      delay_buffer delay_buffer      delay_sram_gated 0 delay_row_share 0.29}
  deep    {top gonzales_fsc_deep core_prefix u_core. lane_scope g_deep_lane delay_buffer delay_buffer_deep delay_sram_gated 1 delay_row_share 0.454}
}
env_default DERIVATIVE release
if {![dict exists $derivative_table $::env(DERIVATIVE)]} {
  error "unknown DERIVATIVE $::env(DERIVATIVE), expected one of [dict keys $derivative_table]"
}
set derivative_name $::env(DERIVATIVE)
foreach {key value} [dict get $derivative_table $derivative_name] {
  set ::$key $value
}
set design $top
if {$derivative_name ne "release"} {
  if {$::env(GRADE) ne "1125" || $outline_name ne "release"} {
    error "DERIVATIVE $derivative_name is the 1.125 GHz grade in the release L, not GRADE $::env(GRADE) OUTLINE $outline_name"
  }
  set grade_library $design
}

# An instance name in the block's own terms: without escapes and the block's path in the
# top, and with the lane loop named g_lane. Cells that the flow adds at the top (buffers,
# spares) keep their names.
proc core_name {name} {
  set name [string map {\\ {}} $name]
  if {$::core_prefix ne ""} {
    if {[string first $::core_prefix $name] != 0} {
      return $name
    }
    set name [string range $name [string length $::core_prefix] end]
  }
  if {[string first "$::lane_scope\[" $name] == 0} {
    set name g_lane[string range $name [string length $::lane_scope] end]
  }
  return $name
}

# The SRAMs by their names in the block's own terms, the delay SRAMs with their lane.
set delay_sram_pattern {^g_lane\[(\d+)\]\.u_delay_buffer\.u_sram\.u_macro$}
set lag_sram_pattern {^u_lag_accumulator\.u_sram\.u_macro$}

# FLOORPLAN
set site asap7sc7p5t
set notch_share 0.5                ;# the notch is the northeast W/2 x H/2
set die_margin 1.08                ;# core to die edge, four rows
set macro_halo 1.08                ;# rows are cut this far from each SRAM
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Regions as shares of the core box: x0 x1 y0 y1. The delay-buffer row ends, and the
# lanes begin, at the derivative's delay_row_share.
set region(delay_row) [list 0.00 $delay_row_share 0.00 0.50]
set region(lanes) [list $delay_row_share 0.77 0.00 0.50]
set region(output_end) {0.77 1.00 0.00 0.50}
set region(correlator) {0.00 0.50 0.50 1.00}

# Lag-sum SRAM from the inside corner of the notch, in microns.
set lag_sram_east_gap 2.0
set lag_sram_north_gap 2.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_share 0.42

# POWER GRID
set supply_pin_layer M7

# PLACEMENT
set place_density uniform
set slvt_limit 25.0

# SCAN
set scan_chain_count 8
set scan_flop_prefix SDFH

# SPARE CELLS
# Every unit has a spare group within this Manhattan distance of its register centre.
set spare_reach 50
