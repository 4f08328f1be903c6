// =============================================================================
// sgu_desc_intake.sv
// Descriptor acceptance, legality check and run state
// =============================================================================

module sgu_desc_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         pause,

  input  logic         walker_idle,
  input  logic         dealer_idle,
  input  logic         heads_empty,
  input  logic         lanes_empty,
  input  logic         slices_idle,

  output logic         start,
  output logic         start_legal,
  output logic [15:0]  start_row_count,
  output logic [11:0]  start_first_row,
  output logic [47:0]  cfg_index_base,
  output logic [47:0]  cfg_value_base,
  output logic         running,
  output logic         error_bad_desc
);

  logic        ready_q;
  logic        running_q;
  logic        running_next;
  logic        finished;
  logic        legal;
  logic        field_clk;
  logic [47:0] index_base_q;
  logic [47:0] value_base_q;

  // ---- Acceptance -----------------------------------------------------------

  assign start = desc_valid & ready_q;

  assign legal = (desc_data[5:0] == 6'd0)
               & (desc_data[53:48] == 6'd0)
               & (desc_data[99:96] == 4'd8);

  assign finished = walker_idle & dealer_idle & heads_empty & lanes_empty & slices_idle;

  always_comb begin
    running_next = running_q;
    if (start)
      running_next = 1'b1;
    else if (finished)
      running_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      running_q <= running_next;
      ready_q   <= !running_next & !pause;
    end
  end

  assign desc_ready     = ready_q;
  assign running        = running_q;
  assign error_bad_desc = start & !legal;

  // The walker loads the row count and first row at the same edge.
  assign start_legal     = legal;
  assign start_row_count = desc_data[127:112];
  assign start_first_row = desc_data[111:100];

  // ---- Static configuration -------------------------------------------------

  sgu_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    index_base_q <= desc_data[47:0];
    value_base_q <= desc_data[95:48];
  end

  assign cfg_index_base = index_base_q;
  assign cfg_value_base = value_base_q;

endmodule
