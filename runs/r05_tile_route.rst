r05: the tile through the clock tree, routing and its first sign-off
=====================================================================

``make tile-final`` took the placed tile (r02) through the clock tree, repair at the slow and fast
corners, global and detailed routing, fill, and a GDS merged with KLayout. Three whole sign-off runs
decided the stages as they stand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold SS / FF
     - Cells
     - Cell area (um2)
   * - clock tree, before repair
     - -49.6 ps (TNS -952 ps)
     - -43.2 / -29.7 ps
     - 30,157
     - 4,765
   * - after repair at both corners
     - +18.2 ps
     - +23.3 / +11.3 ps
     - 31,525
     - 4,869
   * - global route, repaired
     - +9.3 ps
     - +28.5 / +15.0 ps
     - 31,981
     - 4,922
   * - routed and extracted
     - +13.2 ps
     - +30.3 / +12.2 ps
     - 31,981
     - 4,922

The tree has 334 buffers, 203 to 228 ps of latency and 25.1 ps of skew. Global routing left no
overflow on the real tracks, and detailed routing ended with no marker after five iterations.

Run A, the first whole sign-off, failed rtl, structure, crossings, equiv, power and ir with
"Cannot add cell ``\\scan_en_tree_0_0`` because a signal with the same name was already created":
the scan-enable tree's nets had the names of their buffers. They were renamed in the stitching
script. It also failed electrical on "81 ports meet logic with no buffer"; the clock-tree stage now
buffers every input port (365 buffers).

Run B (``--only logic,timing,layout,decks,gatesim``) passed all 21 checks with +17.0 ps of setup
and +6.4 ps of hold at FF. Hold of 6.4 ps leaves little for flat timing at the top, so the hold
margin went from 10 to 15 ps, for 48.7 um2 more area.

Run C, whole, passed 24 checks (setup +18.0 ps at SS, hold +9.1 ps at FF, DRC 0 beyond the 19,335
stock markers, IR drop 0.28% against 1.0%, power 9.90 mW). It failed mutants and gatesim because the
testbench was being edited during the run, and record because no figures had been recorded.
