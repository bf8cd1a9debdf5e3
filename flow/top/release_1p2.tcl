# Top settings of release 1.2

# spare cells
# Two NOR3x1 and an AO31x2 repeat one code's change of release 1.1, and the rest add a NAND, a NOR, an AND-OR and an OR-AND
# inversion, an inverter, a buffer and a scan flop. All are sizes that synthesis may use, in RVT, and none is an XOR or XNOR,
# which have no timing group in the fast corner's library.
set spare_cells 1
set spare_group {
  tie TIELOx1_ASAP7_75t_R
  nor3 NOR3x1_ASAP7_75t_R
  nor3 NOR3x1_ASAP7_75t_R
  ao31 AO31x2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_clock clk_core

# Give every fourth group its flop. Each spare flop is a sink of the ungated tree and took 1.3 uW of clock power at full load,
# 0.16 mW for one in every group of the tile, and release 1.1's change needed none.
set spare_flop_every 4

# An x1 gate drives about 6.4 kOhm at the slow corner (NAND2x1, NOR2x1 and INVx1 rising) into signal wire of 0.173 fF/um, and a
# spare d um off a path adds d um to the net into it and d um to the net out of it, so it costs about 2.2 ps/um and reaches
# 4.5 to 7 um for 10 to 15 ps. A 12 um grid over the strip's rows keeps the mean point within 6 um of a group.
set spare_pitch 12.0
set spare_dense_pitch 12.0
set spare_dense_cells {}
# scan order
# Stitch the top's own chains again once the tree is built, leaf net by leaf net, as in the tile.
set scan_order_by_clock 1
set scan_order_tolerance 2.0
set scan_order_late_cost 3.0

# hold margins
# Repair only the ends that miss the margin. Without -hold_missed_only the repair also pads ends that meet it, and at the tile's
# global route 35 missed ends took 555 hold cells.
set hold_repair_options {-hold_missed_only}
# Repair only the misses after the tree, where the wires are estimated from the placement, and then to 10 ps on the extracted
# wires, for the sign-off timer's own extraction, as release 1.1 does. A margin of 5 ps after the tree took 431 cells for 245
# ends, most of them at the input registers, whose delays count from the registers' mean with the derates on the whole 500 ps
# tree. With 6 ps on the extracted wires, sign-off read a tile's scan input 0.5 ps short at FF.
set hold_margin 0
set routed_hold_margin 10
set eco_hold_margin $routed_hold_margin

# port buffers
# Size the buffer of an input port that misses hold as a delay cell before hold repair, rather than adding delay cells behind it.
set port_delay_buffers 1

# Where no delay cell meets the margin, keep the slowest that keeps setup. After the tree 188 symbol bits needed more than the
# largest delay cell, and hold repair put two cells behind each of their port buffers.
set port_delay_keep_slowest 1

# ECO
# Mend a slew or capacitance miss on the extracted wires by sizing its driver, not by repair_design, which also buffers the
# nets into and over the tiles: two slew misses took 1,800 buffers that way.
set eco_limit_sizing 1

# input registers
# Clock each lane's input registers from the level of the tree between 10 ps before and 20 ps after the registers' mean, with
# delay buffers behind the tap where no level falls there. Taken at the nearest level, lane 7's registers stood 22 ps early
# after the tree and 54.6 ps early at sign-off, over its 47 ps window, since the routed tree drifts from the placement's estimate.
set input_register_window {10 20}

