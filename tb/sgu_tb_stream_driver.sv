// =============================================================================
// sgu_tb_stream_driver.sv
// Descriptor and row-pointer channel drivers
// =============================================================================

module sgu_tb_stream_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic         rowptr_valid,
  input  logic         rowptr_ready,
  output logic [127:0] rowptr_data,
  output logic         rowptr_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_model_pkg::*;
  import sgu_tb_pkg::*;

  descriptor_t  descriptor_queue[$];
  rowptr_beat_t beat_queue[$];
  longint       last_accept_cycle;
  bit           flushed;
  bit           beat_taken;

  // ---- Queue access ---------------------------------------------------------
  function automatic void push_descriptor(descriptor_t d);
    descriptor_queue.push_back(d);
  endfunction

  function automatic void push_beats(rowptr_beat_t beats[$]);
    foreach (beats[b])
      beat_queue.push_back(beats[b]);
  endfunction

  // Drops everything not yet taken. Used only while rst_n is low, where a
  // withdrawn offer breaks no handshake rule.
  function automatic void flush();
    descriptor_queue.delete();
    beat_queue.delete();
    flushed = 1;
  endfunction

  function automatic bit empty();
    return descriptor_queue.size() == 0 && beat_queue.size() == 0;
  endfunction

  // A descriptor runs while any lane still owes an element of an accepted
  // descriptor.
  function automatic bit descriptor_running();
    for (int lane = 0; lane < LANES; lane++)
      if (model.expected[lane].size() > 0 && longint'(model.expected[lane][0].serial) < accepted_descriptors)
        return 1;
    return 0;
  endfunction

  // ---- Channel loop ---------------------------------------------------------
  initial begin
    desc_valid        = 1'b0;
    desc_data         = '0;
    rowptr_valid      = 1'b0;
    rowptr_data       = '0;
    rowptr_last       = 1'b0;
    last_accept_cycle = 0;
    flushed           = 0;

    forever begin
      @(posedge clk);

      // sample
      beat_taken = 0;
      if (rst_n) begin
        if ($isunknown(desc_ready) || $isunknown(rowptr_ready))
          fail("desc_ready or rowptr_ready unknown");

        if (desc_ready === 1'b1 && descriptor_running())
          fail("desc_ready high while a descriptor runs");

        if (desc_valid && desc_ready === 1'b1) begin
          void'(descriptor_queue.pop_front());
          accepted_descriptors++;
          last_accept_cycle   = cycle;
          last_progress_cycle = cycle;
        end

        if (rowptr_valid && rowptr_ready === 1'b1) begin
          void'(beat_queue.pop_front());
          beat_taken = 1;
        end
      end

      // drive
      #(clk_quarter_ns);
      desc_valid = descriptor_queue.size() > 0;
      if (desc_valid)
        desc_data = descriptor_queue[0];

      if (flushed || !rowptr_valid || beat_taken) begin
        rowptr_valid = 1'b0;
        if (beat_queue.size() > 0 && !chance(rowptr_gap_percent)) begin
          rowptr_valid = 1'b1;
          rowptr_data  = {beat_queue[0].high, beat_queue[0].low};
          rowptr_last  = beat_queue[0].last;
        end
      end
      flushed = 0;
    end
  end

endmodule
