// Profile loader for one lane pair

module cem_loader_slice
  import cem_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // swap and ring requests
  input  logic                      swap_write,
  input  logic [1:0]                swap_mask,
  input  logic [4:0]                swap_index,
  input  logic                      ring_request,
  input  logic                      ring_write,
  input  logic [5:0]                ring_addr,
  output logic                      ring_grant,
  output logic                      ring_read_valid,

  // profile memory port
  output logic                      mem_enable,
  output logic                      mem_write,
  output logic [5:0]                mem_addr,
  input  logic [PROF_BITS-1:0]      mem_read_data,

  // lane state
  output logic [1:0]                swap_pending,
  output logic [9:0]                last_index,
  output logic [1:0]                loaded,
  output logic [11:0]               reflection_delay,
  output logic [1:0]                lo_enable,
  output logic [1:0]                hi_enable,

  // profile bus to both tiles
  output logic [PROF_TILE_BITS-1:0] prof_data,
  output logic [1:0]                prof_load
);

  localparam int NBR_TAP_BITS = 4 * COEF_BITS;

  logic [9:0] pending_index;
  logic [1:0] bus_wait;
  logic bus_free;
  logic grant_even;
  logic grant_odd;
  logic swap_grant;
  logic request_enable;
  logic request_clk;
  logic request_swap;
  logic request_ring_read;
  logic read_swap;
  logic [5:0] read_addr;
  logic read_addr_clk;
  logic bus_clk;
  logic [1:0] load_lane;
  logic [2:0] shift_clamped;
  logic [5:0] delay_clamped;
  logic lo_taps_used;
  logic hi_taps_used;
  logic [PROF_BITS-PROF_USED-1:0] unused_spare_bits;

  // hold pending swaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= '0;
    end else begin
      swap_pending <= (swap_pending & ~{grant_odd, grant_even}) | (swap_mask & {2{swap_write}});
    end
  end

  for (genvar side = 0; side < 2; side++) begin : gen_pending
    logic [4:0] index;
    logic index_clk;

    cem_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (swap_write & swap_mask[side]),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index <= swap_index;
    end

    assign pending_index[side*5 +: 5] = index;
  end

  // Keep the profile bus for four cycles after a swap read is issued: the
  // tile takes coefficients from it two cycles after the strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_wait <= '0;
    end else if (swap_grant) begin
      bus_wait <= 2'd3;
    end else if (!bus_free) begin
      bus_wait <= bus_wait - 2'd1;
    end
  end

  assign bus_free = (bus_wait == 2'd0);

  // arbitrate the port: even lane, odd lane, ring
  assign grant_even = swap_pending[0] & bus_free;
  assign grant_odd = swap_pending[1] & !swap_pending[0] & bus_free;
  assign swap_grant = grant_even | grant_odd;
  assign ring_grant = ring_request & !swap_grant;

  // register the memory request (E0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      request_swap <= 1'b0;
      request_ring_read <= 1'b0;
    end else begin
      mem_enable <= swap_grant | ring_grant;
      mem_write <= ring_grant & ring_write;
      request_swap <= swap_grant;
      request_ring_read <= ring_grant & !ring_write;
    end
  end

  assign request_enable = swap_grant | ring_grant;

  cem_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (grant_even) begin
      mem_addr <= {1'b0, pending_index[4:0]};
    end else if (grant_odd) begin
      mem_addr <= {1'b1, pending_index[9:5]};
    end else begin
      mem_addr <= ring_addr;
    end
  end

  // track the read in the memory (E1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_swap <= 1'b0;
      ring_read_valid <= 1'b0;
    end else begin
      read_swap <= request_swap;
      ring_read_valid <= request_ring_read;
    end
  end

  cem_clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (request_swap),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    read_addr <= mem_addr;
  end

  // clamp the shift and the reflection delay
  always_comb begin
    if (mem_read_data[PROF_SH +: 3] > 3'(SHIFT_MAX)) begin
      shift_clamped = 3'(SHIFT_MAX);
    end else begin
      shift_clamped = mem_read_data[PROF_SH +: 3];
    end
  end

  always_comb begin
    if (mem_read_data[PROF_D +: 6] < 6'(REFL_MIN)) begin
      delay_clamped = 6'(REFL_MIN);
    end else if (mem_read_data[PROF_D +: 6] > 6'(REFL_MAX)) begin
      delay_clamped = 6'(REFL_MAX);
    end else begin
      delay_clamped = mem_read_data[PROF_D +: 6];
    end
  end

  assign unused_spare_bits = mem_read_data[PROF_BITS-1:PROF_USED];

  // find the neighbour sides the new profile uses
  assign lo_taps_used = |mem_read_data[PROF_A0_LO +: NBR_TAP_BITS];
  assign hi_taps_used = |mem_read_data[PROF_A0_HI +: NBR_TAP_BITS];

  // load the profile bus (E2)
  assign load_lane = {read_swap & read_addr[5], read_swap & !read_addr[5]};

  cem_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (read_swap),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    prof_data <= {mem_read_data[PROF_USED-1:PROF_SH+3], shift_clamped};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_load <= '0;
    end else begin
      prof_load <= load_lane;
    end
  end

  // load the lane state with the strobe
  for (genvar side = 0; side < 2; side++) begin : gen_lane
    logic [5:0] delay;
    logic [4:0] index;
    logic valid;
    logic lo_used;
    logic hi_used;
    logic state_clk;

    cem_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (load_lane[side] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        delay <= 6'(REFL_MIN);
        index <= '0;
        valid <= 1'b0;
        lo_used <= 1'b0;
        hi_used <= 1'b0;
      end else begin
        delay <= delay_clamped;
        index <= read_addr[4:0];
        valid <= 1'b1;
        lo_used <= lo_taps_used;
        hi_used <= hi_taps_used;
      end
    end

    assign reflection_delay[side*6 +: 6] = delay;
    assign last_index[side*5 +: 5] = index;
    assign loaded[side] = valid;

    // enable the neighbour copies with the old and the new profile's use
    assign lo_enable[side] = lo_used | (load_lane[side] & lo_taps_used);
    assign hi_enable[side] = hi_used | (load_lane[side] & hi_taps_used);
  end

endmodule
