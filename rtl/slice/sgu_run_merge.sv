// =============================================================================
// sgu_run_merge.sv
// Run merge, value request issue and request port
// =============================================================================

module sgu_run_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] cfg_value_base,

  input  logic        word_valid,
  input  logic [31:0] word_index0,
  input  logic [31:0] word_index1,
  input  logic        word_valid0,
  input  logic        word_valid1,
  input  logic        word_pair,
  input  logic        word_continues,
  input  logic [7:0]  word_slot,
  output logic        word_pop,

  input  logic        free_tag_valid,
  input  logic [5:0]  free_tag,
  output logic        issue,
  output logic [7:0]  issue_low_slot,
  output logic [7:0]  issue_high_slot,
  output logic        issue_swap,
  output logic [1:0]  issue_beats,
  output logic        issue_first_odd,
  output logic        issue_last_even,
  output logic        sent,
  output logic [5:0]  sent_tag,

  output logic        val_req_valid,
  input  logic        val_req_ready,
  output logic [47:0] val_req_addr,
  output logic [1:0]  val_req_len,
  output logic [5:0]  val_req_tag,

  output logic        busy
);

  // ---- Open burst -----------------------------------------------------------

  // A burst is kept by index: line is index bits 31:3, the low fields are
  // index bits 2:0 of its first and last element. The slot fields give the
  // slots that the low and high halves of its first beat fill, and swap is
  // set when the first beat starts in a high half. A burst stays open while
  // the next element of its group exists and its line has room.
  typedef struct packed {
    logic        valid;
    logic        open;
    logic [28:0] line;
    logic [2:0]  first_low;
    logic [2:0]  last_low;
    logic [7:0]  low_slot;
    logic [7:0]  high_slot;
    logic        swap;
  } burst_t;

  typedef enum logic [2:0] {
    LOAD_HOLD,
    LOAD_CLEAR,
    LOAD_EXTEND_FIRST,
    LOAD_EXTEND_SECOND,
    LOAD_NEW_FIRST,
    LOAD_NEW_SECOND,
    LOAD_NEW_PAIR
  } load_t;

  typedef enum logic [1:0] {
    SEND_OPEN,
    SEND_OPEN_FIRST,
    SEND_FIRST
  } send_t;

  typedef struct packed {
    logic [28:0] line;
    logic [1:0]  beat;
    logic [1:0]  length;
    logic [5:0]  tag;
  } request_t;

  burst_t      open_q;
  logic        first_taken_q;
  logic [7:0]  slot_before;
  logic [7:0]  slot_after;
  burst_t      new_first;
  burst_t      new_second;
  burst_t      new_pair;
  logic        first_open;
  logic        second_open;
  logic        take_first;
  logic        take_second;
  logic        extend_first;
  logic        extend_second;
  logic        need_issue;
  logic        consume;
  logic        split;
  load_t       load;
  send_t       send;
  logic        issue_room;
  logic        proceed;
  burst_t      issued;
  request_t    issued_request;
  request_t    queue_head_q;
  request_t    queue_tail_q;
  logic [1:0]  queue_count_q;
  logic        queue_pop;
  logic        load_head;
  logic        load_tail;
  logic        head_clk;
  logic        tail_clk;
  logic        request_valid_q;
  logic [47:0] request_address_q;
  logic [1:0]  request_length_q;
  logic [5:0]  request_tag_q;
  logic        request_clk;
  logic        sent_q;
  logic [5:0]  sent_tag_q;

  // ---- Element views --------------------------------------------------------

  assign slot_before = word_slot - 8'd1;
  assign slot_after  = word_slot + 8'd1;

  assign first_open  = word_valid1 && (word_index0[2:0] != 3'd7);
  assign second_open = word_continues && (word_index1[2:0] != 3'd7);

  // An element with an odd index sits in the high half of its beat, so a
  // burst that starts there has its first beat begin one slot half earlier.
  always_comb begin
    new_first.valid     = 1'b1;
    new_first.open      = first_open;
    new_first.line      = word_index0[31:3];
    new_first.first_low = word_index0[2:0];
    new_first.last_low  = word_index0[2:0];
    new_first.low_slot  = word_slot;
    new_first.high_slot = word_index0[0] ? slot_before : word_slot;
    new_first.swap      = word_index0[0];

    new_second.valid     = 1'b1;
    new_second.open      = second_open;
    new_second.line      = word_index1[31:3];
    new_second.first_low = word_index1[2:0];
    new_second.last_low  = word_index1[2:0];
    new_second.low_slot  = word_index1[0] ? word_slot : slot_after;
    new_second.high_slot = word_slot;
    new_second.swap      = !word_index1[0];

    new_pair          = new_first;
    new_pair.open     = second_open;
    new_pair.last_low = word_index1[2:0];
  end

  // ---- Run detection --------------------------------------------------------

  assign take_first  = word_valid && word_valid0 && !first_taken_q;
  assign take_second = word_valid && word_valid1;

  // An open burst is followed by the next element of its group, so only the
  // index has to be compared.
  assign extend_first = open_q.valid
                     && open_q.open
                     && (word_index0[31:3] == open_q.line)
                     && (word_index0[2:0] == open_q.last_low + 3'd1);

  assign extend_second = open_q.valid
                      && open_q.open
                      && (word_index1[31:3] == open_q.line)
                      && (word_index1[2:0] == open_q.last_low + 3'd1);

  // ---- Merge decision -------------------------------------------------------

  // One request can leave a cycle. Two elements that do not form a run need
  // two requests, and the word is held for a second cycle only when an open
  // burst has to go out first. A burst that can still grow waits for the
  // next word, so that a run inside a line is never split. Words without
  // elements never reach the queue, so the last branch has the second one.
  always_comb begin
    need_issue = 1'b0;
    consume    = 1'b0;
    split      = 1'b0;
    load       = LOAD_HOLD;
    send       = SEND_OPEN;

    if (!word_valid) begin
      if (open_q.valid && !open_q.open) begin
        need_issue = 1'b1;
        load       = LOAD_CLEAR;
      end
    end else if (take_first && take_second && word_pair) begin
      consume = 1'b1;
      if (extend_first) begin
        load = LOAD_EXTEND_SECOND;
      end else begin
        need_issue = open_q.valid;
        load       = LOAD_NEW_PAIR;
      end
    end else if (take_first && take_second) begin
      need_issue = 1'b1;
      if (extend_first) begin
        consume = 1'b1;
        send    = SEND_OPEN_FIRST;
        load    = LOAD_NEW_SECOND;
      end else if (!open_q.valid) begin
        consume = 1'b1;
        send    = SEND_FIRST;
        load    = LOAD_NEW_SECOND;
      end else begin
        split = 1'b1;
        load  = LOAD_NEW_FIRST;
      end
    end else if (take_first) begin
      consume = 1'b1;
      if (extend_first) begin
        load = LOAD_EXTEND_FIRST;
      end else begin
        need_issue = open_q.valid;
        load       = LOAD_NEW_FIRST;
      end
    end else begin
      consume = 1'b1;
      if (extend_second) begin
        load = LOAD_EXTEND_SECOND;
      end else begin
        need_issue = open_q.valid;
        load       = LOAD_NEW_SECOND;
      end
    end
  end

  assign proceed  = !need_issue || issue_room;
  assign issue    = need_issue && issue_room;
  assign word_pop = consume && proceed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q.valid  <= 1'b0;
      first_taken_q <= 1'b0;
    end else if (proceed) begin
      first_taken_q <= split;
      case (load)
        LOAD_CLEAR:
          open_q.valid <= 1'b0;
        LOAD_EXTEND_FIRST: begin
          open_q.open     <= first_open;
          open_q.last_low <= word_index0[2:0];
        end
        LOAD_EXTEND_SECOND: begin
          open_q.open     <= second_open;
          open_q.last_low <= word_index1[2:0];
        end
        LOAD_NEW_FIRST:
          open_q <= new_first;
        LOAD_NEW_SECOND:
          open_q <= new_second;
        LOAD_NEW_PAIR:
          open_q <= new_pair;
        default: ;
      endcase
    end
  end

  // ---- Issued burst ---------------------------------------------------------

  always_comb begin
    case (send)
      SEND_OPEN_FIRST: begin
        issued          = open_q;
        issued.last_low = word_index0[2:0];
      end
      SEND_FIRST:
        issued = new_first;
      default:
        issued = open_q;
    endcase
  end

  assign issue_low_slot  = issued.low_slot;
  assign issue_high_slot = issued.high_slot;
  assign issue_swap      = issued.swap;
  assign issue_beats     = issued.last_low[2:1] - issued.first_low[2:1];
  assign issue_first_odd = issued.first_low[0];
  assign issue_last_even = !issued.last_low[0];

  // ---- Request queue --------------------------------------------------------

  // Two entries decouple the merge decision from the ready input, which then
  // only steers the request register. Entry 0 is the head, so the address
  // adder sees no read multiplexer.
  assign issue_room     = (queue_count_q != 2'd2) && free_tag_valid;
  assign issued_request = '{
    line:   issued.line,
    beat:   issued.first_low[2:1],
    length: issue_beats,
    tag:    free_tag
  };

  assign queue_pop      = (queue_count_q != 2'd0) && (!request_valid_q || val_req_ready);

  // The head takes the tail on a pop, or a new request when it is left empty.
  assign load_head = queue_pop ? ((queue_count_q == 2'd2) || issue)
                               : (issue && (queue_count_q == 2'd0));
  assign load_tail = issue && (queue_count_q == 2'd1) && !queue_pop;

  sgu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  sgu_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (load_tail),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    queue_head_q <= (queue_count_q == 2'd2) ? queue_tail_q : issued_request;
  end

  always_ff @(posedge tail_clk) begin
    queue_tail_q <= issued_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count_q <= '0;
    else
      queue_count_q <= queue_count_q + 2'(issue) - 2'(queue_pop);
  end

  // ---- Request register -----------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid_q <= 1'b0;
    else
      request_valid_q <= queue_pop || (request_valid_q && !val_req_ready);
  end

  sgu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  // The value base is 64-byte aligned, so the line number is added above bit 5.
  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_length_q <= '0;
      request_tag_q    <= '0;
    end else begin
      request_length_q <= queue_head_q.length;
      request_tag_q    <= queue_head_q.tag;
    end
  end

  always_ff @(posedge request_clk) begin
    request_address_q[47:6] <= cfg_value_base[47:6] + {13'd0, queue_head_q.line};
    request_address_q[5:4]  <= queue_head_q.beat;
    request_address_q[3:0]  <= 4'd0;
  end

  // The value base reaches the request address on a two-cycle path (a
  // multicycle path in the constraints), so it must never change at the edge
  // before a load.
  a_value_base_settled: assert property (
    @(posedge clk) disable iff (!rst_n) queue_pop |-> $stable(cfg_value_base)
  ) else $error("value base changed in the cycle before a request load");

  // ---- Transfer record ------------------------------------------------------

  // The tag counts as outstanding one edge after the transfer, the earliest
  // edge at which one of its beats can be captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q     <= 1'b0;
      sent_tag_q <= '0;
    end else begin
      sent_q     <= request_valid_q && val_req_ready;
      sent_tag_q <= request_tag_q;
    end
  end

  assign sent     = sent_q;
  assign sent_tag = sent_tag_q;

  assign val_req_valid = request_valid_q;
  assign val_req_addr  = request_address_q;
  assign val_req_len   = request_length_q;
  assign val_req_tag   = request_tag_q;

  assign busy = open_q.valid || first_taken_q || (queue_count_q != 2'd0) || request_valid_q;

endmodule
