# Dasyure-CEM top level: limits from the statement of work
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 12,000 cells; this is a ceiling at twice that.
cells = 24000

[limits]
# The 3% static drop per rail is shared: 1.0% in the tile, 2.0% at the top.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 1.0
fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["sym_valid*", "sym_data*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["dac_valid*", "dac_code*"]
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Sustained full-load workload: lowest lane's valid symbols per ns.
[[goal]]
figure = "bench_lane_gbaud"
min = 26.5625

# Input port register to output port register, equal on every lane.
[[goal]]
figure = "bench_latency_cycles"
max = 9

# Outline at the starting utilizations: 58% tiles stacked with 4.6 um channels, and a west strip
# whose logic and memories at 52% need 33.3 um, so one profile memory with its halos (35.4 um) sets it.
[[goal]]
figure = "die_area_um2"
max = 89300
