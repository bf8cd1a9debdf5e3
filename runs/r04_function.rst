r04: testbench and mutants
==========================

``signoff run signoff/cem_top.toml --only lock,design,bench`` and the same for the tile (tested
where it stands, as ``cem_tb.dut.u_tile_0`` to ``u_tile_7``) passed all seven runs of the bench:
workload, idle, partial, swaps, edges, ring and resets. The workload run printed::

   figures: bench_latency_cycles=7 bench_load_start_ns=6224 bench_load_end_ns=7166 bench_lane_gbaud=26.567

``signoff run signoff/cem_top.toml --only mutants`` passed both bars in 1,206 s. Ten mutants
survived, all within the bars:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
   * - 4
     - ``cem_tile_control.sv:107``, the look-ahead enable of the hi neighbour word stuck off
   * - 7
     - ``cem_tile_operands.sv:79``, one bit of the lo FEXT window stuck at 1
   * - 10
     - ``cem_history_pointer.sv:16``, the reset term of the pointer's hold
   * - 12, 112
     - ``cem_feeder.sv:60`` and ``:89``, the reset term of a neighbour copy's enable
   * - 92, 95
     - ``cem_input_regs.sv:51`` and ``:28``, the reset term of an input register's enable
   * - 98
     - ``cem_loader_slice.sv:250``, the hi-side enable of a profile load inverted
   * - 103
     - ``cem_tile_control.sv:80``, the reset term of the next-word gate inverted
   * - 110
     - ``cem_tile_output.sv:36``, the output register's live flag stuck at 1

Most survivors sit on the reset term ORed into a gated register's enable. Such a term shows only
when the register holds a value at reset, its gate is closed, and the value is read after reset
before the gate opens again. The bench does not yet build that case for each register. These
survivors are open and need better tests; the design is not changed for them.

Not run yet: coverage, gate simulation, and mutants of the tile's own configuration.
