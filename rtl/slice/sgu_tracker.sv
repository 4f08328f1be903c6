// =============================================================================
// sgu_tracker.sv
// Outstanding value requests by tag
// =============================================================================

module sgu_tracker #(
  parameter int ENTRIES = 48
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  output logic       free_tag_valid,
  output logic [5:0] free_tag,

  input  logic       allocate,
  input  logic [7:0] allocate_low_slot,
  input  logic [7:0] allocate_high_slot,
  input  logic       allocate_swap,
  input  logic [1:0] allocate_beats,
  input  logic       allocate_first_odd,
  input  logic       allocate_last_even,

  input  logic       sent,
  input  logic [5:0] sent_tag,

  input  logic [5:0] lookup_tag,
  output logic       lookup_valid,
  output logic [7:0] lookup_low_slot,
  output logic [7:0] lookup_high_slot,
  output logic       lookup_swap,
  output logic       lookup_first_beat,
  output logic       lookup_last_beat,
  output logic       lookup_first_odd,
  output logic       lookup_last_even,

  input  logic       retire,

  output logic       busy
);

  // Each entry holds the slots that the low and high halves of its next beat
  // fill and the number of beats that follow it.
  typedef struct packed {
    logic [7:0] low_slot;
    logic [7:0] high_slot;
    logic       swap;
    logic [1:0] beats;
    logic       first;
    logic       first_odd;
    logic       last_even;
  } entry_t;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] outstanding_q;
  entry_t             entry [ENTRIES];
  entry_t             found;
  entry_t             allocated;
  entry_t             advanced;
  logic               lookup_hit;
  logic [ENTRIES-1:0] candidates;
  logic [5:0]         next_free;
  logic               next_free_valid;
  logic [5:0]         free_tag_q;
  logic               free_tag_valid_q;
  logic               retire_last;

  // ---- Lookup ---------------------------------------------------------------

  // An entry is taken when its request is issued, but a beat is accepted
  // only once the request has been transferred. Tags above the last entry
  // read as not outstanding.
  always_comb begin
    lookup_hit = 1'b0;
    found      = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_tag == 6'(i)) begin
        lookup_hit = outstanding_q[i];
        found      = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n)
        outstanding_q[i] <= 1'b0;
      else if (sent && (sent_tag == 6'(i)))
        outstanding_q[i] <= 1'b1;
      else if (retire_last && (lookup_tag == 6'(i)))
        outstanding_q[i] <= 1'b0;
    end
  end

  assign lookup_valid      = lookup_hit;
  assign lookup_low_slot   = found.low_slot;
  assign lookup_high_slot  = found.high_slot;
  assign lookup_swap       = found.swap;
  assign lookup_first_beat = found.first;
  assign lookup_last_beat  = found.beats == 2'd0;
  assign lookup_first_odd  = found.first_odd;
  assign lookup_last_even  = found.last_even;

  // ---- Entry updates --------------------------------------------------------

  always_comb begin
    allocated = '{
      low_slot:  allocate_low_slot,
      high_slot: allocate_high_slot,
      swap:      allocate_swap,
      beats:     allocate_beats,
      first:     1'b1,
      first_odd: allocate_first_odd,
      last_even: allocate_last_even
    };

    advanced           = found;
    advanced.low_slot  = found.low_slot + 8'd1;
    advanced.high_slot = found.high_slot + 8'd1;
    advanced.beats     = found.beats - 2'd1;
    advanced.first     = 1'b0;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic   entry_allocate;
    logic   entry_retire;
    logic   entry_clk;
    logic   valid_q;
    entry_t entry_q;

    assign entry_allocate = allocate && (free_tag == 6'(i));
    assign entry_retire   = retire && (lookup_tag == 6'(i));

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_allocate || entry_retire),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= entry_allocate || (entry_q.beats != 2'd0);
    end

    always_ff @(posedge entry_clk) begin
      if (entry_allocate)
        entry_q <= allocated;
      else
        entry_q <= advanced;
    end

    assign valid[i] = valid_q;
    assign entry[i] = entry_q;
  end

  // ---- Free tag -------------------------------------------------------------

  // The next free tag is found a cycle ahead. The tag on offer is left out of
  // the search, because it may be taken in the same cycle. When no entry is
  // free, a tag that retires is offered at the edge that frees its entry.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      candidates[i] = !valid[i] && !(free_tag_valid_q && (free_tag_q == 6'(i)));
  end

  assign retire_last = retire && (found.beats == 2'd0);

  always_comb begin
    next_free       = '0;
    next_free_valid = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        next_free       = 6'(i);
        next_free_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tag_q       <= '0;
      free_tag_valid_q <= 1'b0;
    end else if (allocate || !free_tag_valid_q) begin
      free_tag_q       <= next_free_valid ? next_free : lookup_tag;
      free_tag_valid_q <= next_free_valid || retire_last;
    end
  end

  assign free_tag_valid = free_tag_valid_q;
  assign free_tag       = free_tag_q;

  assign busy = valid != '0;

endmodule
