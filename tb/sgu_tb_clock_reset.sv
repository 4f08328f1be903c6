// =============================================================================
// sgu_tb_clock_reset.sv
// Core and APB clocks and resets
// =============================================================================

module sgu_tb_clock_reset (
  output logic clk,
  output logic pclk,
  output logic rst_n,
  output logic presetn
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_tb_pkg::*;

  localparam real PCLK_PERIOD_NS  = 10.0;
  localparam real PCLK_START_NS   = 3.3;
  localparam real PCLK_QUARTER_NS = PCLK_PERIOD_NS / 4.0;

  real clk_high_ns;
  real clk_low_ns;

  // ---- Core clock -----------------------------------------------------------
  // The high phase is rounded to whole picoseconds and the low phase takes
  // the rest, so the period is exact at 1 ps resolution.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    clk_quarter_ns = clk_period_ns / 4.0;
    clk_high_ns    = $rtoi(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns     = clk_period_ns - clk_high_ns;
    #(clk_period_ns);
    forever begin
      cycle++;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // ---- APB clock ------------------------------------------------------------
  initial begin
    pclk = 1'b0;
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ---- Resets ---------------------------------------------------------------
  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_quarter_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_quarter_ns);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_assert_at(realtime when);
    if (when > $realtime)
      #(when - $realtime);
    rst_n = 1'b0;
  endtask

  // True where either clock has an edge, so that a reset placed inside a
  // cycle can step 1 ps aside and never share a time step with a clock.
  function automatic bit clock_edge_at(realtime when);
    longint time_ps;
    longint period_ps;
    longint phase_ps;
    time_ps   = longint'(when * 1000.0);
    period_ps = longint'(clk_period_ns * 1000.0);
    phase_ps  = time_ps % period_ps;
    if (time_ps > 0 && (phase_ps == 0 || phase_ps == longint'(clk_high_ns * 1000.0)))
      return 1;
    period_ps = longint'(PCLK_PERIOD_NS * 1000.0);
    phase_ps  = (time_ps - longint'(PCLK_START_NS * 1000.0)) % period_ps;
    return phase_ps == 0 || 2 * phase_ps == period_ps;
  endfunction

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles - 1)
      @(posedge clk);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #(PCLK_QUARTER_NS);
    presetn = 1'b0;
  endtask

  task automatic apb_reset_release();
    @(posedge pclk);
    #(PCLK_QUARTER_NS);
    presetn = 1'b1;
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles)
      @(posedge pclk);
  endtask

endmodule
