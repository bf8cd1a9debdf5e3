// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  import cem_pkg::*;

  localparam int CORE_RESET_CYCLES = 68;
  localparam int RING_RESET_CYCLES = 4;
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.7;
  localparam int RUN_CYCLES = 400;
  localparam int REPORTS = 8;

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

  bit checking;
  int core_samples;
  int ring_samples;
  int valid_unknown;
  int scan_unknown;
  int ring_unknown;
  int code_unknown;
  int valid_high;
  int reports;

  cem_top dut (.*);

  // core clock at 0.941 ns, in half periods of 470 and 471 ps
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.470 clk_core = 1'b1;
      #0.471 clk_core = 1'b0;
    end
  end

  // ring clock at 10 ns, offset from the core clock
  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  // Name the unknown bits of an output, for the first few samples that have any.
  function automatic void report_unknown(string what, int width, logic [TOP_CHAINS-1:0] value);
    string bits;
    bits = "";
    for (int index = 0; index < width; index++)
      if ($isunknown(value[index]))
        bits = {bits, $sformatf(" %s[%0d]", what, index)};
    if (reports < REPORTS)
      $display("[%0t] reset_x: unknown%s", $realtime, bits);
    reports++;
  endfunction

  // Random symbols on every lane, valid or not, in every core cycle; the ring and scan stay idle.
  always @(negedge clk_core) begin
    sym_valid <= LANES'($urandom);
    for (int word = 0; word < LANES * WORD_BITS / 32 + 1; word++)
      sym_data[32 * word +: 32] <= $urandom;
    if (checking) begin
      core_samples++;
      if ($isunknown(dac_valid)) begin
        valid_unknown++;
        report_unknown("dac_valid", LANES, TOP_CHAINS'(dac_valid));
      end
      if ($isunknown(scan_out)) begin
        scan_unknown++;
        report_unknown("scan_out", TOP_CHAINS, scan_out);
      end
      if ($isunknown(dac_code))
        code_unknown++;
      if (dac_valid !== '0)
        valid_high++;
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out)) begin
        ring_unknown++;
        report_unknown("ring_out", 1, TOP_CHAINS'(ring_out));
      end
    end
  end

  initial begin
    checking = 1'b0;
    core_samples = 0;
    ring_samples = 0;
    valid_unknown = 0;
    scan_unknown = 0;
    ring_unknown = 0;
    code_unknown = 0;
    valid_high = 0;
    reports = 0;
    sym_valid = '0;
    sym_data = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Assert both resets from the first instant and release each after its minimum length.
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("[%0t] reset_x: both resets asserted, core for %0d cycles, ring for %0d cycles", $realtime,
             CORE_RESET_CYCLES, RING_RESET_CYCLES);
    fork
      begin
        #(RING_RESET_CYCLES * RING_PERIOD_NS);
        rst_ring_n = 1'b1;
        $display("[%0t] reset_x: ring reset released", $realtime);
      end
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
        rst_core_n = 1'b1;
        $display("[%0t] reset_x: core reset released", $realtime);
      end
    join

    // Judge the control outputs from here on.
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    $display("[%0t] reset_x: %0d core and %0d ring samples after both resets", $realtime, core_samples, ring_samples);
    $display("reset_x: dac_valid unknown in %0d samples", valid_unknown);
    $display("reset_x: scan_out unknown in %0d samples", scan_unknown);
    $display("reset_x: ring_out unknown in %0d samples", ring_unknown);
    $display("reset_x: dac_code unknown in %0d samples, not judged", code_unknown);
    $display("reset_x: dac_valid high on some lane in %0d samples", valid_high);
    if (valid_unknown == 0 && scan_unknown == 0 && ring_unknown == 0 && core_samples > 0 && ring_samples > 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
