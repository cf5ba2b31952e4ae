# Sign-off settings shared by both speed grades: the scan and shift port budgets,
# the memories, the inserted scan ports and the netlist allowances. Each grade's
# configuration includes this file beside its own limits.

# FUNCTIONAL SCAN PORTS
# The chains are idle in func, and their ports take the stream budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]

# SHIFT PORT BUDGETS
# Every port gets 4 ns of the 10 ns shift period, not only the scan ports.
[[timing.port]]
name = "ant*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# MEMORIES
# The kit's models OR each write into the old word, so the testbench's own models stand in.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after the floorplan and stitched after global placement"

# NETLIST STRUCTURE
# The configuration bit of TUSER is read on ant0 only, as the interface states.
[[allow]]
what = "unread_input"
names = ["ant1_tuser[1]", "ant2_tuser[1]", "ant3_tuser[1]"]
reason = "the configuration bit of TUSER is defined on ant0 only and is ignored on the other antennas"
