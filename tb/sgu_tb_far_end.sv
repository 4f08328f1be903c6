// =============================================================================
// sgu_tb_far_end.sv
// Memory far end of one slice port
// =============================================================================

module sgu_tb_far_end #(
  parameter int DATA_BITS = 128,
  parameter int TAG_BITS  = 6,
  parameter bit IS_VALUE  = 1,
  parameter int SLICE     = 0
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

  import sgu_model_pkg::*;
  import sgu_tb_pkg::*;

  localparam int    TAGS        = 1 << TAG_BITS;
  localparam int    BEAT_SIZE   = DATA_BITS / 8;
  localparam string PORT        = IS_VALUE ? "val" : "idx";
  localparam int    PORT_NUMBER = IS_VALUE ? SLICES + SLICE : SLICE;

  typedef struct {
    logic [47:0]         address;
    logic [TAG_BITS-1:0] tag;
    int                  beats;
    int                  sent;
    longint              due;
    bit                  withheld;
  } request_t;

  request_t            pending[$];
  bit                  outstanding [TAGS];
  int                  credits;
  int                  reset_hold;
  bit                  in_reset;
  int                  current;
  bit                  beat_last;
  logic [TAG_BITS-1:0] beat_tag;
  bit                  offer_held;
  logic [47:0]         held_address;
  logic [1:0]          held_length;
  logic [TAG_BITS-1:0] held_tag;
  longint              requests_taken;
  longint              beats_sent;
  longint              last_request_cycle;

  far_end_config_t settings;

  // ---- Status ---------------------------------------------------------------
  function automatic bit idle();
    return pending.size() == 0 && credits == RETURN_CREDITS;
  endfunction

  // ---- Request checks -------------------------------------------------------
  function automatic void take_request();
    request_t request;
    int       latency;

    if ($isunknown({req_addr, req_len, req_tag})) begin
      fail($sformatf("%s%0d: request payload unknown", PORT, SLICE));
      return;
    end

    if (IS_VALUE) begin
      if (req_addr[3:0] != 4'd0)
        fail($sformatf("val%0d: address %h not 16-byte aligned", SLICE, req_addr));
      if (int'(req_addr[5:4]) + int'(req_len) > 3)
        fail($sformatf("val%0d: request %h len %0d crosses a 64-byte line", SLICE, req_addr, req_len));
      if (int'(req_tag) >= TRACKER_ENTRIES)
        fail($sformatf("val%0d: tag %0d beyond %0d entries", SLICE, req_tag, TRACKER_ENTRIES));
      for (int beat = 0; beat <= int'(req_len); beat++)
        if (!model.value_beats.exists(44'((req_addr + 48'(16 * beat)) >> 4)))
          fail($sformatf("val%0d: request %h len %0d, beat %0d holds no element of a descriptor",
                         SLICE, req_addr, req_len, beat));
    end else begin
      if (req_addr[4:0] != 5'd0 || req_len != 2'd3)
        fail($sformatf("idx%0d: request %h len %0d is not one group", SLICE, req_addr, req_len));
    end

    if (outstanding[req_tag])
      fail($sformatf("%s%0d: tag %0d reused before its last beat was taken", PORT, SLICE, req_tag));
    outstanding[req_tag] = 1;

    latency = random_range(settings.latency_min, settings.latency_max);
    if (chance(settings.late_percent))
      latency = settings.late_latency;

    request.address  = req_addr;
    request.tag      = req_tag;
    request.beats    = int'(req_len) + 1;
    request.sent     = 0;
    request.due      = cycle + longint'(latency);
    request.withheld = 0;

    // withheld return
    if (IS_VALUE)
      for (int word = 0; word < 2 * request.beats; word++)
        if (withhold_words.exists(req_addr + 48'(8 * word))) begin
          withhold_words.delete(req_addr + 48'(8 * word));
          request.withheld = 1;
        end
    if (request.withheld)
      far_end_withheld[PORT_NUMBER]++;
    else if (withholding())
      far_end_taken_while_withheld[PORT_NUMBER]++;

    if (IS_VALUE && log_value_requests)
      value_request_log.push_back('{slice: SLICE, address: req_addr, beats: request.beats});

    pending.push_back(request);
    requests_taken++;
    last_request_cycle = cycle;
    far_end_last_tag[PORT_NUMBER] = int'(req_tag);
    if (pending.size() > far_end_most_requests[PORT_NUMBER])
      far_end_most_requests[PORT_NUMBER] = pending.size();
  endfunction

  // ---- Withheld return ------------------------------------------------------
  function automatic bit withholding();
    foreach (pending[p])
      if (pending[p].withheld)
        return 1;
    return 0;
  endfunction

  // The slice can go no further without a withheld tag once every other
  // request has returned and no new one has come for withhold_quiet cycles.
  function automatic void release_withheld();
    foreach (pending[p])
      if (!pending[p].withheld)
        return;
    if (cycle - last_request_cycle < longint'(settings.withhold_quiet))
      return;
    foreach (pending[p]) begin
      pending[p].withheld = 0;
      pending[p].due      = cycle;
    end
  endfunction

  // ---- Beat choice ----------------------------------------------------------
  // Returns the pending entry whose next beat goes out now, or -1.
  function automatic int choose_beat();
    int ready[$];

    if (pending.size() == 0)
      return -1;
    if (current >= 0 && !settings.interleave)
      return (pending[current].due <= cycle) ? current : -1;
    if (!settings.reorder) begin
      foreach (pending[p])
        if (!pending[p].withheld)
          return (pending[p].due <= cycle) ? p : -1;
      return -1;
    end

    foreach (pending[p])
      if (pending[p].due <= cycle && !pending[p].withheld)
        ready.push_back(p);
    if (ready.size() == 0)
      return -1;
    return ready[random_below(ready.size())];
  endfunction

  // ---- Port loop ------------------------------------------------------------
  initial begin
    req_ready      = 1'b0;
    rsp_valid      = 1'b0;
    rsp_tag        = '0;
    rsp_data       = '0;
    credits        = RETURN_CREDITS;
    reset_hold     = 0;
    in_reset       = 1;
    current        = -1;
    beat_last      = 0;
    beat_tag       = '0;
    offer_held     = 0;
    held_address   = '0;
    held_length    = '0;
    held_tag       = '0;
    requests_taken = 0;
    beats_sent     = 0;
    last_request_cycle = 0;
    far_end_most_requests[PORT_NUMBER]        = 0;
    far_end_last_tag[PORT_NUMBER]             = 0;
    far_end_withheld[PORT_NUMBER]             = 0;
    far_end_taken_while_withheld[PORT_NUMBER] = 0;
    for (int tag = 0; tag < TAGS; tag++)
      outstanding[tag] = 0;

    forever begin
      @(posedge clk);
      settings = IS_VALUE ? value_config : index_config;

      // reset, shared with the unit and optionally held longer here
      if (!rst_n) begin
        pending.delete();
        for (int tag = 0; tag < TAGS; tag++)
          outstanding[tag] = 0;
        credits    = RETURN_CREDITS;
        current    = -1;
        offer_held = 0;
        reset_hold = settings.reset_delay;
        in_reset   = 1;
      end else if (reset_hold > 0) begin
        reset_hold--;
      end else begin
        in_reset = 0;
      end

      if (!in_reset) begin
        if ($isunknown(req_valid) || $isunknown(rsp_credit))
          fail($sformatf("%s%0d: request valid or credit unknown", PORT, SLICE));

        // an offered request stays, unchanged, until taken
        if (offer_held && (req_valid !== 1'b1 || req_addr !== held_address
                           || req_len !== held_length || req_tag !== held_tag))
          fail($sformatf("%s%0d: request withdrawn or changed before it was taken", PORT, SLICE));
        offer_held = 0;

        if (req_valid === 1'b1) begin
          if (req_ready) begin
            take_request();
          end else begin
            offer_held   = 1;
            held_address = req_addr;
            held_length  = req_len;
            held_tag     = req_tag;
          end
        end

        // the beat on the port in the cycle just ended is taken at this edge
        if (rsp_valid && beat_last)
          outstanding[beat_tag] = 0;

        if (rsp_credit === 1'b1) begin
          credits++;
          if (credits > RETURN_CREDITS)
            fail($sformatf("%s%0d: credit returned for a beat never sent", PORT, SLICE));
        end
      end

      // drive
      #(clk_quarter_ns);
      rsp_valid = 1'b0;
      req_ready = !in_reset && (!ready_waits_for_valid || req_valid === 1'b1)
                  && chance(settings.ready_percent);

      if (!in_reset && withholding())
        release_withheld();

      if (!in_reset && credits > 0) begin
        int chosen;
        chosen = choose_beat();
        if (chosen >= 0) begin
          logic [47:0] address;
          address   = pending[chosen].address + 48'(BEAT_SIZE * pending[chosen].sent);
          rsp_valid = 1'b1;
          rsp_tag   = pending[chosen].tag;
          if (IS_VALUE)
            rsp_data = DATA_BITS'(model.value_beat(address));
          else
            rsp_data = DATA_BITS'(model.index_beat(address));
          beat_tag  = pending[chosen].tag;
          pending[chosen].sent++;
          beat_last = pending[chosen].sent == pending[chosen].beats;
          if (!beat_last && delay_beats.exists(address + 48'(BEAT_SIZE))) begin
            pending[chosen].due = cycle + longint'(delay_beats[address + 48'(BEAT_SIZE)]);
            delay_beats.delete(address + 48'(BEAT_SIZE));
          end
          credits--;
          beats_sent++;
          current = chosen;
          if (beat_last) begin
            pending.delete(chosen);
            current = -1;
          end
        end
      end

      far_end_busy[PORT_NUMBER]     = !idle() || rsp_valid;
      far_end_requests[PORT_NUMBER] = pending.size();
    end
  end

  // ---- Stray beat -----------------------------------------------------------
  // Sends one beat whose tag is not outstanding, for the protocol error case.
  task automatic send_stray_beat(logic [TAG_BITS-1:0] tag);
    while (in_reset || credits == 0 || pending.size() > 0)
      @(posedge clk);
    if (outstanding[tag])
      fail($sformatf("%s%0d: stray tag %0d is outstanding", PORT, SLICE, tag));
    pending.push_back('{address: 48'h0000_0BAD_0000, tag: tag, beats: 1, sent: 0, due: cycle,
                        withheld: 0});
    outstanding[tag] = 1;
  endtask

endmodule
