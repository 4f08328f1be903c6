// =============================================================================
// sgu_clock_gate.sv
// Integrated clock gate with reset and scan enables
// =============================================================================

module sgu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // The reset opens the gate so that gated registers see their reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
