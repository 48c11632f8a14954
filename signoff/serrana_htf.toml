# The IR check's feed points are written by checks/power/sources.tcl
include = ["signoff/serrana_htf.limits.toml", "signoff/serrana_htf_sources.toml"]
design = "designs/serrana_htf.json"
patience = 4

[files]
synth = "build/serrana_htf/synth.v"
odb = "build/serrana_htf/eco.odb"
gds = "build/serrana_htf/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/serrana_htf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serrana_htf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "htf_tile"
lef = "build/htf_tile/htf_tile.lef"
gds = "build/htf_tile/eco.gds"
lib = { slow = "build/htf_tile/htf_tile_slow.lib", typical = "build/htf_tile/htf_tile_typical.lib", fast = "build/htf_tile/htf_tile_fast.lib" }

# Drive and load at every port, as the chip's top level gives them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in functional mode, on their chains' clocks
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan shift at 25 MHz: 60% of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement"
