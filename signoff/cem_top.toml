# Top level with eight tiles and twelve memories
include = "signoff/cem_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cem_top/synth/cem_top.v"
def = "build/cem_top/final/cem_top.def"
gds = "build/cem_top/final/cem_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cem_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cem_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "cem_tile"
lef = "build/cem_tile/views/cem_tile.lef"
gds = "build/cem_tile/final/cem_tile.gds"
lib = { slow = "build/cem_tile/views/cem_tile_slow.lib", typical = "build/cem_tile/views/cem_tile_typical.lib", fast = "build/cem_tile/views/cem_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
