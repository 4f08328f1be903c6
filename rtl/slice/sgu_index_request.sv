// =============================================================================
// sgu_index_request.sv
// Index slot allocation and index request port
// =============================================================================

module sgu_index_request (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        queue_valid,
  output logic        queue_pop,
  input  logic [47:0] queue_address,

  input  logic [5:0]  free_pointer,
  output logic [5:0]  allocate_pointer,
  output logic        allocate,
  output logic        sent,
  output logic [4:0]  sent_tag,

  output logic        idx_req_valid,
  input  logic        idx_req_ready,
  output logic [47:0] idx_req_addr,
  output logic [1:0]  idx_req_len,
  output logic [4:0]  idx_req_tag,

  output logic        busy
);

  logic        ring_full;
  logic [5:0]  allocate_pointer_q;
  logic        request_valid_q;
  logic [47:0] request_address_q;
  logic [1:0]  request_length_q;
  logic [4:0]  request_tag_q;
  logic        sent_q;
  logic [4:0]  sent_tag_q;

  // ---- Slot ring ------------------------------------------------------------

  // Pointers carry a wrap bit, so a full ring of 32 slots differs only there.
  assign ring_full = (allocate_pointer_q[5] != free_pointer[5])
                  && (allocate_pointer_q[4:0] == free_pointer[4:0]);

  assign allocate         = queue_valid && !request_valid_q && !ring_full;
  assign queue_pop        = allocate;
  assign allocate_pointer = allocate_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      allocate_pointer_q <= '0;
    else if (allocate)
      allocate_pointer_q <= allocate_pointer_q + 6'd1;
  end

  // ---- Request register -----------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid_q <= 1'b0;
    else
      request_valid_q <= allocate || (request_valid_q && !idx_req_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_length_q <= '0;
      request_tag_q    <= '0;
    end else if (allocate) begin
      request_length_q <= 2'd3;
      request_tag_q    <= allocate_pointer_q[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      request_address_q <= queue_address;
  end

  // ---- Transfer record ------------------------------------------------------

  // A beat can follow its request at the earliest one edge after the
  // transfer, so the tag counts as outstanding from that edge on. A beat that
  // races its own request is then refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q     <= 1'b0;
      sent_tag_q <= '0;
    end else begin
      sent_q     <= request_valid_q && idx_req_ready;
      sent_tag_q <= request_tag_q;
    end
  end

  assign sent     = sent_q;
  assign sent_tag = sent_tag_q;

  assign idx_req_valid = request_valid_q;
  assign idx_req_addr  = request_address_q;
  assign idx_req_len   = request_length_q;
  assign idx_req_tag   = request_tag_q;

  assign busy = request_valid_q || (allocate_pointer_q != free_pointer);

endmodule
