// Tile scan model for the top's shift test

module cem_tile
  import cem_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        sym_valid,
  input  logic [WORD_BITS-1:0]        sym_data,
  input  logic                        nbr_lo_valid,
  input  logic [WORD_BITS-1:0]        nbr_lo_data,
  input  logic                        nbr_hi_valid,
  input  logic [WORD_BITS-1:0]        nbr_hi_data,
  input  logic [HIST_BITS-1:0]        hist_data,
  input  logic [PROF_TILE_BITS-1:0]   prof_data,
  input  logic                        prof_load,
  input  logic                        ctl_bypass,
  output logic                        dac_valid,
  output logic [CODE_WORD_BITS-1:0]   dac_code,
  input  logic                        scan_en,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  localparam int MAX_LENGTH = 4096;

  int length [TILE_CHAINS];
  logic [MAX_LENGTH-1:0] held [TILE_CHAINS];

  // Take each chain's length from the tile's chain report, as counted there.
  initial begin
    string length_file;
    if (!$value$plusargs("tile_lengths=%s", length_file))
      $fatal(1, "scan: no +tile_lengths file for the tile model");
    $readmemh(length_file, length);
  end

  assign dac_valid = 1'b0;
  assign dac_code = '0;

  // Each chain is a plain shift register that keeps its bits true, so position p holds the bit shifted in p edges earlier.
  always_ff @(posedge clk_core) begin
    if (scan_en) begin
      for (int chain = 0; chain < TILE_CHAINS; chain++)
        held[chain] <= {held[chain][MAX_LENGTH-2:0], scan_in[chain]};
    end
  end

  always_comb begin
    for (int chain = 0; chain < TILE_CHAINS; chain++)
      scan_out[chain] = held[chain][length[chain] - 1];
  end

endmodule
