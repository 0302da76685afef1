include = "signoff/sanderling_attn.limits.toml"
name = "sanderling_attn-pass-error"
design = "designs/sanderling_attn.eco.json"
patience = 4

# Release 1.5: the pass error flag, a change of function made in metal alone
# on release 1.4's routed top (Design review, DR-29 and DR-30). The reference
# is the patched RTL's synthesis; the tiles are the base's.
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/sanderling_attn/sanderling_attn.def"
gds = "build/eco/sanderling_attn/sanderling_attn.gds"

# The fix is routed on M2 to M5, and the ripped wires of the nets that it
# touches also lie on M1 to M5, so M6 and above and their vias are held
# (floorplan chapter, section Spare cells).
[frozen]
start = "build/sanderling_attn/route.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# the unload's latencies and pacing (Design plan, section Unload and
# throughput), which the engine bench does not time; the patched RTL leaves
# them as they are
[[extra_bench]]
top = "unload_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tests/unload_tb.sv"]
plusargs = ["+test=ready", "+test=stalls +seed=1", "+test=stalls +seed=2"]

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

# the 18 nets that the patch adds and the 15 whose pins it changes
[[goal]]
figure = "nets_rerouted"
min = 33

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

[power]
macro_mw.attn_tile = 14.69

# Deliberate bugs in the flag's logic, planted in the patched copy of the
# sources, each of which the patched engine bench must catch. Sign-off's own
# mutants are drawn over every module and cannot be aimed at the fix.
[[fault]]
name = "flag_never_set"
build = "make eco-source && patch -p1 -d build/eco/source < eco/pass_error/faults/flag_never_set.patch"
fails = "bench"

[[fault]]
name = "flag_always_set"
build = "make eco-source && patch -p1 -d build/eco/source < eco/pass_error/faults/flag_always_set.patch"
fails = "bench"

[[fault]]
name = "flag_one_pass_late"
build = "make eco-source && patch -p1 -d build/eco/source < eco/pass_error/faults/flag_one_pass_late.patch"
fails = "bench"

[[fault]]
name = "flag_kept_by_reset"
build = "make eco-source && patch -p1 -d build/eco/source < eco/pass_error/faults/flag_kept_by_reset.patch"
fails = "bench"
