include = "signoff/sanderling_attn.limits.toml"
name = "sanderling_attn-rehearsal"
design = "designs/sanderling_attn.json"
patience = 4

# The rehearsal of a metal-only fix (Design review, DR-25, DR-26 and DR-28):
# two spare inverters of one cluster are spliced into one net of the routed
# top, which must keep its function, cells, fill and base layers. The tiles
# are the base's. Since release 1.5 the top's ECO stage runs the pass error
# flag, so this rehearsal runs outside make signoff, by make
# signoff-rehearsal-top with ECO_TOP_PATCH=eco/sanderling_attn.rehearsal.tcl
# and ECO_TOP_LAYERS=M2-M4 on the command line, which replaces the flag's
# ECO in the build folder.
[files]
synth = "build/sanderling_attn/synth.v"
def = "build/eco/sanderling_attn/sanderling_attn.def"
gds = "build/eco/sanderling_attn/sanderling_attn.gds"

[frozen]
start = "build/sanderling_attn/route.def"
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
sdc = ["constraints/sanderling_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanderling_attn.shift.sdc"]

# the routed tile's views
[vars]
tile_views = "build/attn_tile/views"

[[macro]]
name = "attn_tile"
lef = "$tile_views/attn_tile.lef"
gds = "build/attn_tile/final/attn_tile.gds"
lib = { slow = "$tile_views/attn_tile_ss.lib", typical = "$tile_views/attn_tile_tt.lib", fast = "$tile_views/attn_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement and thread every tile's scan inputs, which the tile reads only while scan_en is high, so they are held at 0 where scan_en is"

[[allow]]
what = "latch"
names = ["g_tile*.u_tile.lockup"]
reason = "lockup latches where a scan chain leaves a tile; open while the clock is low, they hold the hop across the skew between the tile and the next element of the chain"

[[allow]]
what = "unread_input"
names = ["kv_side[48]", "kv_side[49]", "kv_side[50]", "kv_side[51]", "kv_side[52]", "kv_side[53]", "kv_side[54]", "kv_side[55]", "kv_side[56]", "kv_side[57]", "kv_side[58]", "kv_side[59]", "kv_side[60]", "kv_side[61]", "kv_side[62]", "kv_side[63]"]
reason = "sideband bits 63 to 48 carry no field in any beat kind and are ignored, as the Interface chapter's beat table states"

# Each tile draws the power of the engine bench's sustained workload, as the
# routed tile with its spares measures it with every net annotated (run
# record power-workload); its own sign-off run takes the tile bench's shorter
# directed run, which gives 10.66 mW.
[power]
macro_mw.attn_tile = 14.69
