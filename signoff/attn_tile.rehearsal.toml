include = "signoff/attn_tile.limits.toml"
name = "attn_tile-rehearsal"
design = "designs/attn_tile.json"

# The rehearsal of a metal-only fix (Design review, DR-25, DR-26 and DR-28):
# two spare inverters of one cluster are spliced into one net of the routed
# tile, which must keep its function, cells, fill and base layers. The fix is
# routed on M2 to M4 with every other net held, so V4 and above are held.
[files]
synth = "build/attn_tile/synth.v"
def = "build/eco/attn_tile/attn_tile.def"
gds = "build/eco/attn_tile/attn_tile.gds"

[frozen]
start = "build/attn_tile/final/attn_tile.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "logic"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the net that the patch splits, the two nets that it adds and the spares' tie
[[goal]]
figure = "nets_rerouted"
min = 4

[[mode]]
name = "func"
sdc = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.shift.sdc"]

# the tile's port budgets, derived in the Constraints chapter, section
# "Tile port budgets"; they count from the mean clock arrival at the registers
[[timing.port]]
name = ["bc_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["ul_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches four chains by place after global placement"
