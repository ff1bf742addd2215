# Release 1.2: the channel partition with the sof line-error change made in metal on release 1.1's routed
# database. It runs under the partition's own name, so that the top's levels check and the own checks find it.
include = "signoff/scaler_channel.base.toml"
name = "scaler_channel"
design = "build/eco/sof_line_error/scaler_channel.json"

[files]
synth = "build/eco/sof_line_error/scaler_channel/synth.v"
def = "build/scaler_channel/eco/sof_line_error/final.def"
gds = "build/scaler_channel/eco/sof_line_error/final.gds"

# Everything but the wiring of the change stays as release 1.1 placed and routed it. The start is the 1.1
# partition database as its DEF, since sign-off's reader does not take the router's database revision.
[frozen]
start = "build/scaler_channel/final.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare07_nor2_0", "spare07_nand2_0", "spare07_inv_0", "spare07_o21ai_0", "u_chan_input.line_error$_DFF_PN0_"]
reason = "eco/sof_line_error/change.txt takes the four spare gates of cluster spare07, whose pins move from the cluster's tie nets onto the change's nets, and moves the line-error register's D pin onto their output; every cell keeps its master and place"

# The change's own targets: no cell added, removed, resized or moved, and thirteen rerouted nets. The change file
# rewires twelve: its four new nets, the five signal nets that gain or lose a pin (_02606_, _02620_, _05114_,
# net5210 and the sof bit of the input register), and the three tie nets of cluster spare07 that lose inputs.
# The router moved the wiring of one neighbour as well (net3479), which the metal-only check lists.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13
