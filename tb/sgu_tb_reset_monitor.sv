// =============================================================================
// sgu_tb_reset_monitor.sv
// Quiet ports while either domain is in reset
// =============================================================================

module sgu_tb_reset_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       pclk,
  input logic       presetn,
  input logic       desc_ready,
  input logic       rowptr_ready,
  input logic [7:0] lane_valid,
  input logic [3:0] idx_req_valid,
  input logic [3:0] val_req_valid,
  input logic [3:0] idx_rsp_credit,
  input logic [3:0] val_rsp_credit,
  input logic       apb_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_tb_pkg::*;

  int core_low_edges;
  int apb_low_edges;
  longint core_checks;

  // ---- Core domain ----------------------------------------------------------
  // The reset is asserted asynchronously but acts on registers at the next
  // edge, so checks start at the second edge with rst_n low.
  initial begin
    core_low_edges = 0;
    core_checks    = 0;
    forever begin
      @(posedge clk);
      core_low_edges = rst_n ? 0 : core_low_edges + 1;
      if (rst_n && $isunknown({desc_ready, rowptr_ready, lane_valid, idx_req_valid, val_req_valid,
                                idx_rsp_credit, val_rsp_credit}))
        fail("control output unknown out of core reset");
      if (core_low_edges >= 2) begin
        core_checks++;
        if (desc_ready !== 1'b0 || rowptr_ready !== 1'b0)
          fail($sformatf("core reset: desc_ready %b rowptr_ready %b", desc_ready, rowptr_ready));
        if (lane_valid !== 8'd0)
          fail($sformatf("core reset: lane_valid %b", lane_valid));
        if (idx_req_valid !== 4'd0 || val_req_valid !== 4'd0)
          fail($sformatf("core reset: idx_req_valid %b val_req_valid %b", idx_req_valid, val_req_valid));
        if (idx_rsp_credit !== 4'd0 || val_rsp_credit !== 4'd0)
          fail($sformatf("core reset: idx_rsp_credit %b val_rsp_credit %b", idx_rsp_credit, val_rsp_credit));
      end
    end
  end

  // ---- APB domain -----------------------------------------------------------
  initial begin
    apb_low_edges = 0;
    forever begin
      @(posedge pclk);
      apb_low_edges = presetn ? 0 : apb_low_edges + 1;
      if (presetn && $isunknown(apb_ready))
        fail("apb_ready unknown out of APB reset");
      if (apb_low_edges >= 2 && apb_ready !== 1'b0)
        fail($sformatf("apb reset: apb_ready %b", apb_ready));
    end
  end

endmodule
