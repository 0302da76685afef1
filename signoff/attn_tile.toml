include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth.v"
def = "build/attn_tile/final/attn_tile.def"
gds = "build/attn_tile/final/attn_tile.gds"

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
