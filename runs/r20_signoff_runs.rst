r20: release 1.3's top under ``--release``, every release's sign-off on a clean clone, and CI without mutants
=============================================================================================================

This record gives the runs made after r19 on the same design: release 1.3's top under
``signoff run --release``; a ``make signoff`` on a clean clone of 4a76517 that a full disk cut
short; the sign-off runs and own checks then made in the same clone; and CI's time after the top's
mutants were left to ``make signoff``. Between 9e9ec99 (r19's clean run) and 4a76517 only
documents, the script of release 1.3's change picture, CI and ``scripts/signoff_all.sh`` changed
(read from ``git diff --stat``), so every layout stage has the same inputs in both clones. Times
are UTC on 24 and 25 December.

Release 1.3's top under ``--release``
-------------------------------------

``signoff run signoff/cem_top_1p3.toml --release -j 4`` on the working tree of 39ce59b, with the
layouts of r19 and the tile's recorded run of r19 beside it, ran from 22:31 to 23:56 and gave
SIGNOFF PASS: 31 checks passed, the record compared (19 items), ``nets_rerouted`` = 147, setup
+78.4 ps and hold +0.8 ps, 275.34 mW; not applicable: antenna, rebuilt, faults. Mutant survivors
11, 13, 92 and 95, release 1.2's own (``runs/r20_top_release_report.txt``). The first try of this
series, started at 20:59, was killed by the kernel for memory at 22:22, when it ran beside three
top-level runs of the clean ``make signoff`` below: the four took the machine's 47 GB.

``make signoff`` on a clean clone of 4a76517
--------------------------------------------

Started at 20:56 with an empty HOME (``scripts/signoff_all.sh``, four cores a run, at most three
releases' sign-off at once). The builds took 21 minutes, and the three tile runs that finished gave
the verdicts expected of them::

   part        result  start  end    minutes
   sources     pass    20:56  20:56   0
   build-1.0   pass    20:56  21:09  13
   build-1.2   pass    20:56  21:10  14
   build-1.1   pass    21:09  21:17   7
   build-1.3   pass    21:10  21:17   7
   SIGNOFF PASS cem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cem_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cem_tile_1p2 (not signed off): 28 passed; open: goals; not applicable: macros,
     antenna, rebuilt, levels, faults

At 22:20 the disk filled, because it still held 60 GB of earlier clean clones beside this one. The
three top-level runs then under way failed on their writes: ``cem_top`` and ``cem_top_1p2`` printed
errors such as the two below, and ``cem_top_eco1`` left empty tracebacks of its drc, gatesim and
macros items before it was ended::

   ERROR exceptions   0 of 1 items passed, 1417 s
        error run: openroad exited with 1: Error: error writing "file4": no space left on device
   ERROR power        0 of 1 items passed, 670 s
        error run: make exited with 2: Vbench__Syms.h:267:2: fatal error: cannot write PCH file:
        No space left on device

The old clones were removed and the job was ended at 22:30, before release 1.3's sign-off had
started. ``scripts/signoff_all.sh`` now stops at once unless 40 GB are free under ``build/``
(67ee1ea; seen failing with the limit set to 100,000 GB and 77 GB free).

The same clone's remaining runs
-------------------------------

The runs that the cut left undone were then made in the same clone, on the builds above, by the
targets that ``make signoff`` calls or by the ``signoff run`` lines of those targets, with the same
empty HOME (``runs/r20_clean_clone_signoff.txt``):

- ``make signoff-1.3`` (22:31 to 00:55; the builds were found up to date): ``cem_tile_1p3``
  SIGNOFF PASS, 29 checks; ``cem_top_1p3`` SIGNOFF PASS, 31 checks, the record compared; release
  1.3's own checks all pass and the second patch's test passes.
- ``signoff run signoff/cem_top_eco1.toml -j 4`` (22:31 to 23:52) on the tile's run above:
  SIGNOFF PASS, 31 checks; then ``make checks-1.2``: all eleven pass; then
  ``make handoff-eco1-power``, the power views that ``signoff-runs-1.1`` writes after the top: PASS.
- ``signoff run signoff/cem_top.toml -j 4`` (from 00:02) on the tile's run above:
  SIGNOFF PASS, 30 checks (72 minutes); then ``make checks-1.0``: all nine pass; then
  ``make handoff-power``: PASS.
- ``signoff run signoff/cem_top_1p2.toml -j 4`` (from 00:02) on the tile's run above:
  SIGNOFF OPEN on ``goals`` (power 275.33 mW against 270.2) and ``levels`` (the tile's OPEN report)
  alone, 29 checks passed (76 minutes); then ``make checks-1.1``: all nine pass and release 1.1's
  patch test passes; then ``make handoff-1p2-power``: PASS.

So on this one clean clone every configuration has run: ``cem_tile``, ``cem_top``,
``cem_tile_eco1``, ``cem_top_eco1``, ``cem_tile_1p3`` and ``cem_top_1p3`` SIGNOFF PASS;
``cem_tile_1p2`` OPEN on its power goal alone and ``cem_top_1p2`` OPEN on its power goal and
``levels`` alone; and every release's own checks pass. They did not run as one ``make signoff``: the builds and three
tile runs came from ``make signoff``, the rest from the commands above after the cut.

What one ``make signoff`` needs
-------------------------------

From these runs and r19's: the builds take 21 to 25 minutes; a tile's run 40 to 55 minutes and a
top's run 80 to 90 minutes at four cores beside two or three others (``cem_top_eco1`` 81 minutes,
``cem_top_1p3`` about 85, both here); each release's own checks 9 to 20 minutes. A top-level run
holds about 8 GB in sign-off's own process and up to about 14 GB with its tools, so three fit in
47 GB (38 GB at most in this series with three) and four do not (48 GB at 22:22). At three releases
at a time the job comes to about five and a quarter hours: 21 to 25 minutes of builds, about 150
minutes for the first three releases' tile run, top run and own checks, and about 145 for the fourth
(``make signoff-1.3`` took 144 minutes here). It writes about 30 GB under ``build/``. Since 2df8879
every release's tile run starts as soon as its builds are done, and only the tops and the own checks
wait for one of three top-level slots, so the fourth release's tile run no longer waits: from the same
times the job should take about four and a half hours. That was tried only on a stand-in make.

CI
--

Since 39ce59b ``make ci`` leaves the top's mutants to ``make signoff`` and runs the top's bench and
coverage on eight cores. On a clean clone of 39ce59b with an empty HOME, beside the runs above (a
load of 12 to 18 on 15 cores), it passed in 678 s: the tile's flow through global placement took
206 s, the placed top's flow set the length, and the top's bench and coverage and the tile's checks
ended within it::

   ci: PASS sources (1 s in)
   ci: PASS tile-1p2-ci (206 s in)
   ci: PASS top-1p2-ci (678 s in)
   ci: PASS release_1p3 (678 s in)
   ci: PASS function_cem_top_1p3 (678 s in)
   ci: 5 passed, 0 failed in 678 s

On a clean clone of 7bcb55a with an empty HOME, on the machine with nothing else running (a load
below 1 at the start), it passed in 398 s: the tile's flow 134 s, the placed top's flow to 398 s;
the top's bench 208 s and coverage 316 s, and the tile's bench 271 s, ended within it::

   ci: PASS tile-1p2-ci (134 s in)
   ci: PASS top-1p2-ci (398 s in)
   ci: PASS release_1p3 (398 s in)
   ci: PASS function_cem_top_1p3 (398 s in)
   ci: 5 passed, 0 failed in 398 s

In CI's run on 4a76517, with the top's mutants on twelve cores, CI took 1,470 s.

What was not done
-----------------

- One ``make signoff`` passing in one piece: the run on the clean clone of 4a76517 was cut by a
  full disk, and its remaining runs were made in the same clone by the commands above, not by one
  command. The estimate of four and a half hours with the slots of 2df8879 has not been shown by a
  whole run.
- The scheduling of 2df8879 (tile runs at once, three top-level slots) was tried only on a stand-in
  make.
- Everything else listed under r19's "What was not done" stands: the top's hold of +0.8 ps at FF
  and flat timing's +0.1 ps, the ungated ``loaded_delay`` flops, the bench's run time against the
  40 s advice, the reset run's readback after the last trial alone, the word-exact switch check in
  ``+test=first_load`` alone, and no mutant drawn on the patch's own lines.
