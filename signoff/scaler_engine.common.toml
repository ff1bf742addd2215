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
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer that only the reset of its own domain clears"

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
reason = "asserted asynchronously and released through a reset synchronizer in each domain; each reset clears registers of its own domain only, and the clk_reg side sees the core reset only as the acknowledge that it clears, through that level's synchronizer (the own check reset_crossing holds the netlist to this)"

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
