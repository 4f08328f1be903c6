// =============================================================================
// sgu_metal_rev.sv
// Metal revision bits on tie cell pairs
// =============================================================================

module sgu_metal_rev #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Both ties of a bit are placed and kept, and the unused one is left open,
  // so that a metal and via change can move the bit to the other tie.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
