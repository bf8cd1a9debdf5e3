r17: where release 1.1's hold cells sit, and why
================================================

Release 1.1's final tile held 2,501 hold cells and its top 1,802. This record sorts them by the
register pair that each one serves and names the cause of each group, before any layout of release
1.2 was run. The counts come from ``make check-hold-cells`` with the release 1.1 databases
(``CHECK_TILE_DB=build/cem_tile_eco1/final/cem_tile.odb``, the top's ``build/cem_top/final/cem_top.odb``,
which release 1.1 keeps), and the pairs from ``make hold-diagnosis``, both run on 2026-12-23 on
layouts rebuilt from commit e8a6cfd. ``runs/r17_hold_diagnosis_excerpt.txt`` holds every group's
summary and the worst pair of eight groups with both clock paths.

A hold cell is a buffer that hold repair inserted (``hold*``), or a kit delay cell anywhere but on
an input port. A port's own buffer that hold repair sized as a delay cell is counted apart, since
every input that switches has one. The diagnosis traces each hold cell forward to the registers,
memory pins or ports that it serves and backward to its driver, takes the worst hold path through
it at the fast corner on extracted wires, and reports the launch and capture clock paths, where
they diverge, the skew without derates, the part that the 5% derates add after pessimism removal,
and the requirement (library hold time and the 8 ps uncertainty). A cell that serves only scan
inputs (SI) is on a scan hop.

Hold cells by group
-------------------

.. list-table:: Release 1.1, final netlists
   :header-rows: 1

   * - Level and group
     - Cells
     - On scan hops
     - On functional paths
     - Median skew / OCV part / requirement (ps)
   * - tile, operand delay lines
     - 767
     - 667
     - 100
     - 8.7 / 5.8 / 17.2 (scan)
   * - tile, slices
     - 381
     - 366
     - 15
     - 9.7 / 6.4 / 17.3 (scan)
   * - tile, output stage
     - 383
     - 333
     - 50
     - 9.2 / 5.6 / 16.8 (scan)
   * - tile, bypass
     - 221
     - 157
     - 64
     - 9.3 / 12.5 / 16.7 (scan)
   * - tile, control and coefficients
     - 500
     - 327
     - 173
     - -5.7 / 12.1 / 14.7 (functional)
   * - tile, ports
     - 249
     - 5
     - 244
     - -0.5 / 12.4 / 14.7 (functional)
   * - tile, total
     - 2,501
     - 1,855
     - 646
     - 87 port buffers sized as delay cells besides
   * - top, input registers
     - 773
     - 21
     - 752
     - 4.9 / 25.6 / 14.6 (functional)
   * - top, feeders
     - 307
     - 298
     - 9
     - 12.1 / 1.5 / 16.9 (scan)
   * - top, loader
     - 274
     - 227
     - 47
     - 14.0 / 6.1 / 16.9 (scan)
   * - top, memories
     - 187
     - 0
     - 187
     - -13.5 / 9.3 / 58.0
   * - top, ``dac_code`` ports
     - 176
     - 0
     - 176
     - 107.7 / 17.5 / 8.0
   * - top, tiles' inputs, config, ring, other
     - 85
     - 81
     - 4
     - 
   * - top, total
     - 1,802
     - 627
     - 1,175
     - 223 port buffers sized as delay cells besides

The top's total holds 125 delay cells that repair sized from other buffers, beside the 1,677 cells
named ``hold*``. The tile's figure of 2,500 in the earlier records counted the names alone.

Causes
------

Scan hops, 1,855 of the tile's cells and 627 of the top's. The chains are stitched by location after
the first global placement, before the tree exists, so a hop joins two registers on whatever
branches the builder later gives them. At the fast corner, branches through clock gates and branches
through buffers that the builder balanced at the slow corner lie up to 30 ps apart: in the excerpt,
``u_input.own_word[38]`` is clocked at 113 ps behind its port gate and the operand register after
it on the chain at 133 ps behind the filter and tap gates. The two paths part at the clock port, so
no pessimism is removed and the derates add 6 to 12 ps. The scan input needs 16 to 17 ps, against a
clock-to-output of 30 to 43 ps, and the flow then repaired to a 15 ps margin after the tree and at
global route. A hop between two registers on one leaf net shares the whole clock path but its last
wire and needs no cell. Fix: stitch the chains again after the tree, leaf net by leaf net, keeping
each chain's flops, ends and length. It cannot reach the hops between leaf nets, one for each leaf
net that a chain passes.

Input ports, 244 of the tile's functional cells, most of its 173 coefficient and control cells, and
752 at the top's input registers. An input delay counts from the registers' mean arrival, and the
register that sign-off takes as that mean shares no clock path with the capture register. The
derates then act on the whole tree, 12.4 ps at the tile's fast corner and 25.6 ps at the top's, and
twice that at the slow corner, against a port path of one buffer. Hold repair put one to four delay
cells behind the port's own buffer. Fix: size the port buffer itself as the smallest delay cell that
meets the margin, and keep every port buffer from repair. It cannot reach a port whose miss exceeds
the largest delay cell, which hold repair still serves.

Padding. The repair pads every end that meets its margin narrowly, not only those that miss it, and
the margins were 15 ps after the tree and at global route and 10 ps on extracted wires. Fix: repair
the ends that miss alone, to 5 ps and then 6 ps on extracted wires, which still covers the 4 to 6 ps
by which flat timing reads a tile's hold worse than the tile alone. This group has no count of its
own, since padding sits on the paths above. The top's ``dac_code`` cells are the clearest case: the
median pair shows the tile's codes leaving 108 ps after the register that the output delay counts
from, and the cells served a margin, not a miss.

Memories, 187 at the top. Their inputs need 58 ps (the typical-only view's hold with its 10% derate
and the uncertainty). The memories are clocked 60 ps ahead of the registers, which their read data's
hold at the slow corner bounds, so these cells are not reached by any fix here.

The tiles' clock pins. The top delays each tile's clock until its hold slack in and out are about
even, and at release 1.1 the tiles' registers arrive 55 ps after the top's own at the slow corner
(r13). That balance is kept; release 1.2 reports the figure again.

Plan
----

Each fix is judged at the clock tree stage and at global route by the hold misses left for repair,
the hold cells, the clock buffers and the tree's estimated power (``write_summary``), before a
detailed route. The tile's power goal also needs the tree itself cut, and r18 records those runs.
