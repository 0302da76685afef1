include = "signoff/sanderling_attn.limits.toml"
design = "designs/sanderling_attn.json"
patience = 4

[files]
synth = "build/sanderling_attn/synth.v"
def = "build/sanderling_attn/route.def"
gds = "build/sanderling_attn/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sanderling_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanderling_attn.shift.sdc"]

# the routed tile's views; an early run before the tile is routed passes
# -D tile_views with the stand-in written from the placed tile
[vars]
tile_views = "build/attn_tile/views"

[[macro]]
name = "attn_tile"
lef = "$tile_views/attn_tile.lef"
gds = "build/attn_tile/final/attn_tile.gds"
lib = { slow = "$tile_views/attn_tile_ss.lib", typical = "$tile_views/attn_tile_tt.lib", fast = "$tile_views/attn_tile_ff.lib" }

# the unload's latencies and pacing (Design plan, section Unload and
# throughput), which the engine bench does not time
[[extra_bench]]
top = "unload_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tests/unload_tb.sv"]
plusargs = ["+test=ready", "+test=stalls +seed=1", "+test=stalls +seed=2"]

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
