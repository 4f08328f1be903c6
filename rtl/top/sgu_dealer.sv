// =============================================================================
// sgu_dealer.sv
// Cuts rows into groups and deals them to slices
// =============================================================================

module sgu_dealer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         event_valid,
  output logic         event_pop,
  input  logic [39:0]  event_element,
  input  logic         event_first,
  input  logic         event_empty,
  input  logic         event_final,

  output logic         lane_start,
  output logic [1:0]   lane_start_slice,

  output logic [3:0]   work_valid,
  input  logic [3:0]   work_ready,
  output logic [147:0] work_group,
  output logic [31:0]  work_mask,
  output logic [31:0]  work_last,

  input  logic [3:0]   group_returned,
  output logic         idle
);

  logic [36:0] group_q;
  logic [36:0] group_next_q;
  logic        restart_q;
  logic        event_ready;
  logic [2:0]  offset_q;
  logic [7:0]  mask_q;
  logic [7:0]  last_q;

  logic [3:0]  out_valid_q;
  logic [3:0]  out_load;
  logic        out_free;

  logic        ends_here;
  logic        ends_next;
  logic [7:0]  tail_mask;
  logic [7:0]  span_mask;
  logic [7:0]  end_bit;
  logic        group_full;

  logic        emit;
  logic        advance;
  logic        accumulate;
  logic        carry;
  logic [7:0]  emit_mask;
  logic [7:0]  emit_last;

  logic [7:0]  outstanding_q [4];
  logic        outstanding_zero;

  // ---- Group cutting --------------------------------------------------------

  assign ends_here    = event_element[39:3] == group_q;
  assign ends_next    = event_element[39:3] == group_next_q;
  assign tail_mask    = 8'hff >> (3'd7 - event_element[2:0]);
  assign end_bit      = 8'd1 << event_element[2:0];
  assign group_full   = event_element[2:0] == 3'd7;
  assign span_mask    = (8'hff << offset_q) & (ends_here ? tail_mask : 8'hff);

  // Each slice has its own output register, which takes a group only while
  // empty. work_ready therefore reaches no further than that register's valid.
  assign out_free = !out_valid_q[group_q[1:0]];

  // A row event holds the row's last element. The open group leaves on emit.
  // On advance the row goes on into the next group, and on accumulate it ends
  // inside the open group. On carry the row ends inside the next group, which
  // is opened as this one leaves, so that a row of eight takes one cycle.
  always_comb begin
    emit       = 1'b0;
    advance    = 1'b0;
    accumulate = 1'b0;
    carry      = 1'b0;
    event_pop  = 1'b0;
    emit_mask  = mask_q;
    emit_last  = last_q;
    if (event_ready & !event_first) begin
      if (event_empty) begin
        emit      = event_final & (mask_q != 8'd0);
        event_pop = !emit | out_free;
      end else if (ends_here) begin
        emit       = group_full | event_final;
        emit_mask  = mask_q | span_mask;
        emit_last  = last_q | end_bit;
        accumulate = !emit;
        event_pop  = !emit | out_free;
      end else begin
        emit      = 1'b1;
        advance   = 1'b1;
        carry     = ends_next & !group_full & !event_final;
        emit_mask = mask_q | span_mask;
        event_pop = carry & out_free;
      end
    end else if (event_ready & event_first) begin
      event_pop = 1'b1;
    end
  end

  // The first pointer of a descriptor places the cursor. The next group
  // number is formed in the following cycle, in which no event is taken.
  assign event_ready      = event_valid & !restart_q;
  assign lane_start       = event_ready & event_first;
  assign lane_start_slice = event_element[4:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q      <= '0;
      group_next_q <= 37'd1;
      restart_q    <= 1'b0;
      offset_q     <= '0;
      mask_q       <= '0;
      last_q       <= '0;
    end else if (lane_start) begin
      group_q   <= event_element[39:3];
      restart_q <= 1'b1;
      offset_q  <= event_element[2:0];
      mask_q    <= '0;
      last_q    <= '0;
    end else if (restart_q) begin
      group_next_q <= group_q + 37'd1;
      restart_q    <= 1'b0;
    end else if (accumulate) begin
      offset_q <= event_element[2:0] + 3'd1;
      mask_q   <= emit_mask;
      last_q   <= emit_last;
    end else if (emit & out_free) begin
      group_q      <= group_next_q;
      group_next_q <= group_next_q + 37'd1;
      if (carry) begin
        offset_q <= event_element[2:0] + 3'd1;
        mask_q   <= tail_mask;
        last_q   <= end_bit;
      end else begin
        offset_q <= advance ? 3'd0 : event_element[2:0] + 3'd1;
        mask_q   <= '0;
        last_q   <= '0;
      end
    end
  end

  // ---- Work outputs ---------------------------------------------------------

  assign out_load = {4{emit & out_free}} & (4'd1 << group_q[1:0]);

  for (genvar s = 0; s < 4; s++) begin : g_work
    logic [36:0] group_out_q;
    logic [7:0]  mask_out_q;
    logic [7:0]  last_out_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        out_valid_q[s] <= 1'b0;
      else if (out_load[s])
        out_valid_q[s] <= 1'b1;
      else if (work_ready[s])
        out_valid_q[s] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (out_load[s]) begin
        group_out_q <= group_q;
        mask_out_q  <= emit_mask;
        last_out_q  <= emit_last;
      end
    end

    assign work_group[37*s +: 37] = group_out_q;
    assign work_mask[8*s +: 8]    = mask_out_q;
    assign work_last[8*s +: 8]    = last_out_q;
  end

  assign work_valid = out_valid_q;

  // ---- Groups in flight -----------------------------------------------------

  // A group counts from its transfer to a slice until its position 3 slot
  // reaches the head.
  for (genvar s = 0; s < 4; s++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding_q[s] <= '0;
      else
        outstanding_q[s] <= outstanding_q[s]
                          + 8'(work_valid[s] & work_ready[s])
                          - 8'(group_returned[s]);
    end
  end

  assign outstanding_zero = (outstanding_q[0] == 8'd0)
                          & (outstanding_q[1] == 8'd0)
                          & (outstanding_q[2] == 8'd0)
                          & (outstanding_q[3] == 8'd0);

  assign idle = !restart_q & (mask_q == 8'd0) & (out_valid_q == 4'd0) & outstanding_zero;

endmodule
