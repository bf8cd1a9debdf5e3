// Register file macro model

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] entries [64];

  // write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      entries[waddr_in] <= (entries[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read registered at rclk
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= entries[raddr_in];
    end
  end

endmodule
