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
