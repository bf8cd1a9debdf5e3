r18: release 1.2, the same block with its hold cells removed at their cause and spare cells
==========================================================================================

Release 1.2 is release 1.1's function placed and routed again from synthesis, on release 1.1's
patched sources, inside release 1.1's outline and behind its pins, with the flow settings of
``flow/tile/release_1p2.tcl`` and ``flow/top/release_1p2.tcl``. Releases 1.0 and 1.1 rebuild to the
same DEFs as before (checked on the tile's final DEF, md5 dce54a32, after every change to a shared
script). The GDS merge now writes no time stamps, so a rebuilt GDS is the same file too.

Changes, each from a cause in r17:

- Scan chains are stitched again after the tree (``flow/common/scan_order.tcl``), keeping each
  chain's flops, ends and length: one leaf net of the tree in a run, nearest flop first, then the
  nearest leaf net that is clocked no later than the one before (at the fast corner, where hold
  binds). Hops in the tile fell from 10,802 um to 12,422 um of wire, with 66 late leaf changes
  against 584.
- The buffer of an input port that misses hold is sized as the smallest kit delay cell that meets
  the margin (``flow/common/port_buffers.tcl``), and in the tile every port buffer and its port's
  net are kept from repair, which had taken the reset port's buffer out (a sign-off electrical
  failure in an early run). At the top a port that no delay cell serves keeps the slowest one.
- Hold repair serves the ends that miss its margin alone (``-hold_missed_only``), to 5 ps after the
  tree and at global route in the tile and to 6 ps on extracted wires; the top repairs only misses
  after the tree.
- Spare-cell groups (``flow/common/spare_cells.tcl``) follow global placement: a tie cell, two
  NOR3x1, AO31x2, NAND2x1, NOR2x1, AOI22x1, OAI21x1, INVx1 and BUFx2 with inputs tied low and kept
  from repair, and a scan flop in every fourth group with its inputs tied and its clock left to the
  tree builder. An x1 gate at SS drives about 6.4 kOhm into 0.173 fF/um of wire, so a spare d um
  off a path costs about 2.2 ps/um and reaches 6 um for about 13 ps: groups stand on a 12 um grid,
  and on 6 um where the output stage and the tree's sums sit.
- The tile's tree aims at 60 ps edges at the registers, against the libraries' sharper default.
- The tile keeps release 1.1's core (124.848 x 62.640 um), which its own synthesis would have made
  0.43 um narrower and 0.54 um taller, a frozen-check failure in the first sign-off run.
- At the top's ECO a slew miss is mended by sizing its driver, because ``repair_design`` also
  buffers the nets into and over the tiles: two misses took 1,800 buffers that way in one run.

Runs toward the hold-cell limit
-------------------------------

Each row is a full tile flow of this session, read at the tree and at global route before any
detailed route, from the stage logs and summaries (``write_summary`` now adds the hold cells and the
tree's power at SS with the timer's default activity). The final count is ``make check-hold-cells``.

.. list-table:: Tile
   :header-rows: 1

   * - Flow
     - Tree: hold misses, cells added
     - Global route: misses, cells added
     - Final hold cells
     - Clock buffers
   * - release 1.1 (release 1.0's stages, r12)
     - 1,453, 1,308
     - 132, 628
     - 2,501
     - 324
   * - chains by clock arrival, nearest flop, margins 15/10 ps
     - 1,105, 1,054
     - 
     - not routed
     - 320
   * - chains by leaf net, margins 5/6 ps
     - 505, 640
     - 35, 502
     - 1,313 (with the port buffers sized by repair)
     - 320
   * - and port buffers as delay cells
     - 56, 171
     - 35, 555
     - 769
     - 320
   * - and missed ends only
     - 56, 71
     - 17, 31
     - 156, on an outline 0.43 um narrower
     - 348
   * - and release 1.1's outline
     - 
     - 
     - 220
     - 342
   * - release 1.2: and the reset's port buffer kept, a spare flop in every fourth group, 60 ps edges
     - 37, 47 (16, 22 before)
     - 11, 16
     - 118
     - 288

The first rows' intermediate figures were read from the logs of those runs, which later runs
replaced; the release 1.1 row and the last row are in the build's logs and reports.

Power of the tile
-----------------

The tile's goal is 22.50 mW at full load on lane 3 in the workload's steady window, 5 % under
release 1.1's 23.68 mW (r15). Three attempts were measured with ``signoff run --only power`` on the
routed tile:

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Hold cells (mW)
     - Clock buffers (mW)
     - Spare cells (mW)
     - Rebuffers (mW)
   * - release 1.1, 2,501 hold cells, 324 clock buffers (r15 layout, power run of this session)
     - 23.683
     - 0.311
     - 3.503
     - 
     - 0.319
   * - 1: hold cells at their cause, a spare flop in every group (219 hold cells, 342 buffers)
     - 23.825
     - 0.038
     - 3.616
     - 0.141
     - 0.430
   * - 2: and 60 ps edges, a spare flop in every fourth group (release 1.2: 118, 288)
     - 23.291
     - 0.023
     - 3.172
     - 0.036
     - 0.450
   * - 3: and a global placement density of 0.76 for shorter wires (226, 326)
     - 23.228
     - 0.036
     - 3.131
     - 0.039
     - 0.350

The hold cells were 1.3 % of the tile's power and are now 0.1 %, and the tree cost 0.33 mW less. A
denser placement cut the wire by 5.3 % (248.2 to 235.0 mm) but not the power of the datapath's
cells, whose input pins carry most of its load, and it took 108 more hold cells and 38 more clock
buffers for 0.06 mW, so release 1.2 keeps attempt 2's layout. Power recovery by sizing
(``repair_timing -recover_power 100`` on the routed tile, scratch run) changed no cell. In release 1.2
the flops take 8.30 mW, of which about 1.3 uW each is their clock pin at 1.0625 GHz, the adders and
their logic 11.0 mW and the inverters behind the flops' inverted outputs 1.18 mW, at the full load
that the goal names. The goal stays open in ``tb/pending`` at 23.29 mW: the layout alone cannot
take 5 % from a tile whose power is that of its registers and datapath switching in every cycle.

A probe at synthesis, not carried to layout, asked whether a mapping that prices power would find
the rest. The tile was synthesized again from release 1.1's patched sources with the power weight of
the synthesis tool at 1 and at 3, judged by the register-transfer run of the full-load workload
(``+test=workload``, seed 1, activity of lane 3's tile), and each netlist and release 1.2's own were
rated by the synthesis tool's power estimate under that same activity (slow-corner libraries, so
the figures are relative only): 5.514 mW for release 1.2's netlist, 5.486 mW (0.5 % less) at weight
1 and 5.480 mW (0.6 % less) at weight 3, for 0.8 % and 1.3 % more cell area (worst slack before
repair, by the tool's own estimate, -47.6 and -55.4 ps against -70.1 ps). Registers
take 2.35 mW of the estimate in all three, since the register policy that keeps every register of
the text (needed for the equivalence proof) leaves the tool no data-driven clock gates. A gain of
0.6 % is a sixth of the 3.4 % still missing, so the probe was not carried to layout; the scripts and
the activity dump stayed in a scratch folder and are not part of the repository.

Before and after
----------------

Release 1.1's figures come from r15 and from this session's runs on its layouts (hold cells, clock
buffers, the power run); release 1.2's from the sign-off runs of this record (``cem_tile_1p2`` on 030c8a2, ``cem_top_1p2`` on
the layout of afa3826, whose tile is the same), from each final layout's flow report (clock buffers,
the top's clock power, placed cells) and from ``make check-hold-cells``, all on those layouts. The
tiles' and the top's register arrivals come from ``scripts/handoff_figures.sh`` on the final
databases. Setup is at SS, hold at the corner named, unless a row names them.

.. list-table:: Tile
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - hold cells (``check-hold-cells``)
     - 2,501: 1,855 on scan hops, 646 functional
     - 118: 50 on scan hops, 68 functional
   * - port buffers sized as delay cells
     - 87
     - 342
   * - clock buffers
     - 324
     - 288
   * - clock power at full load (sign-off, TT)
     - 3.64 mW
     - 3.30 mW
   * - power at full load, lane 3 (sign-off)
     - 23.68 mW
     - 23.29 mW
   * - setup, ``func``: SS, TT, FF
     - +21.0 ps at SS
     - +19.9, +254.7, +349.7 ps
   * - setup, ``shift``: SS
     - 
     - +7,764 ps
   * - hold, both modes: SS, TT, FF
     - +12.6 ps (worst)
     - +6.1, +8.5, +5.2 ps
   * - cell area
     - 4,963.9 um2
     - 4,950.8 um2, of which 136.9 um2 spare cells
   * - placed cells
     - 32,718
     - 31,758, of which 1,128 spare cells
   * - clock slew at the registers, TT (limit 60 ps)
     - 34.4 ps
     - 41.5 ps
   * - registers' mean arrival, SS
     - 238.0 ps
     - 276.3 ps

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - hold cells (``check-hold-cells``)
     - 1,802: 627 on scan hops, 1,175 functional
     - 265: 40 on scan hops, 225 functional
   * - of these at the input registers, memories, ``dac_code`` ports
     - 773, 187, 176
     - 161, 45, 10
   * - port buffers sized as delay cells
     - 223
     - 408
   * - clock buffers
     - 375
     - 420
   * - clock power at full load (flow's final report, TT)
     - 
     - 2.24 mW
   * - power at full load, eight tiles and memories included (sign-off)
     - 278.59 mW
     - 275.33 mW
   * - setup, ``func``: SS, TT, FF
     - +138.5 ps at SS
     - +77.6, +219.3, +298.1 ps
   * - hold, ``func``: SS, TT, FF
     - +10.1 ps (worst)
     - +10.0, +7.8, +0.8 ps
   * - IR drop, VDD and VSS (sign-off)
     - 
     - 1.60 %, 1.12 %
   * - cell area of the top's own cells (sign-off)
     - 2,134.4 um2
     - 2,168.3 um2, spare cells included
   * - placed cells, tiles and memories aside
     - 15,988
     - 15,670, of which 1,077 spare cells
   * - tiles' registers against the top's, mean at SS
     - 54.7 ps later (529.1 against 474.4 ps)
     - 59.2 ps later (580.2 against 521.0 ps)
   * - the same at FF
     - 
     - 33.9 ps later (313.2 against 279.3 ps)

Sign-off of the top took three runs. The first (``runs/r18_top_signoff_first_report.txt``, on
030c8a2) failed the port window: lane 7's input registers stood 54.6 ps before the registers' mean
at SS, over the 47 ps allowed, because the top's taps took the nearest tree level and the routed
tree drifted 33 ps from the placement's estimate; the taps now keep each lane between 10 ps before
and 20 ps after the mean, with delay buffers behind the tap. The second
(``runs/r18_top_signoff_second_report.txt``, on 9e8062a) read a tile's scan input 0.5 ps short of
hold at FF, with hold repaired to 6 ps on the flow's extraction; the top now repairs to 10 ps there,
as release 1.1 does, which took it from 208 to 265 hold cells. The third layout, afa3826, was
signed off twice: a first run passed 27 checks, drc among them, and was stopped in its mutants; the
second (``runs/r18_top_signoff_final_report.txt``, recorded in ``runs/signoff.csv``) ran to its
verdict, SIGNOFF OPEN, with 28 checks passed and two open: ``goals`` (power 275.33 mW against the
goal of 270.2 mW, listed in ``tb/pending``) and ``levels`` (the tile's own run is OPEN on its power
goal). Its worst slacks are +77.6 ps setup at SS and +0.8 ps hold at FF, on ``sym_data[66]`` into
lane 1's input register; IR drop is 1.60 % on VDD.

The tile's slower edges put its registers 38 ps later behind its pin, and the top's tree, which
balances the tiles' pins early by their insertion, grew with it, so the top's registers arrive 47 ps
later at SS than in release 1.1. On the first top layout (030c8a2) the tiles' registers stood 42.1
ps after the top's at SS; on the final one they stand 59.2 ps after (33.9 ps at FF), against 54.7 ps
in release 1.1. The tiles' clock pins spread over 33.7 ps at SS (282.3 to 315.9 ps). After the tree,
the top's flow delays each tile's clock pin by buffers until the hold slack into the tile and out of it
are about even (``flow/top/tile_clocks.tcl``), once after the tree and again after routing: on the
final layout six tiles got two such buffers after the tree and ``u_tile_3`` and ``u_tile_4`` one,
and four tiles one more after routing (``build/cem_top_1p2/logs/cts.log`` and ``route.log``). The
tiles stand this late by that step, for hold at their edge, and not by the tree's balance. The top's input registers carry the larger derate on the longer tree, which is
most of their 161 hold cells. The tile-to-top figures are those of ``flow/common/handoff_figures.tcl`` run
at each corner on the final databases.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - List
   * - tile
     - 110, on a 12 um grid and 6 um over 20 of 50 bins (the north and south bands of the tree's
       registers and the east column of output registers)
     - 1,128: 110 tie cells, 990 gates, 28 flops
     - 136.9 um2, 1.75 % of the rows
     - ``build/cem_tile_1p2/final/spare_cells.txt``
   * - top
     - 105, on a 12 um grid over the strip's rows west of the tiles, 67 places skipped on memories
     - 1,077: 105 tie cells, 945 gates, 27 flops
     - 1.16 % of the strip's rows
     - ``build/cem_top_1p2/final/spare_cells.txt``

``runs/r18_tile_spare_cells.png`` and ``runs/r18_top_spare_cells.png`` show the final layouts with
the spare cells highlighted (``make spare-images``).

Worst paths
-----------

``runs/r18_worst_paths.txt`` holds the five worst paths per check, mode and corner of both sign-off
runs, written by ``scripts/worst_paths.py``.

Not done
--------

- ``signoff run --release`` cannot pass on release 1.2: both power goals are open, and the release
  bars allow no open item. Run on commit 2895677 (22 and 44 minutes at ``-j 8``), it gave SIGNOFF
  FAIL on ``cem_tile_1p2`` with the power goal its only failed item (28 passed) and on
  ``cem_top_1p2`` with the power goal and ``levels``, which reads the tile's OPEN verdict, its only
  failed items (29 passed); its ``record`` item found the figures equal to ``runs/signoff.csv``
  (``runs/r18_tile_release_report.txt``, ``runs/r18_top_release_report.txt``).
- ``make signoff`` of all three releases was not run in one piece from a clean checkout. A clean
  clone of 1a0fbd2 ran release 1.2's part (``runs/r18_clean_signoff_1_2.txt``): its builds, 31
  minutes; ``make signoff-1.2``, 124 minutes, with SIGNOFF OPEN on ``cem_tile_1p2`` (goals alone) and
  SIGNOFF FAIL on ``cem_top_1p2`` on its ``record`` item alone, since that commit predates the one that
  recorded the top (its figures equal the recorded ones), beside the open goals and ``levels``; and
  ``make checks-1p2``, 9 minutes, every check passing. Its layouts equal the working build's, and
  releases 1.0 and 1.1 rebuild there to the same DEFs as in r16, whose clean run passed; their own
  checks passed in that clone too, but for the flat timing check, which needs their sign-off runs'
  parasitics. Their sign-off was not run again.
- ``make handoff-1p2`` first wrote release 1.2's views on an earlier layout; it was run again on the
  final layouts (14 minutes, its own hand-off test and power runs passing), and those are the views
  that the integration guide describes.
- The top's input registers still carry 161 of its 265 hold cells (158 on functional paths), on the
  derate of a tree that release 1.2's tile made 47 ps deeper; a tile with sharper edges would give some of it back at the
  cost of the tile's clock power.
- The tiles' registers stand 59.2 ps after the top's at SS on the final top, later than release
  1.1's 54.7 ps, although the first top layout of this record had them at 42.1 ps; the top's worst
  hold slack at sign-off is +0.8 ps at FF, on an input register.
- Mutants survive within the bars in release 1.2's sign-off runs (the run of the clean clone drew
  the same as the working tree's): tile 8, 92 and 108, top 11, 13, 92 and 95. Against release 1.1's
  tile run (8, 108, 116), 116 is killed and tile 92 is new: ``prof_load`` stuck at 1 in
  ``hi_word_needed`` of ``cem_tile_control.sv``, line 108. Read from the RTL, not proved: the
  mutant opens the hi neighbour register's clock gate also outside a load whenever the profile
  bus shows hi taps; where the running profile uses hi taps that gate is already open, and where
  it does not, the operands take those taps as zero and nothing reads the extra word, so the
  mutant changes the register's activity and no output. No test was added for it, since no output
  of the block tells it apart.
- The tile's hold slack at sign-off is +5.2 ps at FF, against +12.6 ps in release 1.1, since the
  margins were cut to the 4 to 6 ps that flat timing needs.
