// =============================================================================
// sgu_tb_watchdog.sv
// Run length and progress limits
// =============================================================================

module sgu_tb_watchdog (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_tb_pkg::*;

  longint limit_cycles;
  longint stall_cycles;

  initial begin
    limit_cycles = 60000;
    stall_cycles = 3000;
    forever begin
      @(posedge clk);
      if (cycle > limit_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", limit_cycles));
        $fatal(1, "BENCH FAIL watchdog");
      end
      if (model != null && model.pending_elements() > 0 && cycle - last_progress_cycle > stall_cycles) begin
        fail($sformatf("watchdog: no lane transfer for %0d cycles with %0d elements owed",
                       stall_cycles, model.pending_elements()));
        $fatal(1, "BENCH FAIL watchdog");
      end
    end
  end

endmodule
