source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {IN_DB REPORT CORNER SDC_FUNC SDC_SHIFT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(IN_DB)]} {
  error "database $::env(IN_DB) is missing"
}

# Setup is read at SS and hold at FF, one corner a session, because the port budgets
# count from that corner's own mean clock arrival. The SS session keeps its sections
# beside the report, and the FF session adds its own and writes the report.
set corner $::env(CORNER)
set checks {ss setup ff hold}
if {![dict exists $checks $corner]} {
  error "CORNER is $corner, expected one of [dict keys $checks]"
}
set check [dict get $checks $corner]
set delay [expr {$check eq "setup" ? "max" : "min"}]
set setup_rows [file rootname $::env(REPORT)]_setup.txt

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Once the clock tree is built, clk drives buffers alone and the constraints
# propagate the clock.
set ::clock_tree_built 1
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {![regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[[$pin getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}

# MODES
# The parasitics are read once both scenes exist, and the constraints after them, so
# that the port budgets count from the clock arrivals.
set mode_sdc(func) $::env(SDC_FUNC)
set mode_sdc(shift) $::env(SDC_SHIFT)
set scene(func) $corner
set scene(shift) shift_$corner
set_mode func
set_mode shift
define_scene $scene(shift) -mode shift -liberty [corner_libraries $corner]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  set_wire_values
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

foreach mode {func shift} {
  read_sdc -mode $mode $mode_sdc($mode)
}
foreach mode {func shift} {
  set_mode $mode
  set period($mode) [format %g [get_property [get_clocks clk] period]]
}
set_mode func

# UNITS
# The unit of an endpoint is the RTL module that holds its register, with the four
# lanes merged. The lanes' delay buffer is the derivative's module (delay_buffer in
# the settings). A clock gate counts to the module that instantiates it. The first
# pattern that matches the instance name wins, and the rest of the name is the local
# name that the stage rules read.
set unit_rules [string map [list @DELAY_BUFFER@ $delay_buffer] {
  {^g_lane\[\d\]\.u_input_port\.}                                         input_port
  {^g_lane\[\d\]\.u_delay_buffer\.u_sram\.}                               delay_sram
  {^g_lane\[\d\]\.u_delay_buffer\.}                                       @DELAY_BUFFER@
  {^g_lane\[\d\]\.u_delay_generator\.}                                    delay_generator
  {^g_lane\[\d\]\.u_farrow_filter\.}                                      farrow_filter
  {^g_lane\[\d\]\.u_phase_rotator\.}                                      phase_rotator
  {^u_combiner\.}                                                         combiner
  {^u_requantizer\.}                                                      requantizer
  {^u_lag_correlator\.rows\[\d+\]\.halves\[\d+\]\.cells\[\d+\]\.u_cell\.} lag_cell
  {^u_lag_correlator\.}                                                   lag_correlator
  {^u_lag_accumulator\.u_sram\.}                                          lag_sram
  {^u_lag_accumulator\.}                                                  lag_accumulator
  {^u_output_stage\.}                                                     output_stage
  {^u_status_generator\.}                                                 status_generator
  {^u_tracker\.u_multiplier\.}                                            tracker_multiplier
  {^u_tracker\.u_divider\.}                                               tracker_divider
  {^u_tracker\.u_cordic\.}                                                tracker_cordic
  {^u_tracker\.}                                                          tracker
  {^u_config_parser\.u_(?:early|late)_framer\.}                           config_framer
  {^u_config_parser\.}                                                    config_parser
  {^u_reset_tree\.}                                                       reset_tree
  {^(?=out_|scan_out)}                                                    ports
}]

# STAGES
# Stage k of a position is the register loaded k edges after the antenna port
# register took its sample. Per unit, the first rule whose pattern matches the local
# name gives the stage, and a captured index is added to it. Counters, settings and
# event bookkeeping, and the units outside the sample path, are other. An endpoint
# that no rule maps is listed and fails the report.
# The delay buffer's SRAM port registers take the writes too, but are counted at
# stage 4, the read address that the delay feeds. The dump registers of the
# correlator hold stage 20 of the dumped position and so count as other.
set stage_rules {
  input_port {
    {^sample_[iq]\[}                                  0
    {^g_config\.}                                     0
  }
  delay_buffer {
    {^pair\[}                                         1
    {^sram_write_data\[}                              2
    {^(?:sram_enable|sram_write|sram_address|write_empties)(?:\[|\$)}   4
    {^(?:read_tag|read_written)(?:\[|\$)}                 4
    {^first_(\d)\[}                                   0
    {^oldest_taken_delayed\[(\d)\]}                   4
    {^(?:fetch|fetch_tag|fetch_written)(?:\[|\$)}         5
    {^(?:slot_data|slot_tag|slot_valid)\[}            6
    {^g_slot\[\d\]\.u_slot_gate\.}                    6
    {^(?:word_[012]|odd|oldest_taken_7)(?:\[|\$)}         7
    {^(?:fraction|phase)_delayed\[(\d)\]}             0
    {^(?:taps|taps_blank|taps_fraction|taps_phase)(?:\[|\$)} 8
    {^(?:count|age)\[}                                other
  }
  delay_buffer_deep {
    {^(?:assembly|sram_write_data)\[}                1
    {^(?:g_assembly\[\d\]\.u_assembly_gate|u_write_gate)\.} 1
    {^(?:sram_enable|sram_write|sram_address|write_empties)(?:\[|\$)}   4
    {^(?:request|request_tag|request_bypass)(?:\[|\$)}    4
    {^first_(\d)\[}                                   0
    {^oldest_taken_delayed\[(\d)\]}                   4
    {^(?:fetch|fetch_tag|fetch_bypass)(?:\[|\$)}         5
    {^(?:slot_data|slot_tag|slot_valid)\[}            6
    {^g_slot\[\d\]\.u_slot_gate\.}                    6
    {^(?:word_[01]|offset|oldest_taken_7)(?:\[|\$)}      7
    {^(?:fraction|phase)_delayed\[(\d)\]}             0
    {^(?:taps|taps_blank|taps_fraction|taps_phase)(?:\[|\$)} 8
    {^(?:count|age)\[}                                other
  }
  delay_sram {
    {^u_macro$}                                       5
    {^u_gate\.}                                       5
  }
  delay_generator {
    {^(?:predicted|predicted_phase|rate|phase_step|xd|xp)\[} 2
    {^u_(?:delay|phase)_gate\.}                       2
    {^(?:delay|fraction|phase)\[}                     3
    {^(?:delay|phase)_committed}                      other
    {^discarded_(?:delay|phase)\$}                    other
  }
  farrow_filter {
    {^blank_delayed\[(\d)\]}                          9
    {^blank\$}                                        13
    {^mu_(\d+)\[}                                     0
    {^g_part\[\d\]\.(?:k3|k2_9|k1_9|b6_9)\[}          9
    {^g_part\[\d\]\.(?:v2|k1_10|b6_10)\[}             10
    {^g_part\[\d\]\.(?:v1|b6_11)\[}                   11
    {^g_part\[\d\]\.v0\[}                             12
    {^g_part\[\d\]\.y\[}                              13
  }
  phase_rotator {
    {^phase_(\d+)\[}                                  0
    {^(?:sine_near|sine_far|quadrant)\[}              12
    {^(?:cosine|sine_value)\[}                        13
    {^(?:i_cosine|q_sine|i_sine|q_cosine)\[}          14
    {^blank_14\$}                                     14
    {^(?:z_i|z_q)\[}                                  15
    {^blank\$}                                        15
  }
  combiner {
    {^(?:sum_i|sum_q|sample)\[}                       16
    {^blank\$}                                        16
  }
  requantizer {
    {^(?:lane_i|lane_q)\[}                            16
    {^level_(?:ant|ref)_[iq]\[}                       17
    {^level_blank\$}                                  17
    {^(?:antenna|reference)_threshold\[}              other
  }
  lag_correlator {
    {^phase\[}                                        16
    {^(?:dump_phase|group_phase|token|sweep_cell)(?:\[|\$)} 17
    {^(?:blank_count|restart)\[}                      18
    {^rows\[\d\]\.(?:antenna|reference)_delay\[}      18
    {^rows\[\d\]\.halves\[\d\]\.(?:antenna_copy\[|zero_copy\$|hold_copy\$)} 18
    {^(?:valid|cell)_stage(\d+)(?:\[|\$)}                 0
    {^rows\[\d\]\.halves\[\d\]\.group_(?:real|imag)\[} 19
    {^(?:dump_valid|dump_cell|dump_re|dump_im)(?:\[|\$)}  other
  }
  lag_cell {
    {^(?:real_sum|imag_sum)\[}                        19
    {^u_gate\.}                                       19
  }
  output_stage {
    {^(?:sample|blank)_(\d+)(?:\[|\$)}                    0
    {^(?:out_tvalid|out_tdata|out_tuser)(?:\[|\$)}        19
    {^fill\[}                                         other
  }
  lag_accumulator    {{.} other}
  lag_sram           {{.} other}
  status_generator   {{.} other}
  tracker            {{.} other}
  tracker_multiplier {{.} other}
  tracker_divider    {{.} other}
  tracker_cordic     {{.} other}
  config_parser      {{.} other}
  config_framer      {{.} other}
  reset_tree         {{.} other}
  ports              {{.} other}
}

set units {}
foreach {pattern unit} $unit_rules {
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
  }
}
set stages {}
for {set stage 0} {$stage <= 19} {incr stage} {
  lappend stages $stage
}
lappend stages other

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Instance of a pin, or the port name for a port.
proc owner {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return $pin_name
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

# Returns {unit stage} of an endpoint, unmapped where no rule applies. The rules read
# names in the block's own terms, so that they serve the derivative too.
proc classify {pin_name} {
  set name [core_name [owner $pin_name]]
  if {[dict exists $::classes $name]} {
    return [dict get $::classes $name]
  }
  set result {unmapped unmapped}
  foreach {pattern unit} $::unit_rules {
    if {[regexp -indices $pattern $name match]} {
      set local [string range $name [expr {[lindex $match 1] + 1}] end]
      foreach {rule stage} [dict get $::stage_rules $unit] {
        if {[regexp $rule $local -> index]} {
          if {$stage ne "other" && [info exists index] && $index ne ""} {
            set stage [expr {$stage + $index}]
          }
          set result [list $unit $stage]
          break
        }
      }
      if {[lindex $result 1] eq "unmapped"} {
        set result [list $unit unmapped]
      }
      break
    }
  }
  dict set ::classes $name $result
  return $result
}
set classes {}

# ENDPOINTS
# One path per endpoint at a scene, worst first, as {slack name path}.
set path_limit 1000000
proc endpoint_paths {mode delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $::scene($mode) \
    -group_path_count $::path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $::path_limit} {
    error "$mode: $::path_limit paths or more, raise path_limit"
  }
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] [plain [get_full_name [get_property $end endpoint]]] $end]
  }
  return [lsort -real -index 0 $rows]
}

# The timer's own sum of negative slacks must agree with the list, or endpoints are missing.
proc summary_row {mode delay rows} {
  set failing 0
  set tns 0.0
  foreach row $rows {
    set slack [lindex $row 0]
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
  set timer_tns [total_negative_slack -$delay -scene $::scene($mode)]
  if {abs($timer_tns - $tns) > 0.01 * max(1.0, abs($timer_tns))} {
    error "$mode: the endpoint paths sum to a TNS of $tns ps, the timer gives $timer_tns ps"
  }
  set worst [expr {[llength $rows] ? [lindex $rows 0 0] : 0.0}]
  return [format "%-6s %-6s %-6s %9d %8d %10.1f %10.1f %12.1f" $::check \
    [string toupper $::corner] $mode [llength $rows] $failing $worst [expr {min($worst, 0.0)}] $tns]
}

# Groups the endpoints by unit or by stage into {count failing worst paths}, with the
# five worst paths of each group. Unmapped endpoints are collected in ::unmapped.
proc group_rows {rows kind} {
  set groups {}
  foreach row $rows {
    lassign $row slack name end
    lassign [classify $name] unit stage
    set group [expr {$kind eq "unit" ? $unit : $stage}]
    if {$unit eq "unmapped" || $stage eq "unmapped"} {
      dict set ::unmapped $name [list $unit $stage]
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 0 $slack {}]
    }
    lassign [dict get $groups $group] count failing worst paths
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {[llength $paths] < 5} {
      lappend paths $end
    }
    dict set groups $group [list $count $failing $worst $paths]
  }
  return $groups
}
set unmapped {}

proc group_order {kind groups} {
  set order [expr {$kind eq "unit" ? $::units : $::stages}]
  foreach group [dict keys $groups] {
    if {[lsearch -exact $order $group] < 0} {
      lappend order $group
    }
  }
  return $order
}

# PATH COLUMNS
# The data path runs from the launching clock pin, or from the input delay, to the
# endpoint. An arc between two pins of one instance is a cell arc and every other a
# net arc. Levels are the instances between the start and the endpoint. The launch
# reference and the port delays are read from the timer's report of the path.
proc path_columns {end} {
  with_output_to_variable text [list sta::report_path_end $end]
  set reference ""
  set input_delay ""
  set output_delay ""
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*)$} $line -> increment time description]} {
      continue
    }
    if {[string match "input external delay*" $description]} {
      set reference $time
      set input_delay $increment
    } elseif {$reference eq "" && [string match "clock network delay*" $description]} {
      set reference $time
    } elseif {[string match "output external delay*" $description]} {
      set output_delay [expr {0.0 - $increment}]
    }
  }
  if {$reference eq ""} {
    error "no launch clock or input delay in the report of the path to [get_full_name [get_property $end endpoint]]"
  }

  set pins {}
  set arrivals {}
  foreach point [get_property $end points] {
    lappend pins [plain [get_full_name [get_property $point pin]]]
    lappend arrivals [get_property $point arrival]
  }
  set owners [lmap pin $pins {expr {[string first / $pin] < 0 ? "" : [owner $pin]}}]

  set cell [expr {[lindex $arrivals 0] - $reference}]
  set wire 0.0
  set levels 0
  set previous [lindex $owners 0]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set step [expr {[lindex $arrivals $index] - [lindex $arrivals $index-1]}]
    set this [lindex $owners $index]
    if {$this ne "" && $this eq [lindex $owners $index-1]} {
      set cell [expr {$cell + $step}]
    } else {
      set wire [expr {$wire + $step}]
    }
    if {$index < [llength $pins] - 1 && $this ne $previous} {
      incr levels
    }
    set previous $this
  }

  set start [lindex $pins 0]
  if {[lindex $owners 0] ne ""} {
    set start [lindex $owners 0]
  }
  return [dict create slack [get_property $end slack] levels $levels cell $cell wire $wire \
    start $start end [lindex $pins end] input_delay $input_delay output_delay $output_delay]
}

proc path_line {end {indent 4}} {
  set columns [path_columns $end]
  return [format "%s%9.1f %6d %8.1f %7.1f  %s -> %s" [string repeat " " $indent] \
    {*}[lmap key {slack levels cell wire start end} {dict get $columns $key}]]
}

set path_heading [format "    %9s %6s %8s %7s  %s" slack levels cell wire "start -> end"]

proc group_table {kind groups} {
  set lines [list [format "%-20s %9s %8s %10s" $kind endpoints failing worst]]
  foreach group [group_order $kind $groups] {
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] count failing worst
      lappend lines [format "%-20s %9d %8d %10.1f" $group $count $failing $worst]
    } else {
      lappend lines [format "%-20s %9d %8d %10s" $group 0 0 -]
    }
  }
  return $lines
}

proc group_paths {kind groups} {
  set lines {}
  foreach group [group_order $kind $groups] {
    if {![dict exists $groups $group]} {
      continue
    }
    lassign [dict get $groups $group] count failing worst paths
    lappend lines "" [format "%s %s: %d endpoints, %d failing, worst %.1f ps" $kind $group $count $failing $worst]
    lappend lines $::path_heading
    foreach end $paths {
      lappend lines [path_line $end]
    }
  }
  return $lines
}

# Worst path of a set at a scene, or empty if nothing is timed there.
proc worst_path {mode args} {
  set ends [find_timing_paths -path_delay $::delay -scenes $::scene($mode) \
    -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# PORTS
# Groups of ports by name pattern, with the direction that is timed.
set port_groups {
  ant*_*    input
  rst_n     input
  scan_in*  input
  out_*     output
  scan_out* output
}

proc port_lines {mode} {
  set lines {}
  foreach {pattern direction} $::port_groups {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    if {$direction eq "input"} {
      set end [worst_path $mode -from $ports]
    } else {
      set end [worst_path $mode -to $ports]
    }
    if {$end eq ""} {
      lappend lines [format "%-10s %-6s %-6s %7s  no timed path" $pattern $::check $mode -]
      continue
    }
    set columns [path_columns $end]
    set port_delay [dict get $columns ${direction}_delay]
    if {$port_delay eq ""} {
      error "ports $pattern: the path report gives no $direction delay"
    }
    lappend lines [format "%-10s %-6s %-6s %7.1f %s" $pattern $::check $mode $port_delay [path_line $end 0]]
  }
  return $lines
}
set port_heading [format "%-10s %-6s %-6s %7s %9s %6s %8s %7s  %s" ports check mode delay slack levels cell wire "start -> end"]

# SRAM
# Endpoints into the delay SRAMs and the lag-sum SRAM, found by name, split by pin, and
# the paths out of their read data.
set sram_kinds [list "delay SRAMs" $delay_sram_pattern "lag-sum SRAM" $lag_sram_pattern]
set sram_pins {
  {write data}          {^wd_in}
  {address and control} {^(addr_in|ce_in|we_in)}
}

proc sram_lines {rows} {
  set lines {}
  foreach {kind pattern} $::sram_kinds {
    set macros {}
    set sources {}
    set masters {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp $pattern [core_name [$inst getName]]]} {
        lappend macros [plain [$inst getName]]
        lappend sources [sta::db_inst_to_sta $inst]
        lappend masters [[$inst getMaster] getName]
      }
    }
    if {[llength $macros] == 0} {
      error "no $kind macro matches $pattern"
    }
    set kind "$kind ([join [lsort -unique $masters] ,])"
    foreach {label pin_pattern} $::sram_pins {
      set count 0
      set failing 0
      set worst ""
      foreach row $rows {
        lassign $row slack name end
        set slash [string last / $name]
        if {$slash < 0 || [lsearch -exact $macros [string range $name 0 $slash-1]] < 0} {
          continue
        }
        if {![regexp $pin_pattern [string range $name $slash+1 end]]} {
          continue
        }
        incr count
        if {$slack < 0} {
          incr failing
        }
        if {$worst eq ""} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        error "$kind: no timed endpoint on its $label pins"
      }
      lappend lines [format "%-32s into, %-20s %5d endpoints, %d failing" $kind $label $count $failing]
      lappend lines [path_line $worst]
    }
    set ends [find_timing_paths -path_delay $::delay -scenes $::scene(func) \
      -from $sources -group_path_count $::path_limit -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "$kind: no timed path from its read data"
    }
    set failing 0
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < 0} {
        incr failing
      }
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    lappend lines [format "%-32s out of, %-18s %5d endpoints, %d failing" $kind "read data" [llength $ends] $failing]
    lappend lines [path_line $worst]
  }
  return $lines
}

# SESSION
set sections {}
set summary {}
set rows(func) [endpoint_paths func $delay]
set rows(shift) [endpoint_paths shift $delay]
foreach mode {func shift} {
  lappend summary [summary_row $mode $delay $rows($mode)]
}
dict set sections summary $summary

if {$check eq "setup"} {
  set by_unit [group_rows $rows(func) unit]
  set by_stage [group_rows $rows(func) stage]
  dict set sections unit_table [group_table unit $by_unit]
  dict set sections stage_table [group_table stage $by_stage]
  dict set sections unit_paths [group_paths unit $by_unit]
  dict set sections stage_paths [group_paths stage $by_stage]
  dict set sections sram [sram_lines $rows(func)]
  dict set sections ports [port_lines func]
  dict set sections unmapped $unmapped

  file mkdir [file dirname $setup_rows]
  set handle [open $setup_rows w]
  puts $handle [list [list $::env(IN_DB) $parasitics] $sections]
  close $handle
  puts "setup at $corner of [llength $rows(func)] func endpoints written to $setup_rows"
  if {[dict size $unmapped] > 0} {
    puts "[dict size $unmapped] endpoints map to no unit or stage"
  }
  exit
}

# HOLD BY UNIT
array set hold_groups {}
foreach mode {func shift} {
  set hold_groups($mode) [group_rows $rows($mode) unit]
}
set hold_lines [list [format "%-20s %9s %8s %10s   %9s %8s %10s" unit "func ends" failing worst "shift ends" failing worst]]
foreach unit [group_order unit [dict merge $hold_groups(func) $hold_groups(shift)]] {
  set line [format "%-20s" $unit]
  foreach mode {func shift} {
    if {[dict exists $hold_groups($mode) $unit]} {
      lassign [dict get $hold_groups($mode) $unit] count failing worst
      append line [format " %9d %8d %10.1f  " $count $failing $worst]
    } else {
      append line [format " %9d %8d %10s  " 0 0 -]
    }
  }
  lappend hold_lines [string trimright $line]
}
set hold_ports [port_lines func]

# REPORT
if {![file exists $setup_rows]} {
  error "$setup_rows is missing, the SS session writes it"
}
set handle [open $setup_rows]
lassign [read $handle] setup_source setup
close $handle
if {$setup_source ne [list $::env(IN_DB) $parasitics]} {
  error "$setup_rows comes from $setup_source, not from this database and parasitics"
}
set unmapped [dict merge [dict get $setup unmapped] $unmapped]

set lines {}
lappend lines "Timing paths of $::env(IN_DB), parasitics $parasitics"
lappend lines "Constraints [file tail $mode_sdc(func)] (clk at $period(func) ps) and [file tail $mode_sdc(shift)] (clk at $period(shift) ps)"
lappend lines "Clock [expr {$::clock_tree_built ? "propagated through the built tree" : "ideal, no tree built yet"}]"
lappend lines ""
lappend lines "SUMMARY"
lappend lines [format "%-6s %-6s %-6s %9s %8s %10s %10s %12s" check corner mode endpoints failing worst WNS TNS]
lappend lines {*}[dict get $setup summary] {*}$summary
lappend lines ""
lappend lines "Endpoints that no rule maps to a unit and stage: [dict size $unmapped]"
dict for {name class} $unmapped {
  lappend lines "  $name (unit [lindex $class 0], stage [lindex $class 1])"
}
lappend lines ""
lappend lines "SETUP AT SS BY UNIT, FUNC MODE"
lappend lines {*}[dict get $setup unit_table]
lappend lines ""
lappend lines "SETUP AT SS BY STAGE, FUNC MODE"
lappend lines {*}[dict get $setup stage_table]
lappend lines ""
lappend lines "SRAM PATHS, SETUP AT SS, FUNC MODE"
lappend lines $path_heading
lappend lines {*}[dict get $setup sram]
lappend lines ""
lappend lines "PORT PATHS, SETUP AT SS AND HOLD AT FF, FUNC MODE"
lappend lines $port_heading
lappend lines {*}[dict get $setup ports] {*}$hold_ports
lappend lines ""
lappend lines "HOLD AT FF BY UNIT"
lappend lines {*}$hold_lines
lappend lines ""
lappend lines "WORST SETUP PATHS AT SS BY UNIT, FUNC MODE"
lappend lines {*}[dict get $setup unit_paths]
lappend lines ""
lappend lines "WORST SETUP PATHS AT SS BY STAGE, FUNC MODE"
lappend lines {*}[dict get $setup stage_paths]
lappend lines ""
lappend lines "Times are in ps. An endpoint is a timed pin (D, SI, SE, a clock gate's ENA, a macro pin or an"
lappend lines "output port), counted with its worst path. Levels are the cells between the launching register"
lappend lines "or port and the endpoint, buffers and inverters included. Cell and wire split the data path"
lappend lines "from the launching clock pin, or from the input delay, between cell arcs (clock to output"
lappend lines "included) and net arcs. The port delay is the input or output delay of the path."

file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[dict size $unmapped] > 0} {
  error "[dict size $unmapped] endpoints map to no unit or stage, listed in $::env(REPORT)"
}
