include = "signoff/serrana_htf.limits.toml"
design = "designs/serrana_htf.json"
patience = 4

[files]
synth = "build/serrana_htf/synth.v"
odb = "build/serrana_htf/final.odb"
gds = "build/serrana_htf/final.gds"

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
gds = "build/htf_tile/final.gds"
lib = { slow = "build/htf_tile/htf_tile_slow.lib", typical = "build/htf_tile/htf_tile_typ.lib", fast = "build/htf_tile/htf_tile_fast.lib" }
