// =============================================================================
// sgu_value_return.sv
// Value return port and beat placement
// =============================================================================

module sgu_value_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         val_rsp_valid,
  input  logic [5:0]   val_rsp_tag,
  input  logic [127:0] val_rsp_data,
  output logic         val_rsp_credit,

  output logic [5:0]   lookup_tag,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_low_slot,
  input  logic [7:0]   lookup_high_slot,
  input  logic         lookup_swap,
  input  logic         lookup_first_beat,
  input  logic         lookup_last_beat,
  input  logic         lookup_first_odd,
  input  logic         lookup_last_even,
  output logic         retire,

  output logic         low_write,
  output logic [7:0]   low_slot,
  output logic [63:0]  low_data,
  output logic         high_write,
  output logic [7:0]   high_slot,
  output logic [63:0]  high_data,

  output logic         protocol_error,
  output logic         busy
);

  logic         return_valid_q;
  logic [5:0]   return_tag_q;
  logic [127:0] return_data_q;
  logic         return_clk;
  logic         credit_q;
  logic         position0_used;
  logic         position1_used;

  // ---- Boundary registers ---------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_tag_q   <= '0;
      credit_q       <= 1'b0;
    end else begin
      return_valid_q <= val_rsp_valid;
      return_tag_q   <= val_rsp_tag;
      credit_q       <= val_rsp_valid;
    end
  end

  sgu_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (val_rsp_valid),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= val_rsp_data;
  end

  assign val_rsp_credit = credit_q;

  // ---- Tag lookup -----------------------------------------------------------

  assign lookup_tag     = return_tag_q;
  assign retire         = return_valid_q && lookup_valid;
  assign protocol_error = return_valid_q && !lookup_valid;

  // ---- Slot writes ----------------------------------------------------------

  // Position 0 of the first beat is empty when the burst starts at an odd
  // index, and position 1 of the last beat when it ends at an even one.
  assign position0_used = !(lookup_first_beat && lookup_first_odd);
  assign position1_used = !(lookup_last_beat && lookup_last_even);

  // A burst whose first beat starts in a high half has its positions swapped
  // between the low and high register files.
  assign low_write  = retire && (lookup_swap ? position1_used : position0_used);
  assign high_write = retire && (lookup_swap ? position0_used : position1_used);
  assign low_slot   = lookup_low_slot;
  assign high_slot  = lookup_high_slot;
  assign low_data   = lookup_swap ? return_data_q[127:64] : return_data_q[63:0];
  assign high_data  = lookup_swap ? return_data_q[63:0] : return_data_q[127:64];

  assign busy = return_valid_q;

endmodule
