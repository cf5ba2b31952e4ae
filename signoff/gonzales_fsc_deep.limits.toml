# Long-baseline derivative of the 1.125 GHz block: the delay buffers in one 256x64
# SRAM per antenna, four samples a word, for up to 1,000 samples of residual delay.
# The same clock, ports, port delays, outline and latency as release 1.3.1's
# 1.125 GHz grade, so it drops into the same place in the chip.
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"          # M8 and M9 belong to the chip's grid

[power]
macro_mw.fakeram_256x64 = 1.5       # all five SRAMs

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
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
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# The chip's time tags assume the latency of the released block, 20 cycles.
[[goal]]
figure = "bench_latency_cycles"
max = 20

# OUTLINE
# The released L: 206.064 x 129.6 um, so 26,706 um2.
[[goal]]
figure = "die_area_um2"
max = 26710

# DELAY REACH
# The largest programmed delay, in samples, that the bench shows at the output
# exactly that many positions later than at zero delay, on every antenna.
[[goal]]
figure = "bench_delay_reach_samples"
min = 1000
