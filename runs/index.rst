Runs
====

Each row is one run of the flow or of sign-off that decided something. The commit is the one whose
files the run read. Runs r01 to r09 were made on files that were committed with or just before
their record, and the commit named is the first that holds those files. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, in ps. A record of each
row, with the report lines behind it, is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
     - Record
   * - r01
     - cem_tile
     - synthesis, MAIN_TAPS 8, 10, 11, 14
     - -60.5 to -72.9 (ideal, before repair)
     - 
     - 
     - 
     - 
     - 3,892 to 4,830
     - 36b718c
     - r01_tile_synthesis.rst
   * - r02
     - cem_tile
     - detailed placement
     - +8.3 (ideal clock)
     - 0
     - -8.8 (ideal clock)
     - 
     - 
     - 4,693.7
     - 36b718c
     - r02_tile_placement.rst
   * - r03
     - cem_top
     - detailed placement on the tile's views
     - +119.3 (ideal clocks)
     - 0
     - +46.7 (slow corner only)
     - 
     - 
     - 1,238.2 (synthesis, top's own cells)
     - 5cd1079
     - r03_top_placement.rst
   * - r04
     - both
     - sign-off lock, design, bench; mutants at the top
     - 
     - 
     - 
     - 
     - 
     - 
     - f8964fa
     - r04_function.rst
   * - r05
     - cem_tile
     - routed, filled, GDS; sign-off runs A to C
     - +13.2 (extracted)
     - 0
     - +30.3 SS, +12.2 FF
     - 0
     - 0
     - 4,922.3
     - 25cab37
     - r05_tile_route.rst
   * - r06
     - cem_tile
     - whole sign-off, SIGNOFF PASS
     - +15.2
     - 0
     - +12.6
     - 0
     - 0
     - 5,079.9
     - ec34701
     - r06_tile_signoff.rst
   * - r07
     - both
     - power of three workloads, before and after two gating changes
     - 
     - 
     - 
     - 
     - 
     - 
     - c2d8052
     - r07_power.rst
   * - r08
     - cem_top
     - routed, GDS merged; sign-off runs and own checks
     - +127.6 (extracted)
     - 0
     - +49.0 SS, +16.0 FF
     - 0
     - 0
     - 1,238.5 (synthesis, top's own cells)
     - 82b4aa4
     - r08_top_route.rst
   * - r09
     - cem_top
     - whole sign-off, SIGNOFF PASS
     - +133.6
     - 0
     - +16.1
     - 0
     - 0
     - 2,340.4 (top's own cells)
     - 0550813
     - r09_top_signoff.rst
   * - r10
     - both
     - sign-off design, bench, coverage and mutants; survivors repeated
     - 
     - 
     - 
     - 
     - 
     - 
     - 3ce6425
     - r10_mutants.rst
   * - r11
     - cem_top
     - two strip outlines to global route, the chosen one routed
     - +84.3 (global route, repaired)
     - 0
     - -20.6 FF (before the routed repair)
     - 0 (A overflowed)
     - 0
     - 
     - 5648e79
     - r11_top_strip.rst
   * - r12
     - both
     - clock tree trials, hold cells, power of three workloads
     - 
     - 
     - 
     - 
     - 
     - 4,950.0 (tile)
     - 672ea20
     - r12_clock_hold_power.rst
   * - r13
     - both
     - whole sign-off of both levels, SIGNOFF PASS
     - tile +21.0, top +138.5
     - 0
     - tile +12.6, top +10.1
     - 0
     - 0
     - 4,950.0 (tile), 2,134.4 (top's own cells)
     - 53de537 (tile), 672ea20 (top)
     - r13_signoff.rst
   * - r14
     - both
     - release: clean ``make signoff`` and ``--release`` at both levels, SIGNOFF PASS
     - tile +21.0, top +138.5
     - 0
     - tile +12.6, top +10.1
     - 0
     - 0
     - 4,950.0 (tile), 2,134.4 (top's own cells)
     - c1b67f5 (release 1.0)
     - r14_release.rst
   * - r15
     - both
     - release 1.1: symmetric saturation as an ECO on the routed tile (75 cells), the top kept, SIGNOFF PASS on ``cem_tile_eco1`` and ``cem_top_eco1``
     - tile +21.0, top +138.5
     - 0
     - tile +12.6, top +10.1
     - 0
     - 0
     - 4,963.9 (tile), 2,134.4 (top's own cells)
     - f02524d
     - r15_release_1_1_eco.rst
   * - r16
     - both
     - release 1.1: clean ``make signoff`` (four configurations and both releases' checks) and ``--release`` on both ECO configurations, SIGNOFF PASS
     - tile +21.0, top +138.5
     - 0
     - tile +12.6, top +10.1
     - 0
     - 0
     - 4,963.9 (tile), 2,134.4 (top's own cells)
     - 27adc98 (release 1.1)
     - r16_release_1_1.rst
   * - r17
     - both
     - diagnosis of release 1.1's hold cells by register pair, clock paths and cause (no layout run)
     - 
     - 
     - 
     - 
     - 
     - 
     - e8a6cfd (layouts read)
     - r17_hold_diagnosis.rst
   * - r18
     - both
     - release 1.2 placed and routed again with spare cells; sign-off OPEN on the power goals alone
     - tile +19.9, top +77.6
     - 0
     - tile +5.2, top +0.8
     - 0
     - 0
     - 4,950.8 (tile), 2,168.3 (top's own cells)
     - 030c8a2 (tile), afa3826 (top)
     - r18_release_1_2.rst
   * - r19
     - top
     - release 1.3: metal-only ECO on release 1.2's routed top from 40 spare cells; tile PASS, top passes every check
     - top +78.4 (tile +19.9, unchanged)
     - 0
     - top +0.8, tile +5.2
     - 0
     - 0
     - 2,168.3 (top's own cells, unchanged)
     - d472a3c (ECO), 9e9ec99 (sign-off)
     - r19_release_1_3.rst
   * - r20
     - both
     - release 1.3's top under ``--release``: PASS; every release's sign-off and own checks on a clean clone of 4a76517, cut once by a full disk; CI without the top's mutants
     - top +78.4 (release run)
     - 0
     - top +0.8 (release run)
     - 0
     - 0
     - 2,168.3 (top's own cells, unchanged)
     - 39ce59b (release run), 4a76517 (clean clone)
     - r20_signoff_runs.rst
   * - r21
     - both
     - one ``make signoff`` of all four releases on a clean clone of 966bae9, every part passing: six configurations SIGNOFF PASS, release 1.2's two OPEN on its listed goals alone, every own check passing, 281 minutes
     - top +78.4, tile +19.9 (release 1.3)
     - 0
     - top +0.8, tile +5.2 (release 1.3)
     - 0
     - 0
     - 2,168.3 (top's own cells, unchanged)
     - 966bae9
     - r21_make_signoff.rst
