// =============================================================================
// sgu_index_buffer.sv
// Index return port, index buffer and slot state
// =============================================================================

module sgu_index_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        idx_rsp_valid,
  input  logic [4:0]  idx_rsp_tag,
  input  logic [63:0] idx_rsp_data,
  output logic        idx_rsp_credit,

  input  logic        allocate,
  input  logic [4:0]  allocate_slot,
  input  logic        sent,
  input  logic [4:0]  sent_tag,
  input  logic [7:0]  allocate_mask,
  input  logic [7:0]  allocate_last,

  input  logic [4:0]  query_slot,
  output logic [3:0]  query_arrived,
  output logic [7:0]  query_mask,
  output logic [7:0]  query_last,

  input  logic        read_enable,
  input  logic [4:0]  read_slot,
  input  logic [1:0]  read_word,
  output logic [63:0] read_data,

  output logic        protocol_error,
  output logic        busy
);

  localparam int SLOTS = 32;

  logic              return_valid_q;
  logic [4:0]        return_tag_q;
  logic [63:0]       return_data_q;
  logic              return_clk;
  logic              credit_q;
  logic [SLOTS-1:0]  pending_q;
  logic [2:0]        beats_q [SLOTS];
  logic [7:0]        mask_q [SLOTS];
  logic [7:0]        last_q [SLOTS];
  logic              write_enable;
  logic [1:0]        write_beat;

  // ---- Boundary registers ---------------------------------------------------

  // The credit goes back in the cycle after the beat, because every beat is
  // taken when it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_tag_q   <= '0;
      credit_q       <= 1'b0;
    end else begin
      return_valid_q <= idx_rsp_valid;
      return_tag_q   <= idx_rsp_tag;
      credit_q       <= idx_rsp_valid;
    end
  end

  sgu_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (idx_rsp_valid),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= idx_rsp_data;
  end

  assign idx_rsp_credit = credit_q;

  // ---- Beat placement -------------------------------------------------------

  // A tag is outstanding from the transfer of its request to its fourth beat.
  // Beats of one tag arrive in address order, so a count per slot gives the
  // word that each beat fills.
  assign write_enable   = return_valid_q && pending_q[return_tag_q];
  assign write_beat     = beats_q[return_tag_q][1:0];
  assign protocol_error = return_valid_q && !pending_q[return_tag_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      for (int i = 0; i < SLOTS; i++)
        beats_q[i] <= '0;
    end else begin
      if (write_enable) begin
        beats_q[return_tag_q] <= beats_q[return_tag_q] + 3'd1;
        if (write_beat == 2'd3)
          pending_q[return_tag_q] <= 1'b0;
      end
      if (sent)
        pending_q[sent_tag] <= 1'b1;
      if (allocate)
        beats_q[allocate_slot] <= '0;
    end
  end

  // ---- Group records --------------------------------------------------------

  for (genvar i = 0; i < SLOTS; i++) begin : g_group
    logic       group_clk;
    logic [7:0] stored_mask_q;
    logic [7:0] stored_last_q;

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate && (allocate_slot == 5'(i))),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      stored_mask_q <= allocate_mask;
      stored_last_q <= allocate_last;
    end

    assign mask_q[i] = stored_mask_q;
    assign last_q[i] = stored_last_q;
  end

  // ---- Expansion view -------------------------------------------------------

  always_comb begin
    for (int w = 0; w < 4; w++)
      query_arrived[w] = beats_q[query_slot] > 3'(w);
  end

  assign query_mask = mask_q[query_slot];
  assign query_last = last_q[query_slot];

  // ---- Index buffer macro ---------------------------------------------------

  sgu_regfile_128x64 u_index_buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_slot, read_word}),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address ({return_tag_q, write_beat}),
    .write_data    (return_data_q)
  );

  assign busy = return_valid_q;

endmodule
