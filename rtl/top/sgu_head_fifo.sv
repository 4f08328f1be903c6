// =============================================================================
// sgu_head_fifo.sv
// Two-entry slot FIFO for one slot position
// =============================================================================

module sgu_head_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [1:0]   write_mask,
  input  logic [1:0]   write_last,

  output logic [1:0]   offer_valid,
  output logic [127:0] offer_data,
  output logic [1:0]   offer_mask,
  output logic [1:0]   offer_last,
  input  logic [1:0]   take,

  output logic         credit,
  output logic         empty
);

  typedef struct packed {
    logic [1:0]   last;
    logic [1:0]   mask;
    logic [127:0] data;
  } slot_t;

  slot_t      entry [2];
  logic [1:0] valid_q;
  logic [1:0] taken_q [2];
  logic       head_q;
  logic       write_slot;
  logic       credit_q;

  logic [1:0] pending [2];
  logic [1:0] select_entry [2];
  logic [1:0] select_incoming;
  logic [1:0] taken_next [2];
  logic [1:0] taken_incoming;
  logic [1:0] freed;
  logic       store;

  assign write_slot = valid_q[head_q] ? !head_q : head_q;

  // ---- Slot storage ---------------------------------------------------------

  // Data is written on every arrival, even one that both lanes take at once,
  // so that the gate enable does not wait for lane_ready.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic  entry_clk;
    slot_t entry_q;

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_slot == 1'(e))),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= '{last: write_last, mask: write_mask, data: write_data};
    end

    assign entry[e] = entry_q;
  end

  // ---- Lane offers ----------------------------------------------------------

  // Each lane of the pair is offered its oldest slot not yet taken. A lane
  // that has taken every stored slot is offered the arriving one directly.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign pending[0][h] = valid_q[0] & !taken_q[0][h];
    assign pending[1][h] = valid_q[1] & !taken_q[1][h];

    always_comb begin
      select_entry[0][h] = 1'b0;
      select_entry[1][h] = 1'b0;
      select_incoming[h] = 1'b0;
      if (pending[0][h] & pending[1][h]) begin
        select_entry[0][h] = !head_q;
        select_entry[1][h] = head_q;
      end else if (pending[0][h]) begin
        select_entry[0][h] = 1'b1;
      end else if (pending[1][h]) begin
        select_entry[1][h] = 1'b1;
      end else begin
        select_incoming[h] = 1'b1;
      end
    end

    always_comb begin
      if (select_entry[0][h]) begin
        offer_data[64*h +: 64] = entry[0].data[64*h +: 64];
        offer_mask[h]          = entry[0].mask[h];
        offer_last[h]          = entry[0].last[h];
      end else if (select_entry[1][h]) begin
        offer_data[64*h +: 64] = entry[1].data[64*h +: 64];
        offer_mask[h]          = entry[1].mask[h];
        offer_last[h]          = entry[1].last[h];
      end else begin
        offer_data[64*h +: 64] = write_data[64*h +: 64];
        offer_mask[h]          = write_mask[h];
        offer_last[h]          = write_last[h];
      end
    end

    assign offer_valid[h]    = pending[0][h] | pending[1][h] | write_valid;
    assign taken_next[0][h]  = taken_q[0][h] | (take[h] & select_entry[0][h]);
    assign taken_next[1][h]  = taken_q[1][h] | (take[h] & select_entry[1][h]);
    assign taken_incoming[h] = take[h] & select_incoming[h];
  end

  // ---- Slot state and credits -----------------------------------------------

  assign freed[0] = valid_q[0] & (taken_next[0] == 2'b11);
  assign freed[1] = valid_q[1] & (taken_next[1] == 2'b11);
  assign store    = write_valid & (taken_incoming != 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      taken_q[0] <= '0;
      taken_q[1] <= '0;
      head_q     <= 1'b0;
      credit_q   <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (store && (write_slot == 1'(e))) begin
          valid_q[e] <= 1'b1;
          taken_q[e] <= taken_incoming;
        end else if (freed[e]) begin
          valid_q[e] <= 1'b0;
          taken_q[e] <= '0;
        end else begin
          taken_q[e] <= taken_next[e];
        end
      end
      if (freed[head_q])
        head_q <= !head_q;
      credit_q <= (freed != 2'b00) | (write_valid & (taken_incoming == 2'b11));
    end
  end

  assign credit = credit_q;
  assign empty  = valid_q == 2'b00;

endmodule
