// Configuration command executor

module cem_config
  import cem_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // ring handshake and command fields
  input  logic                           ring_req,
  input  logic [RING_ADDR_BITS-1:0]      command_addr,
  input  logic                           command_write,
  input  logic [PROF_BITS-1:0]           command_data,
  output logic                           ring_ack,
  output logic                           response_aborted,
  output logic [PROF_BITS-1:0]           transfer_data,

  // lane control
  output logic [LANES-1:0]               lane_bypass,

  // loader
  output logic                           swap_write,
  output logic [LANES-1:0]               swap_mask,
  output logic [4:0]                     swap_index,
  output logic [LANES/2-1:0]             mem_request,
  output logic                           mem_request_write,
  output logic [5:0]                     mem_request_addr,
  input  logic [LANES/2-1:0]             mem_grant,
  input  logic [LANES/2-1:0]             mem_read_valid,
  input  logic [LANES/2*PROF_BITS-1:0]   mem_read_data,
  input  logic [LANES-1:0]               swap_pending,
  input  logic [LANES*5-1:0]             last_index,
  input  logic [LANES-1:0]               loaded
);

  localparam logic [RING_ADDR_BITS-1:0] SWAP_ADDR = 9'h010;
  localparam int READ_BITS = 17;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic req_sync;
  logic armed;
  logic [RING_ADDR_BITS-1:0] addr;
  logic write;
  logic command_clk;
  logic lane_access;
  logic swap_access;
  logic memory_access;
  logic [2:0] lane;
  logic [1:0] memory;
  logic [READ_BITS-1:0] register_read;
  logic [PROF_BITS-1:0] memory_read;
  logic capture;
  logic register_done;
  logic read_done;
  logic transfer_enable;
  logic transfer_clk;
  logic bypass_write;
  logic bypass_clk;

  // Keep the request synchronizer running through a core reset, so that a
  // request pending across the reset is seen high and aborted.
  cem_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_req),
    .sync_out (req_sync)
  );

  // Arm once the request has been seen low since reset. A request found high
  // before that may predate the reset, so it is acknowledged as aborted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // The ring holds the command fields stable while its request is high. They
  // are captured for an aborted command too, so that its data reads back as
  // it was shifted in.
  assign capture = (state == IDLE) & req_sync;

  cem_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    addr <= command_addr;
    write <= command_write;
  end

  // decode the address
  assign lane_access = (addr[RING_ADDR_BITS-1:3] == '0);
  assign swap_access = (addr == SWAP_ADDR);
  assign memory_access = addr[RING_ADDR_BITS-1];
  assign lane = addr[2:0];
  assign memory = addr[7:6];

  // Reset the status to aborted, so that a ring that caught an acknowledge
  // just before a core reset reads the result as aborted, not done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ring_ack <= 1'b0;
      response_aborted <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync && armed) begin
            state <= EXECUTE;
            response_aborted <= 1'b0;
          end else if (req_sync) begin
            state <= ACKNOWLEDGE;
            ring_ack <= 1'b1;
            response_aborted <= 1'b1;
          end
        end
        EXECUTE: begin
          if (!memory_access) begin
            state <= ACKNOWLEDGE;
            ring_ack <= 1'b1;
          end else if (|mem_grant && write) begin
            state <= ACKNOWLEDGE;
            ring_ack <= 1'b1;
          end else if (|mem_grant) begin
            state <= MEMORY;
          end
        end
        MEMORY: begin
          if (|mem_read_valid) begin
            state <= ACKNOWLEDGE;
            ring_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ring_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // assemble a register read
  always_comb begin
    register_read = '0;
    if (lane_access) begin
      register_read[0] = lane_bypass[lane];
      register_read[12:8] = last_index[lane*5 +: 5];
      register_read[13] = loaded[lane];
      register_read[16] = swap_pending[lane];
    end else if (swap_access) begin
      register_read[LANES-1:0] = swap_pending;
    end
  end

  assign memory_read = mem_read_data[memory*PROF_BITS +: PROF_BITS];

  // hold write data, then the response, in one register
  assign register_done = (state == EXECUTE) & !write & !memory_access;
  assign read_done = (state == MEMORY) & (|mem_read_valid);
  assign transfer_enable = capture | register_done | read_done;

  cem_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_enable),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (capture) begin
      transfer_data <= command_data;
    end else if (read_done) begin
      transfer_data <= memory_read;
    end else begin
      transfer_data <= {{(PROF_BITS - READ_BITS){1'b0}}, register_read};
    end
  end

  // write the lane control registers
  assign bypass_write = (state == EXECUTE) & write & lane_access;

  cem_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (!rst_n) begin
      lane_bypass <= '1;
    end else begin
      lane_bypass[lane] <= transfer_data[0];
    end
  end

  // post swaps to the loader
  assign swap_write = (state == EXECUTE) & write & swap_access;
  assign swap_mask = transfer_data[LANES-1:0];
  assign swap_index = transfer_data[12:8];

  // request the profile memory port
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : gen_request
    assign mem_request[pair] = (state == EXECUTE) & memory_access & (memory == 2'(pair));
  end

  assign mem_request_write = write;
  assign mem_request_addr = addr[5:0];

endmodule
