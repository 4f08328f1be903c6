// =============================================================================
// sgu_status.sv
// Slice idle flag and protocol error pulse
// =============================================================================

module sgu_status #(
  parameter int UNITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [UNITS-1:0] unit_busy,
  input  logic             work_accept,
  input  logic             index_error,
  input  logic             value_error,

  output logic             stat_idle,
  output logic             stat_error
);

  logic idle_q;
  logic error_q;

  // A group taken at this edge clears idle at once, although it is seen by
  // the queue only in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q  <= 1'b1;
      error_q <= 1'b0;
    end else begin
      idle_q  <= (unit_busy == '0) && !work_accept;
      error_q <= index_error || value_error;
    end
  end

  assign stat_idle  = idle_q;
  assign stat_error = error_q;

endmodule
