// History memory wrapper

module cem_hist_ram
  import cem_pkg::*;
(
  input  logic                 clk,
  input  logic [5:0]           write_addr,
  input  logic [HIST_BITS-1:0] write_data,
  input  logic [5:0]           read_addr,
  output logic [HIST_BITS-1:0] read_data
);

  localparam int MACRO_BITS = 64;

  logic [MACRO_BITS-1:0] macro_read_data;
  logic [MACRO_BITS-HIST_BITS-1:0] unused_spare_bits;

  // Write and read every cycle on one clock. The read address stays at least
  // four entries behind the write address, so the two never meet.
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .waddr_in  (write_addr),
    .wen_in    (1'b1),
    .wdata_in  ({{(MACRO_BITS - HIST_BITS){1'b0}}, write_data}),
    .wmask_in  ({MACRO_BITS{1'b1}}),
    .rclk      (clk),
    .raddr_in  (read_addr),
    .ren_in    (1'b1),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[HIST_BITS-1:0];
  assign unused_spare_bits = macro_read_data[MACRO_BITS-1:HIST_BITS];

endmodule
