// =============================================================================
// sgu_slice.sv
// Gather slice: index fetch to value drain
// =============================================================================

module sgu_slice #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [47:0]  cfg_index_base,
  input  logic [47:0]  cfg_value_base,

  input  logic         work_valid,
  output logic         work_ready,
  input  logic [36:0]  work_group,
  input  logic [7:0]   work_mask,
  input  logic [7:0]   work_last,

  output logic         head_valid,
  output logic [1:0]   head_pos,
  output logic [127:0] head_data,
  output logic [1:0]   head_mask,
  output logic [1:0]   head_last,
  input  logic [3:0]   head_credit,

  output logic         stat_idle,
  output logic         stat_error,

  output logic         idx_req_valid,
  input  logic         idx_req_ready,
  output logic [47:0]  idx_req_addr,
  output logic [1:0]   idx_req_len,
  output logic [4:0]   idx_req_tag,
  input  logic         idx_rsp_valid,
  input  logic [4:0]   idx_rsp_tag,
  input  logic [63:0]  idx_rsp_data,
  output logic         idx_rsp_credit,

  output logic         val_req_valid,
  input  logic         val_req_ready,
  output logic [47:0]  val_req_addr,
  output logic [1:0]   val_req_len,
  output logic [5:0]   val_req_tag,
  input  logic         val_rsp_valid,
  input  logic [5:0]   val_rsp_tag,
  input  logic [127:0] val_rsp_data,
  output logic         val_rsp_credit
);

  // ---- Interconnect ---------------------------------------------------------

  logic         work_accept;
  logic         queue_valid;
  logic         queue_pop;
  logic [47:0]  queue_address;
  logic [7:0]   queue_mask;
  logic [7:0]   queue_last;

  logic         index_allocate;
  logic         index_sent;
  logic [4:0]   index_sent_tag;
  logic [5:0]   index_allocate_pointer;
  logic [5:0]   index_free_pointer;
  logic [4:0]   query_slot;
  logic [3:0]   query_arrived;
  logic [7:0]   query_mask;
  logic [7:0]   query_last;
  logic         index_read_enable;
  logic [4:0]   index_read_slot;
  logic [1:0]   index_read_word;
  logic [63:0]  index_read_data;
  logic         index_error;

  logic [6:0]   value_group;
  logic [6:0]   drain_group;
  logic         group_write;
  logic [5:0]   group_write_index;
  logic [7:0]   group_write_mask;
  logic [7:0]   group_write_last;

  logic         word_valid;
  logic [31:0]  word_index0;
  logic [31:0]  word_index1;
  logic         word_valid0;
  logic         word_valid1;
  logic         word_pair;
  logic         word_continues;
  logic [7:0]   word_slot;
  logic         word_pop;

  logic         free_tag_valid;
  logic [5:0]   free_tag;
  logic         issue;
  logic [7:0]   issue_low_slot;
  logic [7:0]   issue_high_slot;
  logic         issue_swap;
  logic [1:0]   issue_beats;
  logic         issue_first_odd;
  logic         issue_last_even;
  logic         value_sent;
  logic [5:0]   value_sent_tag;

  logic [5:0]   lookup_tag;
  logic         lookup_valid;
  logic [7:0]   lookup_low_slot;
  logic [7:0]   lookup_high_slot;
  logic         lookup_swap;
  logic         lookup_first_beat;
  logic         lookup_last_beat;
  logic         lookup_first_odd;
  logic         lookup_last_even;
  logic         retire;
  logic         value_error;

  logic         low_write;
  logic [7:0]   low_slot;
  logic [63:0]  low_data;
  logic         high_write;
  logic [7:0]   high_slot;
  logic [63:0]  high_data;

  logic [7:0]   head_slot;
  logic [7:0]   next_slot;
  logic [7:0]   after_slot;
  logic [1:0]   head_set;
  logic [1:0]   next_set;
  logic [1:0]   after_arrived;
  logic         release_slot;
  logic         value_read_enable;
  logic [63:0]  read_low_data;
  logic [63:0]  read_high_data;

  logic [7:0]   unit_busy;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ---- Work queue -----------------------------------------------------------

  sgu_work_queue u_work_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_index_base (cfg_index_base),
    .work_valid     (work_valid),
    .work_ready     (work_ready),
    .work_group     (work_group),
    .work_mask      (work_mask),
    .work_last      (work_last),
    .queue_valid    (queue_valid),
    .queue_pop      (queue_pop),
    .queue_address  (queue_address),
    .queue_mask     (queue_mask),
    .queue_last     (queue_last),
    .work_accept    (work_accept),
    .busy           (unit_busy[0])
  );

  // ---- Index fetch ----------------------------------------------------------

  sgu_index_request u_index_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .queue_valid      (queue_valid),
    .queue_pop        (queue_pop),
    .queue_address    (queue_address),
    .free_pointer     (index_free_pointer),
    .allocate_pointer (index_allocate_pointer),
    .allocate         (index_allocate),
    .sent             (index_sent),
    .sent_tag         (index_sent_tag),
    .idx_req_valid    (idx_req_valid),
    .idx_req_ready    (idx_req_ready),
    .idx_req_addr     (idx_req_addr),
    .idx_req_len      (idx_req_len),
    .idx_req_tag      (idx_req_tag),
    .busy             (unit_busy[1])
  );

  sgu_index_buffer u_index_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .idx_rsp_valid  (idx_rsp_valid),
    .idx_rsp_tag    (idx_rsp_tag),
    .idx_rsp_data   (idx_rsp_data),
    .idx_rsp_credit (idx_rsp_credit),
    .allocate       (index_allocate),
    .allocate_slot  (index_allocate_pointer[4:0]),
    .allocate_mask  (queue_mask),
    .allocate_last  (queue_last),
    .sent           (index_sent),
    .sent_tag       (index_sent_tag),
    .query_slot     (query_slot),
    .query_arrived  (query_arrived),
    .query_mask     (query_mask),
    .query_last     (query_last),
    .read_enable    (index_read_enable),
    .read_slot      (index_read_slot),
    .read_word      (index_read_word),
    .read_data      (index_read_data),
    .protocol_error (index_error),
    .busy           (unit_busy[2])
  );

  // ---- Expansion ------------------------------------------------------------

  sgu_expansion u_expansion (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .allocate_pointer  (index_allocate_pointer),
    .free_pointer      (index_free_pointer),
    .query_slot        (query_slot),
    .query_arrived     (query_arrived),
    .query_mask        (query_mask),
    .query_last        (query_last),
    .read_enable       (index_read_enable),
    .read_slot         (index_read_slot),
    .read_word         (index_read_word),
    .read_data         (index_read_data),
    .drain_group       (drain_group),
    .value_group       (value_group),
    .group_write       (group_write),
    .group_write_index (group_write_index),
    .group_write_mask  (group_write_mask),
    .group_write_last  (group_write_last),
    .word_valid        (word_valid),
    .word_index0       (word_index0),
    .word_index1       (word_index1),
    .word_valid0       (word_valid0),
    .word_valid1       (word_valid1),
    .word_pair         (word_pair),
    .word_continues    (word_continues),
    .word_slot         (word_slot),
    .word_pop          (word_pop),
    .busy              (unit_busy[3])
  );

  // ---- Run merge and issue --------------------------------------------------

  sgu_run_merge u_run_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_value_base  (cfg_value_base),
    .word_valid      (word_valid),
    .word_index0     (word_index0),
    .word_index1     (word_index1),
    .word_valid0     (word_valid0),
    .word_valid1     (word_valid1),
    .word_pair       (word_pair),
    .word_continues  (word_continues),
    .word_slot       (word_slot),
    .word_pop        (word_pop),
    .free_tag_valid  (free_tag_valid),
    .free_tag        (free_tag),
    .issue           (issue),
    .issue_low_slot  (issue_low_slot),
    .issue_high_slot (issue_high_slot),
    .issue_swap      (issue_swap),
    .issue_beats     (issue_beats),
    .issue_first_odd (issue_first_odd),
    .issue_last_even (issue_last_even),
    .sent            (value_sent),
    .sent_tag        (value_sent_tag),
    .val_req_valid   (val_req_valid),
    .val_req_ready   (val_req_ready),
    .val_req_addr    (val_req_addr),
    .val_req_len     (val_req_len),
    .val_req_tag     (val_req_tag),
    .busy            (unit_busy[4])
  );

  // ---- Tracker --------------------------------------------------------------

  sgu_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .free_tag_valid     (free_tag_valid),
    .free_tag           (free_tag),
    .allocate           (issue),
    .allocate_low_slot  (issue_low_slot),
    .allocate_high_slot (issue_high_slot),
    .allocate_swap      (issue_swap),
    .allocate_beats     (issue_beats),
    .allocate_first_odd (issue_first_odd),
    .allocate_last_even (issue_last_even),
    .sent               (value_sent),
    .sent_tag           (value_sent_tag),
    .lookup_tag         (lookup_tag),
    .lookup_valid       (lookup_valid),
    .lookup_low_slot    (lookup_low_slot),
    .lookup_high_slot   (lookup_high_slot),
    .lookup_swap        (lookup_swap),
    .lookup_first_beat  (lookup_first_beat),
    .lookup_last_beat   (lookup_last_beat),
    .lookup_first_odd   (lookup_first_odd),
    .lookup_last_even   (lookup_last_even),
    .retire             (retire),
    .busy               (unit_busy[5])
  );

  // ---- Value return ---------------------------------------------------------

  sgu_value_return u_value_return (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .val_rsp_valid     (val_rsp_valid),
    .val_rsp_tag       (val_rsp_tag),
    .val_rsp_data      (val_rsp_data),
    .val_rsp_credit    (val_rsp_credit),
    .lookup_tag        (lookup_tag),
    .lookup_valid      (lookup_valid),
    .lookup_low_slot   (lookup_low_slot),
    .lookup_high_slot  (lookup_high_slot),
    .lookup_swap       (lookup_swap),
    .lookup_first_beat (lookup_first_beat),
    .lookup_last_beat  (lookup_last_beat),
    .lookup_first_odd  (lookup_first_odd),
    .lookup_last_even  (lookup_last_even),
    .retire            (retire),
    .low_write         (low_write),
    .low_slot          (low_slot),
    .low_data          (low_data),
    .high_write        (high_write),
    .high_slot         (high_slot),
    .high_data         (high_data),
    .protocol_error    (value_error),
    .busy              (unit_busy[6])
  );

  // ---- Value buffer ---------------------------------------------------------

  sgu_value_buffer u_value_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .low_write         (low_write),
    .low_slot          (low_slot),
    .low_data          (low_data),
    .high_write        (high_write),
    .high_slot         (high_slot),
    .high_data         (high_data),
    .group_write       (group_write),
    .group_write_index (group_write_index),
    .group_write_mask  (group_write_mask),
    .head_slot         (head_slot),
    .next_slot         (next_slot),
    .after_slot        (after_slot),
    .head_set          (head_set),
    .next_set          (next_set),
    .after_arrived     (after_arrived),
    .release_slot      (release_slot),
    .read_enable       (value_read_enable),
    .read_low_data     (read_low_data),
    .read_high_data    (read_high_data)
  );

  // ---- Drain ----------------------------------------------------------------

  sgu_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .group_write       (group_write),
    .group_write_index (group_write_index),
    .group_write_mask  (group_write_mask),
    .group_write_last  (group_write_last),
    .value_group       (value_group),
    .drain_group       (drain_group),
    .head_slot         (head_slot),
    .next_slot         (next_slot),
    .after_slot        (after_slot),
    .head_set          (head_set),
    .next_set          (next_set),
    .after_arrived     (after_arrived),
    .release_slot      (release_slot),
    .read_enable       (value_read_enable),
    .read_low_data     (read_low_data),
    .read_high_data    (read_high_data),
    .head_valid        (head_valid),
    .head_pos          (head_pos),
    .head_data         (head_data),
    .head_mask         (head_mask),
    .head_last         (head_last),
    .head_credit       (head_credit),
    .busy              (unit_busy[7])
  );

  // ---- Status ---------------------------------------------------------------

  sgu_status #(
    .UNITS (8)
  ) u_status (
    .clk         (clk),
    .rst_n       (rst_n),
    .unit_busy   (unit_busy),
    .work_accept (work_accept),
    .index_error (index_error),
    .value_error (value_error),
    .stat_idle   (stat_idle),
    .stat_error  (stat_error)
  );

endmodule
