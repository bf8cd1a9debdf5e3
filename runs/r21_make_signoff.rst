r21: one ``make signoff`` of every release on a clean clone of 966bae9
=======================================================================

This record gives one ``make signoff`` (``scripts/signoff_all.sh``) on a clean clone of 966bae9 with
an empty build folder and an empty HOME, started at 01:54 UTC on 25 December on a machine with
nothing else running (15 cores, 47 GB) but the bench probes of 05:12 to 05:31 described under
Mutants (two cores each). It rebuilt the four releases from the committed files, signed off all
eight configurations and ran each release's own checks and both patches' tests, in one command, with
the scheduling of 2df8879 (each tile's run as soon as its builds are done; tops and own checks in
three top-level slots; four cores a run). Between 4a76517 (r20's clean clone) and 966bae9 only
documents, the records of r20, CI's script and the scheduling in ``scripts/signoff_all.sh`` and the
Makefile's sign-off targets (split into tile and top) changed (read from ``git diff --stat``), none
of them an input of a build or sign-off stage, so every stage had the same inputs as in r19 and r20.
The excerpt of the logs is ``runs/r21_make_signoff_excerpt.txt``.

Parts and times
---------------

``build/signoff_all/times.tsv`` of the run, times in UTC::

   part              result  start  end    minutes
   sources           pass    01:54  01:54    0
   build-1.0         pass    01:54  02:04   10
   build-1.2         pass    01:54  02:05   11
   build-1.1         pass    02:04  02:11    7
   build-1.3         pass    02:05  02:11    7
   signoff-tile-1.0  pass    02:04  02:54   50
   signoff-tile-1.1  pass    02:11  03:05   54
   signoff-tile-1.2  pass    02:11  03:06   54
   signoff-tile-1.3  pass    02:12  03:10   59
   signoff-top-1.0   pass    02:54  04:32   98
   checks-1.0        pass    04:32  04:47   15
   signoff-top-1.1   pass    03:05  04:48  103
   signoff-top-1.2   pass    03:06  04:51  105
   checks-1.1        pass    04:48  05:00   12
   checks-1.2        pass    04:51  05:04   13
   signoff-top-1.3   pass    04:47  06:26   99
   checks-1.3        pass    06:26  06:35    9

The job printed "signoff-all: every part passed" and exited 0 after 4 h 41 min (281 minutes;
``/usr/bin/time``: elapsed 4:41:21, 929 % of a core on average). A top's part includes the power
views of its release's hand-off (``make handoff-power`` and the like), a release's checks part
includes its patch's test. The build folder held 29 GB at the end. The machine's memory in use,
read by ``free`` at eight times during the run, was at most 27 GB (at 04:06, with three top-level
runs at once); no run was killed.

Verdicts
--------

The last line of each configuration's run::

   SIGNOFF PASS cem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cem_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cem_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN cem_tile_1p2 (not signed off): 28 passed; open: goals; not applicable: macros,
     antenna, rebuilt, levels, faults
   SIGNOFF OPEN cem_top_1p2 (not signed off): 29 passed; open: levels, goals; not applicable:
     antenna, rebuilt, faults
   SIGNOFF PASS cem_tile_1p3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cem_top_1p3: 31 passed; not applicable: antenna, rebuilt, faults

The open items of release 1.2, read from the two ``report.json`` files, are the ones that
``tb/pending`` lists and no other: ``cem_tile_1p2`` goals ``power_mw`` 23.291 (at most 22.5), its
other goal (die area 8,024.1 um2) passing; ``cem_top_1p2`` goals ``power_mw`` 275.33 (at most
270.2), its other three goals passing, and ``levels``, whose one item reads "cem_tile
build/signoff/cem_tile_1p2/report.json says OPEN". Release 1.3's sign-off figures: ``cem_tile_1p3``
setup +19.9 ps at SS, hold +5.2 ps, 23.29 mW against 23.41; ``cem_top_1p3`` setup +78.4 ps at SS,
hold +0.8 ps (FF), 275.34 mW against 276.7. Release 1.2's goal of 22.50 mW for the tile stays open
under release 1.2 and is not carried into release 1.3.

Every figure that ``runs/signoff.csv`` records for the eight configurations was read from this
run's ``report.json`` files and compared with the recorded value (132 figures in all, among them setup and hold slack,
power, wire length, cell and die area): all are equal to within the six significant digits that the file keeps.
The comparison was a reading made for this record, not a check of the project.

Own checks
----------

Each release's own checks passed in its part (``make checks-1.x``): release 1.0 and 1.1 nine each
(scan shift through every chain, the four-state reset simulation, latency, power of the three
workloads, gating, Vt mix, utilization, flat timing), release 1.2 and 1.3 eleven each (those and
hold cells and memory places), and the tests of release 1.1's and 1.3's patches with their
self-tests. Release 1.3's lines::

   PASS check-scan-top: 34 chains shift through, 3021 flops of cem_top on its own chains
   PASS check-power: full load 190.89 mW, idle 23.39 mW (12.3%, limit 15%), partial 65.01 mW (34.1%, limit 35%)
   PASS check-gating: 36632 of 37672 flops behind clock gates, 97.24%, limit at least 90%
   PASS check-flat-timing: worst slack func slow setup 19.9 ps, func slow hold 12.1 ps, func fast
     setup 274.6 ps, func fast hold 0.1 ps, ...
   PASS check-hold-cells: tile 118 (and 342 port buffers sized as delay cells), top 265 (and 408
     port buffers sized as delay cells) hold cells, limit 500
   PASS check-eco-patch: eco/cem_eco2.patch applies exactly, changes doc/interface.rst doc/spec.rst
     model/cem_model_pkg.sv rtl/cem_config.sv rtl/cem_top.sv tb/cem_tb.sv in 60 hunks and nothing else

The other releases' lines are in the excerpt.

What the run showed
-------------------

- ``make signoff`` passes in one piece on a clean checkout: every release rebuilt from the committed
  files, eight configurations with the verdicts that the releases state, every own check passing.
- The scheduling of 2df8879 works on the real flow: the four tile runs started as their builds
  ended (02:04 to 02:12) and ran side by side; three tops took the three slots, and release 1.3's top
  started when release 1.0's slot came free (04:47). The job took 281 minutes against the 270 or so
  estimated in r20: the tops took 98 to 105 minutes at three at once (80 to 90 in r20's runs), and
  release 1.3's top took 99 minutes although from 05:04 it ran alone, so a top's run is not much
  shorter on a quiet machine at four cores.
- Release 1.3's top ran last and alone for most of its time. Letting each release's checks run
  outside the slot, or giving the last top more cores, would shorten the job; neither was tried.

Mutants
-------

The mutant checks passed their bars at every configuration, with the survivors of earlier runs (tile
8, 92, 108 in every tile run; top 11, 13, 92, 95), and one more at release 1.0's top:

   survivor 111 (control): rtl/cem_tile_coefficients.sv:20: '~rst_core_n' stuck at 0, in the logic
   of u_tile_7.u_coefficients.u_coef_gate.enable

The same mutant was drawn at every top (the draw comes from each expression's text). In
``cem_top_eco1`` and ``cem_top_1p2`` of this run sign-off set it aside by its rule for effects that
show only under a clock gate's test pin, in ``cem_top_1p3`` it proved it equivalent (no output
changes), and in r20's run of ``cem_top`` it was not among the survivors. At ``cem_top`` here, run
beside two other top-level runs and a tile run, it stayed a survivor, which is what sign-off does
when its analysis does not decide in time. The coefficient registers and their gate are the same
RTL in all four releases (release 1.1's patch changes the output stage).

The mutant keeps tile 7's coefficient clock gate shut during a core reset, so the coefficient
registers, which reset synchronously through that gate, keep the last profile instead of clearing.
By a reading of ``rtl/cem_tile_control.sv`` no output can show it: a coefficient reaches the sum
only through ``tap_on``, which is the profile's nonzero flags (``next_nonzero`` and ``nonzero_2``,
both cleared by the core reset) gated by the bypass flag, and the flags are set again only by a
profile load, whose coefficients are written at the same word. The outputs of a lane after a core
reset are therefore zero codes or mapped symbols whatever its coefficient registers hold. A probe
on a scratch copy of 966bae9 outside the repository, with sign-off's bench check alone
(``signoff run signoff/cem_top.toml --only bench``, the reset run only), showed the same:

- the mutant put on tile 7 through a forced flag added to ``cem_tile_coefficients.sv`` (enable
  ``coef_load | (~rst_core_n & ~flag)``): bench PASS;
- the same on tile 5, whose lane the reset run takes out of bypass after a core reset with profile
  12 still in its registers: bench PASS;
- the flag shutting the gate for loads as well (``(coef_load | ~rst_core_n) & ~flag``) on tile 5,
  as a check that the forced flag acts: bench FAIL at lane 5's first bypass exit ("word matches
  neither the old (bypass) nor the new (filter D=60 SH=5 F=5/12) configuration").

The reset run's comment that its bypass exits after the first core reset "show that the reset
cleared the coefficients" says more than they can: they show that the nonzero flags were cleared.

So survivor 111 changes no output, as far as this reading, the probe and sign-off's proof at release
1.3's top go; it was not proved on release 1.0's top itself, and no test can catch it, so no test
was added. It is listed with the earlier survivors.

What was not done
-----------------

- A proof that survivor 111 changes no output (above: read from the RTL and probed by simulation).
- Everything else listed under r19's and r20's "What was not done" stands: the top's hold of
  +0.8 ps at FF and flat timing's +0.1 ps (this run: the same), the ungated ``loaded_delay`` flops,
  the bench's run time against the 40 s advice (this run: 54 to 56 s for
  release 1.0, 76 to 79 s for 1.1 and 1.2, 113 to 118 s for 1.3), the reset run's readback after
  the last trial alone, the word-exact switch check in ``+test=first_load`` alone, and no mutant drawn on
  the patch's own lines; release 1.2's two power goals stay open in ``tb/pending``.
