# Checks of the channel partition that every layout and speed grade of it shares

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# The reset in shift: the top's synchronizer is bypassed by scan_mode, so the pin comes straight from the top's
# reset pin
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift the tester holds scan_mode high, so the top's reset pin reaches the partition's registers directly and is held inactive while the chains shift"

# Unread pins
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer or test mux of its own; the pin is kept so that every partition copy and its abstract carry the same test interface as the top"

# Power on the top's sustained workload, over its measurement window
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
