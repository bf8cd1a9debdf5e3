# Dasyure-CEM tile: limits from the statement of work
kind = "block"
kit = "asap7"

# Planned size is about 27,000 cells a tile; this is a ceiling at twice that.
cells = 54000

[limits]
# The 3% static drop per rail is shared: 1.0% in the tile, 2.0% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at the 58% starting utilization, every flop counted as its scan flop, about 2:1.
[[goal]]
figure = "die_area_um2"
max = 8100
