// =============================================================================
// sgu_tb_lane_monitor.sv
// Lane ready, handshake checks and scoreboard
// =============================================================================

module sgu_tb_lane_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   lane_valid,
  output logic [7:0]   lane_ready,
  input  logic [511:0] lane_data,
  input  logic [7:0]   lane_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_model_pkg::*;
  import sgu_tb_pkg::*;

  logic [63:0] held_data  [LANES];
  logic        held_last  [LANES];
  bit          held       [LANES];
  bit          reset_seen;

  // ---- One lane at one edge -------------------------------------------------
  function automatic void check_lane(int lane);
    logic [63:0]   data;
    logic          last;
    bit            valid;
    lane_element_t item;

    data = lane_data[64 * lane +: 64];
    last = lane_last[lane];

    if ($isunknown(lane_valid[lane])) begin
      fail($sformatf("lane %0d: lane_valid unknown", lane));
      return;
    end
    valid = lane_valid[lane];

    // an offer stays until taken, unchanged
    if (held[lane]) begin
      if (!valid)
        fail($sformatf("lane %0d: lane_valid fell before the transfer", lane));
      else if (data !== held_data[lane] || last !== held_last[lane])
        fail($sformatf("lane %0d: payload changed while waiting (%h/%0b to %h/%0b)",
                       lane, held_data[lane], held_last[lane], data, last));
    end

    if (!valid) begin
      held[lane] = 0;
      return;
    end

    // new offer
    if (!held[lane] && slot_timing && model.expected[lane].size() > 0)
      offered_cycle[model.expected[lane][0].element] = cycle;

    if (!lane_ready[lane]) begin
      held[lane]      = 1;
      held_data[lane] = data;
      held_last[lane] = last;
      return;
    end

    // transfer
    held[lane] = 0;
    delivered++;
    last_progress_cycle = cycle;
    if (model.expected[lane].size() == 0) begin
      fail($sformatf("lane %0d: unexpected element %h last %0b", lane, data, last));
      return;
    end
    item = model.expected[lane].pop_front();
    if (data !== item.value || last !== item.last)
      fail($sformatf("lane %0d element %0d: expected %h last %0b, seen %h last %0b",
                     lane, item.element, item.value, item.last, data, last));
  endfunction

  // ---- Lane loop ------------------------------------------------------------
  initial begin
    lane_ready = '0;
    reset_seen = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane]      = 0;
      held_data[lane] = '0;
      held_last[lane] = 1'b0;
    end

    forever begin
      @(posedge clk);

      if (!rst_n) begin
        reset_seen = 1;
        for (int lane = 0; lane < LANES; lane++)
          held[lane] = 0;
      end else if (reset_seen) begin
        for (int lane = 0; lane < LANES; lane++)
          check_lane(lane);
      end

      #(clk_quarter_ns);
      for (int lane = 0; lane < LANES; lane++)
        lane_ready[lane] = chance(lane_ready_percent[lane]);
    end
  end

endmodule
