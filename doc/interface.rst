Dasyure-CEM interface
=====================

``cem_top`` takes a word of 25 symbols for each of eight lanes on its west edge in every core cycle
and returns each lane's word of 25 DAC codes on its east edge 7 cycles later. You configure it
through a serial ring on ``clk_ring``. Each lane's filter is one ``cem_tile``. Edge numbers, the ring
frame and the status codes are those of the Dasyure-CEM specification, sections Pipeline and latency
and Configuration ring.

Ports of cem_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 0.941 ns in ``func`` and 10 ns in ``shift``
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, active low, minimum length in the specification, section Resets
   * - ``rst_ring_n``
     - in
     - 1
     - none
     - ring reset, active low, minimum length in the specification, section Resets
   * - ``sym_valid``
     - in
     - 8
     - ``clk_core``
     - bit i is lane i's valid, captured at every edge (edge 0)
   * - ``sym_data``
     - in
     - 400
     - ``clk_core``
     - lane i at [50i+49:50i], symbol k of lane i at [50i+2k+1:50i+2k]
   * - ``dac_valid``
     - out
     - 8
     - ``clk_core``
     - bit i is ``sym_valid[i]`` delayed by 7 cycles
   * - ``dac_code``
     - out
     - 1600
     - ``clk_core``
     - lane i at [200i+199:200i], code k of lane i at [200i+8k+7:200i+8k], two's complement, a filtered code within -128 to 127 in release 1.0 and -127 to 127 in release 1.1
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial data, enters R[267] on a shift edge
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - shifts R one place toward R[0]
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - starts a transfer of the command in R
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - R[0] as registered at the last shift edge, so bit j of a result is out after shift edge j+1. The ring reset clears it to 0
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate, low in ``func``
   * - ``scan_in``
     - in
     - 34
     - per chain
     - bit 4i+j is chain j of tile i, bit 32 the top's ``clk_core`` chain, bit 33 the ``clk_ring`` chain
   * - ``scan_out``
     - out
     - 34
     - per chain
     - numbered as ``scan_in``

Codes are driven in every cycle after reset, for invalid words too. In the RTL every ``scan_out`` is
tied low, and the chains are stitched in placement. Each chain inverts at every flop (specification,
section Clocks, modes and test). Bit 4i+j of the top's ``scan_in`` and ``scan_out`` connects to bit
j of ``u_tile_i``.

Ports of cem_tile
-----------------

The tile takes no parameter override. MAIN_TAPS comes from ``cem_pkg``, and PROF_TILE_BITS is
81 + 7 x MAIN_TAPS (151 at 10 taps). Every port is on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Connected in the top to
     - Description
   * - ``clk_core``
     - in
     - 1
     - ``clk_core`` tree
     -
   * - ``rst_core_n``
     - in
     - 1
     - synchronized core reset
     - synchronous, active low
   * - ``sym_valid``, ``sym_data``
     - in
     - 1, 50
     - lane i feeder (edge 1)
     - own word, captured at edge 2
   * - ``nbr_lo_valid``, ``nbr_lo_data``
     - in
     - 1, 50
     - lane i-1 feeder copy, tied low for lane 0
     - lo neighbour's word, captured at edge 2
   * - ``nbr_hi_valid``, ``nbr_hi_data``
     - in
     - 1, 50
     - lane i+1 feeder copy, tied low for lane 7
     - hi neighbour's word, captured at edge 2
   * - ``hist_data``
     - in
     - 54
     - ``u_hist_i`` read data [53:0]
     - history entry of word w-D, captured at edge 2 of word w
   * - ``prof_data``
     - in
     - PROF_TILE_BITS
     - the pair's profile bus register, common to tiles 2k and 2k+1
     - clamped profile bits [86+7*MAIN_TAPS:6], valid for the target tile from E2 to S+2 of its swap
   * - ``prof_load``
     - in
     - 1
     - loader, one per tile
     - high for the one cycle after E2, sampled at S
   * - ``ctl_bypass``
     - in
     - 1
     - LANE_CTRL[i] bypass bit
     - sampled at edge 2 with the word
   * - ``dac_valid``, ``dac_code``
     - out
     - 1, 200
     - the top's output buffers
     - output port register (edge 7), code k at [8k+7:8k]
   * - ``scan_en``
     - in
     - 1
     - ``scan_en``
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - top chains 4i to 4i+3
     -

The non-target tile of a pair ignores ``prof_data`` because its ``prof_load`` stays low.

Ring registers
--------------

Fields are bits of DATA. Bits not listed read 0 and are ignored on write. Every transfer ends with
STATUS 0 unless it is refused (2) or aborted (1).

LANE_CTRL[i], address 0x000 + i (i = 0 to 7)

.. list-table::
   :header-rows: 1

   * - Bits
     - Access
     - Reset
     - Meaning
   * - [0]
     - read, write
     - 1
     - bypass: 1 maps symbols to codes, 0 filters with the loaded profile
   * - [12:8]
     - read
     - 0
     - index of the last profile loaded, updated at E2 of each swap
   * - [13]
     - read
     - 0
     - 1 once a profile has been loaded since the core reset
   * - [16]
     - read
     - 0
     - 1 while a swap of this lane is pending

SWAP, address 0x010

.. list-table::
   :header-rows: 1

   * - Bits
     - Access
     - Meaning
   * - [7:0]
     - write
     - lane mask, each lane whose bit is 1 gets a pending swap
   * - [12:8]
     - write
     - profile index for every masked lane
   * - [7:0]
     - read
     - pending mask

A SWAP write is posted. It is acknowledged once the swaps are pending, and the last of them reaches
E2 within 7 core cycles (specification, section Swap timing). A later transfer reaches the core more
than 20 ns after that, so a read of LANE_CTRL or SWAP always finds the swaps of an earlier SWAP
finished, with the pending bits at 0 and the new profile index shown. A mask of 0 does nothing.

Profile word, address 0x100 + 32 x lane + profile (lane 0 to 7, profile 0 to 31)

.. list-table::
   :header-rows: 1

   * - Bits
     - Access
     - Meaning
   * - [255:0]
     - read, write
     - the profile word in memory ``u_prof_k`` (k = lane >> 1) at address {lane[0], profile}, layout in the specification, section Profiles

A write stores all 256 bits as given, without clamping. A read returns the stored bits. Neither reset
touches the profile memories, and their contents are unknown from power-up until written, so a swap
of an unwritten profile loads unknown coefficients.

Any other address reads 0, ignores writes and ends with STATUS 0.

Reset boundaries
----------------

Edges are counted from the pin change, at the first edge of the named clock after it. The counts hold
in simulation. In silicon a pin change close to an edge may be seen one edge later.

.. list-table::
   :header-rows: 1

   * - Event
     - Ports
     - Behaviour
   * - ``rst_core_n`` falls
     - ``sym_*``, ``dac_*``
     - words are captured normally at ``clk_core`` edges 1 and 2. From edge 3 every core register is cleared, the words in flight are lost, and ``dac_valid`` and ``dac_code`` are 0
   * - ``rst_core_n`` falls
     - ring
     - an update at ``clk_ring`` edge 1 or 2 is sent, is not executed and ends with STATUS 1 after the core reset. From edge 4 an update is refused with STATUS 2. Edge 3 may give either, and STATUS says which
   * - ``rst_core_n`` rises
     - ``sym_*``
     - words at ``clk_core`` edges 1 and 2 are ignored. The word at edge 3 is the first captured, and its codes appear at edge 10. Until then ``dac_valid`` and ``dac_code`` are 0
   * - ``rst_core_n`` rises
     - ring
     - an update to an idle ring at ``clk_ring`` edge 1 or 2 is refused with STATUS 2. From edge 4 it is accepted. Edge 3 may give either
   * - ``rst_ring_n`` falls
     - ring
     - shifts and updates at ``clk_ring`` edges 1 and 2 act normally. From edge 3 the ring is cleared and ``ring_out`` is 0
   * - ``rst_ring_n`` rises
     - ring
     - shifts and updates at ``clk_ring`` edges 1 and 2 are ignored. From edge 3 shifts and updates act, and ``ring_out`` stays 0 until the first shift edge. The ring's copy of the core reset runs through the ring reset, so an update from edge 3 is accepted if the core is out of reset and refused with STATUS 2 if it is in reset

With both resets asserted together, the ring accepts an update only when both rows for a rising reset
allow it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a swap and a ring access on one profile memory in one cycle
     - The swap gets the port and the ring access takes the next cycle that no swap uses, at most one cycle later. A swap is never delayed by a ring access. The ring carries one command at a time and a SWAP's reads end within 6 core cycles of it, so at the ports a ring access never waits for a swap
   * - swaps of both lanes of a pair, from one SWAP
     - Lane 2k loads first and lane 2k+1 four cycles later. With P the edge at which the SWAP sets the pending bits, the first new words enter the input register at P+3 and P+7
   * - swaps in different profile memories
     - independent, at the same time
   * - a ring write to the profile that a swap is loading
     - The swap loads the word stored at its memory read, at most 6 core cycles after P. A write whose transfer ended before the SWAP's transfer began is loaded. A write in a later transfer reaches the core more than 20 ns after P and is not loaded until the next SWAP of that profile
   * - a ring write to the profile that a lane is using
     - The lane keeps its loaded copy. The new word takes effect only when a SWAP loads it
   * - a ring read of a profile during a swap of the same pair
     - returns the stored word, and the swap is not affected
   * - a SWAP to a lane in bypass
     - The profile loads and the lane keeps mapping symbols. The first filtered word after bypass ends uses the new profile
   * - a LANE_CTRL write and a swap of the same lane
     - independent. Each takes effect on its own word (specification, section Where a change takes effect), and their order is free
   * - a ring command while the core is in reset
     - refused with STATUS 2. Nothing is sent, and R keeps its command fields. Near the reset's edges see Reset boundaries
   * - a core reset during a transfer, request sent and not yet executed
     - The command is not executed. After the core reset it is acknowledged with STATUS 1
   * - a core reset during a transfer, command executed and acknowledge not yet seen by the ring
     - The command has run once and does not run again. The transfer ends with STATUS 1. A profile memory write is stored, and every register holds its reset value
   * - a core reset during a transfer, acknowledge caught by the ring's synchronizer just before the core reset cleared it
     - The command has run once. The transfer ends with STATUS 1, because the core's response status resets to aborted. DATA holds the written value for a write and is undefined for a read
   * - a core reset during a transfer, response already in R
     - The transfer ends as it would have, with STATUS 0
   * - a ring reset during a transfer
     - A command whose update edge came before the ring reset took effect (see Reset boundaries) is always executed, and only its response is lost. After the ring reset R holds the command or its response and STATUS reads 0. If you do not know which edge the reset met, read the register back to learn whether it was written
   * - ``ring_shift`` and ``ring_update`` on one edge
     - The shift is done and the update is ignored
   * - ``ring_shift`` or ``ring_update`` while busy
     - ignored. R changes only by the response copy
   * - ``sym_valid`` during the core reset
     - ignored
   * - history write and read of one lane in one cycle
     - always different addresses, because D is held to 4 to 60

A transfer that meets a core reset after its request was sent keeps the ring busy through the reset,
unless the ring caught the acknowledge before the reset cleared it, and the ring takes a shift or
update again from ring edge 8 after ``rst_core_n`` rises. A ring reset ends a transfer at once. In
every other case a transfer ends within 8 ring cycles of its update edge. After STATUS 2, DATA holds
the command's DATA as it was shifted in. It does so after STATUS 1 as well, except when the ring
caught the acknowledge just before a core reset.
