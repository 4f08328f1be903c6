// =============================================================================
// sgu_four_state_memory.sv
// Fixed-latency memory far end for the four-state bench
// =============================================================================

module sgu_four_state_memory #(
  parameter int          DATA_BITS  = 64,
  parameter int          TAG_BITS   = 5,
  parameter bit          IS_VALUE   = 0,
  parameter logic [47:0] INDEX_BASE = '0,
  parameter int          LATENCY    = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [47:0]          req_addr,
  input  logic [1:0]           req_len,
  input  logic [TAG_BITS-1:0]  req_tag,
  output logic                 rsp_valid,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [DATA_BITS-1:0] rsp_data,
  input  logic                 rsp_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_BYTES = DATA_BITS / 8;
  localparam int CREDITS    = 4;

  typedef struct {
    logic [47:0]         address;
    logic [TAG_BITS-1:0] tag;
    int                  beats;
    int                  sent;
    longint              due;
  } request_t;

  request_t pending[$];
  int       credits;
  longint   cycle;
  int       errors;

  // ---- Contents -------------------------------------------------------------
  // Column index n sits at element n, so every index equals its element
  // number, and a value is its own address with a marker.
  function automatic logic [63:0] value_at(logic [47:0] address);
    return {16'h5641, address[47:3], 3'b000};
  endfunction

  function automatic logic [31:0] index_at(logic [47:0] address);
    return 32'((address - INDEX_BASE) >> 2);
  endfunction

  function automatic logic [DATA_BITS-1:0] beat_at(logic [47:0] address);
    if (IS_VALUE)
      return DATA_BITS'({value_at(address + 48'd8), value_at(address)});
    return DATA_BITS'({index_at(address + 48'd4), index_at(address)});
  endfunction

  // ---- Port loop ------------------------------------------------------------
  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag   = '0;
    rsp_data  = '0;
    credits   = CREDITS;
    cycle     = 0;
    errors    = 0;

    forever begin
      @(posedge clk);
      cycle++;

      if (!rst_n) begin
        pending.delete();
        credits = CREDITS;
      end else begin
        if (req_valid === 1'b1 && req_ready) begin
          if ($isunknown({req_addr, req_len, req_tag})) begin
            $display("FOUR-STATE FAIL: request payload unknown (%m)");
            errors++;
          end
          pending.push_back('{address: req_addr, tag: req_tag, beats: int'(req_len) + 1,
                              sent: 0, due: cycle + LATENCY});
        end
        if (rsp_credit === 1'b1)
          credits++;
      end

      #0.2;
      req_ready = rst_n;
      rsp_valid = 1'b0;
      if (rst_n && credits > 0 && pending.size() > 0 && pending[0].due <= cycle) begin
        rsp_valid = 1'b1;
        rsp_tag   = pending[0].tag;
        rsp_data  = beat_at(pending[0].address + 48'(BEAT_BYTES * pending[0].sent));
        credits--;
        pending[0].sent++;
        if (pending[0].sent == pending[0].beats)
          void'(pending.pop_front());
      end
    end
  end

endmodule
