// =============================================================================
// sgu_core_regs.sv
// Core-clock status, error and counter registers
// =============================================================================

module sgu_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [2:0]  request_select,
  input  logic [3:0]  request_clear,
  output logic        acknowledge,
  output logic [31:0] snapshot,

  input  logic        running,
  input  logic        slices_idle,
  input  logic        descriptor_accepted,
  input  logic [7:0]  lane_transfer,
  input  logic        error_bad_desc,
  input  logic        error_count,
  input  logic        error_decreasing,
  input  logic [15:0] error_row,
  input  logic [3:0]  slice_error
);

  localparam logic [2:0] SELECT_STATUS      = 3'd0;
  localparam logic [2:0] SELECT_ERROR       = 3'd1;
  localparam logic [2:0] SELECT_ELEMENTS    = 3'd2;
  localparam logic [2:0] SELECT_DESCRIPTORS = 3'd3;
  localparam logic [2:0] SELECT_ERROR_ROW   = 3'd4;

  logic        acknowledge_q;
  logic [31:0] snapshot_q;
  logic        capture;
  logic [31:0] read_value;

  logic [3:0]  error_q;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;
  logic [15:0] error_row_q;
  logic [15:0] elements_low_q;
  logic [15:0] elements_high_q;
  logic        elements_carry_q;
  logic [16:0] elements_low_sum;
  logic [15:0] descriptors_low_q;
  logic [15:0] descriptors_high_q;
  logic        descriptors_carry_q;
  logic [16:0] descriptors_low_sum;
  logic [31:0] elements;
  logic [31:0] descriptors;
  logic [7:0]  transfer_q;
  logic        accepted_q;
  logic [3:0]  transfer_count;

  // ---- Snapshot handshake ---------------------------------------------------

  // Four-phase: the snapshot and any clear happen once per request, as
  // acknowledge rises. A counter carry still on its way into the upper half
  // delays the snapshot by one cycle.
  assign capture = request & !acknowledge_q & !elements_carry_q & !descriptors_carry_q;

  assign read_value = ({32{request_select == SELECT_STATUS}}      & {30'd0, slices_idle, running})
                    | ({32{request_select == SELECT_ERROR}}       & {28'd0, error_q})
                    | ({32{request_select == SELECT_ELEMENTS}}    & elements)
                    | ({32{request_select == SELECT_DESCRIPTORS}} & descriptors)
                    | ({32{request_select == SELECT_ERROR_ROW}}   & {16'd0, error_row_q});

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge_q <= 1'b0;
    else
      acknowledge_q <= request & (acknowledge_q | capture);
  end

  // The APB side sees a core reset two pclk edges late and may still take an
  // acknowledged snapshot then, so the snapshot holds through the reset.
  always_ff @(posedge clk) begin
    if (rst_n && capture)
      snapshot_q <= read_value;
  end

  assign acknowledge = acknowledge_q;
  assign snapshot    = snapshot_q;

  // ---- Error register -------------------------------------------------------

  assign error_set   = {slice_error != 4'd0, error_decreasing, error_count, error_bad_desc};
  assign error_clear = (capture && (request_select == SELECT_ERROR)) ? request_clear : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q       <= '0;
      error_row_q   <= '0;
    end else begin
      error_q       <= (error_q & ~error_clear) | error_set;
      if (error_decreasing & !error_q[2])
        error_row_q <= error_row;
    end
  end

  // ---- Counters -------------------------------------------------------------

  // lane_ready and desc_valid arrive late in the cycle, so transfers are
  // counted one cycle after they happen.
  always_comb begin
    transfer_count = '0;
    for (int i = 0; i < 8; i++)
      transfer_count = transfer_count + 4'(transfer_q[i]);
  end

  // Each counter is split in halves with a registered carry.
  assign elements_low_sum    = {1'b0, elements_low_q} + 17'(transfer_count);
  assign descriptors_low_sum = {1'b0, descriptors_low_q} + 17'(accepted_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q          <= '0;
      accepted_q          <= 1'b0;
      elements_low_q      <= '0;
      elements_high_q     <= '0;
      elements_carry_q    <= 1'b0;
      descriptors_low_q   <= '0;
      descriptors_high_q  <= '0;
      descriptors_carry_q <= 1'b0;
    end else begin
      transfer_q          <= lane_transfer;
      accepted_q          <= descriptor_accepted;
      elements_low_q      <= elements_low_sum[15:0];
      elements_carry_q    <= elements_low_sum[16];
      elements_high_q     <= elements_high_q + 16'(elements_carry_q);
      descriptors_low_q   <= descriptors_low_sum[15:0];
      descriptors_carry_q <= descriptors_low_sum[16];
      descriptors_high_q  <= descriptors_high_q + 16'(descriptors_carry_q);
    end
  end

  assign elements    = {elements_high_q, elements_low_q};
  assign descriptors = {descriptors_high_q, descriptors_low_q};

endmodule
