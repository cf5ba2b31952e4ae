# Speed grade 1.25 GHz of the same block: same outline, ports, memories and
# latency as the 1.125 GHz grade; only the functional clock is faster.
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"          # M8 and M9 belong to the chip's grid

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 1.5

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# NEIGHBOURS ABUT THE BLOCK
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# FUNCTIONAL PORTS
# The neighbours' delays are absolute, so they stay as at 1.125 GHz.
[[timing.port]]
name = "ant*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# SCAN SHIFT AT 100 MHZ
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# THROUGHPUT AND LATENCY
# The chip's time tags assume the latency of the 1.125 GHz grade, 20 cycles.
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

# OUTLINE
# The same L as the 1.125 GHz grade: 206.064 x 129.6 um, so 26,706 um2.
[[goal]]
figure = "die_area_um2"
max = 26710
