# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# MODE
# Shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set antenna_inputs [get_ports {ant0_* ant1_* ant2_* ant3_*}]
set_input_delay {*}$outside -max 320 $antenna_inputs
set_input_delay {*}$outside -min 0 $antenna_inputs

set_input_delay {*}$outside -max 490 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set stream_outputs [get_ports {out_tvalid out_tdata[*] out_tuser[*]}]
set_output_delay {*}$outside -max 445 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# The chains are idle in this mode. Their ports take the stream budgets, so nothing is left untimed.
set_input_delay {*}$outside -max 320 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
