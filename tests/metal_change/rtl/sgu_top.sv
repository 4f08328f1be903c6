// =============================================================================
// sgu_top.sv
// Sparse-index gather unit, top level
// =============================================================================

module sgu_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         rowptr_valid,
  output logic         rowptr_ready,
  input  logic [127:0] rowptr_data,
  input  logic         rowptr_last,

  output logic [7:0]   lane_valid,
  input  logic [7:0]   lane_ready,
  output logic [511:0] lane_data,
  output logic [7:0]   lane_last,

  output logic [3:0]   idx_req_valid,
  input  logic [3:0]   idx_req_ready,
  output logic [191:0] idx_req_addr,
  output logic [7:0]   idx_req_len,
  output logic [19:0]  idx_req_tag,
  input  logic [3:0]   idx_rsp_valid,
  input  logic [19:0]  idx_rsp_tag,
  input  logic [255:0] idx_rsp_data,
  output logic [3:0]   idx_rsp_credit,

  output logic [3:0]   val_req_valid,
  input  logic [3:0]   val_req_ready,
  output logic [191:0] val_req_addr,
  output logic [7:0]   val_req_len,
  output logic [23:0]  val_req_tag,
  input  logic [3:0]   val_rsp_valid,
  input  logic [23:0]  val_rsp_tag,
  input  logic [511:0] val_rsp_data,
  output logic [3:0]   val_rsp_credit,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ---- Resets and crossings -------------------------------------------------

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        core_active_pclk;

  logic        pause_pclk;
  logic        pause;
  logic        request_pclk;
  logic        request;
  logic [2:0]  request_select;
  logic [3:0]  request_clear;
  logic        acknowledge_clk;
  logic        acknowledge;
  logic [31:0] snapshot;

  sgu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_rst_n)
  );

  sgu_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_rst_n)
  );

  // The APB side takes the core reset through a plain synchronizer, so that
  // both its assertion and its release reach the APB state and outputs at
  // pclk edges. Its release comes two pclk edges after rst_n rises, well
  // after the core domain's, which takes two clk edges.
  sgu_sync #(.WIDTH(1)) u_core_reset_pclk_sync (
    .clk      (pclk),
    .data_in  (rst_n),
    .data_out (core_active_pclk)
  );

  sgu_sync #(.WIDTH(1)) u_pause_sync (
    .clk      (clk),
    .data_in  (pause_pclk),
    .data_out (pause)
  );

  sgu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request_pclk),
    .data_out (request)
  );

  sgu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_clk),
    .data_out (acknowledge)
  );

  // ---- APB registers --------------------------------------------------------

  sgu_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_active    (core_active_pclk),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_strb       (apb_strb),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .pause          (pause_pclk),
    .request        (request_pclk),
    .request_select (request_select),
    .request_clear  (request_clear),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot)
  );

  // ---- Descriptor intake ----------------------------------------------------

  logic        desc_ready_q;
  logic        start;
  logic        start_legal;
  logic [15:0] start_row_count;
  logic [11:0] start_first_row;
  logic [47:0] cfg_index_base;
  logic [47:0] cfg_value_base;
  logic        running;
  logic        error_bad_desc;

  logic        walker_idle;
  logic        dealer_idle;
  logic        heads_empty;
  logic        lanes_empty;
  logic        slices_idle;

  sgu_desc_intake u_desc_intake (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready_q),
    .desc_data       (desc_data),
    .pause           (pause),
    .walker_idle     (walker_idle),
    .dealer_idle     (dealer_idle),
    .heads_empty     (heads_empty),
    .lanes_empty     (lanes_empty),
    .slices_idle     (slices_idle),
    .start           (start),
    .start_legal     (start_legal),
    .start_row_count (start_row_count),
    .start_first_row (start_first_row),
    .cfg_index_base  (cfg_index_base),
    .cfg_value_base  (cfg_value_base),
    .running         (running),
    .error_bad_desc  (error_bad_desc)
  );

  // The synchronized core reset falls together with rst_n, so gating the
  // ready and valid outputs with it offers no transfer once a reset begins.
  assign desc_ready = desc_ready_q & core_rst_n;

  // ---- Row-pointer buffer ---------------------------------------------------

  logic        rowptr_ready_q;
  logic        read_request;
  logic        beat_available;
  logic        next_is_upper;
  logic        read_pending;
  logic        read_valid;
  logic        read_upper;
  logic        read_last;
  logic [39:0] read_pointer;

  sgu_rowptr_buffer u_rowptr_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rowptr_valid   (rowptr_valid),
    .rowptr_ready   (rowptr_ready_q),
    .rowptr_data    (rowptr_data),
    .rowptr_last    (rowptr_last),
    .read_request   (read_request),
    .beat_available (beat_available),
    .next_is_upper  (next_is_upper),
    .read_pending   (read_pending),
    .read_valid     (read_valid),
    .read_upper     (read_upper),
    .read_last      (read_last),
    .read_pointer   (read_pointer)
  );

  assign rowptr_ready = rowptr_ready_q & core_rst_n;

  // ---- Row walker -----------------------------------------------------------

  logic        event_valid;
  logic        event_pop;
  logic [39:0] event_element;
  logic        event_first;
  logic        event_empty;
  logic        event_final;
  logic        error_count;
  logic        error_decreasing;
  logic [15:0] error_row;

  sgu_row_walker u_row_walker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (start),
    .start_legal      (start_legal),
    .start_row_count  (start_row_count),
    .start_first_row  (start_first_row),
    .idle             (walker_idle),
    .read_request     (read_request),
    .beat_available   (beat_available),
    .next_is_upper    (next_is_upper),
    .read_pending     (read_pending),
    .read_valid       (read_valid),
    .read_upper       (read_upper),
    .read_last        (read_last),
    .read_pointer     (read_pointer),
    .event_valid      (event_valid),
    .event_pop        (event_pop),
    .event_element    (event_element),
    .event_first      (event_first),
    .event_empty      (event_empty),
    .event_final      (event_final),
    .error_count      (error_count),
    .error_decreasing (error_decreasing),
    .error_row        (error_row)
  );

  // ---- Dealer ---------------------------------------------------------------

  logic        lane_start;
  logic [1:0]  lane_start_slice;
  logic [3:0]   work_valid;
  logic [3:0]   work_ready;
  logic [147:0] work_group;
  logic [31:0]  work_mask;
  logic [31:0]  work_last;
  logic [3:0]  group_returned;

  sgu_dealer u_dealer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .event_valid      (event_valid),
    .event_pop        (event_pop),
    .event_element    (event_element),
    .event_first      (event_first),
    .event_empty      (event_empty),
    .event_final      (event_final),
    .lane_start       (lane_start),
    .lane_start_slice (lane_start_slice),
    .work_valid       (work_valid),
    .work_ready       (work_ready),
    .work_group       (work_group),
    .work_mask        (work_mask),
    .work_last        (work_last),
    .group_returned   (group_returned),
    .idle             (dealer_idle)
  );

  // ---- Slices and their heads -----------------------------------------------

  logic [3:0]   head_valid;
  logic [7:0]   head_pos;
  logic [511:0] head_data;
  logic [7:0]   head_mask;
  logic [7:0]   head_last;
  logic [15:0]  head_credit;
  logic [3:0]   stat_idle;
  logic [3:0]   stat_error;
  logic [3:0]   slice_idx_req_valid;
  logic [3:0]   slice_idx_rsp_credit;
  logic [3:0]   slice_val_req_valid;
  logic [3:0]   slice_val_rsp_credit;

  // Offer, take and data buses of the heads, indexed [slice][lane].
  logic [7:0]   offer_valid [4];
  logic [511:0] offer_data [4];
  logic [7:0]   offer_mask [4];
  logic [7:0]   offer_last [4];
  logic [7:0]   take [4];
  logic [3:0]   head_empty;

  sgu_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cfg_index_base (cfg_index_base),
    .cfg_value_base (cfg_value_base),
    .work_valid     (work_valid[0]),
    .work_ready     (work_ready[0]),
    .work_group     (work_group[36:0]),
    .work_mask      (work_mask[7:0]),
    .work_last      (work_last[7:0]),
    .head_valid     (head_valid[0]),
    .head_pos       (head_pos[1:0]),
    .head_data      (head_data[127:0]),
    .head_mask      (head_mask[1:0]),
    .head_last      (head_last[1:0]),
    .head_credit    (head_credit[3:0]),
    .stat_idle      (stat_idle[0]),
    .stat_error     (stat_error[0]),
    .idx_req_valid  (slice_idx_req_valid[0]),
    .idx_req_ready  (idx_req_ready[0]),
    .idx_req_addr   (idx_req_addr[47:0]),
    .idx_req_len    (idx_req_len[1:0]),
    .idx_req_tag    (idx_req_tag[4:0]),
    .idx_rsp_valid  (idx_rsp_valid[0]),
    .idx_rsp_tag    (idx_rsp_tag[4:0]),
    .idx_rsp_data   (idx_rsp_data[63:0]),
    .idx_rsp_credit (slice_idx_rsp_credit[0]),
    .val_req_valid  (slice_val_req_valid[0]),
    .val_req_ready  (val_req_ready[0]),
    .val_req_addr   (val_req_addr[47:0]),
    .val_req_len    (val_req_len[1:0]),
    .val_req_tag    (val_req_tag[5:0]),
    .val_rsp_valid  (val_rsp_valid[0]),
    .val_rsp_tag    (val_rsp_tag[5:0]),
    .val_rsp_data   (val_rsp_data[127:0]),
    .val_rsp_credit (slice_val_rsp_credit[0])
  );

  sgu_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cfg_index_base (cfg_index_base),
    .cfg_value_base (cfg_value_base),
    .work_valid     (work_valid[1]),
    .work_ready     (work_ready[1]),
    .work_group     (work_group[73:37]),
    .work_mask      (work_mask[15:8]),
    .work_last      (work_last[15:8]),
    .head_valid     (head_valid[1]),
    .head_pos       (head_pos[3:2]),
    .head_data      (head_data[255:128]),
    .head_mask      (head_mask[3:2]),
    .head_last      (head_last[3:2]),
    .head_credit    (head_credit[7:4]),
    .stat_idle      (stat_idle[1]),
    .stat_error     (stat_error[1]),
    .idx_req_valid  (slice_idx_req_valid[1]),
    .idx_req_ready  (idx_req_ready[1]),
    .idx_req_addr   (idx_req_addr[95:48]),
    .idx_req_len    (idx_req_len[3:2]),
    .idx_req_tag    (idx_req_tag[9:5]),
    .idx_rsp_valid  (idx_rsp_valid[1]),
    .idx_rsp_tag    (idx_rsp_tag[9:5]),
    .idx_rsp_data   (idx_rsp_data[127:64]),
    .idx_rsp_credit (slice_idx_rsp_credit[1]),
    .val_req_valid  (slice_val_req_valid[1]),
    .val_req_ready  (val_req_ready[1]),
    .val_req_addr   (val_req_addr[95:48]),
    .val_req_len    (val_req_len[3:2]),
    .val_req_tag    (val_req_tag[11:6]),
    .val_rsp_valid  (val_rsp_valid[1]),
    .val_rsp_tag    (val_rsp_tag[11:6]),
    .val_rsp_data   (val_rsp_data[255:128]),
    .val_rsp_credit (slice_val_rsp_credit[1])
  );

  sgu_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cfg_index_base (cfg_index_base),
    .cfg_value_base (cfg_value_base),
    .work_valid     (work_valid[2]),
    .work_ready     (work_ready[2]),
    .work_group     (work_group[110:74]),
    .work_mask      (work_mask[23:16]),
    .work_last      (work_last[23:16]),
    .head_valid     (head_valid[2]),
    .head_pos       (head_pos[5:4]),
    .head_data      (head_data[383:256]),
    .head_mask      (head_mask[5:4]),
    .head_last      (head_last[5:4]),
    .head_credit    (head_credit[11:8]),
    .stat_idle      (stat_idle[2]),
    .stat_error     (stat_error[2]),
    .idx_req_valid  (slice_idx_req_valid[2]),
    .idx_req_ready  (idx_req_ready[2]),
    .idx_req_addr   (idx_req_addr[143:96]),
    .idx_req_len    (idx_req_len[5:4]),
    .idx_req_tag    (idx_req_tag[14:10]),
    .idx_rsp_valid  (idx_rsp_valid[2]),
    .idx_rsp_tag    (idx_rsp_tag[14:10]),
    .idx_rsp_data   (idx_rsp_data[191:128]),
    .idx_rsp_credit (slice_idx_rsp_credit[2]),
    .val_req_valid  (slice_val_req_valid[2]),
    .val_req_ready  (val_req_ready[2]),
    .val_req_addr   (val_req_addr[143:96]),
    .val_req_len    (val_req_len[5:4]),
    .val_req_tag    (val_req_tag[17:12]),
    .val_rsp_valid  (val_rsp_valid[2]),
    .val_rsp_tag    (val_rsp_tag[17:12]),
    .val_rsp_data   (val_rsp_data[383:256]),
    .val_rsp_credit (slice_val_rsp_credit[2])
  );

  sgu_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cfg_index_base (cfg_index_base),
    .cfg_value_base (cfg_value_base),
    .work_valid     (work_valid[3]),
    .work_ready     (work_ready[3]),
    .work_group     (work_group[147:111]),
    .work_mask      (work_mask[31:24]),
    .work_last      (work_last[31:24]),
    .head_valid     (head_valid[3]),
    .head_pos       (head_pos[7:6]),
    .head_data      (head_data[511:384]),
    .head_mask      (head_mask[7:6]),
    .head_last      (head_last[7:6]),
    .head_credit    (head_credit[15:12]),
    .stat_idle      (stat_idle[3]),
    .stat_error     (stat_error[3]),
    .idx_req_valid  (slice_idx_req_valid[3]),
    .idx_req_ready  (idx_req_ready[3]),
    .idx_req_addr   (idx_req_addr[191:144]),
    .idx_req_len    (idx_req_len[7:6]),
    .idx_req_tag    (idx_req_tag[19:15]),
    .idx_rsp_valid  (idx_rsp_valid[3]),
    .idx_rsp_tag    (idx_rsp_tag[19:15]),
    .idx_rsp_data   (idx_rsp_data[255:192]),
    .idx_rsp_credit (slice_idx_rsp_credit[3]),
    .val_req_valid  (slice_val_req_valid[3]),
    .val_req_ready  (val_req_ready[3]),
    .val_req_addr   (val_req_addr[191:144]),
    .val_req_len    (val_req_len[7:6]),
    .val_req_tag    (val_req_tag[23:18]),
    .val_rsp_valid  (val_rsp_valid[3]),
    .val_rsp_tag    (val_rsp_tag[23:18]),
    .val_rsp_data   (val_rsp_data[511:384]),
    .val_rsp_credit (slice_val_rsp_credit[3])
  );

  // Request valids and credits leave the slices from registers that clear a
  // cycle into the reset, so they are held low here from its first moment.
  assign idx_req_valid  = slice_idx_req_valid  & {4{core_rst_n}};
  assign idx_rsp_credit = slice_idx_rsp_credit & {4{core_rst_n}};
  assign val_req_valid  = slice_val_req_valid  & {4{core_rst_n}};
  assign val_rsp_credit = slice_val_rsp_credit & {4{core_rst_n}};

  for (genvar s = 0; s < 4; s++) begin : g_head
    sgu_slice_head u_head (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .head_valid     (head_valid[s]),
      .head_pos       (head_pos[2*s +: 2]),
      .head_data      (head_data[128*s +: 128]),
      .head_mask      (head_mask[2*s +: 2]),
      .head_last      (head_last[2*s +: 2]),
      .head_credit    (head_credit[4*s +: 4]),
      .offer_valid    (offer_valid[s]),
      .offer_data     (offer_data[s]),
      .offer_mask     (offer_mask[s]),
      .offer_last     (offer_last[s]),
      .take           (take[s]),
      .group_returned (group_returned[s]),
      .empty          (head_empty[s])
    );
  end

  assign heads_empty = &head_empty;
  assign slices_idle = &stat_idle;

  // ---- Crossbar and lanes ---------------------------------------------------

  logic [7:0] lane_valid_q;
  logic [7:0] lane_empty;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [3:0]   lane_offer_valid;
    logic [255:0] lane_offer_data;
    logic [3:0]   lane_offer_mask;
    logic [3:0]   lane_offer_last;
    logic [3:0]   lane_take;

    // Lane i reads half i mod 2 of slot position i / 2 in every slice.
    for (genvar s = 0; s < 4; s++) begin : g_column
      assign lane_offer_valid[s]         = offer_valid[s][i];
      assign lane_offer_data[64*s +: 64] = offer_data[s][64*i +: 64];
      assign lane_offer_mask[s]          = offer_mask[s][i];
      assign lane_offer_last[s]          = offer_last[s][i];
      assign take[s][i]                  = lane_take[s];
    end

    sgu_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .start       (lane_start),
      .start_slice (lane_start_slice),
      .offer_valid (lane_offer_valid),
      .offer_data  (lane_offer_data),
      .offer_mask  (lane_offer_mask),
      .offer_last  (lane_offer_last),
      .take        (lane_take),
      .lane_valid  (lane_valid_q[i]),
      .lane_ready  (lane_ready[i]),
      .lane_data   (lane_data[64*i +: 64]),
      .lane_last   (lane_last[i]),
      .empty       (lane_empty[i])
    );
  end

  assign lane_valid  = lane_valid_q & {8{core_rst_n}};
  assign lanes_empty = &lane_empty;

  // ---- Core registers -------------------------------------------------------

  sgu_core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (request),
    .request_select      (request_select),
    .request_clear       (request_clear),
    .acknowledge         (acknowledge_clk),
    .snapshot            (snapshot),
    .running             (running),
    .slices_idle         (slices_idle),
    .descriptor_accepted (start),
    .lane_transfer       (lane_valid_q & lane_ready),
    .error_bad_desc      (error_bad_desc),
    .error_count         (error_count),
    .error_decreasing    (error_decreasing),
    .error_row           (error_row),
    .slice_error         (stat_error)
  );

  // ---- Scan -----------------------------------------------------------------

  // The top's own chains are stitched in the layout flow.
  assign scan_out[19:16] = 4'd0;

endmodule
