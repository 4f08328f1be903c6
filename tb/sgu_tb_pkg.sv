// =============================================================================
// sgu_tb_pkg.sv
// Shared state and settings of the testbench
// =============================================================================

package sgu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_model_pkg::*;

  // ---- Run state ------------------------------------------------------------
  sgu_model    model;
  longint      cycle;
  real         clk_period_ns;
  real         clk_quarter_ns;
  int unsigned error_count;
  int unsigned seed;

  // ---- Counts seen at the ports since the last core reset -------------------
  longint delivered;
  longint accepted_descriptors;
  longint last_progress_cycle;

  // ---- Far-end settings and state ------------------------------------------
  // Ports 0 to 3 are the index ports of slices 0 to 3, ports 4 to 7 the value ports.
  bit far_end_busy                 [2 * SLICES];
  int far_end_requests             [2 * SLICES];
  int far_end_most_requests        [2 * SLICES];
  int far_end_last_tag             [2 * SLICES];
  int far_end_withheld             [2 * SLICES];
  int far_end_taken_while_withheld [2 * SLICES];

  typedef struct {
    int latency_min;
    int latency_max;
    int late_percent;
    int late_latency;
    bit reorder;
    bit interleave;
    int ready_percent;
    int reset_delay;
    int withhold_quiet;
  } far_end_config_t;

  far_end_config_t index_config;
  far_end_config_t value_config;

  // When set, request ready rises only while a request is offered, which a
  // far end may do.
  bit ready_waits_for_valid;

  // A value request that carries one of these words is withheld, once for
  // each word, until nothing else is left to return and no request has come
  // for withhold_quiet cycles. The other tags keep returning meanwhile.
  bit withhold_words [logic [47:0]];

  // A beat at one of these addresses leaves its far end the given number of
  // cycles after the beat before it, once for each address.
  int delay_beats [logic [47:0]];

  // ---- Value request log ----------------------------------------------------
  typedef struct {
    int          slice;
    logic [47:0] address;
    int          beats;
  } value_request_t;

  bit             log_value_requests;
  value_request_t value_request_log [$];

  // ---- Lane and stream settings ---------------------------------------------
  int lane_ready_percent [8];
  int rowptr_gap_percent;

  // ---- Slot timing ----------------------------------------------------------
  bit     slot_timing;
  longint beat_arrival  [longint];
  longint offered_cycle [longint];
  int     unattributed_requests;

  // ---- Reporting ------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // ---- Random numbers -------------------------------------------------------
  // An own generator keeps the cases identical in every simulator.
  logic [63:0] random_state;

  function automatic void seed_random(int unsigned value);
    random_state = mix64({32'h5347_5442, value});
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_below(100)) < percent;
  endfunction

  // ---- Defaults -------------------------------------------------------------
  function automatic void set_defaults();
    far_end_config_t standard;
    standard = '{latency_min: 40, latency_max: 40, late_percent: 0, late_latency: 0,
                 reorder: 0, interleave: 0, ready_percent: 100, reset_delay: 0,
                 withhold_quiet: 16};
    index_config          = standard;
    value_config          = standard;
    lane_ready_percent    = '{default: 100};
    rowptr_gap_percent    = 0;
    ready_waits_for_valid = 0;
    slot_timing           = 0;
    unattributed_requests = 0;
    delivered             = 0;
    accepted_descriptors  = 0;
    last_progress_cycle   = 0;
    error_count           = 0;
    cycle                 = 0;
    withhold_words.delete();
    delay_beats.delete();
    log_value_requests    = 0;
    value_request_log.delete();
  endfunction

endpackage
