// Lane latency testbench

`timescale 1ns/1ps

module latency_tb;

  import cem_pkg::*;

  localparam int CORE_RESET_CYCLES = 68;
  localparam int RING_RESET_CYCLES = 4;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int SETTLE_CYCLES = 16;
  localparam int WAIT_LIMIT = 32;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [LANES-1:0] sym_valid;
  logic [LANES*WORD_BITS-1:0] sym_data;
  logic [LANES-1:0] dac_valid;
  logic [LANES*CODE_WORD_BITS-1:0] dac_code;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_out;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  int core_edge;
  int failures;

  cem_top dut (.*);

  // core clock at 0.941 ns, in half periods of 470 and 471 ps
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.470 clk_core = 1'b1;
      #0.471 clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  // Number the core edges, so that the sample after edge k reads core_edge k.
  initial core_edge = 0;
  always @(posedge clk_core) core_edge++;

  // Send one word on the masked lanes, captured at the next edge, then count the edges until each lane's valid and codes show it.
  task automatic probe(string name, logic [LANES-1:0] mask);
    int capture_edge;
    int valid_edges [LANES];
    int code_edges [LANES];
    logic [CODE_WORD_BITS-1:0] quiet_code [LANES];
    bit done;

    @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      quiet_code[lane] = dac_code[CODE_WORD_BITS * lane +: CODE_WORD_BITS];
      valid_edges[lane] = -1;
      code_edges[lane] = -1;
      if (mask[lane]) begin
        sym_valid[lane] = 1'b1;
        sym_data[WORD_BITS * lane +: WORD_BITS] = {SYMBOLS{2'b10}};
      end
    end
    capture_edge = core_edge + 1;

    @(negedge clk_core);
    sym_valid = '0;
    sym_data = '0;
    repeat (WAIT_LIMIT) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid_edges[lane] < 0 && dac_valid[lane] === 1'b1)
          valid_edges[lane] = core_edge - capture_edge;
        if (code_edges[lane] < 0 && dac_code[CODE_WORD_BITS * lane +: CODE_WORD_BITS] !== quiet_code[lane])
          code_edges[lane] = core_edge - capture_edge;
      end
      @(negedge clk_core);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane])
        continue;
      $display("LATENCY lane %0d %s valid %0d code %0d", lane, name, valid_edges[lane], code_edges[lane]);
    end
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  initial begin
    sym_valid = '0;
    sym_data = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Apply both resets at their minimum lengths.
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(RING_RESET_CYCLES * RING_PERIOD_NS) rst_ring_n = 1'b1;
      #(CORE_RESET_CYCLES * 0.941) rst_core_n = 1'b1;
    join
    $display("[%0t] latency: both resets released at core edge %0d, every lane in bypass", $realtime, core_edge);
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    // one lane at a time, then all lanes at once
    for (int lane = 0; lane < LANES; lane++)
      probe("alone", LANES'(1) << lane);
    probe("together", '1);
    $display("[%0t] latency: done", $realtime);
    $finish;
  end

endmodule
