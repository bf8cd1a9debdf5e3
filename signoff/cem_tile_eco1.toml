# Filter tile of release 1.1: symmetric saturation, as an ECO on the routed tile of release 1.0
include = "signoff/cem_tile.limits.toml"
name = "cem_tile_eco1"
design = "designs/cem_tile_eco1.json"

[files]
synth = "build/cem_tile_eco1/synth/cem_tile.v"
def = "build/cem_tile_eco1/final/cem_tile.def"
gds = "build/cem_tile_eco1/final/cem_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cem_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cem_tile.shift.sdc"]

# memories of the surrounding top, simulated by the bench
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# port budgets from the top's paths
[[timing.port]]
name = ["sym_valid", "sym_data*", "nbr_lo_*", "nbr_hi_*"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hist_data*"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["prof_data*", "prof_load", "ctl_bypass", "rst_core_n"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dac_valid", "dac_code*"]
output_ns = [0.0, 0.4]
load_ff = 2

[[timing.port]]
name = ["scan_in*", "scan_en"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]
load_ff = 2

[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_R"

# Power and static drop at full load: the workload's steady window, on a middle lane with both neighbours.
[power]
workload = "+test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Release 1.0's routed tile, of which the ECO keeps the pins, the outline, every placed cell and the clock tree.
[frozen]
start = "build/cem_tile/final/cem_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes bit 0 of each code's register input, and nothing else of the routed tile"

# ECO size: at most ten cells a code, and no cell of release 1.0 moved
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
