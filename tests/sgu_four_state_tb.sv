// =============================================================================
// sgu_four_state_tb.sv
// Control outputs known after reset, from an unknown start
// =============================================================================

module sgu_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         PCLK_PERIOD_NS = 10.0;
  localparam logic [47:0] INDEX_BASE     = 48'h0000_1000_0000;
  localparam logic [47:0] VALUE_BASE     = 48'h0040_0000_0000;
  localparam int          LATENCY        = 12;
  localparam int          RESET_CYCLES   = 110;
  localparam int          LIMIT_CYCLES   = 6000;
  localparam int          REPORT_LIMIT   = 20;

  // Rows of the first burst: one empty row, a partial first and last group
  localparam int     ROWS                = 6;
  localparam longint POINTERS [ROWS + 1] = '{3, 20, 20, 47, 64, 90, 131};

  // ---- Ports ----------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         rowptr_valid;
  logic         rowptr_ready;
  logic [127:0] rowptr_data;
  logic         rowptr_last;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_ready;
  logic [511:0] lane_data;
  logic [7:0]   lane_last;
  logic [3:0]   idx_req_valid;
  logic [3:0]   idx_req_ready;
  logic [191:0] idx_req_addr;
  logic [7:0]   idx_req_len;
  logic [19:0]  idx_req_tag;
  logic [3:0]   idx_rsp_valid;
  logic [19:0]  idx_rsp_tag;
  logic [255:0] idx_rsp_data;
  logic [3:0]   idx_rsp_credit;
  logic [3:0]   val_req_valid;
  logic [3:0]   val_req_ready;
  logic [191:0] val_req_addr;
  logic [7:0]   val_req_len;
  logic [23:0]  val_req_tag;
  logic [3:0]   val_rsp_valid;
  logic [23:0]  val_rsp_tag;
  logic [511:0] val_rsp_data;
  logic [3:0]   val_rsp_credit;
  logic         pclk;
  logic         presetn;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  sgu_top dut (.*);

  // ---- Far ends -------------------------------------------------------------
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    sgu_four_state_memory #(
      .DATA_BITS  (64),
      .TAG_BITS   (5),
      .IS_VALUE   (0),
      .INDEX_BASE (INDEX_BASE),
      .LATENCY    (LATENCY)
    ) u_index_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (idx_req_valid[slice]),
      .req_ready  (idx_req_ready[slice]),
      .req_addr   (idx_req_addr[48 * slice +: 48]),
      .req_len    (idx_req_len[2 * slice +: 2]),
      .req_tag    (idx_req_tag[5 * slice +: 5]),
      .rsp_valid  (idx_rsp_valid[slice]),
      .rsp_tag    (idx_rsp_tag[5 * slice +: 5]),
      .rsp_data   (idx_rsp_data[64 * slice +: 64]),
      .rsp_credit (idx_rsp_credit[slice])
    );

    sgu_four_state_memory #(
      .DATA_BITS  (128),
      .TAG_BITS   (6),
      .IS_VALUE   (1),
      .INDEX_BASE (INDEX_BASE),
      .LATENCY    (LATENCY)
    ) u_value_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (val_req_valid[slice]),
      .req_ready  (val_req_ready[slice]),
      .req_addr   (val_req_addr[48 * slice +: 48]),
      .req_len    (val_req_len[2 * slice +: 2]),
      .req_tag    (val_req_tag[6 * slice +: 6]),
      .rsp_valid  (val_rsp_valid[slice]),
      .rsp_tag    (val_rsp_tag[6 * slice +: 6]),
      .rsp_data   (val_rsp_data[128 * slice +: 128]),
      .rsp_credit (val_rsp_credit[slice])
    );
  end

  // ---- Clocks ---------------------------------------------------------------
  real    clk_period_ns;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    clk   = 1'b0;
    cycle = 0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = !clk;
      if (clk)
        cycle++;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = !pclk;
    end
  end

  // ---- Unknown checks -------------------------------------------------------
  // Registers take their reset at a clock edge, so each domain is checked from
  // its third edge inside reset, in the middle of every cycle.
  int     errors;
  longint core_checks;
  longint apb_checks;
  int     core_reset_edges;
  int     apb_reset_edges;
  bit     core_armed;
  bit     apb_armed;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FOUR-STATE FAIL at cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
  endfunction

  task automatic check_known(string name, logic [31:0] value, int width);
    for (int b = 0; b < width; b++)
      if ($isunknown(value[b]))
        fail($sformatf("%s[%0d] is %b", name, b, value[b]));
  endtask

  initial begin
    core_reset_edges = 0;
    core_armed       = 0;
    core_checks      = 0;
    forever begin
      @(posedge clk);
      core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
      if (core_reset_edges >= 3)
        core_armed = 1;
      @(negedge clk);
      if (core_armed) begin
        core_checks++;
        check_known("desc_ready",     32'(desc_ready),       1);
        check_known("rowptr_ready",   32'(rowptr_ready),     1);
        check_known("lane_valid",     32'(lane_valid),       8);
        check_known("lane_last",      32'(lane_last),        8);
        check_known("idx_req_valid",  32'(idx_req_valid),    4);
        check_known("val_req_valid",  32'(val_req_valid),    4);
        check_known("idx_rsp_credit", 32'(idx_rsp_credit),   4);
        check_known("val_rsp_credit", 32'(val_rsp_credit),   4);
        check_known("work_ready",     32'({dut.u_slice3.work_ready, dut.u_slice2.work_ready, dut.u_slice1.work_ready, dut.u_slice0.work_ready}),   4);
        check_known("head_valid",     32'({dut.u_slice3.head_valid, dut.u_slice2.head_valid, dut.u_slice1.head_valid, dut.u_slice0.head_valid}),   4);
        check_known("stat_idle",      32'({dut.u_slice3.stat_idle, dut.u_slice2.stat_idle, dut.u_slice1.stat_idle, dut.u_slice0.stat_idle}),    4);
        check_known("stat_error",     32'({dut.u_slice3.stat_error, dut.u_slice2.stat_error, dut.u_slice1.stat_error, dut.u_slice0.stat_error}),   4);
      end
    end
  end

  initial begin
    apb_reset_edges = 0;
    apb_armed       = 0;
    apb_checks      = 0;
    forever begin
      @(posedge pclk);
      apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
      if (apb_reset_edges >= 3)
        apb_armed = 1;
      @(negedge pclk);
      if (apb_armed) begin
        apb_checks++;
        check_known("apb_ready",  32'(apb_ready),  1);
        check_known("apb_slverr", 32'(apb_slverr), 1);
      end
    end
  end

  // ---- Lanes ----------------------------------------------------------------
  // The first burst is checked element by element. Each lane takes its
  // elements in order, so the next one on lane l is known.
  longint delivered;
  longint next_element [8];
  bit     checking;

  initial begin
    lane_ready = '0;
    delivered  = 0;
    checking   = 1;
    for (int lane = 0; lane < 8; lane++)
      next_element[lane] = POINTERS[0] + longint'((lane - POINTERS[0] % 8 + 8) % 8);
    forever begin
      @(posedge clk);
      if (rst_n) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (lane_valid[lane] === 1'b1 && lane_ready[lane]) begin
            logic [63:0] expected;
            delivered++;
            expected = {16'h5641, VALUE_BASE[47:3] + 45'(next_element[lane]), 3'b000};
            if (checking && lane_data[64 * lane +: 64] !== expected)
              fail($sformatf("lane %0d element %0d: %h, expected %h",
                             lane, next_element[lane], lane_data[64 * lane +: 64], expected));
            next_element[lane] += 8;
          end
        end
      end
      #0.2;
      lane_ready = {8{rst_n}};
    end
  end

  // ---- Descriptor and row pointers ------------------------------------------
  task automatic send_descriptor(int rows);
    desc_data  = {16'(rows), 12'd0, 4'd8, VALUE_BASE, INDEX_BASE};
    desc_valid = 1'b1;
    do
      @(posedge clk);
    while (desc_ready !== 1'b1);
    #0.2;
    desc_valid = 1'b0;
  endtask

  task automatic send_pointers(longint pointers[$]);
    for (int p = 0; p < pointers.size(); p += 2) begin
      rowptr_data  = {64'((p + 1 < pointers.size()) ? pointers[p + 1] : 0), 64'(pointers[p])};
      rowptr_last  = p + 2 >= pointers.size();
      rowptr_valid = 1'b1;
      do
        @(posedge clk);
      while (rowptr_ready !== 1'b1);
      #0.2;
      rowptr_valid = 1'b0;
      rowptr_last  = 1'b0;
    end
  endtask

  // ---- APB ------------------------------------------------------------------
  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_sel   = 1'b1;
    apb_write = 1'b0;
    apb_addr  = address;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    do
      @(posedge pclk);
    while (apb_ready !== 1'b1);
    data = apb_rdata;
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // ---- Run ------------------------------------------------------------------
  initial begin
    longint      pointers[$];
    longint      expected_elements;
    logic [31:0] data;

    errors       = 0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    desc_valid   = 1'b0;
    desc_data    = '0;
    rowptr_valid = 1'b0;
    rowptr_data  = '0;
    rowptr_last  = 1'b0;
    apb_sel      = 1'b0;
    apb_enable   = 1'b0;
    apb_write    = 1'b0;
    apb_addr     = '0;
    apb_wdata    = '0;
    apb_strb     = '0;

    // resets from the start, released in their own domains
    repeat (12)
      @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk);

    apb_read(12'h000, data);
    if (data !== 32'h5347_0100)
      fail($sformatf("ID read %h", data));

    // first burst, checked to the last element
    expected_elements = POINTERS[ROWS] - POINTERS[0];
    foreach (POINTERS[p])
      pointers.push_back(POINTERS[p]);
    fork
      send_descriptor(ROWS);
      send_pointers(pointers);
    join
    while (delivered < expected_elements && cycle < LIMIT_CYCLES)
      @(posedge clk);
    repeat (30)
      @(posedge clk);
    if (delivered != expected_elements)
      fail($sformatf("%0d elements delivered, %0d expected", delivered, expected_elements));
    apb_read(12'h018, data);
    if (data !== 32'(expected_elements))
      fail($sformatf("ELEMENTS read %h, expected %0d", data, expected_elements));

    // second burst, cut by a core reset in mid-traffic
    checking = 0;
    pointers = '{0, 200, 400};
    fork
      send_descriptor(2);
      send_pointers(pointers);
    join
    while (delivered < expected_elements + 40 && cycle < LIMIT_CYCLES)
      @(posedge clk);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
    apb_read(12'h010, data);
    if (data !== 32'h2)
      fail($sformatf("STATUS read %h after core reset, expected idle", data));
    repeat (40)
      @(posedge clk);

    if (errors > 0) begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $fatal(1, "FOUR-STATE FAIL");
    end
    $display("FOUR-STATE PASS: %0d elements, %0d clk and %0d pclk cycles checked",
             delivered, core_checks, apb_checks);
    $finish;
  end

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    wait (cycle >= LIMIT_CYCLES);
    $display("FOUR-STATE FAIL: run longer than %0d cycles", LIMIT_CYCLES);
    $fatal(1, "FOUR-STATE FAIL");
  end

endmodule
