// =============================================================================
// sgu_scan_top_tb.sv
// Scan shift of the top netlist with its slices
// =============================================================================

module sgu_scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic        clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  initial begin
    clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  // Both clocks shift in phase. The reset pins are held inactive, which
  // scan_mode passes straight to the registers.
  sgu_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .desc_valid     (1'b0),
    .desc_ready     (),
    .desc_data      ('0),
    .rowptr_valid   (1'b0),
    .rowptr_ready   (),
    .rowptr_data    ('0),
    .rowptr_last    (1'b0),
    .lane_valid     (),
    .lane_ready     ('0),
    .lane_data      (),
    .lane_last      (),
    .idx_req_valid  (),
    .idx_req_ready  ('0),
    .idx_req_addr   (),
    .idx_req_len    (),
    .idx_req_tag    (),
    .idx_rsp_valid  ('0),
    .idx_rsp_tag    ('0),
    .idx_rsp_data   ('0),
    .idx_rsp_credit (),
    .val_req_valid  (),
    .val_req_ready  ('0),
    .val_req_addr   (),
    .val_req_len    (),
    .val_req_tag    (),
    .val_rsp_valid  ('0),
    .val_rsp_tag    ('0),
    .val_rsp_data   ('0),
    .val_rsp_credit (),
    .pclk           (clk),
    .presetn        (1'b1),
    .apb_sel        (1'b0),
    .apb_enable     (1'b0),
    .apb_write      (1'b0),
    .apb_addr       ('0),
    .apb_wdata      ('0),
    .apb_strb       ('0),
    .apb_rdata      (),
    .apb_ready      (),
    .apb_slverr     (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sgu_scan_checker #(.CHAINS(20)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
