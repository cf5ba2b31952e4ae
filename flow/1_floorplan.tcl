source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints "" 1_floorplan

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# SYNTHESIZED AREA
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is the box W x H less its northeast quarter, so it covers 0.75 W H.
# W and H are fixed in settings.tcl. H is an even number of rows and W an even number
# of sites, so that the notch edges fall on row and site edges.
set row_height 0.270
set site_width 0.054
foreach {size step} [list $core_height [expr {2 * $row_height}] $core_width [expr {2 * $site_width}]] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "core size $size is not a multiple of $step"
  }
}
set notch_x [expr {$core_width * $notch_share}]
set notch_y [expr {$core_height * $notch_share}]

set x0 $die_margin
set y0 $die_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xn [expr {$x0 + $notch_x}]
set yn [expr {$y0 + $notch_y}]
set die_x1 [expr {$x1 + $die_margin}]
set die_y1 [expr {$y1 + $die_margin}]
set die_xn [expr {$xn + $die_margin}]
set die_yn [expr {$yn + $die_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 0 $die_x1 $die_yn $die_xn $die_yn $die_xn $die_y1 0 $die_y1] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
source $platform/openRoad/make_tracks.tcl
set_wire_values

set core_l_area [expr {$core_width * $core_height * (1 - $notch_share * $notch_share)}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, L %.1f um2, utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height $core_l_area \
  [expr {100 * ($cell_area + $sram_area) / $core_l_area}]]

# MACROS
# Delay SRAMs stand in a row along the south edge, antenna 0 westmost, mirrored so
# that their pins face east into their own channel. The row takes its share of W.
# The SRAMs are told apart by name, since the derivative's are all of one master.
set delay_srams {}
set lag_srams {}
set other_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [core_name [$inst getName]]
  if {[regexp $delay_sram_pattern $name]} {
    lappend delay_srams $inst
  } elseif {[regexp $lag_sram_pattern $name]} {
    lappend lag_srams $inst
  } else {
    lappend other_macros [$inst getName]
  }
}
if {[llength $delay_srams] != 4 || [llength $lag_srams] != 1 || [llength $other_macros] != 0} {
  error "expected four delay SRAMs, one lag-sum SRAM and no other macro, found [llength $delay_srams],\
    [llength $lag_srams] and [llength $other_macros] $other_macros"
}

proc lane_of {inst} {
  if {![regexp $::delay_sram_pattern [core_name [$inst getName]] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  return $lane
}
set delay_srams [lsort -command {apply {{a b} {expr {[lane_of $a] - [lane_of $b]}}}} $delay_srams]

set delay_masters [lsort -unique [lmap inst $delay_srams {[$inst getMaster] getName}]]
if {[llength $delay_masters] != 1} {
  error "the delay SRAMs are of several masters: $delay_masters"
}
set sram_width [expr {double([[[lindex $delay_srams 0] getMaster] getWidth]) / $dbu}]
set delay_row_width [expr {[lindex $region(delay_row) 1] * $core_width}]
set channel [snap [expr {$delay_row_width / 4 - $sram_width}] $site_width]
if {$channel < 2 * $macro_halo} {
  error "delay-buffer channel of $channel um leaves no rows beside the SRAM halos"
}
puts [format "delay SRAM channel %.3f um" $channel]

foreach inst $delay_srams {
  set x [expr {$x0 + [lane_of $inst] * ($sram_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation MY
}

# The lag-sum SRAM sits in the correlator arm at the inside corner of the notch,
# with its pins to the west where the lag cells are.
set lag_sram [lindex $lag_srams 0]
set lag_width [expr {double([[$lag_sram getMaster] getWidth]) / $dbu}]
set lag_x [snap [expr {$xn - $lag_sram_east_gap - $lag_width}] $site_width]
set lag_y [snap [expr {$yn + $lag_sram_north_gap}] $row_height]
place_macro -macro_name [$lag_sram getName] -location [list $lag_x $lag_y] -orientation R0

set notch [odb::Rect [to_dbu $xn] [to_dbu $yn] [to_dbu $x1] [to_dbu $y1]]
set core [odb::Rect [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
set placed {}
foreach inst [concat $delay_srams $lag_srams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set rect [$box getBox]
  if {![$core contains $rect] || [$notch overlaps $rect]} {
    error "[$inst getName] leaves the L-shaped core"
  }
  foreach other $placed {
    if {[[[$other getBBox] getBox] overlaps $rect]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# PINS
# Spreads ports evenly over one stretch of an edge, on the layer's tracks, in list order.
proc place_pin_row {ports layer edge from to} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_x1 $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Antenna inputs on the west edge above the delay SRAMs, antenna 0 northmost,
# next to the configuration parser at the foot of the correlator arm.
set antenna_ports {}
foreach antenna {0 1 2 3} {
  lappend antenna_ports ant${antenna}_tvalid {*}[bus_bits ant${antenna}_tuser 2] {*}[bus_bits ant${antenna}_tdata 16]
}
set sram_height [expr {double([[[lindex $delay_srams 0] getMaster] getHeight]) / $dbu}]
set west_low [expr {$y0 + $sram_height + 2 * $macro_halo}]
set west_high [expr {$yn - 2 * $macro_halo}]
place_pin_row $antenna_ports $pin_layer_horizontal west $west_high $west_low

# Outputs on the east edge below the notch, over the middle of the strip.
set output_ports [concat out_tvalid [bus_bits out_tuser 2] [bus_bits out_tdata 24]]
set east_margin [expr {0.2 * $notch_y}]
place_pin_row $output_ports $pin_layer_horizontal east [expr {$yn - $east_margin}] [expr {$y0 + $east_margin}]

# Clock, reset and scan enable near the foot of the clock root. The chains are cut
# by x in the same order, so each has its input and output together under it.
set clock_x [expr {$x0 + $clock_pin_share * $core_width}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$clock_x + 1.5}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$clock_x - 1.5}] 0] -force_to_die_boundary
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set x [expr {$x0 + ($chain + 0.5) * $core_width / $scan_chain_count}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
# The flow has no working scan insertion for this kit, so each DFFHQN becomes the
# SDFH of the same drive and flavour. SE joins scan_en, and SI waits on the same
# net until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {[string match DFFHQx4* $old_name]} {
    error "[$inst getName] is a DFFHQx4, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_name -> drive flavour]} {
    continue
  }
  set new_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$new_master eq "NULL"} {
    error "no scan twin for $old_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT_DB)
