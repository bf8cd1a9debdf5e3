Dasyure-CEM integration guide
=============================

``cem_top`` is a hard block in ASAP7 that takes eight lanes of 25 PAM4 symbols on its west edge in
every cycle of ``clk_core`` (0.941 ns) and returns each lane's 25 DAC codes on its east edge seven
cycles later. It holds eight copies of the filter tile ``cem_tile``, the history and profile
memories and a configuration ring on ``clk_ring``. Ports, registers and the ring protocol are
defined in the Dasyure-CEM interface, and function and timing in the Dasyure-CEM specification.

The figures in this guide are measured on the final layouts. Each table names the run it comes
from, and ``make handoff-figures`` measures them again and rewrites the tables (see Refreshing the
figures). Figures that rest on the memories' typical-only views are estimates: the timing of paths
into and out of the memories, the memory clock pins' arrival, and the memories' share of the static
drop.

Views
-----

``make handoff`` writes every view from the final databases into ``build/handoff/``, one folder a
level. The top's folder is the one you need. The tile's folder holds the same views of a single
tile, for a check inside the block.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/cem_top/``
     - Notes
   * - layout
     - ``cem_top.gds``
     - merged with the tiles' layout and the kit's cells
   * - abstract
     - ``cem_top.lef``
     - pins, supply pins and blockages (see Layers and blockages)
   * - timing
     - ``cem_top_slow.lib``, ``cem_top_typical.lib``, ``cem_top_fast.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each from a session of its own corner, without OCV derates and driving cells, which you apply yourself
   * - netlist
     - ``cem_top.v``
     - the final netlist without fill cells; tap cells have no timing view
   * - parasitics
     - ``cem_top.spef``
     - extracted by the layout tool from the routed wires with the kit's one set of RC rules, so it serves every corner
   * - constraints
     - ``cem_top.func.sdc``, ``cem_top.shift.sdc``
     - one file a mode, with every port delay as a number (see Port budgets)
   * - power
     - ``power/workload.txt``, ``power/idle.txt``, ``power/partial.txt``, ``power/summary.txt``
     - standard-cell power of each workload (see Power)
   * - activity
     - ``power/workload.saif``, ``power/idle.saif``, ``power/partial.saif``
     - switching activity of each workload's window, under ``cem_tb/dut``

The tile's power reports list each lane, and its activity comes as one file a lane and workload
(``power/workload.lane3.saif``, under ``cem_tb/dut/u_tile_3``). The activity files list nets, as the
simulator writes them, and not cell pins. A tool that matches activity to pin names finds only the
ports, so give each net's activity to the pins on it, as the project's power check does
(``scripts/check_power.tcl``).

``make handoff`` reads both levels' final stages. When they are up to date it rebuilds nothing, and
when a layout input has changed since, it runs the layout first, so check with ``make -n handoff``
before you start it. It also reads each constraints file back and tests it (see Port budgets), and
``make handoff-power``, which it calls, runs the power check into ``build/handoff_work/power`` and
copies its figures and activity.

Pins
----

Every signal pin is on the west or the east edge. The symbol inputs of lane i lie on the west edge
level with tile i, which is placed with lane 0 at the north, and the codes of lane i lie on the east
edge level with the same tile. A tile's scan pins sit among its lane's symbol pins. The clocks, the
resets, the ring, ``scan_en`` and the top's own two chains are grouped at the middle of the west
edge. Pins are on M4, and on M6 where a memory stands behind the west edge.

.. begin figures pins

Measured on the final DEF of run r13 (build/cem_top/final/cem_top.def, 2026-12-23 05:31 UTC). The die is 173.448 by 514.62 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - From (um)
     - To (um)
     - Layers
     - Tile rows (um)
   * - lane 0 symbols: ``sym_valid[0]``, ``sym_data[49:0]``, ``scan_in`` and ``scan_out[3:0]``
     - west
     - 458.832
     - 512.976
     - M6, M4
     - 450.384 to 514.104
   * - lane 0 codes: ``dac_valid[0]``, ``dac_code[199:0]``
     - east
     - 451.068
     - 513.420
     - M4
     - 450.384 to 514.104
   * - lane 1 symbols: ``sym_valid[1]``, ``sym_data[99:50]``, ``scan_in`` and ``scan_out[7:4]``
     - west
     - 388.944
     - 441.552
     - M6, M4
     - 386.112 to 449.832
   * - lane 1 codes: ``dac_valid[1]``, ``dac_code[399:200]``
     - east
     - 386.796
     - 449.148
     - M4
     - 386.112 to 449.832
   * - lane 2 symbols: ``sym_valid[2]``, ``sym_data[149:100]``, ``scan_in`` and ``scan_out[11:8]``
     - west
     - 330.320
     - 384.464
     - M4, M6
     - 321.840 to 385.560
   * - lane 2 codes: ``dac_valid[2]``, ``dac_code[599:400]``
     - east
     - 322.524
     - 384.876
     - M4
     - 321.840 to 385.560
   * - lane 3 symbols: ``sym_valid[3]``, ``sym_data[199:150]``, ``scan_in`` and ``scan_out[15:12]``
     - west
     - 260.432
     - 313.040
     - M6, M4
     - 257.616 to 321.336
   * - lane 3 codes: ``dac_valid[3]``, ``dac_code[799:600]``
     - east
     - 258.300
     - 320.652
     - M4
     - 257.616 to 321.336
   * - lane 4 symbols: ``sym_valid[4]``, ``sym_data[249:200]``, ``scan_in`` and ``scan_out[19:16]``
     - west
     - 201.808
     - 255.952
     - M6, M4
     - 193.344 to 257.064
   * - lane 4 codes: ``dac_valid[4]``, ``dac_code[999:800]``
     - east
     - 194.028
     - 256.380
     - M4
     - 193.344 to 257.064
   * - lane 5 symbols: ``sym_valid[5]``, ``sym_data[299:250]``, ``scan_in`` and ``scan_out[23:20]``
     - west
     - 131.920
     - 184.528
     - M6, M4
     - 129.072 to 192.792
   * - lane 5 codes: ``dac_valid[5]``, ``dac_code[1199:1000]``
     - east
     - 129.756
     - 192.108
     - M4
     - 129.072 to 192.792
   * - lane 6 symbols: ``sym_valid[6]``, ``sym_data[349:300]``, ``scan_in`` and ``scan_out[27:24]``
     - west
     - 73.232
     - 127.376
     - M6, M4
     - 64.800 to 128.520
   * - lane 6 codes: ``dac_valid[6]``, ``dac_code[1399:1200]``
     - east
     - 65.484
     - 127.836
     - M4
     - 64.800 to 128.520
   * - lane 7 symbols: ``sym_valid[7]``, ``sym_data[399:350]``, ``scan_in`` and ``scan_out[31:28]``
     - west
     - 3.408
     - 56.016
     - M6, M4
     - 0.576 to 64.296
   * - lane 7 codes: ``dac_valid[7]``, ``dac_code[1599:1400]``
     - east
     - 1.260
     - 63.612
     - M4
     - 0.576 to 64.296
   * - ``clk_core``
     - west
     - 257.296
     - 257.296
     - M6
     -
   * - ``clk_ring``
     - west
     - 257.808
     - 257.808
     - M6
     -
   * - ``ring_in``
     - west
     - 256.336
     - 256.336
     - M6
     -
   * - ``ring_out``
     - west
     - 259.216
     - 259.216
     - M6
     -
   * - ``ring_shift``
     - west
     - 258.768
     - 258.768
     - M6
     -
   * - ``ring_update``
     - west
     - 255.888
     - 255.888
     - M6
     -
   * - ``rst_core_n``
     - west
     - 257.360
     - 257.360
     - M6
     -
   * - ``rst_ring_n``
     - west
     - 257.872
     - 257.872
     - M6
     -
   * - ``scan_en``
     - west
     - 255.376
     - 255.376
     - M6
     -
   * - ``scan_in[32]``
     - west
     - 259.728
     - 259.728
     - M6
     -
   * - ``scan_in[33]``
     - west
     - 254.928
     - 254.928
     - M6
     -
   * - ``scan_out[32]``
     - west
     - 260.176
     - 260.176
     - M6
     -
   * - ``scan_out[33]``
     - west
     - 254.544
     - 254.544
     - M6
     -

.. end figures pins

Clocks
------

``clk_core`` enters at the middle of the west edge and drives one tree over the top's registers,
the memories' clock pins and the eight tiles' clock pins. The tree reaches each tile's clock pin
ahead of the top's registers, by about the tile's own insertion delay as its timing view gives it.
The memories are clocked ahead of the registers too, for the hold time of their inputs.
``clk_ring`` enters beside ``clk_core`` and drives a small tree in the west strip. The two clocks
are asynchronous, and every path between them is a handshake crossing bounded to one core period.

Balance your own tree to the mean insertion delay of ``clk_core`` at the top's registers, because
the port budgets count from the mean arrival at those registers. The registers in the tiles never
meet a port. They are given as each tile pin's arrival plus the tile's own insertion delay, measured
at its level at the same corner. The spread is the latest less the earliest arrival over the same
sinks.

.. begin figures clocks

Measured with the layout tool on the final databases, one corner a session, on extracted wires and without OCV
derates. The top's figures are from run r13 (build/cem_top/final/cem_top.odb, 2026-12-23 05:31 UTC), the tile's from run r13 (build/cem_tile/final/cem_tile.odb, 2026-12-23 05:02 UTC).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``clk_core``
     - registers of the top
     - SS
     - 2736
     - 448.3
     - 474.4
     - 495.7
     - 47.4
   * - ``clk_core``
     - registers of the top
     - TT
     - 2736
     - 319.4
     - 340.8
     - 359.0
     - 39.6
   * - ``clk_core``
     - registers of the top
     - FF
     - 2736
     - 247.0
     - 264.8
     - 281.0
     - 34.0
   * - ``clk_core``
     - registers in the tiles
     - SS
     - 34408
     - 487.3
     - 529.0
     - 564.0
     - 76.7
   * - ``clk_core``
     - registers in the tiles
     - TT
     - 34408
     - 351.6
     - 380.7
     - 402.1
     - 50.6
   * - ``clk_core``
     - registers in the tiles
     - FF
     - 34408
     - 274.0
     - 296.6
     - 311.4
     - 37.4
   * - ``clk_core``
     - tile clock pins
     - SS
     - 8
     - 277.2
     - 291.1
     - 308.7
     - 31.5
   * - ``clk_core``
     - tile clock pins
     - TT
     - 8
     - 203.2
     - 212.4
     - 221.8
     - 18.6
   * - ``clk_core``
     - tile clock pins
     - FF
     - 8
     - 160.5
     - 167.2
     - 172.2
     - 11.7
   * - ``clk_core``
     - memory clock pins
     - SS
     - 12
     - 386.4
     - 410.4
     - 446.4
     - 60.0
   * - ``clk_core``
     - memory clock pins
     - TT
     - 12
     - 272.5
     - 293.7
     - 319.7
     - 47.2
   * - ``clk_core``
     - memory clock pins
     - FF
     - 12
     - 208.3
     - 227.5
     - 248.1
     - 39.8
   * - ``clk_ring``
     - registers of the top
     - SS
     - 277
     - 169.5
     - 172.0
     - 175.8
     - 6.3
   * - ``clk_ring``
     - registers of the top
     - TT
     - 277
     - 112.7
     - 115.7
     - 119.2
     - 6.5
   * - ``clk_ring``
     - registers of the top
     - FF
     - 277
     - 81.5
     - 84.6
     - 87.6
     - 6.1

Inside each tile, from its own clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``clk_core``
     - registers
     - SS
     - 4301
     - 210.1
     - 237.9
     - 255.3
     - 45.2
   * - ``clk_core``
     - registers
     - TT
     - 4301
     - 148.3
     - 168.3
     - 180.3
     - 32.0
   * - ``clk_core``
     - registers
     - FF
     - 4301
     - 113.5
     - 129.4
     - 139.2
     - 25.7

.. end figures clocks

In the ``shift`` mode both clocks run at 10 ns.

Port budgets
------------

A port budget is the part of the period that lies outside the block. It counts from the mean
arrival of the port's clock at the block's registers, at the slow corner for setup. For an input,
the budget is how late after that arrival your data may reach the pin. For an output, it is how
much of the period your logic needs after the pin. The ``-min`` budgets are 0, so your data must
not change at an input before the mean clock arrival, and you must allow for an output changing as
early as the block launches it.

The committed constraints find the register nearest the mean arrival when they are read. The
hand-off files give every delay as a number instead: the budget plus that register's clock arrival
for an input, or less it for an output. The ``-max`` delays take the arrival at SS, where setup is
checked, and the ``-min`` delays the arrival at FF, where hold binds. Read them with the clocks
propagated, as the files themselves set. Each file names its reference register and that
register's early and late arrival at SS and FF in a comment, so you can give the ``-min`` delays
the SS arrival when you check hold at SS (the input's early arrival, the output's late arrival).

A number carries no clock reconvergence credit. Where an output's launching path shares the root of
the tree with the reference register, the hand-off file times that output somewhat tighter than the
committed constraints do, and each file's header says by how much at most.

.. begin figures budgets

From the hand-off constraints of run r13 (build/cem_top/final/cem_top.odb, 2026-12-23 05:31 UTC), functional mode (``cem_top.func.sdc``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget, max and min (ps)
     - Hand-off -max at SS (ps)
     - Hand-off -min at FF (ps)
   * - ``sym_valid[*] sym_data[*]``
     - input
     - ``clk_core``
     - 420, 0
     - 918.0
     - 239.9
   * - ``dac_valid[*] dac_code[*]``
     - output
     - ``clk_core``
     - 330, 0
     - -96.9
     - -278.4
   * - ``ring_in ring_shift ring_update``
     - input
     - ``clk_ring``
     - 5000, 0
     - 5180.4
     - 75.2
   * - ``ring_out``
     - output
     - ``clk_ring``
     - 5000, 0
     - 4849.2
     - -89.1
   * - ``scan_in[32:0]``
     - input
     - ``clk_core``
     - 1500, 0
     - 1998.0
     - 239.9
   * - ``scan_out[32:0]``
     - output
     - ``clk_core``
     - 1500, 0
     - 1073.1
     - -278.4
   * - ``scan_in[33]``
     - input
     - ``clk_ring``
     - 1500, 0
     - 1680.4
     - 75.2
   * - ``scan_out[33]``
     - output
     - ``clk_ring``
     - 1500, 0
     - 1349.2
     - -89.1
   * - ``rst_core_n``
     - input
     - ``clk_core``
     - 0, 0
     - 498.0
     - 239.9
   * - ``rst_ring_n``
     - input
     - ``clk_ring``
     - 0, 0
     - 180.4
     - 75.2

``clk_core`` reaches the reference register ``u_config.transfer_data[202]$_DFF_P_/CLK`` at 426.9 to 498.0 ps at SS and at 239.9 to 278.4 ps at FF, early to late.
``clk_ring`` reaches the reference register ``u_ring.command_data[177]$_DFF_P_/CLK`` at 150.8 to 180.4 ps at SS and at 75.2 to 89.1 ps at FF, early to late.

From the tile's hand-off constraints of run r13 (build/cem_tile/final/cem_tile.odb, 2026-12-23 05:02 UTC), which give the budgets that the top meets at each tile:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget, max and min (ps)
     - Hand-off -max at SS (ps)
     - Hand-off -min at FF (ps)
   * - ``sym_valid sym_data[*] nbr_lo_valid nbr_lo_data[*] nbr_hi_valid nbr_hi_data[*]``
     - input
     - ``clk_core``
     - 250, 0
     - 500.4
     - 115.3
   * - ``hist_data[*]``
     - input
     - ``clk_core``
     - 400, 0
     - 650.4
     - 115.3
   * - ``prof_data[*] prof_load ctl_bypass``
     - input
     - ``clk_core``
     - 300, 0
     - 550.4
     - 115.3
   * - ``rst_core_n``
     - input
     - ``clk_core``
     - 300, 0
     - 550.4
     - 115.3
   * - ``dac_valid dac_code[*]``
     - output
     - ``clk_core``
     - 400, 0
     - 191.5
     - -136.0
   * - ``scan_in[*]``
     - input
     - ``clk_core``
     - 2000, 0
     - 2250.4
     - 115.3
   * - ``scan_out[*]``
     - output
     - ``clk_core``
     - 2000, 0
     - 1791.5
     - -136.0

``clk_core`` reaches the reference register slice[21].``u_slice.u_tree.held[40]$_DFF_P_/CLK`` at 208.5 to 250.4 ps at SS and at 115.3 to 136.0 ps at FF, early to late.

.. end figures budgets

``make handoff`` tests each file in two ways. The layout tool reads it on the final database and
must find the same slack on every port path at SS setup and at FF hold as the committed constraints
give, less the reconvergence credit, within 0.01 ps. OpenSTA then reads it on the hand-off netlist
and views without any other file and must print no message. A copy with a port name that does not
exist, and the committed file, which sources the sign-off command's SDC procedures, must both be
refused. The results are in ``build/handoff/logs/sdc_test.log``.

Resets
------

Both resets are active low. You may assert them at any time, and the block synchronizes them in its
own clock domains, so you may also release them without regard to the clocks. Both clocks must run
while a reset is held. Outside a reset ``clk_ring`` may stop, and a transfer in flight continues when
it runs again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 68 ``clk_core`` cycles (64.0 ns)
     - the pipeline, the history memories (by a sweep of all 64 entries), each lane's profile state, pending swaps and the core side of the ring crossing
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - the ring's control, its status and ``ring_out``, not the command held in the ring register

At power-up, assert both together and hold each for at least its minimum length. The bench releases
the ring reset first, as these lengths order them, and that is the order its runs cover. After
``rst_core_n`` rises, the words at the first two ``clk_core`` edges are ignored, the word at the
third edge is the first one captured, and its codes appear seven edges later. Until then
``dac_valid`` and ``dac_code`` are 0. After a reset every lane is in bypass and maps symbols to
codes. Neither reset touches the profile memories, whose contents are unknown from power-up until
you write them. The exact edges at which each reset takes effect are in the Dasyure-CEM interface,
section Reset boundaries.

Ring access
-----------

The ring is a 268-bit shift register on ``clk_ring``. A transfer runs as follows.

1. Shift the command in over 268 edges with ``ring_shift`` high, DATA[0] first and STATUS last.
   ``ring_in`` enters at the top bit and the register shifts toward bit 0.
2. Give one edge with ``ring_update`` high and ``ring_shift`` low. The ring is then busy, unless it
   refuses the update, and ignores both inputs.
3. Wait for the transfer to end. The ring is idle within 8 ``clk_ring`` cycles of the update edge.
   A shift at the first six edges after it is ignored (the first four when a core reset meets the
   transfer), and one at the seventh may act.
4. Shift the result out over the next 268 edges. Bit j of the result is on ``ring_out`` after shift
   edge j+1, DATA[0] first, and you shift the next command in at the same time.

A transfer therefore takes at least 268 + 8 = 276 ring cycles, 2.76 us at 10 ns. A transfer that
meets a core reset after its request was sent keeps the ring busy through the reset, unless the ring
caught the acknowledge before the reset cleared it, and the ring takes a shift or update again from
the eighth ``clk_ring`` edge after ``rst_core_n`` rises. STATUS reads 0 when the command ran or the
ring has been reset since the update, 1 when a core reset aborted it and 2 when the core was in
reset and nothing was sent. After ``rst_ring_n`` rises, shifts and updates act from the third
``clk_ring`` edge on. After ``rst_core_n`` rises, an idle ring accepts an update from the fourth
``clk_ring`` edge on and refuses one at the first two edges with STATUS 2.

To put a lane into operation, write its profile word (address 0x100 + 32 x lane + profile), write
SWAP (0x010) with the lane's bit in the mask and the profile index, and clear the bypass bit of
LANE_CTRL[lane] (0x000 + lane). A swap reaches the lane within 7 core cycles of the SWAP write, so a
later transfer always finds it done.

Power grid
----------

The block's grid rises from M1 and M2 rails through M7 straps to M8 and M9 straps over the whole
die. The M9 straps are the supply pins: connect your grid to them. The abstract also lists the ends
of the M1 and M2 rails, of the memories' M6 straps and of the M8 straps where they meet the die
edge as supply shapes. The tiles' own grid ends in M6 straps, which the top reaches by via stacks
from M7.

.. begin figures grid

From flow/top/settings.tcl and flow/tile/settings.tcl, with the M9 pins counted in the final DEF of run r13 (build/cem_top/final/cem_top.odb, 2026-12-23 05:31 UTC):
16 VDD straps from x = 7.400 um and 16 VSS straps from x = 4.200 um, each running the whole
height of the die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a pair (um)
     - Spacing (um)
   * - M9
     - vertical straps, the supply pins
     - 1.6
     - 10.8
     - 1.6
   * - M8
     - horizontal straps
     - 1.6
     - 10.8
     - 1.6
   * - M7
     - vertical straps over the whole die
     - 0.544
     - 10.8
     - 0.544
   * - M6
     - the tiles' supply pins, horizontal straps
     - 0.288
     - 5.4
     - 0.096
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.540
     -

.. end figures grid

The specification allows a static drop of 3% of the supply on each rail, 21 mV at 0.70 V, and shares
it as 1.0% inside the tile and 2.0% in the top, because the two drops add. That leaves nothing of the
3% for your grid above the M9 pins. Each level's drop below is from its own sign-off run, at full
load with the memories' power estimated (1 mW for each profile memory, 2 mW for each history
memory) and with the supply ideal at the M9 pins. What the measured drops leave unused is not
allotted to you, so agree any use of it with the block's owners first. The tile's drop was within
its 1.0% in its passing sign-off (r13).

.. begin figures drop

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - VDD drop
     - VSS drop
     - Share of the 3%
   * - ``cem_tile``
     - sign-off of r13 (build/signoff/cem_tile, 2026-12-23 05:47 UTC)
     - 0.50%
     - 0.52%
     - 1.0%
   * - ``cem_top``
     - sign-off of r13 (build/signoff/cem_top, 2026-12-23 06:03 UTC)
     - 1.60%
     - 1.30%
     - 2.0%

Together the two levels drop at most 2.10% on VDD and 1.82% on VSS, which leaves 0.90% and 1.18% of the 3% unused.

.. end figures drop

Layers and blockages
--------------------

The tile routes on M1 to M6, with its signal pins on M4 and its supply pins on M6. The top routes
signals on M2 to M7 and clocks on M4 to M7, and uses M8 and M9 for power only. The abstracts block
every layer they use over the whole outline, so you cannot route over the block on any layer up to
M9, and you reach its pins from the west and east edges only. Where straps end at the north and
south edges, the top's blockages reach a little past its outline, as the last column shows, so keep
that much room to a neighbour there.

.. begin figures layers

From the hand-off abstracts (``cem_tile.lef`` of run r13 (build/cem_tile/final/cem_tile.odb, 2026-12-23 05:02 UTC), ``cem_top.lef`` of run r13 (build/cem_top/final/cem_top.odb, 2026-12-23 05:31 UTC)):

.. list-table::
   :header-rows: 1

   * - Level
     - Size (um)
     - Signal pin layers
     - Supply pin layers
     - Blocked layers
     - Blockages span (um)
   * - ``cem_tile``
     - 125.928 by 63.72
     - M4
     - M6
     - LVTN, LVTP, RVTN, RVTP, M1, M2, M3, M4, M5, M6
     - (0, 0) to (125.928, 63.72)
   * - ``cem_top``
     - 173.448 by 514.62
     - M6, M4
     - M6, M9, M8, M2, M1
     - LVTN, LVTP, RVTN, RVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
     - (0, -0.027) to (173.448, 514.647)

.. end figures layers

Scan
----

The design is full scan, with 34 chains in ``cem_top``. Chain 4i+j is chain j of tile i, chain 32
holds the top's own ``clk_core`` flops and chain 33 its ``clk_ring`` flops. Shift with ``scan_en``
high and both clocks at 10 ns, the ``shift`` mode of the constraints. Every flop of a chain inverts
the bit that it passes on, because the kit's scan flop has only an inverted output. Counted from
``scan_in``, the flops at even positions therefore hold the shifted bit true and those at odd
positions hold it inverted, and ``scan_out`` repeats ``scan_in`` delayed by the chain's length.
``scan_en`` also opens every clock gate, so hold it low in operation. Shifting can write the profile
memories, so after a scan test assert both resets and write every profile again.

.. begin figures scan

Traced on the final databases of run r13 (build/cem_tile/final/cem_tile.odb, 2026-12-23 05:02 UTC) and run r13 (build/cem_top/final/cem_top.odb, 2026-12-23 05:31 UTC):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
   * - 4i + 0, chain 0 of tile i (i = 0 to 7)
     - 1075
     - ``clk_core``
   * - 4i + 1, chain 1 of tile i (i = 0 to 7)
     - 1075
     - ``clk_core``
   * - 4i + 2, chain 2 of tile i (i = 0 to 7)
     - 1075
     - ``clk_core``
   * - 4i + 3, chain 3 of tile i (i = 0 to 7)
     - 1076
     - ``clk_core``
   * - 32, the top's own
     - 2736
     - ``clk_core``
   * - 33, the top's own
     - 277
     - ``clk_ring``

.. end figures scan

Power
-----

The figures below are the standard-cell power of both levels in the three workloads of the
specification's targets, simulated on the final netlists. The memories are left out. Each workload
drives random valid symbols on all eight lanes in every cycle. At full load every lane filters with
every tap, at idle every lane is in bypass, and at partial load lanes 0 to 3 filter with six main
taps while lanes 4 to 7 are in bypass.

.. begin figures power

Standard-cell power at TT (0.70 V, 25 C), written by the power check of 2026-12-23 06:32 UTC on
the final netlists of run r13 (build/cem_tile/final/cem_tile.odb, 2026-12-23 05:02 UTC) and run r13 (build/cem_top/final/cem_top.odb, 2026-12-23 05:31 UTC), and taken into the hand-off by ``make handoff-power``.
Tile: final netlist, parasitics ``build/handoff_work/power/tile.spef``; top: final netlist, parasitics ``build/handoff_work/power/top.spef``.
Each run's window is workload 6194 to 7136 ns, idle 177 to 1119 ns, partial 10135 to 11077 ns.

.. list-table::
   :header-rows: 1

   * - Workload
     - Tiles (mW)
     - Top's own cells (mW)
     - Design (mW)
     - Share of full load
   * - full load (``+test=workload``)
     - 184.59
     - 9.02
     - 193.62
     - 100.0%
   * - idle (``+test=idle``)
     - 16.98
     - 6.54
     - 23.52
     - 12.1%
   * - partial load (``+test=partial``)
     - 59.33
     - 6.53
     - 65.85
     - 34.0%

.. end figures power

Release 1.1
-----------

Release 1.1 changes one rule: a filtered code saturates to -127 to 127, so no code of -128
(1000_0000) leaves the block. Bypass codes, the zero code of an idle lane, the rounding and every
other rule are those of release 1.0. The change was made as an ECO inside the tile, so nothing
changes for you at the block's edge: the ports, pins, abstract, clock entry, port budgets, supply
pins, blockages and scan chains are those of release 1.0, and the top's own layout is the same to
the last wire. What changes is the tile's layout inside each instance, so you need release 1.1's
GDS, Liberty, netlist and SPEF, which must not be mixed with release 1.0's.

``make handoff`` writes release 1.1's views beside release 1.0's, in ``build/handoff/cem_top-1.1/``
and ``build/handoff/cem_tile-1.1/``. Every file name carries the release (``cem_top-1.1.gds``,
``cem_top-1.1_slow.lib`` and so on), and each Liberty library is named with it too
(``cem_top_1_1_slow``). The cell in the GDS and netlist is still ``cem_top``, so load one release's
files at a time.

.. list-table:: Release 1.1 against release 1.0, from the sign-off runs of r13 and r15
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, SS, ``func`` (top)
     - +138.5 ps
     - +138.5 ps
   * - Hold slack, FF (top)
     - +10.1 ps
     - +10.1 ps
   * - Flat timing over the hierarchy, worst setup and hold
     - +21.0 ps, +10.1 ps
     - +21.0 ps, +10.1 ps
   * - Power at full load, sign-off (TT, memories at their estimate)
     - 278.10 mW
     - 278.59 mW
   * - Standard-cell power, full load, idle, partial (project's check, TT)
     - 193.62, 23.52, 65.85 mW
     - 194.03, 23.62, 65.95 mW
   * - Static drop, top and tile
     - 1.60 %, 0.52 %
     - 1.60 %, 0.52 %
   * - Cells of each tile, placed
     - 32,643
     - 32,718

The tables elsewhere in this guide describe release 1.0, and they hold for release 1.1 except for
the power figures above. The record of the ECO is run r15.

Release 1.2
-----------

Release 1.2 is a drop-in replacement for release 1.1. It has release 1.1's function, ports, pins,
pin order, outline, memory places, clock entry, port budgets and supply pins, and both levels were
placed and routed again from synthesis, with far fewer hold cells, a lighter clock tree in the tile
and spare cells for metal-only changes. Nothing changes for you at the block's edge. Inside, the
layout of every cell is new, so you need release 1.2's views and must not mix them with release
1.1's. The scan chains keep their count, lengths, ends and clocks, but the order of the flops inside
each chain is new: take the positions and inversions of a tile's flops from release 1.2's chain
report (``build/cem_tile_1p2/scan_chains.txt``), as the specification's scan section says.

Release 1.2 is not signed off. Sign-off of the tile (``cem_tile_1p2``) and of the top
(``cem_top_1p2``) passes every check and ends OPEN on one item each, the power goal of the release:
23.29 mW for a tile against 22.50 mW, and 275.33 mW for the top against 270.2 mW (run r18). Both
are below release 1.1's 23.68 and 278.59 mW, and the specification's idle and partial-load ratios
hold (12.3 % and 34.1 % of full load, table below).

``make handoff`` writes release 1.2's views beside the others, in ``build/handoff/cem_top-1.2/`` and
``build/handoff/cem_tile-1.2/``: GDS, LEF, Liberty at SS, TT and FF (libraries ``cem_tile_1_2_slow``
and so on), netlist, SPEF, the self-contained SDC of each mode, the power and activity of the three
workloads, and each level's list of spare cells (``cem_tile-1.2_spare_cells.txt``, name, cell,
place in um and orientation).

Spare cells stand in groups after global placement. A group holds a tie cell (``TIELOx1``) that
ties every input low, two ``NOR3x1``, an ``AO31x2``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an
``OAI21x1``, an ``INVx1`` and a ``BUFx2``, all RVT and kept from repair, and every fourth group has a
scan flop (``SDFHx1``) with its inputs tied low and its clock on the tree. Spare flops are on no scan
chain. Release 1.1's change took two NOR3 and one AO31 for each code beside the output registers, so
a group holds one code's change. Groups stand on a 12 um grid, and 6 um over the tile's output stage
and the tree's sums, since a spare 6 um off a path costs about 13 ps at SS. Spare cells are counted
apart from the function's cells, and ``synth_cells`` in sign-off is the function's count.

.. list-table:: Release 1.2's spare cells, from the final layouts of r18
   :header-rows: 1

   * - Level
     - Groups
     - Gates and tie cells
     - Flops
     - List in the hand-off
   * - ``cem_tile``, in each of the eight places
     - 110
     - 1,100
     - 28
     - ``cem_tile-1.2/cem_tile-1.2_spare_cells.txt``
   * - ``cem_top``, in the west strip
     - 105
     - 1,050
     - 27
     - ``cem_top-1.2/cem_top-1.2_spare_cells.txt``

.. list-table:: Release 1.2's standard-cell power at TT, from ``make checks-1p2`` in r18 (memories left out)
   :header-rows: 1

   * - Workload
     - Design (mW)
     - Share of full load
   * - full load (``+test=workload``)
     - 190.89
     - 100.0%
   * - idle (``+test=idle``)
     - 23.39
     - 12.3%
   * - partial load (``+test=partial``)
     - 65.01
     - 34.1%

.. list-table:: Release 1.2 against release 1.1, from the sign-off runs of r15 and r18
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, SS, ``func`` (tile, top)
     - +21.0 ps, +138.5 ps
     - +19.9 ps, +77.6 ps
   * - Hold slack, worst corner (tile, top)
     - +12.6 ps, +10.1 ps
     - +5.2 ps, +0.8 ps
   * - Power at full load, sign-off (tile lane 3; top with memories at their estimate)
     - 23.68 mW, 278.59 mW
     - 23.29 mW, 275.33 mW
   * - Static drop, tile and top
     - 0.52 %, 1.60 %
     - 0.45 %, 1.60 %
   * - Hold cells (tile, top's own)
     - 2,501, 1,802
     - 118, 265
   * - Clock buffers (tile, top)
     - 324, 375
     - 288, 420
   * - Tiles' registers against the top's, mean at SS
     - 54.7 ps later
     - 59.2 ps later
   * - Cells of each tile, placed
     - 32,718
     - 31,758, of which 1,128 spare cells

The tables elsewhere in this guide describe release 1.0, and hold for release 1.2 except for the
figures above. The records of release 1.2 are runs r17 and r18.

Release 1.3
-----------

Release 1.3 is release 1.2 with one change of function, made in metal on release 1.2's routed top
from its spare cells. The pins, pin order, outline, memory places, port budgets, clock entry and
supply pins are release 1.2's, and so is every cell's place: nothing changes at the block's edge.
The tile is release 1.2's tile, unchanged, and only the top's wiring, GDS, netlist, parasitics and
timing views are new.

A lane whose bypass bit is cleared before any profile has been loaded into it since the core reset
now keeps mapping symbols to codes, as in bypass, until its first load takes effect. In release 1.2
such a lane filtered with the reset profile and sent codes of 0, which a far-end receiver takes for
a loss of signal. The first filtered word is the word captured at E2, the first word of the new
profile, with the latency unchanged and no word lost, repeated or given zero codes. From then on the
bypass bit alone selects the mode, as before. Software sees the same registers: ``LANE_CTRL[0]``
reads back the bit as written, and ``LANE_CTRL[13]`` shows the loaded flag. If your software
cleared the bypass bit before the first SWAP and relied on the lane's zero codes, note that the lane
now maps symbols until that SWAP.

The top drives each tile's ``ctl_bypass`` with the bypass bit ORed with the complement of the lane's
loaded flag, registered one core edge later, so the mode changes at E2+1 (specification, section
Where a change takes effect). The register has no reset, because the bypass bit resets to 1 and
holds the lane in bypass while the register follows the flag.

Release 1.3's sign-off configurations are ``cem_tile_1p3``, which signs off release 1.2's tile
unchanged with every item of sign-off's frozen check kept, and ``cem_top_1p3``, whose frozen check
keeps release 1.2's ports, pins, pin order, outline, placement and base layers and whose goals allow
no cell added, moved or removed. Their power goals are release 1.2's figures plus 0.5 %: 23.41 mW for
a tile and 276.7 mW for the top. Release 1.2's own goal of 22.50 mW for a tile stays open under
release 1.2 and is not carried into release 1.3. In a clean ``make signoff`` both give SIGNOFF PASS (runs r19 and r21),
and ``signoff run --release`` gives SIGNOFF PASS on both (the tile in run r19, the top in run r20).

``make handoff`` writes release 1.3's views in ``build/handoff/cem_top-1.3/`` and
``build/handoff/cem_tile-1.3/``, named as release 1.2's are (libraries ``cem_top_1_3_slow`` and so
on). The tile's views are release 1.2's under the new name. The top's spare list
(``cem_top-1.3_spare_cells.txt``) has a sixth column that marks each cell ``used`` or ``free``.

.. list-table:: Release 1.3's spare cells at the top, from the change of r19
   :header-rows: 1

   * - Cell
     - Used by the change
     - Free
   * - ``SDFHx1`` (scan flop)
     - 8, one a lane, on scan chain 32
     - 19
   * - ``AO31x2``
     - 8
     - 97
   * - ``INVx1``
     - 8
     - 97
   * - ``BUFx2``
     - 16
     - 89
   * - other gates and tie cells
     - 0
     - 735
   * - all
     - 40
     - 1,037

The eight flops lie on the top's scan chain 32, which is eight flops longer (2,744) and keeps its
ends and its even number of inversions; take the new order from the top's chain report
(``build/cem_top_1p3/scan_chains.txt``). Every tile keeps its 1,128 spare cells.

.. list-table:: Release 1.3 against release 1.2, from the sign-off runs and project checks of r18 and r19
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, SS, ``func`` (tile, top)
     - +19.9 ps, +77.6 ps
     - +19.9 ps, +78.4 ps
   * - Hold slack, worst corner (tile, top)
     - +5.2 ps, +0.8 ps
     - +5.2 ps, +0.8 ps
   * - Flat timing across the hierarchy, worst hold
     - 0.0 ps
     - +0.1 ps
   * - Power at full load, sign-off (tile lane 3; top with memories at their estimate)
     - 23.29 mW, 275.33 mW
     - 23.29 mW, 275.34 mW
   * - Standard-cell power, full load, idle, partial load (``check-power``)
     - 190.89, 23.39, 65.01 mW
     - 190.89, 23.39, 65.01 mW
   * - Static drop, tile and top
     - 0.45 %, 1.60 %
     - 0.45 %, 1.60 %
   * - Flops on the top's own chains (32, 33)
     - 2,736, 277
     - 2,744, 277
   * - Spare cells free at the top
     - 1,077
     - 1,037

The tables elsewhere in this guide describe release 1.0, and hold for release 1.3 except for the
figures above and in section Release 1.2. The record of release 1.3 is run r19, its top's
release run is in run r20, and run r21 is one ``make signoff`` of every release on a clean
checkout.

Refreshing the figures
----------------------

The tables in this guide are written by ``scripts/handoff_figures.sh``, which measures the clocks
and scan chains with ``flow/common/handoff_figures.tcl``, reads the pins from the final DEF, the
grid from the settings, the blockages from the hand-off abstracts, the drop from each level's
sign-off run and the power from the hand-off's power figures. After a new layout, run::

   make handoff-figures HANDOFF_RUNS='cem_tile=r13 cem_top=r13'

with the runs that made the final databases. It runs ``make handoff`` and ``make handoff-power``
first where they are out of date, and rewrites each table between its markers in this file. The drop
is taken only from a sign-off run made on the same DEF, and the table says so where there is none.

Where a level's final database has moved on since the run you want to describe,
``HANDOFF_TILE_LAYOUT`` and ``HANDOFF_TOP_LAYOUT`` name another database or DEF of it,
``HANDOFF_TILE_BUILD`` the folder of the tile views that the top is timed with, and
``HANDOFF_POWER_FROM`` a finished run of the power check, and the tables then name those files.
