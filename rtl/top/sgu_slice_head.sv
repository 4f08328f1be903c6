// =============================================================================
// sgu_slice_head.sv
// Head FIFOs of one slice, one per slot position
// =============================================================================

module sgu_slice_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [1:0]   head_pos,
  input  logic [127:0] head_data,
  input  logic [1:0]   head_mask,
  input  logic [1:0]   head_last,
  output logic [3:0]   head_credit,

  output logic [7:0]   offer_valid,
  output logic [511:0] offer_data,
  output logic [7:0]   offer_mask,
  output logic [7:0]   offer_last,
  input  logic [7:0]   take,

  output logic         group_returned,
  output logic         empty
);

  logic [3:0] position_empty;

  // Offer and take bits are indexed by lane, so position j serves lanes 2j
  // and 2j+1.
  for (genvar j = 0; j < 4; j++) begin : g_position
    sgu_head_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (head_valid && (head_pos == 2'(j))),
      .write_data  (head_data),
      .write_mask  (head_mask),
      .write_last  (head_last),
      .offer_valid (offer_valid[2*j +: 2]),
      .offer_data  (offer_data[128*j +: 128]),
      .offer_mask  (offer_mask[2*j +: 2]),
      .offer_last  (offer_last[2*j +: 2]),
      .take        (take[2*j +: 2]),
      .credit      (head_credit[j]),
      .empty       (position_empty[j])
    );
  end

  assign group_returned = head_valid & (head_pos == 2'd3);
  assign empty          = &position_empty;

endmodule
