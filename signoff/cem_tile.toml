# Filter tile, hardened once and placed eight times
include = "signoff/cem_tile.limits.toml"
design = "designs/cem_tile.json"

[files]
synth = "build/cem_tile/synth/cem_tile.v"
def = "build/cem_tile/final/cem_tile.def"
gds = "build/cem_tile/final/cem_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cem_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cem_tile.shift.sdc"]

# memories of the surrounding top, simulated by the bench
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
