include = "signoff/htf_tile.limits.toml"
design = "designs/htf_tile.json"

[files]
synth = "build/htf_tile/synth.v"
odb = "build/htf_tile/final.odb"
gds = "build/htf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_tile_shift.sdc"]

# Tile ports meet a register at the tile edge. The top's wires get 4.5 ns
# of the 7.5 ns period on either side.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The top's SRAMs, for the bench that tests the tile where it stands
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[extra_bench]]
top = "htf_tile_tb"
files = ["model/htf_model_pkg.sv", "tb/htf_tile_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=directed +seed=2", "+test=sparse +seed=3", "+test=dense +seed=4"]

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top bypasses the tile's reset in test mode, so the tile has no use for the port, kept for the top's scan wiring"
