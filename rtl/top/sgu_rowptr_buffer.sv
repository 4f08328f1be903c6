// =============================================================================
// sgu_rowptr_buffer.sv
// Row-pointer intake, staging and two-bank buffer
// =============================================================================

module sgu_rowptr_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rowptr_valid,
  output logic         rowptr_ready,
  input  logic [127:0] rowptr_data,
  input  logic         rowptr_last,

  input  logic         read_request,
  output logic         beat_available,
  output logic         next_is_upper,
  output logic         read_pending,
  output logic         read_valid,
  output logic         read_upper,
  output logic         read_last,
  output logic [39:0]  read_pointer
);

  typedef struct packed {
    logic        last;
    logic [39:0] upper;
    logic [39:0] lower;
  } beat_t;

  logic        ready_q;
  logic        accept;
  logic [8:0]  occupancy_q;
  logic [8:0]  occupancy_next;
  logic        release_beat;

  beat_t       stage [2];
  logic [1:0]  stage_count_q;
  logic [1:0]  stage_count_next;
  logic        stage_write_slot_q;
  logic        stage_read_slot_q;
  beat_t       head;
  logic        lower_written_q;
  logic        upper_written_q;
  logic        write_lower;
  logic        write_upper;
  logic        commit;

  logic [8:0]  commit_beat_q;
  logic [9:0]  read_index_q;
  logic        read_lower_bank;
  logic        read_upper_bank;

  logic [63:0] lower_write_data;
  logic [63:0] upper_write_data;
  logic [63:0] lower_read_data;
  logic [63:0] upper_read_data;
  logic [63:0] selected_read_data;
  logic        macro_valid_q;
  logic        macro_upper_q;
  logic        read_valid_q;
  logic        read_upper_q;
  logic        read_last_q;
  logic [39:0] read_pointer_q;

  assign accept       = rowptr_valid & ready_q;
  assign rowptr_ready = ready_q;

  // ---- Staging registers ----------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_stage
    logic  stage_clk;
    beat_t stage_q;

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && (stage_write_slot_q == 1'(i))),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    // Pointer bits 63:40 are ignored, so only 40 bits of each are kept.
    always_ff @(posedge stage_clk) begin
      stage_q <= '{last: rowptr_last, upper: rowptr_data[103:64], lower: rowptr_data[39:0]};
    end

    assign stage[i] = stage_q;
  end

  assign head = stage[stage_read_slot_q];

  // ---- Bank writes ----------------------------------------------------------

  // Each pointer of the head beat goes into its bank in a cycle in which the
  // walker does not read that bank. Both go at once when neither is read.
  assign read_lower_bank = read_request & !read_index_q[0];
  assign read_upper_bank = read_request & read_index_q[0];

  assign write_lower = (stage_count_q != 2'd0) & !lower_written_q & !read_lower_bank;
  assign write_upper = (stage_count_q != 2'd0) & !upper_written_q & !read_upper_bank;
  assign commit      = (stage_count_q != 2'd0)
                     & (lower_written_q | write_lower)
                     & (upper_written_q | write_upper);

  // The beat's rowptr_last travels in bit 63 of both words.
  assign lower_write_data = {head.last, 23'd0, head.lower};
  assign upper_write_data = {head.last, 23'd0, head.upper};

  sgu_ram_256x64 u_lower_bank (
    .clk          (clk),
    .enable       (write_lower | read_lower_bank),
    .write_enable (write_lower),
    .address      (write_lower ? commit_beat_q[7:0] : read_index_q[8:1]),
    .write_data   (lower_write_data),
    .read_data    (lower_read_data)
  );

  sgu_ram_256x64 u_upper_bank (
    .clk          (clk),
    .enable       (write_upper | read_upper_bank),
    .write_enable (write_upper),
    .address      (write_upper ? commit_beat_q[7:0] : read_index_q[8:1]),
    .write_data   (upper_write_data),
    .read_data    (upper_read_data)
  );

  // ---- Occupancy and ready --------------------------------------------------

  // A beat holds its buffer row from acceptance until its upper word is read.
  assign release_beat     = read_upper_bank;
  assign occupancy_next   = occupancy_q + 9'(accept) - 9'(release_beat);
  assign stage_count_next = stage_count_q + 2'(accept) - 2'(commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q            <= 1'b0;
      occupancy_q        <= '0;
      stage_count_q      <= '0;
      stage_write_slot_q <= 1'b0;
      stage_read_slot_q  <= 1'b0;
      lower_written_q    <= 1'b0;
      upper_written_q    <= 1'b0;
      commit_beat_q      <= '0;
      read_index_q       <= '0;
      macro_valid_q      <= 1'b0;
      macro_upper_q      <= 1'b0;
      read_valid_q       <= 1'b0;
    end else begin
      ready_q            <= !occupancy_next[8] & (stage_count_next != 2'd2);
      occupancy_q        <= occupancy_next;
      stage_count_q      <= stage_count_next;
      stage_write_slot_q <= stage_write_slot_q ^ accept;
      stage_read_slot_q  <= stage_read_slot_q ^ commit;
      lower_written_q    <= !commit & (lower_written_q | write_lower);
      upper_written_q    <= !commit & (upper_written_q | write_upper);
      commit_beat_q      <= commit_beat_q + 9'(commit);
      read_index_q       <= read_index_q + 10'(read_request);
      macro_valid_q      <= read_request;
      macro_upper_q      <= read_index_q[0];
      read_valid_q       <= macro_valid_q;
    end
  end

  // ---- Read side ------------------------------------------------------------

  assign beat_available = read_index_q[9:1] != commit_beat_q;
  assign next_is_upper  = read_index_q[0];

  // The macro output is registered before the walker compares pointers, so
  // the access time and the comparison fall in separate cycles.
  assign selected_read_data = macro_upper_q ? upper_read_data : lower_read_data;

  always_ff @(posedge clk) begin
    if (macro_valid_q) begin
      read_upper_q   <= macro_upper_q;
      read_last_q    <= selected_read_data[63];
      read_pointer_q <= selected_read_data[39:0];
    end
  end

  assign read_pending = macro_valid_q;
  assign read_valid   = read_valid_q;
  assign read_upper   = read_upper_q;
  assign read_last    = read_last_q;
  assign read_pointer = read_pointer_q;

endmodule
