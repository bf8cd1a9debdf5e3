r16: release 1.1
================

A clean checkout of commit 27adc98, with an empty build folder and an empty home folder, ran
``make signoff`` on 2026-12-23. It rebuilt both levels of release 1.0 from synthesis to GDS, applied
release 1.1's patch to a copy of the sources, ran the tile ECO and the top of release 1.1, wrote the
hand-off views of both releases, ran ``signoff run`` on ``cem_tile``, ``cem_top``, ``cem_tile_eco1``
and ``cem_top_eco1`` in turn, the project's own checks on both releases (``make -k checks`` and
``make -k checks-eco1``) and the test of the patch (``make eco1-patch-test``). The run took
163 minutes. ``signoff run signoff/NAME.toml --release -j 4`` then ran on the two ECO
configurations in the same checkout. To finish in the time at hand, each release run was started
while ``make signoff`` was still running its later sign-off runs, after the runs that it depends on
had passed, so two sign-off runs shared the machine at a time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, ``cem_tile``
     - ``SIGNOFF PASS cem_tile: 28 passed``
   * - ``make signoff``, ``cem_top``
     - ``SIGNOFF PASS cem_top: 30 passed``
   * - ``make signoff``, release 1.0's own checks
     - all nine pass (power 193.62 mW, idle 12.1 %, partial 34.0 %, flat timing +21.0 and +10.1 ps)
   * - ``make signoff``, ``cem_tile_eco1``
     - ``SIGNOFF PASS cem_tile_eco1: 29 passed``, record included
   * - ``make signoff``, ``cem_top_eco1``
     - ``SIGNOFF PASS cem_top_eco1: 31 passed``, record and levels included
   * - ``make signoff``, release 1.1's own checks
     - all nine pass (power 194.03 mW, idle 12.2 %, partial 34.0 %, flat timing +21.0 and +10.1 ps)
   * - ``make signoff``, patch test and self-test
     - ``PASS check-eco-patch`` (15 hunks in four files), ``PASS check-eco-patch-selftest``
   * - ``--release``, ``cem_tile_eco1``
     - ``SIGNOFF PASS cem_tile_eco1: 29 passed`` (r16_tile_eco1_release_report.txt)
   * - ``--release``, ``cem_top_eco1``
     - ``SIGNOFF PASS cem_top_eco1: 31 passed`` (r16_top_eco1_release_report.txt)

The release runs compare the run's figures with ``runs/signoff.csv`` (record), which r15 wrote, and
passed. CI (``.ci/run`` on a clean clone of 7ab25b2, empty home folder) gave ``ci: 5 passed, 0
failed`` in 22.6 minutes, with ``make signoff`` running beside it; release 1.1's lock, design and
bench at both levels and the patch test are its fifth step. Later commits change documents and
records only.

Release 1.1 is commit 27adc98. No tag is claimed: a checkout of the repository holds none.
