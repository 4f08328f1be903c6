// =============================================================================
// fakeregfile_128x64.v
// Behavioural model of the two-port register file macro
// =============================================================================

module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg    [63:0] mem [0:127];
  reg    [63:0] rdata_out;

  // ---- Write port -----------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // ---- Read port ------------------------------------------------------------

  // A read of the word being written at the same edge returns X, so that a
  // collision shows in simulation instead of picking either value.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= 64'bx;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
