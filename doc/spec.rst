Dasyure-CEM specification
=========================

Dasyure-CEM is an eight-lane backplane channel emulator with crosstalk injection, built in ASAP7
for a core clock of 1.0625 GHz. In every core cycle each lane takes a valid-qualified word of 25
PAM4 symbols and returns a word of 25 signed 8-bit DAC codes. Each code sums the lane's own channel
response, near-end and far-end crosstalk from both neighbouring lanes and a delayed reflection, and
it is bit-exact against the reference model.

The block is one hardened tile, ``cem_tile``, placed eight times as ``u_tile_0`` to ``u_tile_7``
(lane 0 at the north) under the top level ``cem_top``. The top holds the input port registers, the
feeders that bring each lane and its two neighbours to its tile, eight history memories, four
profile memories with their loader, and a configuration ring. Every port is listed in the
Dasyure-CEM interface.

Both levels are routed to GDS and signed off, the tile in run r06 and the top in run r09. A figure
that a run measured names that run, which is recorded in the Runs table. Other figures are design
values or are derived from them. The memories have typical-only Liberty views, so any figure that
rests on them is an estimate.

Function
--------

Symbols and codes
~~~~~~~~~~~~~~~~~

Symbol k of a 50-bit word occupies bits [2k+1:2k] (k = 0 to 24), and symbol 0 is the earliest in
time. Code k of a 200-bit output word occupies bits [8k+7:8k], is two's complement and belongs to
symbol k. Symbols are Gray-coded levels, and the last column gives the code that bypass produces.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Bypass code
   * - 00
     - -3
     - -96
   * - 01
     - -1
     - -32
   * - 11
     - +1
     - +32
   * - 10
     - +3
     - +96

A word whose valid bit is 0 enters every delay line as 25 symbols of value 0, and in bypass its codes
are 0. Codes are computed in every cycle after reset, whether the word is valid or not. The output
``dac_valid`` is the lane's input valid delayed by the fixed latency. After a core reset every
symbol before the first word is 0, because the reset clears the delay lines and the history.

Exact sum
~~~~~~~~~

Let s be the lane's own symbols and u a neighbour's symbols, indexed by absolute symbol number n
(symbol k of word w has n = 25w + k). Output symbol n of lane i is::

   y[n] = sum over k < MAIN_TAPS of m[k] s[n-k]
        + sum over lo and hi of ( a0 u[n] + a1 u[n-1] + b0 u[n-f] + b1 u[n-f-1] )
        + r0 s[n-25D] + r1 s[n-25D-1]

The lo neighbour is lane i-1 and the hi neighbour is lane i+1. Each neighbour has its own near-end
taps (a0, a1), far-end taps (b0, b1) and far-end offset f of 0 to 15 symbols. Lane 0 sees 0 for its
lo neighbour and lane 7 sees 0 for its hi neighbour, in every cycle. D is the reflection delay of 4
to 60 cycles. Every coefficient is signed 7-bit (-64 to 63), so each term fits in 9 bits. An output
sums MAIN_TAPS + 10 terms, which is exact in 14 bits up to 24 terms (at most 24 x 192 = 4,608).

MAIN_TAPS is a parameter of ``cem_pkg``, legal from 8 to 14, and every module follows it. It stays at
10, the value whose synthesized tile came nearest the planned 27,000 cells (run r01). Only the
channel reach depends on it, not the rate.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

The code is::

   code = sat8( (y + ((1 << sh) >> 1)) >>> sh )

Here ``>>>`` is an arithmetic shift (toward minus infinity), sh is the profile's shift of 0 to 5,
and sat8 saturates to [-128, 127]. The added half is (1 << sh) >> 1, so nothing is added at a shift
of 0 and an exact half rounds up, toward plus infinity. At 10 taps y lies within -3,840 to 3,840, so
only a shift of 4 or less can saturate.

.. list-table::
   :header-rows: 1

   * - y
     - sh
     - Code
   * - -5
     - 0
     - -5
   * - 3
     - 1
     - 2
   * - -3
     - 1
     - -1
   * - -7
     - 2
     - -2
   * - 3,840
     - 4
     - 127
   * - -3,840
     - 4
     - -128
   * - -3,840
     - 5
     - -120

Release 1.1 saturates symmetrically, to [-127, 127]. Every result below -127 after the shift and
rounding, -128 included, leaves as -127 (y = -3,840 or y = -2,056 at a shift of 4, for example).
The positive limit, the rounding, the bypass codes and the zero code of an idle lane are those of
release 1.0, so only bit 0 of a code can differ between the releases. The RTL of release 1.1 folds
-128 into -127 at the input of the code register at edge 6. Its sources are release 1.0's with the
patch in ``eco/``, which the build applies to a copy, and the copy of this specification states
the rule of release 1.1 above.

Bypass
~~~~~~

In bypass, code k is the map of symbol k in the table of symbols and codes. The lane's filter
datapath is then clock-gated and its terms are forced to zero. The latency is the same in both
modes. Each lane's mode is the bypass bit of its LANE_CTRL register, which resets to 1, so every lane
starts in bypass after a core reset.

Profiles
--------

A profile is one 256-bit word that holds every coefficient of a lane together with its shift, its
far-end offsets and its reflection delay. Each profile memory holds 32 profiles for each lane of its
pair. You write and read profiles over the configuration ring, and a SWAP command loads one into a
lane.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - D
     - reflection delay in cycles, clamped to 4 to 60 when loaded
   * - [8:6]
     - SH
     - output shift, 6 and 7 load as 5
   * - [12:9]
     - F_LO
     - far-end offset of the lo neighbour, 0 to 15
   * - [16:13]
     - F_HI
     - far-end offset of the hi neighbour, 0 to 15
   * - [23:17]
     - R0
     - reflection tap 0
   * - [30:24]
     - R1
     - reflection tap 1
   * - [37:31]
     - A0_LO
     - near-end tap 0, lo neighbour
   * - [44:38]
     - A1_LO
     - near-end tap 1, lo neighbour
   * - [51:45]
     - B0_LO
     - far-end tap 0, lo neighbour
   * - [58:52]
     - B1_LO
     - far-end tap 1, lo neighbour
   * - [65:59]
     - A0_HI
     - near-end tap 0, hi neighbour
   * - [72:66]
     - A1_HI
     - near-end tap 1, hi neighbour
   * - [79:73]
     - B0_HI
     - far-end tap 0, hi neighbour
   * - [86:80]
     - B1_HI
     - far-end tap 1, hi neighbour
   * - [87+7k+6:87+7k]
     - M[k]
     - main tap k, k < MAIN_TAPS
   * - rest
     -
     - stored and read back, ignored by the filter

At MAIN_TAPS = 10 a profile uses bits [156:0]. The ring stores all 256 bits as written. The loader
clamps as it loads a profile into a lane: D of 0 to 3 loads as 4, D of 61 to 63 loads as 60, and SH
of 6 or 7 loads as 5. With D of at least 4 the history read never meets the entry being written.

The tile's ``prof_data`` port carries profile bits [86+7*MAIN_TAPS:6] after clamping, so
prof_data[j] is profile bit j+6. Its width is PROF_TILE_BITS = 81 + 7 x MAIN_TAPS (151 at 10 taps).
D does not go to the tile. It stays in the top, where it sets the lane's history read pointer.

Pipeline and latency
--------------------

Every register below is clocked by ``clk_core``. Edge 0 is the edge at which the top's input port
register captures a word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - input port register (``sym_valid``, ``sym_data`` of each lane), history write data formed from it
     - top
   * - 1
     - feeder registers (own, lo and hi copies for each tile), history write, history read data at the macro output
     - top
   * - 2
     - tile input registers (own word, own previous word, lo and hi current and previous words, history entry) and the word's control flags (bypass, per-tap nonzero, SH, F_LO, F_HI)
     - tile
   * - 3
     - operand symbols after far-end offset selection, 2 bits and a valid each, gated per tap
     - tile
   * - 4
     - terms formed at the head of the stage, first half of the carry-save tree
     - tile
   * - 5
     - second half of the carry-save tree, carry-propagate add (14-bit sum)
     - tile
   * - 6
     - round, shift, saturate, bypass select (8-bit codes)
     - tile
   * - 7
     - output port register (``dac_valid``, ``dac_code``)
     - tile

The latency is 7 cycles. A word captured by the input register at edge t has its codes captured by
the output register at edge t+7, on every lane and in both modes. The specification's limit is 9
cycles, and the two spare cycles are kept for timing closure. Each lane takes one word in every
cycle, which is 25 symbols in 0.941 ns or 26.567 GBd against the specification's 26.5625 GBd.

Edge 3 holds 2-bit operand symbols rather than 9-bit terms, because registering the terms of 25
outputs, up to 24 terms each, would take 5,400 scan flops. The multiples c and 3c of each tap are
formed once when the profile loads and are used by all 25 outputs.

The bypass bit, the per-tap nonzero flags, SH and both offsets are captured with the word at edge 2
and travel with it. Every clock gate, isolation and select acts on the flags of the word it
handles rather than on the live control. A change of mode or profile therefore cannot mix two
settings within one word.

History memory
--------------

Each lane has a 64-entry history memory ``u_hist_i`` (fakeregfile_64x64 behind ``cem_hist_ram``)
that serves the reflection terms. Its write and read clocks are both ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Content
   * - [49:0]
     - word
   * - [50]
     - valid bit of the word
   * - [52:51]
     - last symbol (symbol 24) of the word before it
   * - [53]
     - valid bit of the word before it
   * - [63:54]
     - written 0

In every core cycle the top writes the word in its input register, together with the last symbol
and valid bit of the previous word (kept in a 3-bit register), at edge 1 to address wptr. The write
pointer wptr steps by one in every cycle, modulo 64. At the same edge the top reads address
wptr - D (modulo 64), which holds word w-D for the word w being written. The read data go from the
macro output straight to the tile's ``hist_data`` port and are captured at edge 2 of word w. Because
an entry also holds the last symbol of the word before it, one read serves both reflection taps at
any D, including the first word after D changes. With D of 4 to 60 the read and write addresses are
never equal.

While the core reset is held, the write pointer keeps stepping and every write is an all-zero
(invalid) entry. The core reset's minimum length lets this sweep cover all 64 entries, so an entry
not written since the reset reads as invalid.

Profile loader
--------------

Arbitration
~~~~~~~~~~~

Profile memory ``u_prof_k`` (k = 0 to 3, fakeram7_64x256 behind ``cem_prof_ram``) holds the
profiles of lanes 2k and 2k+1 at address {lane[0], profile[4:0]}. Its loader owns the single port
and makes at most one access per cycle. Each lane has a pending-swap bit and a pending profile
index, which a SWAP write sets. The loader grants the port in this order:

1. a pending swap of lane 2k,
2. a pending swap of lane 2k+1,
3. a pending ring read or write to this memory.

A swap starts only when the pair's profile bus register is free, so two swaps of one pair start at
least 4 cycles apart. A ring access holds the port for one cycle and takes any cycle that no swap
uses.

Swap timing
~~~~~~~~~~~

E0 is the edge at which the loader registers a swap's memory request. The swap then proceeds as
follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - memory request registered
   * - E1 = E0+1
     - memory read, data at the macro output after this edge
   * - E2 = E0+2
     - the pair's profile bus register captures the clamped profile and drives ``prof_data`` of both tiles, the lane's D register captures the clamped D, and the target tile's ``prof_load`` is set for one cycle
   * - S = E0+3
     - the tile samples ``prof_load`` and captures SH, F_LO, F_HI and the per-tap nonzero flags into its next-word control
   * - S+2 = E0+5
     - the tile captures the coefficients and their 3c multiples, the last edge that needs the bus
   * - S+3 = E0+6
     - earliest edge at which the next swap of the pair may load the bus

The first word filtered with the new profile, in every field, is the word captured by the input
register at E2. Its history read at S already uses the new D. It reaches the tile input register at
S+1, selects with the new offsets at S+2, forms its terms from the new coefficients at S+3 and is
shifted with the new SH at edge 6. The word before it uses only the old profile.

The worst case for one memory is a single SWAP that names both lanes of its pair. Let P be the core
edge at which the SWAP write sets the pending bits.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane 2k
     - Lane 2k+1
   * - P
     - swap pending
     - swap pending
   * - P+1
     - E0
     - waits for the bus
   * - P+3
     - E2, first new word enters the input register
     -
   * - P+5
     -
     - E0
   * - P+7
     -
     - E2, first new word enters the input register
   * - P+10
     - first new codes at the output register
     -
   * - P+14
     -
     - first new codes at the output register

The worst-case swap latency is therefore 7 core cycles from P to the first new word at the input
register, and 14 cycles to its codes at the output register. A ring access to the same memory adds
nothing, because swaps win the port and a ring access holds it for one cycle only. Swaps in the
other three memories run at the same time. The core side of a ring transfer takes at most 12 core
cycles, so the first new codes of every named lane leave within 26 core cycles of the moment the
ring's request rises.

Where a change takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bypass bit of lane i lives in the top, in the core domain, and drives the tile's
``ctl_bypass``. The tile samples it at edge 2 together with the word. When a ring write changes it
at core edge X, the first word in the new mode is the word captured by the input register at X-1,
which reaches the tile input register at X+1.

.. list-table::
   :header-rows: 1

   * - Change
     - Core edge of the change
     - First word in the new state, captured by the input register at
     - Its codes at the output register
   * - new profile
     - E2 (the lane's D register and ``prof_load``)
     - E2
     - E2+7
   * - bypass entry or exit
     - X (LANE_CTRL written)
     - X-1
     - X+6

The registers that hold a word's previous symbols (own previous word, both neighbours and the history
entry) are gated by the profile's flags only, not by bypass, so the first filtered word after bypass
ends never reads a stale symbol. A register that a new profile needs is enabled in the cycle when
``prof_load`` is sampled, with enable = current flags | (``prof_load`` & flags from ``prof_data``).

The ring is asynchronous to the core, so X and P are known only to within a few core cycles of the
ring's update. A checker therefore finds the first changed word from the outputs, and holds every
word before it to the old state and every word from it on to the new one.

Configuration ring
------------------

Frame and commands
~~~~~~~~~~~~~~~~~~

The ring runs on ``clk_ring`` (100 MHz, asynchronous to the core) and holds a 268-bit register R.

.. list-table::
   :header-rows: 1

   * - Bits of R
     - Field
     - Shifted in
     - Returned
   * - [255:0]
     - DATA
     - write data
     - read data, or the write data unchanged
   * - [264:256]
     - ADDR
     - register address
     - unchanged
   * - [265]
     - WRITE
     - 1 for a write, 0 for a read
     - unchanged
   * - [267:266]
     - STATUS
     - ignored
     - result of the transfer

On a ``clk_ring`` edge with ``ring_shift`` high, R shifts one place toward R[0] and ``ring_in``
enters R[267]. The first bit you shift in ends at R[0], so 268 shift edges load a command (DATA[0]
first, STATUS last). The output ``ring_out`` is a register of its own, cleared by the ring reset,
that takes R[0] at each shift edge and holds it until the next one. Bit j of the previous result
is therefore on ``ring_out`` after shift edge j+1, so the result comes out DATA[0] first and its
STATUS[1] appears after the 268th edge. An update or a response leaves ``ring_out`` unchanged.

On an edge with ``ring_update`` high and ``ring_shift`` low while the ring is idle, the ring checks
the core reset through a 2-flop synchronizer into ``clk_ring``, which the ring reset does not
clear. If the core is out of reset, the ring raises its request and is busy until the transfer
ends. If the core is in reset, the update is refused: STATUS becomes 2, nothing is sent and the ring
stays idle. While the ring is busy it ignores ``ring_shift`` and ``ring_update``. When both are high
on one edge, the shift is done and the update is ignored.

Crossing
~~~~~~~~

Commands cross into the core by a four-phase handshake. The request (a ``clk_ring`` register) passes a
2-flop synchronizer in ``clk_core``, the core executes the command and raises its acknowledge (a
``clk_core`` register), and the acknowledge passes a 2-flop synchronizer in ``clk_ring``. When the
ring sees the acknowledge high, it copies the core's response into DATA and STATUS (for a write,
DATA keeps the written value), drops the request and stays busy until it sees the acknowledge low.
The core holds the 256-bit response (the read data, or the command's own DATA for a write or an
aborted command) and its aborted flag in its own registers while the acknowledge is high.

The command fields (DATA, ADDR and WRITE) stay in R and the core reads them directly while the
request is high. They are stable from before the request rises until it falls, because the ring
ignores shifts while busy. The ring reset does not clear them, because the core may still be
executing a command when the ring is reset.

Every path between the two clocks is bounded to one core period (0.941 ns) in both directions, so
that the command fields settle before the synchronized request uses them and the response settles
before the synchronized acknowledge takes it. With U the update edge, a transfer runs as follows in
the worst case.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - U
     - request rises
   * - at most 12 core cycles (11.3 ns) after the request
     - core has synchronized the request, arbitrated for any memory, executed and raised the acknowledge
   * - U+2, U+3
     - acknowledge passes the ring's synchronizer
   * - U+4
     - response copied into R, request drops
   * - within 3 core cycles after that
     - core drops the acknowledge
   * - U+5, U+6
     - low acknowledge passes the ring's synchronizer
   * - U+7
     - ring idle

When no core reset meets the transfer, the result is readable and the ring idle within 8 ring cycles
of the update edge, with one cycle to spare. A shift or update at U+1 to U+6 is ignored (U+1 to U+4
when a core reset meets the transfer), and one at U+7 may act.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - STATUS
     - Name
     - Meaning
   * - 0
     - done
     - the command was executed (or addressed no register), or the ring has been reset since the update
   * - 1
     - aborted
     - the core found the request already high when it left reset, and acknowledged it without executing it
   * - 2
     - refused
     - the update came while the ring saw the core in reset, and nothing was sent
   * - 3
     -
     - unused

After a core reset the core executes a request only once it has seen the synchronized request low
at least once since the reset (it is then armed). A request seen high while the core is not armed
is acknowledged with STATUS 1 and not executed. The core acts only on a level that has passed through
its request synchronizer after the reset ended, because a synchronizer cleared to low would arm the
core while a stale request is still high.

The rule serves two cases. A command pending across a core reset must not run after it, because the
reset has returned the state it was meant for to reset values. A command that ran and whose
acknowledge was then cleared by a core reset must not run twice. The core cannot tell the two apart,
so both end as aborted. After STATUS 1 a profile memory write may or may not have been stored, and
the core registers hold their reset values either way. The refusal keeps a command from waiting in a
core that is held in reset.

The core's response status register resets to aborted, not done. A core reset can clear the
acknowledge after the ring's synchronizer has caught it, and the ring then copies the response while
the reset acts on it. The command has run, but STATUS reads 1. DATA then holds the written value
for a write and is undefined for a read, because the core's response register is not reset and may
be taking the command's own DATA as the ring copies it.

Register map
~~~~~~~~~~~~

ADDR is 9 bits. The fields of each register are given in the Dasyure-CEM interface, section Ring
registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0x000 + i (i = 0 to 7)
     - LANE_CTRL[i]
     - read and write
     - bypass 1, last profile 0, no profile loaded
   * - 0x010
     - SWAP
     - a write posts swaps, a read returns the pending mask
     - no swap pending
   * - 0x100 + 32 x lane + profile
     - profile word, memory lane >> 1 at address {lane[0], profile}
     - read and write, 256 bits
     - not reset
   * - any other
     - none
     - writes ignored, reads return 0, STATUS 0
     -

Resets
------

Both resets are active low and asserted asynchronously at the pin. Each is synchronized in its own
domain by a 2-flop synchronizer (``cem_reset_sync``), and every flop uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The tile's ``rst_core_n`` is the top's
synchronized core reset. The synchronized core reset is ORed into the enable of every gated register
that it must clear, because a synchronous clear does not pass a closed clock gate.

.. list-table::
   :header-rows: 1

   * -
     - Core reset alone (``rst_core_n``)
     - Ring reset alone (``rst_ring_n``)
   * - Clears
     - input, feeder and tile pipeline registers, every history entry (by the sweep), each lane's profile state (D 4, coefficients 0, SH 0, F 0, bypass 1), pending swaps, last profile index and loaded flag, and the core side of the crossing (acknowledge and armed flag cleared, response status set to aborted)
     - busy, request, STATUS, the ``ring_out`` register and the acknowledge synchronizer (cleared low)
   * - Keeps
     - profile memory contents, the core's response data and request synchronizer, the whole ring including R
     - DATA, ADDR and WRITE in R, the ring's synchronized copy of the core reset, all core state, so the lanes keep running
   * - At the ports while held
     - ``sym_valid`` is ignored, ``dac_valid`` and ``dac_code`` are 0, ring updates are refused with STATUS 2
     - ``ring_shift`` and ``ring_update`` are ignored, ``ring_out`` is 0
   * - Minimum length
     - 68 ``clk_core`` cycles
     - 4 ``clk_ring`` cycles

No port accepts a transfer while the logic behind it is in reset. The first accepted transfer after
each reset is given in the Dasyure-CEM interface, section Reset boundaries.

The minimum lengths are derived as follows. The logic sees a reset two edges after the synchronizer's
first flop samples it, and the first edge after the pin falls may be lost to metastability, so three
edges pass before the first clearing edge. The two edges that the synchronizer adds at release keep
the logic in reset a little longer and are counted as margin.

* The core reset needs one clearing edge, at which the input register and the 3-bit previous-symbol
  register clear, and then 64 edges of invalid history writes. That is 3 + 1 + 64 = 68 core cycles
  (64.0 ns, or 6.4 ring cycles). It also clears every pipeline register at its first clearing edge.
* The ring reset needs one clearing edge after the three, so 3 + 1 = 4 ring cycles (40 ns). After it
  the core has at least 30 ns, against the 12 + 3 core cycles (14 ns) it needs, to finish a command
  that it had already seen and to drop its acknowledge before the ring runs again.

The core reset's 64.0 ns is longer than the ring reset's 40 ns. When both resets are asserted
together, for example at power-up from any state, the ring's request flop is cleared while the core
is still in reset, so the core never sees a request that nobody sent. The abort rule covers this
case as well.

Reset verification
~~~~~~~~~~~~~~~~~~

Every bench run checks every code of every lane in every cycle, through each reset. In +test=resets
each trial is a lane control write whose STATUS and effect on the outputs are judged against the
rules of section Configuration ring, and trials are numbered as the run prints them. The four-state
reset check is the project's own (``make check-reset-x``).

.. list-table::
   :header-rows: 1

   * - Requirement
     - Covered by
     - Not run in full
   * - each reset alone in mid-traffic
     - +test=resets with lanes 3 and 4 filtering and 90 to 100 % valid words: a ring reset in trials 0 to 7, a core reset in trials 9 to 16 and 25 to 29. The codes are checked unchanged through a ring reset. Through a core reset they are checked up to the second core edge after the pin falls and are 0 from the third, and the writes and the swap that follow check the cleared lane state and the kept profile memories
     - Only the first core reset (trial 9) meets lanes that filter with nonzero taps, and the later ones meet lanes in bypass or with zero coefficients. Four mutants of the reset term in a gated register's enable survive (r09), so a value held behind a closed gate across a core reset is not shown to be cleared
   * - an access in the first cycle after each reset ends
     - +test=resets. After every core reset, valid words are driven on every lane in every cycle, the words at core edges 1 and 2 after the release must be ignored, and the word at edge 3 must be the first captured. Updates at ring edges 1 and 2 after the core reset rises are refused, at edge 3 STATUS must match the outputs, and at edge 4 the write runs (trials 27 to 29). After every ring reset the next command shifts from ring edge 3, ``ring_out`` is checked 0 before it, and trial 8 updates at edge 3 and must run with STATUS 0
     - No update is placed at the first ring edge that both rows allow after both resets together. An update at ring edge 3 after the core reset falls is not tried. The reset at the start of each run keeps the inputs idle and probes at core edge 13
   * - each reset at its stated minimum length
     - every reset of every bench run and of the four-state check: 68 core cycles and 4 ring cycles (40 ns)
     - Simulation never loses the first synchronizer edge to metastability, so that margin is not exercised. No run reads a history entry through a nonzero reflection tap within 60 cycles of a core reset's release, so the history sweep, which sets 64 of the 68 cycles, is not observed
   * - both resets together
     - the start of every run (inputs idle) and the four-state check, and +test=resets trials 17 to 24 in mid-traffic, which must end with STATUS 0 and, from ring cycle 2 on, with the write seen
     - Trials 17 to 24 meet only lanes in bypass or with zero coefficients. The ring reset is always released first, as the minimum lengths order them
   * - a random start state
     - the sign-off's gate-level runs: all seven runs on the synthesized and the final netlists from three random starts and from all ones, memories included (r06, r09). The four-state check: RTL and final netlists from unknown values, both resets, then ``dac_valid``, ``ring_out`` and ``scan_out`` known in all 400 core cycles after them, with random symbols on every lane (r08)
     - Gate-level runs have no cell delays. The four-state check keeps the ring and scan idle and does not judge ``dac_code`` (none was unknown in r08)
   * - a reset in each cycle of a ring-to-core transfer
     - +test=resets: a ring reset (trials 0 to 7), a core reset (9 to 16) and both (17 to 24), each 1 to 2 ns into one of the 8 ring cycles from the update edge. A core reset alone must give STATUS 1 in ring cycles 0 to 2, 0 or 1 in cycle 3 and 0 from cycle 4. A ring reset, alone or with the core reset, must give STATUS 0. The write must be seen from cycle 2 on, in every cycle with a ring reset alone, and never again after a core reset. In r09 cycles 1 and 2 ended with STATUS 1 and the write run, and cycle 0 with STATUS 1 and no write
     - Each ring cycle is hit at one point only, so the core's side of the handshake is not swept core cycle by core cycle, and the case where the ring catches the acknowledge just before a core reset clears it is allowed but not forced. Only lane control writes are cut by a reset, never a read, a profile write or a SWAP

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Drives
   * - ``clk_core``
     - 0.941 ns (1.0625 GHz rounded down by 0.2 ps), from the transmit serializers
     - 10 ns
     - every register of the tiles, the macros, the top's datapath and loader, the core side of the crossing
   * - ``clk_ring``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns
     - the ring register, its command decode and its side of the crossing

Both modes use a setup uncertainty of 28 ps and a hold uncertainty of 8 ps. Setup is checked at SS,
0.63 V and 100 C with on-chip variation, and hold at SS and FF. Derates are 5 %, and 10 % on the
macros, which have only a typical view.

The design is full scan. Every flop is a scan flop, and chains are stitched by location during
placement, one set per clock domain, so no lockup latch is needed. No chain ends on the first stage
of a synchronizer. In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz. In the RTL
every ``scan_out`` is tied low.

The tile's flops (4,301 in run r06) are cut into four bands of equal count, north to south, one chain
each, and each band is walked in columns 4 um wide, down one column and up the next. The final tile's
chains hold 1,075, 1,075, 1,075 and 1,076 flops (r08). The ASAP7 scan flop (SDFH) has only an
inverted output, which feeds the next flop's scan input, so every hop inverts. Counted from
``scan_in``, the flops at even positions hold the shifted bit true and those at odd positions hold
it inverted, and patterns must be formed accordingly. A chain of odd length ends on an inverter and
one of even length on a buffer, so ``scan_out`` repeats ``scan_in`` delayed by the chain's length.

Release 1.2 keeps each chain's flops, its first and last flop and its length at both levels, and
orders the flops between the ends again once the clock tree is built: the chain takes the flops of
one leaf net of the tree in a run, nearest first, and then goes on to the nearest leaf net that is
clocked no later than the one before. A hop within a leaf net then shares its whole clock path but
the last wire, and needs no hold cell (r17, r18). Each release's chain report in its build folder
(``scan_chains.txt``) gives the order of its own tile, and the spare flops of release 1.2 are on no
chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - ``cem_tile``
     - 4 (``scan_in[3:0]``, ``scan_out[3:0]``)
     - ``clk_core``
   * - ``cem_top``
     - 34: chain 4i+j is chain j of tile i, chain 32 is the top's core chain, chain 33 is the ring chain
     - ``clk_core``, and ``clk_ring`` for chain 33

Clock gates are ASAP7 integrated clock gates (ICGx1_ASAP7_75t_R) behind the ``cem_clock_gate``
wrapper, with their test enable on ``scan_en``. The gating follows the data.

* The operand registers of each tap at edge 3 have their own gate, enabled by the word's carried
  flag (tap nonzero and not bypass). A disabled tap's terms are forced to zero.
* The tree, sum and shift stages are gated by the carried filter-active flag (not bypass and some
  tap nonzero), and the bypass side path (mapped symbols carried from edge 2 to edge 6) by the
  carried bypass flag.
* One gate above the 70 filter-section gates (operand, tree and sum) is enabled while any word at
  edges 2 to 4 needs the filter, so in a bypassed lane neither those gates nor the clock tree between
  them toggle. Its enable is the OR of the downstream enables, so it never closes while one of them
  is open.
* The low six bits of each code (bits 5 to 0 of the code register at edge 6 and of the output port
  register) have gates of their own. In bypass those bits are 100000 for a valid word and 000000 for
  an invalid one, so they load only for filtered words, once when the kind of word changes, and in
  reset.
* The coefficient and 3c registers are gated by their load strobe ORed with the synchronized reset.
* Data registers are gated by their valid bit where the valid bit alone qualifies them.

I/O budgets
-----------

Top level
~~~~~~~~~

Port budgets count from the mean ``clk_core`` or ``clk_ring`` arrival at the registers, at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget (max, min)
     - Left for the inside path
   * - ``sym_valid``, ``sym_data``
     - west
     - input 420 ps, 0
     - 941 - 420 - 28 = 493 ps from the pin to the input register
   * - ``dac_valid``, ``dac_code``
     - east
     - output 330 ps, 0
     - 941 - 330 - 28 = 583 ps from the tile's output register to the pin
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - west
     - input 5 ns, 0
     - 5 ns of the 10 ns period
   * - ``ring_out``
     - west
     - output 5 ns, 0
     - 5 ns of the 10 ns period

Tile ports
~~~~~~~~~~

Each tile budget is the part of the top's path that lies outside the tile, relative to the mean
``clk_core`` arrival at the tile's registers, at the slow corner. The tile's clock pin is driven
early by the tile's own insertion delay (see Clock tree), so the top's registers and the tile's
registers see the same edge. The last column is what the tile keeps, the period less 28 ps of
uncertainty and the budget.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Source or load in the top
     - Input max
     - Input min
     - Tile keeps
   * - ``sym_*``, ``nbr_lo_*``, ``nbr_hi_*``
     - feeder registers placed beside the tile's west edge
     - 250 ps
     - 0
     - 663 ps
   * - ``hist_data``
     - history macro output (218 ps clock to output, 240 ps with the 10 % derate of a typical-only view) and up to 150 um of buffered wire in 160 ps
     - 400 ps
     - 0
     - 513 ps
   * - ``prof_data``, ``prof_load``, ``ctl_bypass``, ``rst_core_n``
     - top registers and the core reset synchronizer in the west strip
     - 300 ps
     - 0
     - 613 ps
   * - ``dac_valid``, ``dac_code`` (outputs)
     - the top's port buffer and the wire across the east band (70 ps), ahead of the top's own 330 ps to the serializers
     - 400 ps (output)
     - 0 (output)
     - 513 ps
   * - ``scan_in``, ``scan_out``, ``scan_en`` (``shift``, 10 ns)
     - the top's scan ports
     - 2,000 ps
     - 0
     -

Floorplan
---------

The top's floorplan is derived from the tile's size. The top was first placed in run r03, then
routed in r08 and signed off in r09 on the tile signed off in r06. Figures below that a run
measured name it, and the others are the values from which the floorplan was derived.

Tile
~~~~

The tile's core is sized for the starting utilization of 58 % with every flop counted as its scan
flop, at an aspect ratio of 2:1 with the long side east-west. Its width is rounded to 0.432 um, a
whole number of sites and of M4 and M5 tracks, and a margin of 0.54 um surrounds it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - cells after synthesis, before scan flops, port buffers and repair
     - 27,565, of which 4,301 flops, 4,211.0 um2
     - r06
   * - die
     - 125.928 x 63.720 um
     - r06
   * - core
     - 124.848 x 62.640 um (232 rows of 0.27 um)
     - r06
   * - cell area after routing
     - 5,079.9 um2
     - r06
   * - utilization
     - 58.0 % at the floorplan, 60.2 % placed (r02), 65.0 % routed
     - r06
   * - setup and hold slack at sign-off
     - +15.2 ps and +12.6 ps
     - r06

Counting the scan flops makes the tile 63.72 um tall rather than the 61 um first planned. The first
placement (r02) was 125.496 um wide, and the two clock-gating changes of r07 added the area that
widened the tile by one step of 0.432 um. Inputs lie on the west edge in symbol order and outputs on
the east edge in code order. Inside the tile the 25 output slices run north to south and the data
flow west to east, so each slice reads only a short window of the input bus. The coefficient
multiples are broadcast north to south.

The tile has 360 signal inputs on its west edge (a pitch of about 0.18 um over 63.72 um) and 201
outputs on its east edge (about 0.32 um), both far wider than the M4 and M6 track pitches of 48 and
64 nm. The tile routes on M1 to M6.

Stack and die
~~~~~~~~~~~~~

The eight tiles stack north to south in lane order, 238 rows (64.26 um) apart, which leaves channels
of 0.54 um between them, one halo wide. With a margin of 0.54 um to the north and south edges the die
is 8 x 63.72 + 7 x 0.54 + 2 x 0.54 = 514.62 um high. The tiles' east edges sit 3 um inside the die's
east edge, and that band holds one row of output buffers, one for each top output port. The
44.496 um strip, the 125.928 um tiles and the 3 um band, rounded up to a whole site, make the die
173.448 um wide, 89,260 um2 against the outline goal of 89,300 um2 (r11, r13).

Channels of 4.59 um (r08, a die of 178.632 x 542.97 um) carried about 60 nets east to west, which
now route over the tiles on M7. With those channels the goal's outline leaves a strip of 35.4 um,
one profile memory with its halo and 1.1 um beside it, and its global route overflowed (r11).

Top's own logic
~~~~~~~~~~~~~~~

The top's own logic is 7,833 cells in synthesis (r13), against the 12,000 first estimated. It was
7,839 on the earlier tile's timing views (r08). Placement adds port buffers, hold buffers and the
clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - top's own cells after synthesis, tiles and memories aside
     - 7,833, of which 3,013 flops and 71 clock gates, 1,238.2 um2
     - r13
   * - top cells in the final netlist
     - 15,988, of which 375 clock buffers and 1,677 hold cells
     - r13
   * - cell area of the top's own cells after routing
     - 2,134.4 um2
     - r13
   * - setup and hold slack at sign-off
     - +138.5 ps and +10.1 ps
     - r13

West strip
~~~~~~~~~~

The strip along the west edge holds the macros and the top's own logic. The macros form one column
against the west edge with their pins facing east. The history memory of lane 2k is level with the
top of its tile, that of lane 2k+1 level with the bottom of its tile, and the pair's profile memory
is centred on the channel between the two tiles. The profile memories of pairs 0 and 1 are mirrored
(MY), and those of pairs 2 and 3 are turned R180, so that every read data bus leaves toward the
config block between the inner pairs. The config block, the ring and the core reset synchronizer
are fenced there, at 52 %. The other logic fills the 9.1 um column between the macros and the tiles
and the rows beside the history memories, where the placer puts it.

About 1,100 nets pass each inner profile memory at its config side: 256 write data to the far
memory, 256 read data back, the memory's own 256 read data, 151 profile bits for both tiles of the
pair, about 100 neighbour symbol bits and the loader's nets (r11). They route over the memory on M5
and M7 and in the column beside it, which sets the strip at 44.496 um. The strip is 44.1 % full
with its memories (``make check-utilization``, r13), below the 52 % starting figure, because its
width is set by these nets and not by area.

Pins
~~~~

The symbol input pins lie on the west edge at their lane's rows, on M4 between macros and on M6 over
them. The ring, scan, clock and reset pins are on the west edge too. The 1,608 output pins lie on the
east edge at their tile's rows. Top-level signals route up to M7, and M8 and M9 carry only power.

Clock tree
----------

``clk_core`` enters on the west edge at the middle of the die and is built as one tree over the top's
registers, the macros' clock pins and the eight tiles' clock pins. Each tile's clock pin is driven
early by that tile's insertion delay, taken from the tile's timing view, so that the feeders and the
tiles' input registers see the same edge. The macros hang on the register tree, not on a tree of
their own. ``clk_ring`` is a small tree in the west strip.

The tile clock balance then delays each tile's pin by buffers until its hold slack in and out are
about even. At the final layout the tiles' registers arrive 55 ps after the top's own on average at
SS (529.0 against 474.4 ps, tile pin arrival plus the tile's own insertion, r13). The feeders' paths
into the tiles gain that time for setup, and flat timing across the hierarchy passes at both corners
(``make check-flat-timing``, r13).

Power grid and IR drop
----------------------

The tile's grid has M1 and M2 followpins with straps on M5 and M6, and its supply pins are its M6
straps. The top adds straps on M7, M8 and M9 over the whole die, a grid on M5 over each macro's M4
supply pins, and via stacks down to the tiles' M6 straps.

The static drop limit of 3 % of the supply per rail is split between the levels, because their drops
add. The tile's limit is 1.0 % and the top's is 2.0 %, 7 mV and 14 mV of the typical 0.70 V.

.. list-table::
   :header-rows: 1

   * - Load in the top's drop analysis
     - Power
   * - each profile memory (64 x 256)
     - 1 mW, 4 mW for four
   * - each history memory (64 x 64)
     - 2 mW, 16 mW for eight
   * - each tile, at its supply pins
     - that tile's own full-load power from its own sign-off run, 23.62 mW on lane 3 (r13)
   * - the top's own cells
     - from the top's full-load workload, over the same window (r13)

The tiles hold most of the cells, so the top's analysis must draw their current through its grid.
The sign-off command loads each hardened block's supply pins with that block's own run's power by
default, which covers this. Both levels take power over the full-load workload's steady window,
6,214 to 7,156 ns (``load_start_ns`` to ``load_end_ns``), and the tile is measured on lane 3, which
has both neighbours. The worst drop at the top lies in the north history memory's own grid, so the
M6 straps over the history memories are twice as close as over the profile memories.

.. list-table::
   :header-rows: 1

   * - Level
     - Power over the window
     - Static drop
     - Limit
     - Run
   * - tile
     - 23.62 mW
     - 0.52 %, 3.6 mV
     - 1.0 %
     - r13
   * - top, tiles and memories included
     - 278.1 mW, 268.2 of it in the tiles and memories
     - 1.60 %, 11.2 mV
     - 2.0 %
     - r13

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
     - Result
   * - latency
     - at most 9 core cycles, equal on all lanes
     - bench +test=workload, ``FIGURE latency_cycles``
     - 7 on every lane (r04, r09), and on the final netlists (r08)
   * - lane rate
     - at least 26.5625 GBd on the lowest lane
     - bench +test=workload, ``FIGURE lane_gbaud``
     - 26.567 GBd (r04, r09)
   * - SLVT share
     - at most 32 % of cells
     - the project's own count on the final netlist
     - no SLVT cell at either level (r08)
   * - flops behind clock gates
     - at least 90 %
     - the project's own count on the final netlist
     - 97.9 % of 37,421 flops over both levels (r08)
   * - idle power
     - at most 15 % of full-load standard-cell power
     - power with the activity of +test=idle
     - 12.1 %, 23.52 of 193.62 mW (r12)
   * - partial-load power
     - at most 35 % of full-load standard-cell power
     - power with the activity of +test=partial
     - 34.0 %, 65.85 of 193.62 mW (r12)
   * - static IR drop
     - 1.0 % tile, 2.0 % top
     - static analysis in each level's sign-off
     - tile 0.52 %, top 1.60 % at full load with the tiles' current (r13)

Synthesis uses RVT and LVT cells first and adds SLVT cells only where timing needs them.

Power is measured on the final netlist with extracted parasitics at the typical corner, from the
bench's own activity. The standard-cell power of the whole block at full load is the reference for
the other two workloads, and macro power is left out of all three.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Lanes filtering
     - Taps
     - Lanes in bypass
   * - full load
     - +test=workload
     - 0 to 7
     - every tap nonzero
     - none
   * - idle
     - +test=idle
     - none, after a reset with zero coefficients
     -
     - 0 to 7
   * - partial load
     - +test=partial
     - 0 to 3
     - main taps 0 to 5 only, near-end, far-end and reflection zero
     - 4 to 7

Every workload drives random valid symbols on all eight lanes in every cycle.

Verification
------------

The self-checking testbench drives ``cem_top`` and checks every code of every lane in every cycle
after reset against the reference model. Each tile is tested where it stands, by the top's bench.
Every run begins with both resets asserted together at their minimum lengths and measures the
latency on the first word after them (``FIGURE latency_cycles``). All seven runs pass at both levels
(r04, r06, r09). In the top's sign-off (r09) they reach 100 % of the RTL's lines and 98.98 % of its
branches, and each run also passes on the synthesized and the final netlists from three random
starts and from all ones. Four mutants survive at each level (r06, r09), and they stay open until a
better test or a proof covers them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - +test=workload
     - sustained all-valid full load on every lane with every tap nonzero, ``FIGURE lane_gbaud``, full-load activity
   * - +test=idle
     - idle workload and its activity
   * - +test=partial
     - partial-load workload and its activity
   * - +test=swaps
     - swaps in mid-traffic at 85 % valid words: a swap of lanes in bypass followed by bypass exit with every tap on, a swap of both lanes of one memory that changes every field (D 4 to 60, shift 2 to 4), a back-to-back swap of the same lanes, a swap across two memories, a swap that turns every tap on in a filtering lane, and bypass entry and exit next to filtering lanes
   * - +test=edges
     - D codes 0, 1, 3, 4, 60, 61, 62 and 63, shifts 0 to 5 and the clamped 6 and 7, far-end offsets 0 and 15 on both neighbours, saturation both ways, exact halves of both signs at every shift from 1 to 5, on all eight lanes
   * - +test=ring
     - reads of lane control, SWAP and unmapped addresses after reset, a whole profile word written and read back, writes to unmapped addresses, a swap with a read of the same memory right behind it, shifts and updates while busy, shift and update on one edge, and a rewrite of the profile that a lane is using, then its swap
   * - +test=resets
     - each reset alone in mid-traffic and both together, at the minimum lengths, in each ring cycle of a transfer, with an access in the first cycle after each reset ends, and the refused and aborted outcomes (see Resets for what each trial covers)

``lane_gbaud`` is 25 x the lowest lane's valid output words divided by (cycles x period in ns),
counted from its first to its last valid output in an all-valid run. The bench runs the clock at
exactly 0.941 ns (half periods of 470 and 471 ps). Because 25 / 0.941 is only 0.02 % above
26.5625, one lost word in 5,000 fails the target. ``latency_cycles`` counts the edges from the input
register capturing a word to the output register capturing its codes, and must be equal on every
lane.

Release 1.1's bench adds one run and one check. ``+test=saturation`` makes the filtered lanes'
results sit close to -128: the even lanes hold every symbol at +3 and the odd lanes take random
symbols. It must reach, at every shift from 0 to 4, a rounded result of exactly -128 and one below
-128, with an exact half among the results of -128 at shifts 1 to 4, and 127 and a result above 127.
In every run, no code may read 1000_0000 at any lane's port in any cycle that the bench judges.
