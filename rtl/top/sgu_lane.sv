// =============================================================================
// sgu_lane.sv
// Crossbar column and output registers of one lane
// =============================================================================

module sgu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_slice,

  input  logic [3:0]   offer_valid,
  input  logic [255:0] offer_data,
  input  logic [3:0]   offer_mask,
  input  logic [3:0]   offer_last,
  output logic [3:0]   take,

  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [63:0]  lane_data,
  output logic         lane_last,
  output logic         empty
);

  logic [3:0]  slice_q;
  logic        output_valid_q;
  logic [63:0] output_data_q;
  logic        output_last_q;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        spare_last_q;

  logic [63:0] candidate_data;
  logic        candidate_mask;
  logic        candidate_last;
  logic        consume;
  logic        load;
  logic        output_free;
  logic        output_load;
  logic        spare_load;
  logic        output_clk;
  logic        spare_clk;

  // ---- Slice select ---------------------------------------------------------

  // slice_q marks, one-hot, the slice that holds the next group of the lane.
  // A take depends on registered lane state only, never on lane_ready, so
  // the late ready input stays inside the lane.
  for (genvar s = 0; s < 4; s++) begin : g_take
    assign take[s] = slice_q[s] & offer_valid[s] & (!offer_mask[s] | !spare_valid_q);
  end

  always_comb begin
    candidate_data = '0;
    candidate_mask = 1'b0;
    candidate_last = 1'b0;
    for (int s = 0; s < 4; s++) begin
      candidate_data = candidate_data | ({64{slice_q[s]}} & offer_data[64*s +: 64]);
      candidate_mask = candidate_mask | (slice_q[s] & offer_mask[s]);
      candidate_last = candidate_last | (slice_q[s] & offer_last[s]);
    end
  end

  // An element outside the descriptor is taken and dropped at once.
  assign consume = take != 4'd0;
  assign load    = consume & candidate_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_q <= 4'b0001;
    else if (start)
      slice_q <= 4'd1 << start_slice;
    else if (consume)
      slice_q <= {slice_q[2:0], slice_q[3]};
  end

  // ---- Output and spare registers -------------------------------------------

  // The spare register catches the element taken in a cycle in which the
  // output register is held by lane_ready. A new element goes straight into
  // the output register whenever it is free, which keeps the slot-read
  // interval at five cycles.
  assign output_free = !output_valid_q | lane_ready;
  assign output_load = output_free & (spare_valid_q | load);
  assign spare_load  = load & !output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      spare_valid_q  <= 1'b0;
    end else begin
      if (output_free)
        output_valid_q <= spare_valid_q | load;
      if (spare_load)
        spare_valid_q <= 1'b1;
      else if (output_free)
        spare_valid_q <= 1'b0;
    end
  end

  sgu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= spare_valid_q ? spare_data_q : candidate_data;
    output_last_q <= spare_valid_q ? spare_last_q : candidate_last;
  end

  sgu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= candidate_data;
    spare_last_q <= candidate_last;
  end

  assign lane_valid = output_valid_q;
  assign lane_data  = output_data_q;
  assign lane_last  = output_last_q;
  assign empty      = !output_valid_q & !spare_valid_q;

endmodule
