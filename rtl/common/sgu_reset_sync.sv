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
  // is timed by the two stages.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The scan bypass is built from kit cells. A mapped multiplexer carries the
  // consensus term of its two data inputs, which gives the raw reset a timing
  // arc to every synchronous reset in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (scan_mode_n),
    .B2 (stage2_q),
    .Y  (reset_n_out)
  );

endmodule
