Dasyure-CEM design review
=========================

The architecture was reviewed before any design work, against the requirements alone. Each finding
below was shown with a concrete failing case, and the architecture was changed as the fix column
says. Findings R1 to R8 come from that review, S1 and S2 from a second reading of the architecture,
and S3 from the design of the crossing's reset values. The last column names the bench run or the
recorded run that covers each finding, and says open where that run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Registering 9-bit terms at edge 3 needs 25 outputs x 20 terms x 9 bits = 4,500 scan flops, which with the tree flops take about 84 % of a 27,000-cell tile.
     - high
     - Edge 3 holds 2-bit operand symbols with a valid bit after the far-end offset selection, and the terms are formed at the head of the next stage.
     - r01 (4,299 registers in 27,534 cells at MAIN_TAPS 10)
   * - R2
     - The first tile outline was about 60 % too small. Flops and adders take about 0.18 um2 a cell, so 27,000 cells at 58 % need about 8,400 um2 against the 5,356 um2 planned.
     - high
     - The tile's core is sized from its synthesized netlist at 58 % with every flop counted as its scan flop, and the stack and die are derived from the tile's size.
     - r02 (die 125.496 x 63.720 um, 58.0 % at the floorplan, 60.2 % placed)
   * - R3
     - After bypass ends or a tap turns on, a word reads stale symbols from gated registers. With m[1] = 63 a stale -3 in place of +3 is 378 off before the shift, and frozen stages 3 to 5 give three unknown words in four-state simulation.
     - high
     - The bypass bit and per-tap flags travel with each word, and gates, isolation and selects use them. Previous-symbol registers are gated by the profile's flags only and enabled ahead of a change. The core reset is ORed into the gate enables.
     - +test=swaps (bypass exit with every tap on, a swap that turns every tap on in a filtering lane), on RTL, and on the netlists from random and all-ones starts by gate simulation in the sign-off runs of r06 and r08
   * - R4
     - One load strobe changed fields that are used five cycles apart. A swap from D = 4 and shift 2 to D = 60 and shift 4 read the history with the old D for the first new word and rounded three older words with the new shift.
     - medium
     - The loader hands D to the history pointer at E2, ahead of the read. SH travels with the word to edge 6. The specification names the first word of a new profile.
     - +test=swaps (both lanes of one memory from D 4 and shift 2 to D 60 and shift 4, every field changed, checked on the words around it)
   * - R5
     - With both resets asserted together from an all-ones start, the ring's request flop clears only after up to 30 ns, while an 8-cycle core reset ends at 9.4 ns, so the core runs a command that was never sent.
     - high
     - The core reset's minimum is 68 core cycles (64.0 ns), set by the history sweep, which covers four ring cycles. The abort rule of S2 covers the case as well.
     - start of every bench run (both resets at their minimum lengths), +test=resets (both resets together in each ring cycle of a transfer). All-ones and random starts: gate simulation in the sign-off runs of r06 and r08
   * - R6
     - A stored D of 0 puts the history read and write on one entry at one edge, where the macro defines no result. D of 1 to 3 and shifts of 6 and 7 can be stored too.
     - medium
     - The loader clamps D to 4 to 60 and the shift to 0 to 5. The core reset sets D to 4.
     - +test=edges (D codes 0, 1, 3, 61, 62 and 63, shifts 6 and 7)
   * - R7
     - Rounding with (y + 2^(s-1)) is undefined at a shift of 0. A model raises an error, and RTL that computes s-1 in 3 bits adds 128.
     - medium
     - The added half is ((1 << s) >> 1), which is 0 at a shift of 0.
     - +test=edges (shift 0, and exact halves of both signs at shifts 1 to 5, against the reference model)
   * - R8
     - The rate and latency could not be measured as stated. 25 / 0.941 is only 0.02 % above 26.5625, so counting the fill or simulating a 942 ps period reads 26.539 and fails, and counting port to port reads 8 or 9 cycles.
     - medium
     - ``lane_gbaud`` is counted from the first to the last valid output at exactly 0.941 ns, and ``latency_cycles`` from the input register's capture to the output register's capture.
     - +test=workload (``FIGURE lane_gbaud``), every bench run (``FIGURE latency_cycles``)
   * - S1
     - The top's IR-drop analysis could leave out the tiles' current, although the tiles hold most of the cells, and so pass a grid whose drop exceeds 2.0 % with the tiles running.
     - medium
     - None in the design. The sign-off command loads each hardened block's supply pins with that block's own run's power. The top's first whole run showed 158.5 mW of macro power, which includes the eight tiles, and its drop check failed at 3.05 % until the grid was fed over 16 M9 pin shapes.
     - r08 (ir)
   * - S2
     - A ring command pending across a core reset could run after the reset, and a command whose acknowledge the reset cleared could run a second time.
     - high
     - After a core reset the core executes a request only once it has seen the request low. A request found high before that is acknowledged as aborted (STATUS 1) and not executed. An update while the core is in reset is refused (STATUS 2).
     - +test=resets (a core reset alone, a ring reset alone and both together starting in each ring cycle of one transfer; an update whose request meets the core's first cycle out of reset; an update during a core reset)
   * - S3
     - A core reset clears the acknowledge after the ring's synchronizer has caught it, and the ring copies a response that the reset has just cleared. With the response status reset to done, the transfer would end with STATUS 0 while the core's state is back at its reset values.
     - medium
     - The core's response status resets to aborted, so such a transfer ends with STATUS 1. The specification states that DATA then holds the written value for a write and is undefined for a read.
     - +test=resets (core resets starting in ring cycles 1 and 2 of a transfer, which end with STATUS 1)

Power of the three workloads is measured by the project's power check (r07, r12). Both levels'
whole sign-offs pass (r13).

The review also worked through these cases and found them sound: the term and sum widths, the
symbol reach of every tap within the held words, history addresses that never meet for D of 4 to 60,
the 54-bit history entry for the first word after D changes, the profile's 157 to 185 bits, the
latency of 7 cycles against 9 and equal in bypass, invalid words and lanes 0 and 7, the ring reset
alone in each phase of the handshake, the macro column against the pair pitch, the strip width, the
east-edge pins and buffers, the input, output and macro-read paths at the slow corner, hold on the
macro reads, the idle, partial-load and gating estimates, the IR-drop split, and the sign-off run's
time and memory.

Closure review
--------------

A reading of the signed-off design of r06 and r09 found the cases C1 to C7. Each was fixed or
answered as the table says, and both levels were signed off again at the outline goals (r13).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - The sign-off power averaged the whole workload run, reset and ring configuration included, and the tile's was taken on lane 0, which has no north neighbour: 10.09 mW a tile against about 24 mW at full load, so the static drop was judged at well under full-load current.
     - high
     - Both levels take power over the workload's steady window (``load_start_ns`` to ``load_end_ns``), and the tile is measured on lane 3. The drop passed at full load without a change, because its worst point lies in a history regfile's own grid. After the strip change of C2 it rose to 2.02 % at the top, and the M6 straps over the regfiles were doubled.
     - r12 (tile 0.47 %, top 1.69 % on the old layouts), r13 (tile 0.52 %, top 1.60 %)
   * - C2
     - The top's outline was 8.6 % above the goal that the starting utilizations give (96,992 against 89,300 um2), because the west strip was 49.68 um wide.
     - medium
     - The tiles are stacked with 0.54 um channels and the strip is 44.496 um wide (89,260 um2). A strip at the goal's own outline (35.4 um with 4.59 um channels) overflowed at global route. See W1 to W6.
     - r11 (both attempts), r13 (goals)
   * - C3
     - The partial-load ratio passed only because the second-level gate deepened the tile's tree (526 buffers) and raised full-load power, and the top's hold-buffer chains on the symbol inputs cost power in every workload.
     - medium
     - The tile's tree is built with room beyond the builder's routing reserve (318 buffers, 235 to 255 ps). The input port registers of both levels are clocked at the registers' mean by taps of their own, and hold repair uses the kit's delay cells (top hold cells 4,093 to 1,677).
     - r12
   * - C4
     - Eight mutants survived (tile 8, 103, 108, 116; top 11, 13, 92, 95), reset terms and enables among them.
     - medium
     - Tile 103 is caught by a bypass entry on invalid words in the edges run. The other seven change no output under inputs that the specification allows, for the reasons recorded; mutant 8 is the decode for a shift of 2, and its mismatch needs a shift of 6, which the loader clamps.
     - r10
   * - C5
     - The flow had no ECO stage, although the deliverable lists ECO scripts.
     - medium
     - Each level's routed database goes through an ECO stage that repairs on extracted wires where a margin is missed, routes the change incrementally and writes the database that the final stage reads. ``make signoff`` runs it.
     - r12 (tile: 512 hold cells at 7.0 ps against the 10 ps margin), r13
   * - C6
     - The run records did not list the worst paths, and the run table did not name the commit of each run.
     - low
     - Each sign-off record lists the five worst setup and hold paths per mode and corner (``scripts/worst_paths.py``), and the run table names the commit.
     - r13
   * - C7
     - The specification called the top's floorplan planned, left targets "to be measured" and gave the top as 12,000 cells against 7,839 measured.
     - low
     - The specification names the runs behind its figures and gives the top's measured size.
     - specification, sections Floorplan and Targets

Strip plan review
-----------------

The plan for the narrower strip was read, before its first layout run, against the requirements
and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - W1
     - Two attempts removed the east band's port buffers, so 1,608 code and valid outputs would leave a tile pin with no buffer, which sign-off's electrical check refuses, and no later repair could put one back.
     - high
     - The attempt without a band was dropped, and the short-channel attempt keeps the 3.0 um band and narrows the strip instead (C', 44.496 um).
     - r11, r13 (electrical)
   * - W2
     - The plan counted the bypass over the tiles once for each inner memory. Both inner memories' bypasses use the same channel's 220 tracks, so the goal's outline needs 2,240 nets on 2,094 tracks (107 %).
     - medium
     - None in the plan: the attempt was run to show it, and overflowed where the count said.
     - r11 (A)
   * - W3
     - In the goal's outline at least 702 nets have a pin in the 2.2 um gap beside each profile memory, against 675 tracks after the router's reserve.
     - medium
     - Only a tile with its west pins moved off the memories' spans could meet it. That needs a tile rebuild and was not tried.
     - r11 (A)
   * - W4
     - The plan's strip of 35.448 um is off the 0.432 um grid that its own setting gives.
     - low
     - The figures use 35.424 um (164.376 um wide with the die rounded to whole sites).
     - r11
   * - W5
     - Fences sized at 60 % exceed the top logic's 52 % starting figure, and repair and clock buffers cannot enter an exclusive fence.
     - low
     - Fences are inclusive and sized at 52 %.
     - r11
   * - W6
     - The global-route runs that chose the outline used a script outside the repository.
     - low
     - The top's global route is a stage of its own (``make top-global-route``), which the attempts ran.
     - r11

Release 1.1 review
------------------

The plan of release 1.1 (symmetric saturation as an ECO on the routed tile) was read against its
RTL patch, the gate patch and the bench plan. The first row was found by the equivalence check of
the first ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - With the change in the saturation (``cem_tile_round``), the gate patch built on the code registers' inputs differs from the resynthesized RTL when ``active`` and ``mapped`` are both 1, a state that operation never reaches (taps are off in bypass) but that the register-by-register proof allows. A filtered -128 ORed with a bypass code's bit 5 then keeps bit 0 low in the patch and sets it in the RTL. The check failed on the 25 bit-0 registers.
     - high
     - The fold of -128 into -127 moved to the code registers' input, after the code select, where the patch equals the RTL in every state.
     - r15 (equiv, rtl)
   * - E2
     - An assertion that no code reads 1000_0000 fires on a sound design in the netlist runs from random starts, where the 200 code bytes are random until the synchronous reset has acted (a start shows no such byte with a chance of only 46 %).
     - high
     - The assertion judges only from the edge after which the bench checks codes, and compares in four states.
     - r15 (bench, gatesim)
   * - E3
     - A directed run that counts only results below -128 passes without ever producing an exact -128, so the fold itself could go unexercised.
     - medium
     - The run counts results of exactly -128 and below -128 at each shift from 0 to 4, exact halves among them, and fails if any count is zero.
     - r15 (bench, +test=saturation)

Release 1.3
-----------

The plan of release 1.3 (a lane maps symbols until its first profile load, as a metal-only change
on release 1.2's top built from spare cells) was read against the specification's table of where a
change takes effect, the bench's existing runs and the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - If the loaded flag drove ``ctl_bypass`` directly, the mode would change at E2, where the flag is set, and so first apply to the word captured at E2-1. That word would leave bypass under the reset profile, whose coefficients are all 0, and give one valid word of zero codes.
     - high
     - The mode changes one edge after the loaded flag, from a register per lane (a spare flop in the layout), so the first filtered word is the one captured at E2, the first of the new profile.
     - r19 (bench, +test=first_load and assertion ``no_flat_word``, seen failing on a variant that takes the flag directly)
   * - F2
     - After a core reset the reset run's trial lanes (5 and 6) are not loaded, so a bypass write there changes no code in release 1.3, and the change check credits a change whose old and new codes agree over the whole window. By a reading of the bench, 21 of the 30 trials, the trials that expect no effect and trial 28's check of STATUS against the outputs would pass whatever the core did.
     - high
     - The run loads profile 12 into both trial lanes after every core reset, before the next trial, and reads their LANE_CTRL back after the last trial. A change whose old and new codes agree over its whole window fails as not observable. A write that trials 25 to 27 must not run would show only at the next reload, not in the trial itself.
     - r19 (bench, +test=resets)
   * - F3
     - Every run that filters a lane with zero taps did so on a lane not loaded since the reset (lanes 1 and 5 of the swap run, lanes 4 and 5 of the ring run), so in release 1.3 those lanes map, and the case of a swap that turns every tap on in a filtering lane would no longer run.
     - medium
     - Those lanes are loaded with a profile of zero taps first, and the run checks that the profile read back has no nonzero tap.
     - r19 (bench, +test=swaps and +test=ring)
   * - F4
     - The project's checks set cells apart by the ``spare_`` prefix. After the change keeps its spare cells' names, the scan check would find eight flops more on the top's chains than in its count, and the hold-cell count and flat timing would drop the used cells.
     - high
     - The checks read each level's spare list, in which every cell is marked used or free: a used spare is a cell of the function, and only a free one is set apart. A missing, unparsed or unmatched list fails the check.
     - r19 (``make checks-1p3``, and the self-tests of the scan, hold-cell and flat-timing checks with bad lists)
   * - F5
     - An assertion that no word has zero codes would fire on sound words: invalid words, and valid words of a lane that filters to zero (zero taps, or symbols that cancel), carry zero codes by design.
     - medium
     - The assertion judges only a valid word (``dac_valid`` high) that follows a valid mapped word of the same lane, and passes it where the reference model also gives zero codes.
     - r19 (bench, every run; seen failing on release 1.2's RTL)
   * - F6
     - A reset term on the delayed flag would not match a bare spare flop in the equivalence proof, and its stuck-at mutant could change no output, since the bypass bit resets to 1 and holds the lane in bypass until the flag has followed the loaded flag.
     - low
     - The delayed flag has no reset, and the RTL says why. The four-state check shows every control output known after the resets.
     - r19 (equiv, ``check-reset-x`` on release 1.3)
