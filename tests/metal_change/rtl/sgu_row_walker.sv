// =============================================================================
// sgu_row_walker.sv
// Row pointers to row events, with pointer error rules
// =============================================================================

module sgu_row_walker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_legal,
  input  logic [15:0] start_row_count,
  input  logic [11:0] start_first_row,
  output logic        idle,

  output logic        read_request,
  input  logic        beat_available,
  input  logic        next_is_upper,
  input  logic        read_pending,
  input  logic        read_valid,
  input  logic        read_upper,
  input  logic        read_last,
  input  logic [39:0] read_pointer,

  output logic        event_valid,
  input  logic        event_pop,
  output logic [39:0] event_element,
  output logic        event_first,
  output logic        event_empty,
  output logic        event_final,

  output logic        error_count,
  output logic        error_decreasing,
  output logic [15:0] error_row
);

  typedef struct packed {
    logic [39:0] element;
    logic        first;
    logic        empty;
    logic        final_row;
  } row_event_t;

  localparam int QUEUE_DEPTH = 4;

  logic        active_q;
  logic        discard_q;
  logic        expect_first_q;
  logic        stop_q;
  logic [15:0] rows_remaining_q;
  logic [15:0] row_number_q;
  logic [39:0] previous_q;

  logic        decreasing;
  logic [39:0] row_end;
  logic [39:0] row_last;
  logic        final_normal;
  logic        final_short;
  logic        process_first;
  logic        process_row;
  logic        push;
  row_event_t  push_event;

  row_event_t  queue_q [QUEUE_DEPTH];
  logic [2:0]  queue_count_q;
  logic        queue_space;
  logic        beat_closed;

  // ---- Pointer reads --------------------------------------------------------

  // Two reads may still be on their way into the queue, so a read is issued
  // only while the queue has room for it and for those. A lower word is not
  // read once the previous beat has shown rowptr_last, which is seen in the
  // cycle its lower word is processed.
  assign queue_space  = (queue_count_q + 3'(read_pending) + 3'(read_valid)) < 3'(QUEUE_DEPTH);
  assign beat_closed  = stop_q | (read_valid & !read_upper & read_last);
  assign read_request = active_q
                      & beat_available
                      & queue_space
                      & (next_is_upper | !beat_closed);

  // ---- Pointer rules --------------------------------------------------------

  assign process_first = read_valid & !discard_q & expect_first_q;
  assign process_row   = read_valid & !discard_q & !expect_first_q;

  assign decreasing   = read_pointer < previous_q;
  assign row_end      = decreasing ? previous_q : read_pointer;
  assign row_last     = read_pointer - 40'd1;
  assign final_normal = rows_remaining_q == 16'd1;
  assign final_short  = read_upper & read_last & !final_normal;

  always_comb begin
    push_event = '0;
    push       = 1'b0;
    if (process_first) begin
      push                 = 1'b1;
      push_event.element   = read_pointer;
      push_event.first     = 1'b1;
      push_event.final_row = rows_remaining_q == 16'd0;
    end else if (process_row) begin
      push                 = 1'b1;
      push_event.element   = row_last;
      push_event.empty     = decreasing | (read_pointer == previous_q);
      push_event.final_row = final_normal | final_short;
    end
  end

  // A long stream is found at the descriptor's final pointer, whose beat then
  // lacks rowptr_last. A short one is found at the upper word of a last beat.
  assign error_count = (process_first & (rows_remaining_q == 16'd0) & !read_last)
                     | (process_row & final_normal & !read_last)
                     | (process_row & final_short);

  assign error_decreasing = process_row & decreasing;
  assign error_row        = row_number_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q         <= 1'b0;
      discard_q        <= 1'b0;
      expect_first_q   <= 1'b0;
      stop_q           <= 1'b0;
      rows_remaining_q <= '0;
      row_number_q     <= '0;
      previous_q       <= '0;
    end else if (start) begin
      active_q         <= 1'b1;
      discard_q        <= !start_legal;
      expect_first_q   <= 1'b1;
      stop_q           <= 1'b0;
      rows_remaining_q <= start_row_count;
      row_number_q     <= 16'(start_first_row);
    end else if (read_valid) begin
      if (process_first) begin
        expect_first_q <= 1'b0;
        previous_q     <= read_pointer;
        if (rows_remaining_q == 16'd0)
          discard_q <= 1'b1;
      end
      if (process_row) begin
        previous_q       <= row_end;
        rows_remaining_q <= rows_remaining_q - 16'd1;
        row_number_q     <= row_number_q + 16'd1;
        if (final_normal | final_short)
          discard_q <= 1'b1;
      end
      if (!read_upper & read_last)
        stop_q <= 1'b1;
      if (read_upper & read_last)
        active_q <= 1'b0;
    end
  end

  // ---- Event queue ----------------------------------------------------------

  // The queue shifts towards entry 0, so the dealer reads its head without a
  // read multiplexer.
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (push && (queue_count_q - 3'(event_pop) == 3'(k)))
        queue_q[k] <= push_event;
      else if (event_pop && (k < QUEUE_DEPTH - 1))
        queue_q[k] <= queue_q[k + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count_q <= '0;
    else
      queue_count_q <= queue_count_q + 3'(push) - 3'(event_pop);
  end

  assign event_valid   = queue_count_q != 3'd0;
  assign event_element = queue_q[0].element;
  assign event_first   = queue_q[0].first;
  assign event_empty   = queue_q[0].empty;
  assign event_final   = queue_q[0].final_row;

  assign idle = !active_q & !event_valid;

endmodule
