r10: tests for the surviving mutants
====================================

The mutant runs behind r06 and r09 left four survivors in each design: 8, 103, 108 and 116 in
``cem_tile`` and 11, 13, 92 and 95 in ``cem_top``. Each was read against the RTL and repeated with
its own run command. One of them can be seen at the top's ports in normal use and now has a test.
The other seven change no port under any input that the specification allows, and they stay
survivors.

Mutant 103 drops ``filtered_6`` from the enable of the low six code bits
(``cem_tile_output.sv:62``). A filtering lane whose next word is neither filtered nor a valid bypass
word then keeps the low bits of its last filtered codes, and no run had a filtering lane enter
bypass on invalid words. The edges run now ends with lane 3 held invalid, a bypass entry on that
lane and a settle, with every code checked in every cycle. The mutant fails there::

   lane 3 symbol 0 cycle 7178 (word captured at edge 7171) during bypass entry: word matches neither
   the old (filter D=4 SH=3 F=0/14) nor the new (bypass) configuration, new shown: expected code 0
   got 63 (25 of 25 codes differ)

The other seven were left as they are, for these reasons.

* 8 (``cem_tile_control.sv:165``) is the decode of the rounding half for a shift of 2, not 4 or 5.
  With bit 2 of the shift stuck at 0 it also matches a shift of 6, which the loader clamps to 5
  before the profile bus, so no tile ever receives it. The edges run already rounds exact halves at
  shifts 4 and 5 on lanes 4 to 7, 895 to 1,091 of each sign, with the mutant in all eight tiles.
* 108 (``cem_tile_control.sv:70``) removes the reset of the coefficient strobe's delay line. Any
  extra coefficient load that it causes follows a reset that has cleared the per-tap flags, and the
  next flags that turn a tap on bring their own coefficient load before a term uses them.
* 116 (``cem_tile_output.sv:65``) removes the reset of ``valid_6``. From the second clearing edge
  on it is 0 anyway, so only a reset that the tile sees for exactly one edge shows it. At the top
  that needs a pulse of about one core cycle on ``rst_core_n``, far below the specification's 68
  cycles, and at such a pulse the feeder also passes the word captured just before it.
* 11, 13, 92 and 95 are the top's, as r09 found. A value left behind a closed gate is either masked
  by its cleared valid bit or reloaded before a tile reads it. The history pointer's missed restart
  shifts the write and read addresses by the same amount.

These readings were checked by simulation outside the bench (build/mutants_work, 2026-12-23). The
clean tile was run beside each mutated tile on the same random inputs for 0.2 to 1 million cycles
per case. 8 differed only when the bus carried a shift of 6 or 7, 116 only after one-edge resets
(not after resets of 2 to 6 edges or of 68), and 108 never, with resets of 1 to 3 edges and profile
strobes in up to half of all cycles. A copy of the bench was also given one more run. With every
lane filtering on every tap, it applied a 68-cycle core reset in full traffic with lanes 0 to 4
invalid from the clearing edge on, and again with them invalid from before the reset. A SWAP of
every lane and bypass exits followed while those lanes stayed invalid, then 300 edges and traffic
again. It passed on the clean RTL and with 11, 13, 92 and 95.

``signoff run signoff/cem_tile.toml --only design,bench,coverage,mutants -j 4 --out
build/signoff/mw_tile`` and the same for the top (build/signoff/mw_top) passed on 2026-12-23.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Design
     - Before
     - After
   * - 103
     - ``cem_tile``
     - survived
     - caught by +test=edges
   * - 8, 108, 116
     - ``cem_tile``
     - survived
     - survived
   * - 11, 13, 92, 95
     - ``cem_top``
     - survived
     - survived

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tile mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - top mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - tile coverage, lines and branches
     - passed (r06)
     - 100 % (150 of 150), 100 % (28 of 28)
   * - top coverage, lines and branches
     - 100 %, 98.98 %
     - 100 % (356 of 356), 98.98 % (97 of 98)
   * - edges run, simulated time
     - 6.96 us
     - 7.22 us
   * - all seven runs, four at a time
     - 27.8 s (edges 3.19 s)
     - 28.1 s (edges 3.32 s)

Gate-level runs were not repeated with the new step. The specification's table of bench runs does
not list the bypass entry in the edges run yet.
