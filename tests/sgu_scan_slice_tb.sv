// =============================================================================
// sgu_scan_slice_tb.sv
// Scan shift of the slice netlist
// =============================================================================

module sgu_scan_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  initial begin
    clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  // Functional inputs rest at 0 with the reset released, so only the shift
  // path moves the registers.
  sgu_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_index_base ('0),
    .cfg_value_base ('0),
    .work_valid     (1'b0),
    .work_ready     (),
    .work_group     ('0),
    .work_mask      ('0),
    .work_last      ('0),
    .head_valid     (),
    .head_pos       (),
    .head_data      (),
    .head_mask      (),
    .head_last      (),
    .head_credit    ('0),
    .stat_idle      (),
    .stat_error     (),
    .idx_req_valid  (),
    .idx_req_ready  (1'b0),
    .idx_req_addr   (),
    .idx_req_len    (),
    .idx_req_tag    (),
    .idx_rsp_valid  (1'b0),
    .idx_rsp_tag    ('0),
    .idx_rsp_data   ('0),
    .idx_rsp_credit (),
    .val_req_valid  (),
    .val_req_ready  (1'b0),
    .val_req_addr   (),
    .val_req_len    (),
    .val_req_tag    (),
    .val_rsp_valid  (1'b0),
    .val_rsp_tag    ('0),
    .val_rsp_data   ('0),
    .val_rsp_credit ()
  );

  sgu_scan_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
