// =============================================================================
// sgu_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// =============================================================================

module sgu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic stage1_q;
  logic stage2_q;

  // These two flops are the only ones with an asynchronous reset. The release
  // is timed by the two stages, and scan mode passes the pin straight through.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign reset_n_out = scan_mode ? reset_n_in : stage2_q;

endmodule
