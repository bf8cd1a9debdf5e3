// History memory pointers

module cem_history_pointer
  import cem_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES*6-1:0]   reflection_delay,
  output logic [LANES*6-1:0]   write_addr,
  output logic [LANES*6-1:0]   read_addr
);

  logic reset_held;

  always_ff @(posedge clk) begin
    reset_held <= !rst_n;
  end

  // Each lane keeps its own copy of the write pointer beside its memory, so
  // that no pointer is routed along the whole macro column.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [5:0] write_pointer;

    // The pointer keeps counting through a core reset, so that the cleared
    // input registers are written to all 64 entries. It restarts at zero as
    // the reset ends, which gives it a known value.
    always_ff @(posedge clk) begin
      if (reset_held && rst_n) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 6'd1;
      end
    end

    // read the entry written D cycles before
    assign write_addr[lane*6 +: 6] = write_pointer;
    assign read_addr[lane*6 +: 6] = write_pointer - reflection_delay[lane*6 +: 6];
  end

endmodule
