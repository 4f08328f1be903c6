// =============================================================================
// sgu_tb_apb_master.sv
// APB master with register checks
// =============================================================================

module sgu_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  output logic [3:0]  apb_strb,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_model_pkg::*;
  import sgu_tb_pkg::*;

  localparam real QUARTER_NS   = 2.5;
  localparam int  LIMIT_CYCLES = 64;

  bit      busy;
  bit      access_phase;
  bit      abandoned;
  realtime completion_time;
  realtime access_start_time;
  realtime drive_time;
  event    access_started;

  initial begin
    apb_sel      = 1'b0;
    apb_enable   = 1'b0;
    apb_write    = 1'b0;
    apb_addr     = '0;
    apb_wdata    = '0;
    apb_strb     = '0;
    busy              = 0;
    access_phase      = 0;
    abandoned         = 0;
    completion_time   = -1.0;
    access_start_time = -1.0;
    drive_time        = 0.0;
  end

  // ---- One transfer ---------------------------------------------------------
  // Starts with the setup phase in the next pclk cycle, or at once when
  // called as the previous transfer completes, and returns the data, the
  // error flag and the number of wait states.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobes, output logic [31:0] read_data,
                          output bit error, output int waits);
    read_data = '0;
    error     = 0;
    waits     = 0;
    busy      = 1;
    abandoned = 0;

    if ($realtime != completion_time) begin
      @(posedge pclk);
      #(QUARTER_NS);
    end
    drive_time = $realtime;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = write ? data : 32'd0;
    apb_strb   = write ? strobes : 4'd0;

    @(posedge pclk);
    access_start_time = $realtime;
    -> access_started;
    #(QUARTER_NS);
    drive_time   = $realtime;
    apb_enable   = 1'b1;
    access_phase = 1;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        abandoned = 1;
        error     = 1;
        break;
      end
      if ($isunknown(apb_ready)) begin
        fail($sformatf("apb: ready unknown at %h", address));
        break;
      end
      if (apb_ready) begin
        read_data = apb_rdata;
        error     = apb_slverr;
        if (!write && !error && $isunknown(read_data))
          fail($sformatf("apb: read data unknown at %h", address));
        break;
      end
      waits++;
      if (waits > LIMIT_CYCLES) begin
        fail($sformatf("apb: no completion at %h after %0d cycles", address, waits));
        break;
      end
    end

    #(QUARTER_NS);
    drive_time      = $realtime;
    apb_sel         = 1'b0;
    apb_enable      = 1'b0;
    access_phase    = 0;
    busy            = 0;
    completion_time = $realtime;
  endtask

  // ---- Output timing --------------------------------------------------------
  // The master samples at rising pclk edges, so the slave may move its
  // outputs only in the time step of such an edge or of the master's own
  // drive. The run is zero-delay, so any other time step is a change between
  // edges.
  realtime     rise_time;
  logic        seen_ready;
  logic        seen_slverr;
  logic [31:0] seen_rdata;

  initial
    rise_time = -1.0;

  always @(posedge pclk)
    rise_time = $realtime;

  always @(apb_ready or apb_slverr or apb_rdata) begin
    if (presetn === 1'b1 && $realtime != rise_time && $realtime != drive_time) begin
      string moved;
      moved = "";
      if (apb_ready !== seen_ready)
        moved = {moved, $sformatf(" apb_ready %b->%b", seen_ready, apb_ready)};
      if (apb_slverr !== seen_slverr)
        moved = {moved, $sformatf(" apb_slverr %b->%b", seen_slverr, apb_slverr)};
      if (apb_rdata !== seen_rdata)
        moved = {moved, $sformatf(" apb_rdata %h->%h", seen_rdata, apb_rdata)};
      fail($sformatf("apb:%s at %0.3f ns, %0.3f ns after the last rising pclk edge, between edges",
                     moved, $realtime, $realtime - rise_time));
    end
    seen_ready  = apb_ready;
    seen_slverr = apb_slverr;
    seen_rdata  = apb_rdata;
  end

  // ---- Checked accesses -----------------------------------------------------
  // A register of the pclk domain completes in its first access cycle, one of
  // the clk domain within 12 pclk cycles.
  function automatic int wait_limit(logic [11:0] address);
    if (address >= ADDR_STATUS && address <= ADDR_ERROR_ROW && address[1:0] == 2'b00)
      return 12;
    return 0;
  endfunction

  task automatic check_read(logic [11:0] address, logic [31:0] expected, string what,
                            bit expect_error = 0, int limit = -1);
    logic [31:0] data;
    bit          error;
    int          waits;

    transfer(0, address, 32'd0, 4'd0, data, error, waits);
    if (limit < 0)
      limit = expect_error ? 0 : wait_limit(address);
    if (error !== expect_error)
      fail($sformatf("apb read %s (%h): slverr %0b, expected %0b", what, address, error, expect_error));
    if (data !== (expect_error ? 32'd0 : expected))
      fail($sformatf("apb read %s (%h): %h, expected %h", what, address, data,
                     expect_error ? 32'd0 : expected));
    if (waits > limit)
      fail($sformatf("apb read %s (%h): %0d wait states, at most %0d", what, address, waits, limit));
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                             string what, bit expect_error = 0, int limit = -1);
    logic [31:0] unused;
    bit          error;
    int          waits;

    transfer(1, address, data, strobes, unused, error, waits);
    if (limit < 0)
      limit = expect_error ? 0 : wait_limit(address);
    if (error !== expect_error)
      fail($sformatf("apb write %s (%h): slverr %0b, expected %0b", what, address, error, expect_error));
    if (waits > limit)
      fail($sformatf("apb write %s (%h): %0d wait states, at most %0d", what, address, waits, limit));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    transfer(0, address, 32'd0, 4'd0, data, error, waits);
  endtask

endmodule
