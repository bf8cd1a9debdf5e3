# Top level of release 1.3: release 1.2's routed top with the first-load bypass built on its spare cells
include = "signoff/cem_top.limits.toml"
name = "cem_top_1p3"
design = "designs/cem_top_1p3.json"
patience = 3

[files]
synth = "build/cem_top_1p3/synth/cem_top.v"
def = "build/cem_top_1p3/final/cem_top.def"
gds = "build/cem_top_1p3/final/cem_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cem_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cem_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/src/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco2/src/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "cem_tile"
lef = "build/cem_tile_1p2/views/cem_tile.lef"
gds = "build/cem_tile_1p2/final/cem_tile.gds"
lib = { slow = "build/cem_tile_1p2/views/cem_tile_slow.lib", typical = "build/cem_tile_1p2/views/cem_tile_typical.lib", fast = "build/cem_tile_1p2/views/cem_tile_fast.lib" }
report = "build/signoff/cem_tile_1p3/report.json"

# Power and static drop at full load: the workload's steady window.
[power]
workload = "+test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# drivers and loads at the ports, in both modes
[[timing.port]]
name = ["clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "sym_valid*", "sym_data*", "ring_in", "ring_shift", "ring_update", "scan_en", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dac_valid*", "dac_code*", "ring_out", "scan_out*"]
load_ff = 2

# functional budgets, kept in shift mode
[[timing.port]]
name = ["sym_valid*", "sym_data*"]
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["dac_valid*", "dac_code*"]
modes = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# scan ports, on the 10 ns shift clock
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 1.5]

# clock-domain crossings of the configuration ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req", "u_config.ring_ack"]
reason = "four-phase request and acknowledge between clk_ring and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_addr", "u_ring.command_write", "u_ring.command_data"]
to = ["u_config.addr", "u_config.write", "u_config.transfer_data"]
reason = "command fields held in the ring register while the request is high, captured by the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.transfer_data", "u_config.response_aborted"]
to = ["u_ring.command_data", "u_ring.status"]
reason = "response held by the core while its acknowledge is high, captured by the ring once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage_n"]
reason = "core reset pin, asserted asynchronously and synchronized in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.first_stage_n"]
reason = "ring reset pin, asserted asynchronously and synchronized in clk_ring"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_rst_n"]
reason = "the synchronized core reset enters clk_ring through a two-flop synchronizer, so that the ring refuses updates while the core is in reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan inputs: in functional mode scan_en is 0, so no scan flop takes its scan input"

# Release 1.2's routed top. The change uses spare cells alone, so every cell, fill cell and base layer stays as it is.
[frozen]
start = "build/cem_top_1p2/final/cem_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 1.3 is a metal-only ECO: spare cells of release 1.2 are rewired and only the changed nets are routed"

# metal-only: no cell added, moved or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

# Full-load power at most 0.5% over release 1.2's 275.33 mW
[[goal]]
figure = "power_mw"
max = 276.7
