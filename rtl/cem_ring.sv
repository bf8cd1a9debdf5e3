// Configuration ring

module cem_ring
  import cem_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ring ports
  input  logic                      ring_in,
  input  logic                      ring_shift,
  input  logic                      ring_update,
  output logic                      ring_out,

  // core side
  input  logic                      core_rst_n,
  input  logic                      ring_ack,
  input  logic                      response_aborted,
  input  logic [PROF_BITS-1:0]      transfer_data,
  output logic                      ring_req,
  output logic [RING_ADDR_BITS-1:0] command_addr,
  output logic                      command_write,
  output logic [PROF_BITS-1:0]      command_data
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  logic ack_sync;
  logic core_ready;
  logic busy;
  logic [1:0] status;
  logic shift_enable;
  logic start;
  logic refuse;
  logic respond;
  logic data_enable;
  logic data_clk;
  logic command_clk;

  // synchronize the acknowledge
  cem_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_ack),
    .sync_out (ack_sync)
  );

  // Keep the core reset synchronizer running through a ring reset, so that
  // an update in the first cycle after the ring reset sees the core's state.
  cem_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  // decode the port requests
  assign shift_enable = rst_n & !busy & ring_shift;
  assign start = rst_n & !busy & !ring_shift & ring_update & core_ready;
  assign refuse = rst_n & !busy & !ring_shift & ring_update & !core_ready;
  assign respond = ring_req & ack_sync;

  // run the four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ring_req <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      ring_req <= 1'b1;
    end else if (respond) begin
      ring_req <= 1'b0;
    end else if (!ring_req && !ack_sync) begin
      busy <= 1'b0;
    end
  end

  // Shift data in, or take the response data. The core returns the command's
  // own data for a write or an aborted command, so that field reads back as
  // it was shifted in.
  assign data_enable = shift_enable | respond;

  cem_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (shift_enable) begin
      command_data <= {command_addr[0], command_data[PROF_BITS-1:1]};
    end else begin
      command_data <= transfer_data;
    end
  end

  // shift the address and write fields
  cem_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_addr <= {command_write, command_addr[RING_ADDR_BITS-1:1]};
    command_write <= status[0];
  end

  // The output bit is a register of its own, which holds the bit that the last
  // shift moved out of the data field.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= STATUS_DONE;
      ring_out <= 1'b0;
    end else if (shift_enable) begin
      status <= {ring_in, status[1]};
      ring_out <= command_data[0];
    end else if (refuse) begin
      status <= STATUS_REFUSED;
    end else if (respond) begin
      status <= {1'b0, response_aborted};
    end
  end

endmodule
