# Tile settings of release 1.2

# outline
# Keep release 1.1's core, 124.848 x 62.640 um inside a margin of 0.54 um, so that the tile and its pins drop in for it.
set core_size {124.848 62.640}

# scan order
# Stitch the chains again once the tree is built, leaf net by leaf net. Going on to a leaf net that is clocked later than the
# one before by over 2 ps costs as much as 3 um of hop for each further ps.
set scan_order_by_clock 1
set scan_order_tolerance 2.0
set scan_order_late_cost 3.0

# hold margins
# Repair only the ends that miss the margin. Without -hold_missed_only the repair also pads ends that meet it, and at the tile's
# global route 35 missed ends took 555 hold cells.
set hold_repair_options {-hold_missed_only}
# Repair hold to 5 ps after the tree and at global route, and to 6 ps on the extracted wires. Flat timing at the top reads a
# tile's hold 4 to 6 ps worse than the tile alone, and the sign-off extraction read release 1.1's tile 2.6 ps better than the
# flow's. The margins of 15 and 10 ps padded every register-to-register hop that met hold by less, about 700 cells in release 1.1.
set hold_margin 5
set eco_hold_margin 6

# spare cells
# Two NOR3x1 and an AO31x2 repeat one code's change of release 1.1 at the output registers, and the rest add a NAND, a NOR, an
# AND-OR and an OR-AND inversion, an inverter, a buffer and a scan flop. All are sizes that synthesis may use, in RVT, and none is
# an XOR or XNOR, which have no timing group in the fast corner's library.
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
# 4.5 to 7 um for 10 to 15 ps (the wire's own RC adds under 0.1 ps at 6 um). A 12 um grid keeps the mean point within 6 um of a
# group, and a 6 um grid keeps every point within 6 um where the output stage and the tree's sums sit.
set spare_pitch 12.0
set spare_dense_pitch 6.0
set spare_dense_cells {u_output.* {slice\[*\].u_slice.u_tree.*}}
# port buffers
# Size the buffer of an input port that misses hold as a delay cell before hold repair, rather than adding delay cells behind it.
set port_delay_buffers 1
set port_buffer_cell BUFx4_ASAP7_75t_R

# clock tree
# Aim the tree at 60 ps edges at the registers rather than the libraries' sharper default. On the placed tile that took the tree
# from 342 buffers to 305 and its estimated power from 3.44 to 3.04 mW; sign-off holds clock pins to 60 ps at the typical corner,
# where the edges are faster than at the slow one that the builder sizes for.
set clock_tree_options {-max_slew 60}

