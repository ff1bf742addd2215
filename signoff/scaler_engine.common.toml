# Checks of the engine top that every layout and speed grade of it shares

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Register-port handshake between the two clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.request", "u_reg_crossing.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.held_write", "u_reg_crossing.held_address", "u_reg_crossing.held_wdata", "u_reg_crossing.held_rdata"]
reason = "held request and read data, stable while the synchronized request or acknowledge that qualifies them is high"

# Resets in shift: scan_mode takes the synchronizers out of the path
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the tester holds scan_mode high, so each reset pin reaches its registers directly and is held inactive while the chains shift"

# Resets from the pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

# Unread pins
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "accesses are 32 bits wide and the byte offset within a word is ignored, as the interface specification states"

# Port budgets in shift mode: the functional budgets stand, at the slower clock
[[timing.port]]
name = "vin*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "vout*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports, timed in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock and reset pins
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

# Power on the sustained workload's window. The chip's grid can only join the engine at its ring, since
# TopMetal2 is the highest layer, so each rail is fed where its TopMetal2 straps end on the ring's west and
# east sides (the floorplan document gives the ring and the 108 um strap pitch).
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["TopMetal2", 13.32, 65.58], ["TopMetal2", 13.32, 173.58], ["TopMetal2", 13.32, 281.58], ["TopMetal2", 13.32, 389.58],
  ["TopMetal2", 13.32, 497.58], ["TopMetal2", 13.32, 605.58], ["TopMetal2", 13.32, 713.58], ["TopMetal2", 13.32, 821.58],
  ["TopMetal2", 13.32, 929.58], ["TopMetal2", 13.32, 1037.58], ["TopMetal2", 13.32, 1145.58], ["TopMetal2", 13.32, 1253.58],
  ["TopMetal2", 13.32, 1361.58], ["TopMetal2", 13.32, 1469.58], ["TopMetal2", 13.32, 1577.58], ["TopMetal2", 13.32, 1685.58],
  ["TopMetal2", 4305.24, 65.58], ["TopMetal2", 4305.24, 173.58], ["TopMetal2", 4305.24, 281.58], ["TopMetal2", 4305.24, 389.58],
  ["TopMetal2", 4305.24, 497.58], ["TopMetal2", 4305.24, 605.58], ["TopMetal2", 4305.24, 713.58], ["TopMetal2", 4305.24, 821.58],
  ["TopMetal2", 4305.24, 929.58], ["TopMetal2", 4305.24, 1037.58], ["TopMetal2", 4305.24, 1145.58], ["TopMetal2", 4305.24, 1253.58],
  ["TopMetal2", 4305.24, 1361.58], ["TopMetal2", 4305.24, 1469.58], ["TopMetal2", 4305.24, 1577.58], ["TopMetal2", 4305.24, 1685.58]
]
sources.VSS = [
  ["TopMetal2", 29.32, 51.58], ["TopMetal2", 29.32, 159.58], ["TopMetal2", 29.32, 267.58], ["TopMetal2", 29.32, 375.58],
  ["TopMetal2", 29.32, 483.58], ["TopMetal2", 29.32, 591.58], ["TopMetal2", 29.32, 699.58], ["TopMetal2", 29.32, 807.58],
  ["TopMetal2", 29.32, 915.58], ["TopMetal2", 29.32, 1023.58], ["TopMetal2", 29.32, 1131.58], ["TopMetal2", 29.32, 1239.58],
  ["TopMetal2", 29.32, 1347.58], ["TopMetal2", 29.32, 1455.58], ["TopMetal2", 29.32, 1563.58], ["TopMetal2", 29.32, 1671.58],
  ["TopMetal2", 4289.24, 51.58], ["TopMetal2", 4289.24, 159.58], ["TopMetal2", 4289.24, 267.58], ["TopMetal2", 4289.24, 375.58],
  ["TopMetal2", 4289.24, 483.58], ["TopMetal2", 4289.24, 591.58], ["TopMetal2", 4289.24, 699.58], ["TopMetal2", 4289.24, 807.58],
  ["TopMetal2", 4289.24, 915.58], ["TopMetal2", 4289.24, 1023.58], ["TopMetal2", 4289.24, 1131.58], ["TopMetal2", 4289.24, 1239.58],
  ["TopMetal2", 4289.24, 1347.58], ["TopMetal2", 4289.24, 1455.58], ["TopMetal2", 4289.24, 1563.58], ["TopMetal2", 4289.24, 1671.58]
]
