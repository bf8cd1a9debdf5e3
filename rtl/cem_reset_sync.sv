// Reset synchronizer

module cem_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Both edges of the reset are taken through two flops, because no scan
  // flop of the library has an asynchronous clear.
  logic first_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= async_rst_n;
    sync_rst_n <= first_stage_n;
  end

endmodule
