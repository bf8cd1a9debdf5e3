// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_EDGES = 32768;
  localparam int PEEKS = 16;
  localparam int PEEK_STEP = 17;
  localparam int REPORTS_PER_CHAIN = 4;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [MAX_EDGES];
  int expected_length [CHAINS];
  int measured_length [CHAINS];
  logic [CHAINS-1:0] flush_level;
  logic [CHAINS-1:0] last_out;
  int mismatches [CHAINS];
  int flop_errors [CHAINS];
  int flops_checked;
  int peek_edge;

  // design under test, with scan_en high and every other input at rest
`ifdef SCAN_TOP
  cem_top dut (
    .clk_core    (clk),
    .clk_ring    (clk),
    .rst_core_n  (1'b1),
    .rst_ring_n  (1'b1),
    .sym_valid   ('0),
    .sym_data    ('0),
    .dac_valid   (),
    .dac_code    (),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  cem_tile dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .sym_valid    (1'b0),
    .sym_data     ('0),
    .nbr_lo_valid (1'b0),
    .nbr_lo_data  ('0),
    .nbr_hi_valid (1'b0),
    .nbr_hi_data  ('0),
    .hist_data    ('0),
    .prof_data    ('0),
    .prof_load    (1'b0),
    .ctl_bypass   (1'b0),
    .dac_valid    (),
    .dac_code     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Compare one flop's output with the bit shifted in for its position, complemented where the report marks it inverted.
  task automatic check_flop(int chain, int position, bit inverted, string name, logic qn);
    logic expected;
    expected = ~(sent[peek_edge - position][chain] ^ inverted);
    flops_checked++;
    if (qn !== expected) begin
      if (flop_errors[chain] < REPORTS_PER_CHAIN)
        $display("scan: chain %0d position %0d (%s) shows QN %b after edge %0d, expected %b",
                 chain, position, name, qn, peek_edge, expected);
      flop_errors[chain]++;
    end
  endtask

  // flops named in the chain reports
  task automatic peek_flops();
    `include "scan_peeks.svh"
  endtask

  // Shift in a bit on every chain for the coming edge, after sampling what the last edge shifted out.
  task automatic shift(int edge_index, logic [CHAINS-1:0] bits);
    @(negedge clk);
    last_out = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_index >= expected_length[chain] && expected_length[chain] > 0) begin
        if (scan_out[chain] !== sent[edge_index - expected_length[chain]][chain]) begin
          if (mismatches[chain] < REPORTS_PER_CHAIN)
            $display("scan: chain %0d shows %b before edge %0d, expected %b, the bit shifted in at edge %0d",
                     chain, scan_out[chain], edge_index, sent[edge_index - expected_length[chain]][chain],
                     edge_index - expected_length[chain]);
          mismatches[chain]++;
        end
      end
    end
    scan_in = bits;
    sent[edge_index] = bits;
  endtask

  initial begin
    string length_file;
    int longest;
    int edge_index;
    int marker_edge;
    int random_edge;
    int failures;
    logic [CHAINS-1:0] random_bits;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan: no +lengths file");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(length_file, expected_length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      mismatches[chain] = 0;
      flop_errors[chain] = 0;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    if (longest == 0 || 3 * longest + 512 > MAX_EDGES) begin
      $display("scan: chain lengths from %s are out of range (longest %0d)", length_file, longest);
      $display("SCAN FAIL");
      $finish;
    end
    flops_checked = 0;
    scan_in = '0;
    edge_index = 0;
    $display("scan: %0d chains, the longest %0d flops by the report", CHAINS, longest);

    // Flush every chain with zeros.
    repeat (longest + 16) begin
      shift(edge_index, '0);
      edge_index++;
    end

    // Walk a single one down each chain and count the edges until it comes out.
    marker_edge = edge_index;
    shift(edge_index, '1);
    flush_level = last_out;
    edge_index++;
    repeat (2 * longest + 32) begin
      shift(edge_index, '0);
      for (int chain = 0; chain < CHAINS; chain++)
        if (measured_length[chain] < 0 && !$isunknown(flush_level[chain]) && last_out[chain] !== flush_level[chain])
          measured_length[chain] = edge_index - marker_edge;
      edge_index++;
    end
    $display("scan: marker shifted in at edge %0d and watched for %0d edges", marker_edge, 2 * longest + 32);

    // Shift random bits through, and look at every reported flop at spaced edges once the chains are full of them.
    random_edge = edge_index;
    repeat (longest + PEEKS * PEEK_STEP + 16) begin
      random_bits = CHAINS'({$urandom, $urandom});
      shift(edge_index, random_bits);
      if (edge_index >= random_edge + longest + 1 && (edge_index - random_edge - longest - 1) % PEEK_STEP == 0
          && (edge_index - random_edge - longest - 1) / PEEK_STEP < PEEKS) begin
        peek_edge = edge_index - 1;
        peek_flops();
      end
      edge_index++;
    end
    $display("scan: %0d random bits a chain, %0d flop checks at %0d edges", edge_index - random_edge, flops_checked, PEEKS);

    // verdict by chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "ok";
      if ($isunknown(flush_level[chain]))
        verdict = "BROKEN, unknown at scan_out after the flush";
      else if (flush_level[chain] !== 1'b0)
        verdict = "BROKEN, inverts its data";
      else if (measured_length[chain] < 0)
        verdict = "BROKEN, the marker never came out";
      else if (measured_length[chain] != expected_length[chain])
        verdict = "MISCOUNTED";
      else if (mismatches[chain] != 0)
        verdict = "BROKEN, data differs";
      else if (flop_errors[chain] != 0)
        verdict = "BROKEN, flops differ from the report";
      if (verdict != "ok")
        failures++;
      $display("scan: chain %0d length %0d, report %0d, %0d bit mismatches, %0d flop mismatches: %s",
               chain, measured_length[chain], expected_length[chain], mismatches[chain], flop_errors[chain], verdict);
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d of %0d chains)", failures, CHAINS);
    $finish;
  end

endmodule
