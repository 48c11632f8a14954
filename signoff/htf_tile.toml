include = "signoff/htf_tile.limits.toml"
design = "designs/htf_tile.json"

[files]
synth = "build/htf_tile/synth.v"
odb = "build/htf_tile/eco.odb"
gds = "build/htf_tile/eco.gds"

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
plusargs = ["+test=random +seed=1", "+test=directed +seed=2", "+test=sparse +seed=3", "+test=dense +seed=4", "+test=test_mode +seed=5"]

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement"

# The top feeds the tile only through its TopVia2 cuts, where the top's
# TopMetal2 straps (every 60 um) cross the tile's TopMetal1 straps. The cuts
# sit at the same tile coordinates in all six copies. The rows are copied
# from build/power/htf_tile_sources.toml, written by checks/power/sources.tcl.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 50], ["TopMetal1", 137.08, 50], ["TopMetal1", 212.68, 50], ["TopMetal1", 288.28, 50], ["TopMetal1", 363.88, 50], ["TopMetal1", 439.48, 50], ["TopMetal1", 515.08, 50], ["TopMetal1", 590.68, 50],
  ["TopMetal1", 61.48, 110], ["TopMetal1", 137.08, 110], ["TopMetal1", 212.68, 110], ["TopMetal1", 288.28, 110], ["TopMetal1", 363.88, 110], ["TopMetal1", 439.48, 110], ["TopMetal1", 515.08, 110], ["TopMetal1", 590.68, 110],
  ["TopMetal1", 61.48, 170], ["TopMetal1", 137.08, 170], ["TopMetal1", 212.68, 170], ["TopMetal1", 288.28, 170], ["TopMetal1", 363.88, 170], ["TopMetal1", 439.48, 170], ["TopMetal1", 515.08, 170], ["TopMetal1", 590.68, 170],
  ["TopMetal1", 61.48, 230], ["TopMetal1", 137.08, 230], ["TopMetal1", 212.68, 230], ["TopMetal1", 288.28, 230], ["TopMetal1", 363.88, 230], ["TopMetal1", 439.48, 230], ["TopMetal1", 515.08, 230], ["TopMetal1", 590.68, 230],
  ["TopMetal1", 61.48, 290], ["TopMetal1", 137.08, 290], ["TopMetal1", 212.68, 290], ["TopMetal1", 288.28, 290], ["TopMetal1", 363.88, 290], ["TopMetal1", 439.48, 290], ["TopMetal1", 515.08, 290], ["TopMetal1", 590.68, 290],
  ["TopMetal1", 61.48, 350], ["TopMetal1", 137.08, 350], ["TopMetal1", 212.68, 350], ["TopMetal1", 288.28, 350], ["TopMetal1", 363.88, 350], ["TopMetal1", 439.48, 350], ["TopMetal1", 515.08, 350], ["TopMetal1", 590.68, 350],
  ["TopMetal1", 61.48, 410], ["TopMetal1", 137.08, 410], ["TopMetal1", 212.68, 410], ["TopMetal1", 288.28, 410], ["TopMetal1", 363.88, 410], ["TopMetal1", 439.48, 410], ["TopMetal1", 515.08, 410], ["TopMetal1", 590.68, 410],
  ["TopMetal1", 61.48, 470], ["TopMetal1", 137.08, 470], ["TopMetal1", 212.68, 470], ["TopMetal1", 288.28, 470], ["TopMetal1", 363.88, 470], ["TopMetal1", 439.48, 470], ["TopMetal1", 515.08, 470], ["TopMetal1", 590.68, 470],
  ["TopMetal1", 61.48, 530], ["TopMetal1", 137.08, 530], ["TopMetal1", 212.68, 530], ["TopMetal1", 288.28, 530], ["TopMetal1", 363.88, 530], ["TopMetal1", 439.48, 530], ["TopMetal1", 515.08, 530], ["TopMetal1", 590.68, 530],
  ["TopMetal1", 61.48, 590], ["TopMetal1", 137.08, 590], ["TopMetal1", 212.68, 590], ["TopMetal1", 288.28, 590], ["TopMetal1", 363.88, 590], ["TopMetal1", 439.48, 590], ["TopMetal1", 515.08, 590], ["TopMetal1", 590.68, 590],
  ["TopMetal1", 61.48, 650], ["TopMetal1", 137.08, 650], ["TopMetal1", 212.68, 650], ["TopMetal1", 288.28, 650], ["TopMetal1", 363.88, 650], ["TopMetal1", 439.48, 650], ["TopMetal1", 515.08, 650], ["TopMetal1", 590.68, 650],
  ["TopMetal1", 61.48, 710], ["TopMetal1", 137.08, 710], ["TopMetal1", 212.68, 710], ["TopMetal1", 288.28, 710], ["TopMetal1", 363.88, 710], ["TopMetal1", 439.48, 710], ["TopMetal1", 515.08, 710], ["TopMetal1", 590.68, 710],
  ["TopMetal1", 61.48, 770], ["TopMetal1", 137.08, 770], ["TopMetal1", 212.68, 770], ["TopMetal1", 288.28, 770], ["TopMetal1", 363.88, 770], ["TopMetal1", 439.48, 770], ["TopMetal1", 515.08, 770], ["TopMetal1", 590.68, 770],
  ["TopMetal1", 61.48, 830], ["TopMetal1", 137.08, 830], ["TopMetal1", 212.68, 830], ["TopMetal1", 288.28, 830], ["TopMetal1", 363.88, 830], ["TopMetal1", 439.48, 830], ["TopMetal1", 515.08, 830], ["TopMetal1", 590.68, 830],
  ["TopMetal1", 61.48, 890], ["TopMetal1", 137.08, 890], ["TopMetal1", 212.68, 890], ["TopMetal1", 288.28, 890], ["TopMetal1", 363.88, 890], ["TopMetal1", 439.48, 890], ["TopMetal1", 515.08, 890], ["TopMetal1", 590.68, 890],
]
sources.VSS = [
  ["TopMetal1", 23.68, 20], ["TopMetal1", 99.28, 20], ["TopMetal1", 174.88, 20], ["TopMetal1", 250.48, 20], ["TopMetal1", 326.08, 20], ["TopMetal1", 401.68, 20], ["TopMetal1", 477.28, 20], ["TopMetal1", 552.88, 20], ["TopMetal1", 628.48, 20],
  ["TopMetal1", 23.68, 80], ["TopMetal1", 99.28, 80], ["TopMetal1", 174.88, 80], ["TopMetal1", 250.48, 80], ["TopMetal1", 326.08, 80], ["TopMetal1", 401.68, 80], ["TopMetal1", 477.28, 80], ["TopMetal1", 552.88, 80], ["TopMetal1", 628.48, 80],
  ["TopMetal1", 23.68, 140], ["TopMetal1", 99.28, 140], ["TopMetal1", 174.88, 140], ["TopMetal1", 250.48, 140], ["TopMetal1", 326.08, 140], ["TopMetal1", 401.68, 140], ["TopMetal1", 477.28, 140], ["TopMetal1", 552.88, 140], ["TopMetal1", 628.48, 140],
  ["TopMetal1", 23.68, 200], ["TopMetal1", 99.28, 200], ["TopMetal1", 174.88, 200], ["TopMetal1", 250.48, 200], ["TopMetal1", 326.08, 200], ["TopMetal1", 401.68, 200], ["TopMetal1", 477.28, 200], ["TopMetal1", 552.88, 200], ["TopMetal1", 628.48, 200],
  ["TopMetal1", 23.68, 260], ["TopMetal1", 99.28, 260], ["TopMetal1", 174.88, 260], ["TopMetal1", 250.48, 260], ["TopMetal1", 326.08, 260], ["TopMetal1", 401.68, 260], ["TopMetal1", 477.28, 260], ["TopMetal1", 552.88, 260], ["TopMetal1", 628.48, 260],
  ["TopMetal1", 23.68, 320], ["TopMetal1", 99.28, 320], ["TopMetal1", 174.88, 320], ["TopMetal1", 250.48, 320], ["TopMetal1", 326.08, 320], ["TopMetal1", 401.68, 320], ["TopMetal1", 477.28, 320], ["TopMetal1", 552.88, 320], ["TopMetal1", 628.48, 320],
  ["TopMetal1", 23.68, 380], ["TopMetal1", 99.28, 380], ["TopMetal1", 174.88, 380], ["TopMetal1", 250.48, 380], ["TopMetal1", 326.08, 380], ["TopMetal1", 401.68, 380], ["TopMetal1", 477.28, 380], ["TopMetal1", 552.88, 380], ["TopMetal1", 628.48, 380],
  ["TopMetal1", 23.68, 440], ["TopMetal1", 99.28, 440], ["TopMetal1", 174.88, 440], ["TopMetal1", 250.48, 440], ["TopMetal1", 326.08, 440], ["TopMetal1", 401.68, 440], ["TopMetal1", 477.28, 440], ["TopMetal1", 552.88, 440], ["TopMetal1", 628.48, 440],
  ["TopMetal1", 23.68, 500], ["TopMetal1", 99.28, 500], ["TopMetal1", 174.88, 500], ["TopMetal1", 250.48, 500], ["TopMetal1", 326.08, 500], ["TopMetal1", 401.68, 500], ["TopMetal1", 477.28, 500], ["TopMetal1", 552.88, 500], ["TopMetal1", 628.48, 500],
  ["TopMetal1", 23.68, 560], ["TopMetal1", 99.28, 560], ["TopMetal1", 174.88, 560], ["TopMetal1", 250.48, 560], ["TopMetal1", 326.08, 560], ["TopMetal1", 401.68, 560], ["TopMetal1", 477.28, 560], ["TopMetal1", 552.88, 560], ["TopMetal1", 628.48, 560],
  ["TopMetal1", 23.68, 620], ["TopMetal1", 99.28, 620], ["TopMetal1", 174.88, 620], ["TopMetal1", 250.48, 620], ["TopMetal1", 326.08, 620], ["TopMetal1", 401.68, 620], ["TopMetal1", 477.28, 620], ["TopMetal1", 552.88, 620], ["TopMetal1", 628.48, 620],
  ["TopMetal1", 23.68, 680], ["TopMetal1", 99.28, 680], ["TopMetal1", 174.88, 680], ["TopMetal1", 250.48, 680], ["TopMetal1", 326.08, 680], ["TopMetal1", 401.68, 680], ["TopMetal1", 477.28, 680], ["TopMetal1", 552.88, 680], ["TopMetal1", 628.48, 680],
  ["TopMetal1", 23.68, 740], ["TopMetal1", 99.28, 740], ["TopMetal1", 174.88, 740], ["TopMetal1", 250.48, 740], ["TopMetal1", 326.08, 740], ["TopMetal1", 401.68, 740], ["TopMetal1", 477.28, 740], ["TopMetal1", 552.88, 740], ["TopMetal1", 628.48, 740],
  ["TopMetal1", 23.68, 800], ["TopMetal1", 99.28, 800], ["TopMetal1", 174.88, 800], ["TopMetal1", 250.48, 800], ["TopMetal1", 326.08, 800], ["TopMetal1", 401.68, 800], ["TopMetal1", 477.28, 800], ["TopMetal1", 552.88, 800], ["TopMetal1", 628.48, 800],
  ["TopMetal1", 23.68, 860], ["TopMetal1", 99.28, 860], ["TopMetal1", 174.88, 860], ["TopMetal1", 250.48, 860], ["TopMetal1", 326.08, 860], ["TopMetal1", 401.68, 860], ["TopMetal1", 477.28, 860], ["TopMetal1", 552.88, 860], ["TopMetal1", 628.48, 860],
  ["TopMetal1", 23.68, 919], ["TopMetal1", 99.28, 919], ["TopMetal1", 174.88, 919], ["TopMetal1", 250.48, 919], ["TopMetal1", 326.08, 919], ["TopMetal1", 401.68, 919], ["TopMetal1", 477.28, 919], ["TopMetal1", 552.88, 919], ["TopMetal1", 628.48, 919],
]
