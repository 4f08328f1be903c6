// =============================================================================
// sgu_drain.sv
// Head slot drain, head credits and head port
// =============================================================================

module sgu_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         group_write,
  input  logic [5:0]   group_write_index,
  input  logic [7:0]   group_write_mask,
  input  logic [7:0]   group_write_last,
  input  logic [6:0]   value_group,
  output logic [6:0]   drain_group,

  output logic [7:0]   head_slot,
  output logic [7:0]   next_slot,
  output logic [7:0]   after_slot,
  input  logic [1:0]   head_set,
  input  logic [1:0]   next_set,
  input  logic [1:0]   after_arrived,

  output logic         release_slot,
  output logic         read_enable,
  input  logic [63:0]  read_low_data,
  input  logic [63:0]  read_high_data,

  output logic         head_valid,
  output logic [1:0]   head_pos,
  output logic [127:0] head_data,
  output logic [1:0]   head_mask,
  output logic [1:0]   head_last,
  input  logic [3:0]   head_credit,

  output logic         busy
);

  localparam int GROUPS = 64;

  logic [7:0]   mask_q [GROUPS];
  logic [7:0]   last_q [GROUPS];
  logic [7:0]   head_slot_q;
  logic [7:0]   next_slot_q;
  logic [7:0]   after_slot_q;
  logic         head_wrap_q;
  logic [6:0]   head_group;
  logic [7:0]   head_group_mask;
  logic [7:0]   head_group_last;
  logic [1:0]   head_expected;
  logic [1:0]   head_row_end;
  logic [1:0]   next_expected;
  logic [1:0]   next_row_end;
  logic [1:0]   head_expected_q;
  logic [1:0]   head_row_end_q;
  logic [1:0]   head_arrived_q;
  logic [1:0]   next_arrived_q;
  logic         head_complete;
  logic [1:0]   credit_q [4];
  logic [3:0]   credit_return_q;
  logic [3:0]   credit_spent;
  logic         credit_available;
  logic         advance;
  logic         stage_valid_q;
  logic [1:0]   stage_pos_q;
  logic [1:0]   stage_mask_q;
  logic [1:0]   stage_last_q;
  logic         head_valid_q;
  logic [1:0]   head_pos_q;
  logic [1:0]   head_mask_q;
  logic [1:0]   head_last_q;
  logic [127:0] head_data_q;
  logic         head_data_clk;

  // ---- Group records --------------------------------------------------------

  for (genvar i = 0; i < GROUPS; i++) begin : g_group
    logic       group_clk;
    logic [7:0] stored_mask_q;
    logic [7:0] stored_last_q;

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_write && (group_write_index == 6'(i))),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      stored_mask_q <= group_write_mask;
      stored_last_q <= group_write_last;
    end

    assign mask_q[i] = stored_mask_q;
    assign last_q[i] = stored_last_q;
  end

  // ---- Head and next slot ---------------------------------------------------

  // Group pointers carry a wrap bit above the six bits of slot number 7:2.
  assign head_group = {head_wrap_q, head_slot_q[7:2]};

  assign head_group_mask = mask_q[head_slot_q[7:2]];
  assign head_group_last = last_q[head_slot_q[7:2]];
  assign head_expected   = head_group_mask[2*head_slot_q[1:0] +: 2];
  assign head_row_end    = head_group_last[2*head_slot_q[1:0] +: 2];

  // The next slot opens a group only at position 0, so only that case reads a
  // second record.
  always_comb begin
    if (next_slot_q[1:0] == 2'd0) begin
      next_expected = mask_q[next_slot_q[7:2]][1:0];
      next_row_end  = last_q[next_slot_q[7:2]][1:0];
    end else begin
      next_expected = head_group_mask[2*next_slot_q[1:0] +: 2];
      next_row_end  = head_group_last[2*next_slot_q[1:0] +: 2];
    end
  end

  assign head_slot   = head_slot_q;
  assign next_slot   = next_slot_q;
  assign after_slot  = after_slot_q;
  assign drain_group = head_group;

  // ---- Credits --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return_q <= '0;
    else
      credit_return_q <= head_credit;
  end

  always_comb begin
    for (int j = 0; j < 4; j++)
      credit_spent[j] = advance && (head_slot_q[1:0] == 2'(j));
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst_n)
        credit_q[j] <= 2'd2;
      else
        credit_q[j] <= credit_q[j] + 2'(credit_return_q[j]) - 2'(credit_spent[j]);
    end
  end

  assign credit_available = credit_q[head_slot_q[1:0]] != 2'd0;

  // ---- Slot read ------------------------------------------------------------

  // The arrival state of the head and next slot is held here, so that the
  // decision to read depends on registers alone. Halves outside the mask
  // count as arrived. The mask and row ends of the head slot are registered
  // a cycle ahead for the same reason.
  assign head_complete = (head_group != value_group) && (head_arrived_q == 2'b11);
  assign advance       = head_complete && credit_available;
  assign release_slot  = advance;
  assign read_enable   = advance && (head_expected_q != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot_q     <= 8'd0;
      next_slot_q     <= 8'd1;
      after_slot_q    <= 8'd2;
      head_wrap_q     <= 1'b0;
      head_arrived_q  <= '0;
      next_arrived_q  <= '0;
      head_expected_q <= '0;
      head_row_end_q  <= '0;
    end else begin
      head_expected_q <= advance ? next_expected : head_expected;
      head_row_end_q  <= advance ? next_row_end : head_row_end;
      if (advance) begin
        head_arrived_q <= next_arrived_q | next_set;
        next_arrived_q <= after_arrived;
        head_slot_q    <= next_slot_q;
        next_slot_q    <= after_slot_q;
        after_slot_q   <= after_slot_q + 8'd1;
        if (head_slot_q == 8'd255)
          head_wrap_q <= !head_wrap_q;
      end else begin
        head_arrived_q <= head_arrived_q | head_set;
        next_arrived_q <= next_arrived_q | next_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_pos_q   <= '0;
      stage_mask_q  <= '0;
      stage_last_q  <= '0;
    end else begin
      stage_valid_q <= advance;
      if (advance) begin
        stage_pos_q  <= head_slot_q[1:0];
        stage_mask_q <= head_expected_q;
        stage_last_q <= head_row_end_q;
      end
    end
  end

  // ---- Head register --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_pos_q   <= '0;
      head_mask_q  <= '0;
      head_last_q  <= '0;
    end else begin
      head_valid_q <= stage_valid_q;
      if (stage_valid_q) begin
        head_pos_q  <= stage_pos_q;
        head_mask_q <= stage_mask_q;
        head_last_q <= stage_last_q;
      end
    end
  end

  sgu_clock_gate u_head_data_gate (
    .clk       (clk),
    .enable    (stage_valid_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_data_clk)
  );

  // Halves outside the mask are sent as zero, because their register file
  // word was not read.
  always_ff @(posedge head_data_clk) begin
    head_data_q[63:0]   <= stage_mask_q[0] ? read_low_data : 64'd0;
    head_data_q[127:64] <= stage_mask_q[1] ? read_high_data : 64'd0;
  end

  assign head_valid = head_valid_q;
  assign head_pos   = head_pos_q;
  assign head_data  = head_data_q;
  assign head_mask  = head_mask_q;
  assign head_last  = head_last_q;

  assign busy = (head_group != value_group) || stage_valid_q || head_valid_q;

endmodule
