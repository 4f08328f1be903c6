// =============================================================================
// sgu_expansion.sv
// Index word reads in group order and word queue
// =============================================================================

module sgu_expansion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  allocate_pointer,
  output logic [5:0]  free_pointer,

  output logic [4:0]  query_slot,
  input  logic [3:0]  query_arrived,
  input  logic [7:0]  query_mask,
  input  logic [7:0]  query_last,

  output logic        read_enable,
  output logic [4:0]  read_slot,
  output logic [1:0]  read_word,
  input  logic [63:0] read_data,

  input  logic [6:0]  drain_group,
  output logic [6:0]  value_group,
  output logic        group_write,
  output logic [5:0]  group_write_index,
  output logic [7:0]  group_write_mask,
  output logic [7:0]  group_write_last,

  output logic        word_valid,
  output logic [31:0] word_index0,
  output logic [31:0] word_index1,
  output logic        word_valid0,
  output logic        word_valid1,
  output logic        word_pair,
  output logic        word_continues,
  output logic [7:0]  word_slot,
  input  logic        word_pop,

  output logic        busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [31:0] index0;
    logic [31:0] index1;
    logic        valid0;
    logic        valid1;
    logic        pair;
    logic        continues;
    logic [7:0]  slot;
  } word_entry_t;

  logic [5:0]  slot_pointer_q;
  logic [1:0]  word_q;
  logic [6:0]  value_group_q;
  logic        group_present;
  logic        value_ring_full;
  logic [1:0]  word_mask;
  logic        word_needed;
  logic        queue_room;
  logic        step;
  logic        fetch_valid_q;
  logic [1:0]  fetch_mask_q;
  logic        fetch_continues_q;
  logic [7:0]  fetch_slot_q;
  logic [31:0] fetch_index0;
  logic [31:0] fetch_index1;
  word_entry_t fetched;
  word_entry_t entry_q [DEPTH];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic        waiting;
  logic        queue_push;
  logic        queue_pop;
  logic        head_load;
  logic        head_valid_q;
  word_entry_t head_q;

  // ---- Word selection -------------------------------------------------------

  assign query_slot    = slot_pointer_q[4:0];
  assign free_pointer  = slot_pointer_q;
  assign value_group   = value_group_q;
  assign group_present = slot_pointer_q != allocate_pointer;
  assign word_mask     = query_mask[2*word_q +: 2];
  assign word_needed   = word_mask != 2'b00;

  // A group takes its four value slots when its first word is handled and
  // joins the drain when its last word is, so space is checked only at the
  // first word.
  assign value_ring_full = (value_group_q[6] != drain_group[6])
                        && (value_group_q[5:0] == drain_group[5:0]);

  // Room is counted over the head, the waiting words and the word being read.
  assign queue_room = (count_q + 3'(head_valid_q) + 3'(fetch_valid_q)) < 3'(DEPTH + 1);

  // Words without elements are skipped, but only once they have arrived, so a
  // slot is never freed with a beat still to come.
  assign step = group_present
             && query_arrived[word_q]
             && ((word_q != 2'd0) || !value_ring_full)
             && (!word_needed || queue_room);

  assign read_enable = step && word_needed;
  assign read_slot   = slot_pointer_q[4:0];
  assign read_word   = word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer_q <= '0;
      word_q         <= '0;
      value_group_q  <= '0;
    end else if (step) begin
      word_q <= word_q + 2'd1;
      if (word_q == 2'd3) begin
        slot_pointer_q <= slot_pointer_q + 6'd1;
        value_group_q  <= value_group_q + 7'd1;
      end
    end
  end

  // ---- Group record for the drain -------------------------------------------

  assign group_write       = step && (word_q == 2'd0);
  assign group_write_index = value_group_q[5:0];
  assign group_write_mask  = query_mask;
  assign group_write_last  = query_last;

  // ---- Index read -----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid_q <= 1'b0;
    else
      fetch_valid_q <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      fetch_mask_q      <= word_mask;
      fetch_continues_q <= (word_q != 2'd3) && query_mask[{word_q, 1'b0} + 3'd2];
      fetch_slot_q      <= {value_group_q[5:0], word_q};
    end
  end

  assign fetch_index0 = read_data[31:0];
  assign fetch_index1 = read_data[63:32];

  // ---- Word queue -----------------------------------------------------------

  // The queue head is a register of its own, so the run merge sees no read
  // multiplexer. A fetched word goes straight to the head when the head is
  // free and nothing waits before it. The pair flag (the second index follows
  // the first inside its 64-byte line) is formed here, off the merge path.
  assign fetched = '{
    index0:    fetch_index0,
    index1:    fetch_index1,
    valid0:    fetch_mask_q[0],
    valid1:    fetch_mask_q[1],
    pair:      (fetch_index1[31:3] == fetch_index0[31:3])
            && (fetch_index0[2:0] != 3'd7)
            && (fetch_index1[2:0] == fetch_index0[2:0] + 3'd1),
    continues: fetch_continues_q,
    slot:      fetch_slot_q
  };

  assign waiting    = count_q != '0;
  assign head_load  = (!head_valid_q || word_pop) && (waiting || fetch_valid_q);
  assign queue_push = fetch_valid_q && (waiting || !head_load);
  assign queue_pop  = head_load && waiting;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    word_entry_t stored_q;

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && (write_pointer_q == 2'(i))),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= fetched;
    end

    assign entry_q[i] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      head_valid_q    <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(queue_push);
      read_pointer_q  <= read_pointer_q + 2'(queue_pop);
      count_q         <= count_q + 3'(queue_push) - 3'(queue_pop);
      head_valid_q    <= head_load || (head_valid_q && !word_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_q <= waiting ? entry_q[read_pointer_q] : fetched;
  end

  assign word_valid     = head_valid_q;
  assign word_index0    = head_q.index0;
  assign word_index1    = head_q.index1;
  assign word_valid0    = head_q.valid0;
  assign word_valid1    = head_q.valid1;
  assign word_pair      = head_q.pair;
  assign word_continues = head_q.continues;
  assign word_slot      = head_q.slot;

  assign busy = fetch_valid_q || head_valid_q || waiting;

endmodule
