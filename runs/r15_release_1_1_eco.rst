r15: release 1.1, symmetric saturation as an ECO
================================================

Release 1.1 saturates a filtered code to -127 to 127 instead of -128 to 127. The sources of release
1.0 stay frozen, and the change is the patch ``eco/cem_eco1.patch`` (RTL, reference model, bench and
the specification's rule), which ``make eco1-source`` applies to a copy in ``build/eco1/src``. The
tile's routed database of release 1.0 is patched by ``eco/tile.tcl`` (``make tile-eco1``), and the
top of release 1.0 is kept as it is, with the patched tile's GDS and views (``make top-eco1``).
The figures below come from ``signoff run signoff/cem_tile_eco1.toml -j 8 --record`` and
``signoff run signoff/cem_top_eco1.toml -j 8 --record`` on commit f02524d (2026-12-23), and from
``make checks-eco1``'s checks on the same build.

* ``SIGNOFF PASS cem_tile_eco1: 28 passed`` (r15_tile_eco1_signoff_report.txt).
* ``SIGNOFF PASS cem_top_eco1: 30 passed``; ``levels`` found the patched tile's passing run on the
  same GDS and RTL (r15_top_eco1_signoff_report.txt).

Where the change sits
---------------------

The first patch changed the saturation itself (``cem_tile_round``) and added three cells to each
code register's input in the layout, built from the nets on the D pins of that code's eight
registers at edge 6. Sign-off's ``equiv`` and ``rtl`` checks failed on exactly the 25 bit-0 registers
(``u_output.code_low_6[0]``, ``[6]`` to ``[144]``). The register-by-register proof leaves the
registers free, so it reaches states where ``active`` and ``mapped`` are both 1. The select then
ORs a bypass code, whose bit 5 is always set, into the filtered code, and the gate patch can no
longer see a filtered -128 on the register inputs, while the RTL still folds it. Operation never
reaches that state, since the taps are off in bypass, but the proof is right that the two differ.

The fold moved to the code registers' input, after the select (``cem_tile_output``). The RTL then
computes bit 0 as the old bit 0 ORed with a match of the other seven bits against 1000000, which is
exactly what the gate patch computes, in every state. Both checks pass (r15 reports). The review
table lists this as E1.

The gate patch
--------------

A copy of the resynthesized cone would have brought far more than the goal of ten cells a code:
bit 0's fan-in cone in the resynthesized tile holds 112 to 118 cells (23 start registers among them)
against 63 to 80 in release 1.0, measured on codes 0, 1, 12 and 24. The stage keeps release 1.0's
cone and adds, for each of the 25 codes, two NOR3 cells over bits 6 to 4 and 3 to 1 and an AO31 cell
that joins them with bit 7 and the old bit 0 (LVT, 75 cells). The full resynthesis of the patched
RTL (27,938 cells, against 27,565) is the reference of ``equiv``.

Release 1.0 has no spare cells, so this is not a metal-only change: the fill is taken out, every cell
of release 1.0 is locked, the new cells are legalized into free sites near their registers, and the
275 nets whose pins changed are routed again with the rest of the wiring kept. The final stage of
release 1.0 then puts the fill back. The picture r15_tile_patch_cells.png (``eco/picture.tcl``,
from the final DEF) shows the new cells highlighted, most of them next to the code registers on the
east side.

.. list-table:: Frozen check, ``cem_tile_eco1`` (start: release 1.0's final DEF)
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 75
     - at most 250
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     -
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 277
     -

Ports, pins, pin order, outline, placement and clock tree showed 0 changes each. The flow's own count
(``reports/eco1_patch.txt``) gives 275 rerouted nets, since it leaves out the two supply nets that
sign-off counts. Every margin was met after the patch, so the repair step of ``flow/common/eco.tcl``
found nothing to do.

At the top nothing changes: the tile's abstract is byte for byte release 1.0's, and the top's DEF
too. Its frozen check keeps ports, netlist, clock tree, placement, base layers, pins, pin order,
outline and every layer from M1 to M9 with their vias, and found 0 changes in all 26 items
(``cells_added`` 0 against a goal of 0). Because sign-off refuses a start file equal to the final
layout, the start is release 1.0's final top read from its DEF into a database by OpenROAD
(``eco/start_db.tcl``).

Before and after
----------------

.. list-table:: Sign-off figures, release 1.0 (r13) and release 1.1 (r15)
   :header-rows: 1

   * - Figure
     - Tile 1.0
     - Tile 1.1
     - Top 1.0
     - Top 1.1
   * - Setup, ``func``, SS
     - +21.0 ps
     - +21.0 ps
     - +138.5 ps
     - +138.5 ps
   * - Setup, ``func``, TT
     - +246.7 ps
     - +233.0 ps
     -
     -
   * - Setup, ``func``, FF
     - +343.9 ps
     - +310.3 ps
     - +319.0 ps
     - +319.0 ps
   * - Hold, ``func``, SS
     - +34.4 ps
     - +36.1 ps
     - +34.9 ps
     - +34.9 ps
   * - Hold, ``func`` and ``shift``, FF
     - +12.6 ps
     - +12.6 ps
     - +10.1 ps
     - +10.1 ps
   * - Setup, ``shift``, SS
     - +7,780.3 ps
     - +7,782.0 ps
     - +371.7 ps
     - +371.7 ps
   * - Power at full load (``power``, TT)
     - 23.62 mW
     - 23.68 mW
     - 278.10 mW
     - 278.59 mW
   * - Static drop
     - 0.52 % (3.6 mV)
     - 0.52 % (3.6 mV)
     - 1.60 % (11.2 mV)
     - 1.60 % (11.2 mV)
   * - Placed cells (tile) or cell area
     - 32,643, 4,950.0 um2
     - 32,718, 4,963.9 um2
     - 15,988 own cells
     - 15,988 own cells
   * - Mutants caught, all and control
     - 96.7 %, 90 %
     - 96.7 %, 90 %
     - 93.3 %, 90 %
     - 93.3 %, 90 %

The worst path through a new cell is +22.4 ps at SS in the flow's extraction
(``reports/eco1_patch_setup_paths.txt``), to ``u_output.code_low_6[48]``. The worst setup path of
the tile is still on the tree's sum registers, as in release 1.0. The setup slack at TT and FF fell
because the input paths from ``rst_core_n`` through the new cells to the bit-0 registers became the
worst at those corners (r15_worst_paths.txt, written by ``scripts/worst_paths.py`` from the r15
runs).

The project's own checks on release 1.1's netlists and parasitics all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-tile``, ``check-scan-top``
     - 4 and 34 chains shift through, 4,301 and 3,013 flops
   * - ``check-reset-x``
     - ``dac_valid``, ``ring_out`` and ``scan_out`` known after both resets, RTL and netlist
   * - ``check-latency``
     - 7 cycles on all 8 lanes
   * - ``check-power``
     - full load 194.03 mW, idle 23.62 mW (12.2 %), partial 65.95 mW (34.0 %)
   * - ``check-gating``
     - 97.89 % of 37,421 flops behind clock gates
   * - ``check-vt``
     - 0 SLVT of 277,712 cells
   * - ``check-utilization``
     - tile 63.5 %, strip 44.1 %
   * - ``check-flat-timing``
     - worst setup +21.0 ps (``func``, slow), worst hold +10.1 ps (fast)

Tests of the change
-------------------

The patched bench adds ``+test=saturation`` and a check on every code that the bench judges, in
every run, that no code reads 1000_0000 (``check_no_lowest``). The even lanes hold their symbols at
+3 and the odd lanes run random symbols, so that each filtering lane's result sits at a chosen
distance from -128 and spreads over a few codes. The run printed (sign-off bench, r15)::

   shift 0: results of -128 1231 (exact halves 0), below -128 1215
   shift 1: results of -128 1322 (exact halves 1322), below -128 2451
   shift 2: results of -128 1519 (exact halves 618), below -128 308
   shift 3: results of -128 3760 (exact halves 952), below -128 943
   shift 4: results of -128 4700 (exact halves 636), below -128 300
   results of 127 1322, above 127 1227

The patched bench was run once on release 1.0's RTL and model, from a configuration outside the
repository. Seven of its eight runs failed on the check, the idle run alone passing, for example::

   %Error: cem_tb.sv:239: Assertion failed in cem_tb.fail: lane 0 symbol 0 cycle 20759: code -128 at the port, outside the code range
   %Error: cem_tb.sv:239: Assertion failed in cem_tb.fail: lane 0 symbol 8 cycle 4967: code -128 at the port, outside the code range

Mutants and coverage ran on the patched copy at both levels. The survivors are release 1.0's (tile
8, 108 and 116, top 11, 13, 92 and 95); no mutant of the fold survived. Lines and branches of the
tile stay at 100 %, the top's branches at 98.98 %.

``make eco1-patch-test`` applies the patch to a fresh copy of the frozen sources with no fuzz,
compares the copy with the frozen sources against the patch (15 hunks in four files), and compares
the build's copy with it. Its self-test edits the copy outside the patch and moves the patch's
context, and the check fails on both.

Not done or not met
-------------------

* The eight bench runs take about 50 s together, against the 40 s that sign-off advises for
  gate-level and mutant runs. The saturation run spends most of its 21 us of simulated time writing
  six profiles over the 10 ns ring. A version that writes one profile and shifts it along the chain
  was tried outside the repository and took a third of the time, but rests on a 256-bit word found
  by a solver, and was not taken.
* The survivors above are argued in r10, not proved.
* The fold in states with ``active`` and ``mapped`` both set is defined by the RTL but not reached
  in operation, and no run reaches it.
