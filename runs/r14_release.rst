r14: release 1.0
================

A clean checkout of commit c1b67f5, with an empty build folder and an empty home folder, ran
``make signoff`` (both levels from synthesis to GDS with their ECO stages, the hand-off views with
each workload's power, ``signoff run`` on the tile and then the top, and ``make -k checks``), and
then ``signoff run signoff/NAME.toml --release -j 6`` on each level, on 2026-12-23. The rebuild took
74 minutes and the two release runs 42 more. Release 1.0 is that commit, c1b67f5.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, tile
     - ``SIGNOFF PASS cem_tile: 28 passed``, record included: every main figure within 2 % of r13
   * - ``make signoff``, top
     - ``SIGNOFF PASS cem_top: 30 passed``, record and levels included
   * - ``make -k checks``
     - all nine checks passed, with the figures of r13
   * - ``--release``, tile
     - ``SIGNOFF PASS cem_tile: 28 passed`` (r14_tile_release_report.txt)
   * - ``--release``, top
     - ``SIGNOFF PASS cem_top: 30 passed`` (r14_top_release_report.txt)

The rebuilt layouts gave the same figures as r13 to the last digit: setup +21.0 ps and hold +12.6 ps
in the tile, +138.5 ps and +10.1 ps at the top, power 23.62 and 278.1 mW over the full-load window,
static drop 0.52 % and 1.60 %, die areas 8,024.1 and 89,259.8 um2, and the worst paths of every mode
and corner (r14_worst_paths.txt, written by ``scripts/worst_paths.py`` from the release runs) are
those of r13. The own checks read full load 193.62 mW, idle 12.1 %, partial load 34.0 %, 97.89 % of
flops gated, no SLVT cell, strip 44.1 % and flat timing +21.0 ps setup and +10.1 ps hold.

Nothing is pending at either level. The figures that rest on the memories' typical-only views are
estimates, and the seven surviving mutants of r10 stand within the bars.
