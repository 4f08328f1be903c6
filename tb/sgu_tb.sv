// =============================================================================
// sgu_tb.sv
// Self-checking testbench of sgu_top
// =============================================================================

module sgu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_model_pkg::*;
  import sgu_tb_pkg::*;

  // ---- Hold limits ----------------------------------------------------------
  // A run is held to this share of the rate that the model states for its
  // workload, measured between 5% and 95% of its elements.
  localparam real HOLD_FRACTION = 0.95;

  localparam logic [47:0] INDEX_REGION = 48'h0000_1000_0000;
  localparam logic [47:0] VALUE_REGION = 48'h0040_0000_0000;

  // ---- Ports ----------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         rowptr_valid;
  logic         rowptr_ready;
  logic [127:0] rowptr_data;
  logic         rowptr_last;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_ready;
  logic [511:0] lane_data;
  logic [7:0]   lane_last;
  logic [3:0]   idx_req_valid;
  logic [3:0]   idx_req_ready;
  logic [191:0] idx_req_addr;
  logic [7:0]   idx_req_len;
  logic [19:0]  idx_req_tag;
  logic [3:0]   idx_rsp_valid;
  logic [19:0]  idx_rsp_tag;
  logic [255:0] idx_rsp_data;
  logic [3:0]   idx_rsp_credit;
  logic [3:0]   val_req_valid;
  logic [3:0]   val_req_ready;
  logic [191:0] val_req_addr;
  logic [7:0]   val_req_len;
  logic [23:0]  val_req_tag;
  logic [3:0]   val_rsp_valid;
  logic [23:0]  val_rsp_tag;
  logic [511:0] val_rsp_data;
  logic [3:0]   val_rsp_credit;
  logic         pclk;
  logic         presetn;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  // ---- Design ---------------------------------------------------------------
  sgu_top dut (.*);

  // ---- Bench components -----------------------------------------------------
  sgu_tb_clock_reset u_clock (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn)
  );

  sgu_tb_stream_driver u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .rowptr_valid (rowptr_valid),
    .rowptr_ready (rowptr_ready),
    .rowptr_data  (rowptr_data),
    .rowptr_last  (rowptr_last)
  );

  sgu_tb_lane_monitor u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data),
    .lane_last  (lane_last)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    sgu_tb_far_end #(
      .DATA_BITS (64),
      .TAG_BITS  (5),
      .IS_VALUE  (0),
      .SLICE     (slice)
    ) u_index_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (idx_req_valid[slice]),
      .req_ready  (idx_req_ready[slice]),
      .req_addr   (idx_req_addr[48 * slice +: 48]),
      .req_len    (idx_req_len[2 * slice +: 2]),
      .req_tag    (idx_req_tag[5 * slice +: 5]),
      .rsp_valid  (idx_rsp_valid[slice]),
      .rsp_tag    (idx_rsp_tag[5 * slice +: 5]),
      .rsp_data   (idx_rsp_data[64 * slice +: 64]),
      .rsp_credit (idx_rsp_credit[slice])
    );

    sgu_tb_far_end #(
      .DATA_BITS (128),
      .TAG_BITS  (6),
      .IS_VALUE  (1),
      .SLICE     (slice)
    ) u_value_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (val_req_valid[slice]),
      .req_ready  (val_req_ready[slice]),
      .req_addr   (val_req_addr[48 * slice +: 48]),
      .req_len    (val_req_len[2 * slice +: 2]),
      .req_tag    (val_req_tag[6 * slice +: 6]),
      .rsp_valid  (val_rsp_valid[slice]),
      .rsp_tag    (val_rsp_tag[6 * slice +: 6]),
      .rsp_data   (val_rsp_data[128 * slice +: 128]),
      .rsp_credit (val_rsp_credit[slice])
    );
  end

  sgu_tb_slot_timer u_slot_timer (
    .clk           (clk),
    .rst_n         (rst_n),
    .val_req_valid (val_req_valid),
    .val_req_ready (val_req_ready),
    .val_req_addr  (val_req_addr),
    .val_req_len   (val_req_len),
    .val_req_tag   (val_req_tag),
    .val_rsp_valid (val_rsp_valid),
    .val_rsp_tag   (val_rsp_tag)
  );

  sgu_tb_apb_master u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  sgu_tb_reset_monitor u_reset_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .desc_ready     (desc_ready),
    .rowptr_ready   (rowptr_ready),
    .lane_valid     (lane_valid),
    .idx_req_valid  (idx_req_valid),
    .val_req_valid  (val_req_valid),
    .idx_rsp_credit (idx_rsp_credit),
    .val_rsp_credit (val_rsp_credit),
    .apb_ready      (apb_ready)
  );

  sgu_tb_watchdog u_watchdog (
    .clk (clk)
  );

  // ---- Case building --------------------------------------------------------
  int descriptor_number;

  function automatic descriptor_t make_descriptor(int rows, logic [11:0] first_row = 12'd0);
    descriptor_t d;
    d.index_base = INDEX_REGION + 48'(descriptor_number) * 48'h0010_0000;
    d.value_base = VALUE_REGION + 48'(descriptor_number % 16) * 48'h1C0;
    d.elem_size  = 4'd8;
    d.first_row  = first_row;
    d.row_count  = 16'(rows);
    descriptor_number++;
    return d;
  endfunction

  // Pointers of rows of random length from first until total elements.
  function automatic void random_rows(longint first, longint total, int shortest, int longest,
                                      ref longint pointers[$]);
    pointers.delete();
    pointers.push_back(first);
    while (pointers[pointers.size() - 1] - first < total)
      pointers.push_back(pointers[pointers.size() - 1] + longint'(random_range(shortest, longest)));
  endfunction

  function automatic void fill_sequential(descriptor_t d, longint first, longint last, longint offset);
    for (longint n = first; n < last; n++)
      model.set_index(d, n, 32'(n + offset));
  endfunction

  // Indices in random lines, none in the line of the element before it in
  // element order or in its slice's order.
  function automatic void fill_scattered(descriptor_t d, longint first, longint last);
    logic [31:0] line [longint];
    for (longint n = first; n < last; n++) begin
      logic [31:0] candidate;
      do
        candidate = 32'(random_below(1 << 20));
      while ((line.exists(n - 1) && line[n - 1] == candidate)
             || (line.exists(n - 25) && line[n - 25] == candidate));
      line[n] = candidate;
      model.set_index(d, n, {candidate[28:0], 3'(random_below(8))});
    end
  endfunction

  // Runs of one to six rising indices from random starts of either parity.
  function automatic void fill_mixed(descriptor_t d, longint first, longint last);
    longint n;
    n = first;
    while (n < last) begin
      int          length;
      logic [31:0] start;
      length = random_range(1, 6);
      start  = 32'(random_below(1 << 23));
      for (int k = 0; k < length && n < last; k++) begin
        model.set_index(d, n, start + 32'(k));
        n++;
      end
    end
  endfunction

  // Every run start, line offset and run length inside one group, with
  // scattered neighbours.
  function automatic longint fill_alignment_cases(descriptor_t d, longint first);
    longint n;
    n = first;
    for (int position = 0; position < 8; position++)
      for (int offset = 0; offset < 8; offset++)
        for (int length = 1; position + length <= 8 && offset + length <= 8; length++) begin
          logic [31:0] line;
          line = 32'(random_below(1 << 20)) << 3;
          for (int k = 0; k < 8; k++) begin
            if (k >= position && k < position + length)
              model.set_index(d, n + longint'(k), line + 32'(offset + k - position));
            else
              model.set_index(d, n + longint'(k), (32'(random_below(1 << 20)) << 3) + 32'(random_below(8)));
          end
          n += 8;
        end
    return n;
  endfunction

  // ---- Running descriptors --------------------------------------------------
  task automatic enqueue_beats(descriptor_t d, rowptr_beat_t beats[$], output workload_t load);
    load = model.run_descriptor(d, beats);
    u_stream.push_beats(beats);
    u_stream.push_descriptor(d);
    last_progress_cycle = cycle;
  endtask

  task automatic enqueue(descriptor_t d, longint pointers[$], output workload_t load);
    rowptr_beat_t beats[$];
    pack_pointers(pointers, beats);
    enqueue_beats(d, beats, load);
  endtask

  function automatic bit far_ends_idle();
    for (int port = 0; port < 2 * SLICES; port++)
      if (far_end_busy[port])
        return 0;
    return 1;
  endfunction

  function automatic int value_requests_outstanding();
    int total = 0;
    for (int slice = 0; slice < SLICES; slice++)
      total += far_end_requests[SLICES + slice];
    return total;
  endfunction

  task automatic wait_idle();
    do
      @(posedge clk);
    while (model.pending_elements() > 0 || !u_stream.empty() || !far_ends_idle());
    u_clock.wait_clk(30);
  endtask

  task automatic wait_delivered(longint count);
    while (delivered < count)
      @(posedge clk);
  endtask

  // Runs one descriptor, measures its rate between 5% and 95% of its
  // elements, and holds it to the stated rate when asked.
  task automatic run_phase(string name, descriptor_t d, longint pointers[$], bit hold,
                           output real rate, output longint window);
    workload_t load;
    longint    base;
    longint    start_cycle;
    longint    start_count;

    base = delivered;
    enqueue(d, pointers, load);

    wait_delivered(base + load.elements / 20);
    start_cycle = cycle;
    start_count = delivered;
    wait_delivered(base + load.elements - load.elements / 20);
    window = cycle - start_cycle;
    rate   = (window > 0) ? real'(delivered - start_count) / real'(window) : 0.0;

    if (hold)
      $display("RATE %s: %0d elements, %0.3f a cycle over %0d cycles, stated %0.3f",
               name, load.elements, rate, window, load.stated_rate);
    if (hold && rate < HOLD_FRACTION * load.stated_rate)
      fail($sformatf("%s: %0.3f elements a cycle, below %0.2f of the stated %0.3f",
                     name, rate, HOLD_FRACTION, load.stated_rate));
    wait_idle();
  endtask

  task automatic run_checked(string name, descriptor_t d, longint pointers[$]);
    real    rate;
    longint window;
    run_phase(name, d, pointers, 0, rate, window);
  endtask

  // ---- Request checks -------------------------------------------------------
  // Fails unless exactly one logged value request holds any of the values of
  // indices first to last, and that request spans exactly their beats.
  function automatic void check_one_request(string name, descriptor_t d, logic [31:0] first,
                                            logic [31:0] last);
    logic [47:0] start;
    logic [47:0] stop;
    int          count;
    int          found;

    start = value_address(d, first);
    stop  = value_address(d, last) + 48'd8;
    count = 0;
    found = -1;
    foreach (value_request_log[r]) begin
      logic [47:0] low;
      logic [47:0] high;
      low  = value_request_log[r].address;
      high = low + 48'(16 * value_request_log[r].beats);
      if (low < stop && high > start) begin
        count++;
        if (found < 0)
          found = r;
      end
    end

    if (count != 1)
      fail($sformatf("%s: %0d value requests hold indices %0d to %0d, one expected",
                     name, count, first, last));
    else if (value_request_log[found].address != {start[47:4], 4'd0}
             || value_request_log[found].beats != int'(last[31:1] - first[31:1]) + 1)
      fail($sformatf("%s: request at beat %0d of length %0d, beat %0d of length %0d expected",
                     name, value_request_log[found].address[5:4], value_request_log[found].beats - 1,
                     first[2:1], int'(last[31:1] - first[31:1])));
  endfunction

  // ---- Register access ------------------------------------------------------
  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] mask;
    mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    return (old & ~mask) | (data & mask);
  endfunction

  task automatic check_errors(string what);
    u_apb.check_read(ADDR_ERROR, {28'd0, model.error_bits}, {what, " ERROR"});
    u_apb.check_read(ADDR_ERROR_ROW, {20'd0, model.error_row}, {what, " ERROR_ROW"});
  endtask

  task automatic clear_errors();
    u_apb.check_write(ADDR_ERROR, 32'hF, 4'hF, "ERROR clear");
    model.clear_errors(4'hF);
  endtask

  task automatic check_counters(string what);
    u_apb.check_read(ADDR_ELEMENTS, 32'(delivered), {what, " ELEMENTS"});
    u_apb.check_read(ADDR_DESCRIPTORS, 32'(accepted_descriptors), {what, " DESCRIPTORS"});
    if (delivered != model.elements_expected)
      fail($sformatf("%s: %0d elements delivered, model expects %0d", what, delivered, model.elements_expected));
  endtask

  // ---- Resets ---------------------------------------------------------------
  task automatic start();
    u_clock.wait_pclk(10);
    fork
      u_clock.core_reset_release();
      u_clock.apb_reset_release();
    join
    u_clock.wait_clk(20);
  endtask

  // Forgets everything in flight, as the unit does.
  function automatic void core_reset_bench();
    u_stream.flush();
    model.core_reset();
    delivered            = 0;
    accepted_descriptors = 0;
  endfunction

  // ---- Test: workload -------------------------------------------------------
  task automatic test_workload();
    descriptor_t d;
    longint      pointers[$];
    real         rate;
    longint      window;
    int          slots;
    int          worst;

    index_config.latency_min = 60;
    index_config.latency_max = 60;
    value_config.latency_min = 60;
    value_config.latency_max = 60;
    start();

    random_rows(0, 24000, 16, 48, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);

    model.record_slice_order = 1;
    slot_timing              = 1;
    u_slot_timer.value_base  = d.value_base;
    run_phase("workload", d, pointers, 1, rate, window);

    if (window < 2000)
      fail($sformatf("workload: steady window of %0d cycles, at least 2000 needed", window));
    $display("FIGURE elements_per_cycle %0.3f", rate);

    worst = u_slot_timer.worst_interval(slots);
    if (unattributed_requests > 0 || slots == 0)
      note($sformatf("slot timing: %0d requests not matched to elements, %0d slots timed",
                     unattributed_requests, slots));
    $display("FIGURE slot_read_cycles %0d", worst);
    note($sformatf("slot timing over %0d slots", slots));

    check_counters("workload");
  endtask

  // ---- Test: scattered ------------------------------------------------------
  task automatic test_scattered();
    descriptor_t d;
    longint      pointers[$];
    longint      last;
    real         rate;
    longint      window;

    index_config.latency_min = 24;
    index_config.latency_max = 24;
    value_config.latency_min = 24;
    value_config.latency_max = 24;
    start();

    // scattered indices at the stated rate
    random_rows(3, 4800, 8, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_scattered(d, pointers[0], pointers[pointers.size() - 1]);
    run_phase("scattered", d, pointers, 1, rate, window);

    // element 8 alone with index 4 and with index 5
    for (int index = 4; index <= 5; index++) begin
      d = make_descriptor(1);
      model.set_index(d, 8, 32'(index));
      run_checked($sformatf("element 8 index %0d", index), d, '{8, 9});
    end

    // runs 10 to 12 and 11 to 13
    for (int index = 10; index <= 11; index++) begin
      d = make_descriptor(1);
      for (int k = 0; k < 3; k++)
        model.set_index(d, longint'(8 + k), 32'(index + k));
      run_checked($sformatf("run from index %0d", index), d, '{8, 11});
    end

    // odd first element in each slice
    for (int slice = 0; slice < SLICES; slice++) begin
      longint first;
      first = longint'(10 * slice + 1);
      d = make_descriptor(2);
      fill_sequential(d, first, first + 14, 3);
      run_checked($sformatf("first element %0d", first), d, '{first, first + 5, first + 14});
    end

    // every run position, line offset and length in a group
    d = make_descriptor(0);
    last = fill_alignment_cases(d, 8);
    random_rows(8, last - 8, 1, 24, pointers);
    pointers[pointers.size() - 1] = last;
    d.row_count = 16'(pointers.size() - 1);
    run_checked("alignment cases", d, pointers);

    // Elements 1 and 2 share beat 3 of their line but lie in two index
    // words, and the second word comes 20 cycles after the first. The open
    // burst must wait for it, so one request carries both.
    log_value_requests = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      longint first;
      first = longint'(8 * slice + 1);
      d = make_descriptor(1);
      model.set_index(d, first, 32'd6);
      model.set_index(d, first + 1, 32'd7);
      delay_beats[d.index_base + 48'(4 * (first + 1))] = 20;
      value_request_log.delete();
      run_checked($sformatf("run across words in slice %0d", slice), d, '{first, first + 2});
      check_one_request($sformatf("run across words in slice %0d", slice), d, 32'd6, 32'd7);
    end
    if (delay_beats.size() != 0)
      fail($sformatf("run across words: %0d index beats never delayed", delay_beats.size()));

    // descriptors that end on a run with room left in its line
    d = make_descriptor(1);
    model.set_index(d, 1, 32'd6);
    value_request_log.delete();
    run_checked("lone element 1 at index 6", d, '{1, 2});
    check_one_request("lone element 1 at index 6", d, 32'd6, 32'd6);

    for (int last = 1; last < 7; last++)
      for (int length = 1; length <= 4 && length <= last + 1; length++) begin
        string       name;
        logic [31:0] start;
        name  = $sformatf("run of %0d ending at element %0d", length, last);
        start = 32'h0100_0000 + (32'(random_below(1 << 16)) << 3) + 32'(7 - length);
        d = make_descriptor(1);
        fill_scattered(d, 0, longint'(last + 1 - length));
        for (int k = 0; k < length; k++)
          model.set_index(d, longint'(last + 1 - length + k), start + 32'(k));
        value_request_log.delete();
        run_checked(name, d, '{0, longint'(last + 1)});
        check_one_request(name, d, start, start + 32'(length - 1));
      end
    log_value_requests = 0;

    // Scattered indices with a value latency far above T must fill every
    // tracker entry of every slice before the first value returns.
    value_config.latency_min = 4 * TRACKER_ENTRIES;
    value_config.latency_max = 4 * TRACKER_ENTRIES;
    random_rows(0, 800, 16, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_scattered(d, pointers[0], pointers[pointers.size() - 1]);
    run_checked("tracker full", d, pointers);
    for (int slice = 0; slice < SLICES; slice++)
      if (far_end_most_requests[SLICES + slice] != TRACKER_ENTRIES)
        fail($sformatf("slice %0d: at most %0d value requests outstanding, %0d expected",
                       slice, far_end_most_requests[SLICES + slice], TRACKER_ENTRIES));
  endtask

  // ---- Test: offset2 --------------------------------------------------------
  // The latency stays a few cycles under 2T = 96, since each tag is also
  // held inside the slice between its beats and the tracker update.
  task automatic test_offset2();
    descriptor_t d;
    longint      pointers[$];
    real         rate;
    longint      window;

    index_config.latency_min = 84;
    index_config.latency_max = 84;
    value_config.latency_min = 84;
    value_config.latency_max = 84;
    start();

    random_rows(0, 8000, 16, 64, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 2);
    run_phase("offset2", d, pointers, 1, rate, window);
  endtask

  // ---- Test: rows -----------------------------------------------------------
  task automatic test_rows();
    descriptor_t d;
    longint      pointers[$];
    real         rate;
    longint      window;

    index_config.latency_min = 60;
    index_config.latency_max = 60;
    value_config.latency_min = 60;
    value_config.latency_max = 60;
    start();

    // rows of eight
    random_rows(0, 6400, 8, 8, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);
    run_phase("rows of 8", d, pointers, 1, rate, window);

    // rows of zero and one
    pointers.delete();
    pointers.push_back(5);
    for (int row = 0; row < 1200; row++)
      pointers.push_back(pointers[pointers.size() - 1] + longint'(random_range(0, 1)));
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);
    run_phase("rows of 0 and 1", d, pointers, 1, rate, window);

    // no rows, then only empty rows
    d = make_descriptor(0);
    run_checked("no rows", d, '{77});
    d = make_descriptor(5);
    run_checked("empty rows", d, '{40, 40, 40, 40, 40, 40});

    // the last elements below 2^40
    pointers = '{64'hFF_FFFF_FE13, 64'hFF_FFFF_FE40, 64'hFF_FFFF_FF00, 64'hFF_FFFF_FFFF};
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    run_checked("top of the element range", d, pointers);

    // Elements 7 to 32 give slice 0 a group holding only element 7 and,
    // while that value is still out, a group holding only element 0. Each
    // such descriptor moves its value ring on by two groups, and one whole
    // group in between shifts the parity, so the masked halves of both kinds
    // of group meet every ring position.
    index_config.latency_min = 20;
    index_config.latency_max = 20;
    value_config.latency_min = 20;
    value_config.latency_max = 20;
    for (int number = 0; number < 65; number++) begin
      workload_t load;
      if (number == 32)
        pointers = '{0, 8};
      else
        pointers = '{7, 33};
      d = make_descriptor(1);
      fill_sequential(d, pointers[0], pointers[1], 0);
      enqueue(d, pointers, load);
    end
    wait_idle();
  endtask

  // ---- Test: mixed ----------------------------------------------------------
  task automatic test_mixed();
    descriptor_t d;
    longint      pointers[$];
    real         rate;
    longint      window;

    index_config.latency_min = 24;
    index_config.latency_max = 24;
    value_config.latency_min = 24;
    value_config.latency_max = 24;
    start();

    random_rows(1, 4000, 4, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);

    // bits 63:40 of a pointer are ignored
    foreach (pointers[p])
      pointers[p] = pointers[p] | (longint'(random_below(1 << 24)) << 40);
    run_phase("mixed", d, pointers, 1, rate, window);
  endtask

  // ---- Test: backpressure ---------------------------------------------------
  task automatic test_backpressure();
    descriptor_t d;
    longint      pointers[$];
    workload_t   load;

    index_config.latency_min   = 10;
    index_config.latency_max   = 40;
    index_config.ready_percent = 70;
    value_config.latency_min   = 10;
    value_config.latency_max   = 40;
    value_config.ready_percent = 70;
    lane_ready_percent         = '{default: 60};
    rowptr_gap_percent         = 30;
    ready_waits_for_valid      = 1;
    start();

    random_rows(6, 1200, 1, 30, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);
    enqueue(d, pointers, load);

    random_rows(13, 1000, 1, 30, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_scattered(d, pointers[0], pointers[pointers.size() - 1]);
    enqueue(d, pointers, load);

    random_rows(2, 1200, 1, 30, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    enqueue(d, pointers, load);

    wait_idle();

    // One lane nearly stopped while the others run. The slices' value rings
    // stay full for more than one turn.
    lane_ready_percent    = '{default: 100};
    lane_ready_percent[5] = 8;
    random_rows(1, 2600, 8, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 3);
    run_checked("lane 5 held", d, pointers);

    check_counters("backpressure");
  endtask

  // ---- Test: memory ---------------------------------------------------------
  task automatic test_memory();
    descriptor_t d;
    longint      pointers[$];
    real         rate;
    longint      window;

    // far ends leave reset 25 cycles after the unit
    index_config.latency_min = 60;
    index_config.latency_max = 60;
    index_config.reset_delay = 25;
    value_config.latency_min = 60;
    value_config.latency_max = 60;
    value_config.reset_delay = 25;
    start();

    random_rows(0, 6000, 16, 48, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);
    run_phase("late far end", d, pointers, 1, rate, window);

    // reordered, interleaved and late returns
    index_config = '{latency_min: 5, latency_max: 60, late_percent: 10, late_latency: 250,
                     reorder: 1, interleave: 1, ready_percent: 80, reset_delay: 0,
                     withhold_quiet: 16};
    value_config = '{latency_min: 5, latency_max: 80, late_percent: 10, late_latency: 300,
                     reorder: 1, interleave: 1, ready_percent: 80, reset_delay: 0,
                     withhold_quiet: 16};

    random_rows(7, 2400, 1, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    run_checked("reordered mixed", d, pointers);

    random_rows(4, 1600, 4, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 1);
    run_checked("reordered odd sequential", d, pointers);

    run_held_returns();
    check_counters("memory");
  endtask

  // A slot half marked as arrived while its value is still out is read
  // before its data is written. Each case below withholds one element's value
  // request at the far end to give such a read time to happen.
  task automatic run_held_returns();
    descriptor_t d;
    longint      pointers[$];
    workload_t   load;
    int          withheld;

    index_config = '{latency_min: 3, latency_max: 3, late_percent: 0, late_latency: 0,
                     reorder: 0, interleave: 0, ready_percent: 100, reset_delay: 0,
                     withhold_quiet: 8};
    value_config = index_config;
    withheld     = far_end_withheld[SLICES];

    // one element of slice 0's first group held while the slice runs on
    // until its value ring is full
    random_rows(0, 2560, 16, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_scattered(d, pointers[0], pointers[pointers.size() - 1]);
    withhold_words[value_address(d, model.index_of(d, 4))] = 1;
    run_checked("held for a ring turn", d, pointers);
    note($sformatf("ring turn: %0d value requests of slice 0 taken while element 4 was held",
                   far_end_taken_while_withheld[SLICES]));

    // Single-slot descriptors give slice 0 one group each. While the slice
    // waits for the next one, its index buffer still holds the mask of the
    // group 32 before. The slot position changes every 32 groups, so that
    // mask never covers the next slot, and over 17 x 32 groups every value
    // ring position meets each slot half with that half withheld.
    for (int number = 0; number < 17 * 32; number++) begin
      int half_turn;
      int position;
      int held;
      half_turn = number / 32;
      position  = (half_turn + half_turn / 2) % 4;
      held      = 2 * position + int'(half_turn > 8);
      d = make_descriptor(1);
      fill_scattered(d, longint'(2 * position), longint'(2 * position + 2));
      withhold_words[value_address(d, model.index_of(d, longint'(held)))] = 1;
      enqueue(d, '{longint'(2 * position), longint'(2 * position + 2)}, load);
    end
    wait_idle();

    withheld = far_end_withheld[SLICES] - withheld;
    if (withheld != 1 + 17 * 32 || withhold_words.size() != 0)
      fail($sformatf("held returns: %0d requests withheld, %0d expected, %0d words never requested",
                     withheld, 1 + 17 * 32, withhold_words.size()));
  endtask

  // ---- Test: errors ---------------------------------------------------------
  task automatic follow_with_legal(string what);
    descriptor_t d;
    longint      pointers[$];
    random_rows(longint'(random_range(0, 15)), 300, 1, 20, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    run_checked({what, ", then legal"}, d, pointers);
  endtask

  task automatic test_errors();
    descriptor_t  d;
    longint       pointers[$];
    rowptr_beat_t beats[$];
    workload_t    load;

    index_config.latency_min = 20;
    index_config.latency_max = 20;
    value_config.latency_min = 20;
    value_config.latency_max = 20;
    start();

    // illegal descriptors
    for (int kind = 0; kind < 4; kind++) begin
      random_rows(0, (kind == 3) ? 3000 : 40, (kind == 3) ? 4 : 8, (kind == 3) ? 6 : 16, pointers);
      d = make_descriptor(pointers.size() - 1);
      fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);
      case (kind)
        0: d.value_base = d.value_base + 48'h8;
        1: d.index_base = d.index_base + 48'h20;
        2: d.elem_size  = 4'd4;
        default: d.value_base = d.value_base + 48'h1;
      endcase
      enqueue(d, pointers, load);
      wait_idle();
      follow_with_legal($sformatf("illegal descriptor %0d with %0d pointers", kind, pointers.size()));
      check_errors($sformatf("illegal descriptor %0d", kind));
      clear_errors();
    end

    // short pointer stream: five rows, three of them closed
    d = make_descriptor(5);
    fill_sequential(d, 0, 64, 0);
    beats = '{'{low: 64'd0, high: 64'd10, last: 0}, '{low: 64'd17, high: 64'd30, last: 1}};
    enqueue_beats(d, beats, load);
    wait_idle();
    follow_with_legal("short stream");
    check_errors("short stream");
    clear_errors();

    // long pointer stream: two rows, two more beats
    d = make_descriptor(2);
    fill_sequential(d, 0, 64, 0);
    beats = '{'{low: 64'd3, high: 64'd12, last: 0}, '{low: 64'd20, high: 64'd99, last: 0},
              '{low: 64'd5, high: 64'd1, last: 0}, '{low: 64'd700, high: 64'd2, last: 1}};
    enqueue_beats(d, beats, load);
    wait_idle();
    follow_with_legal("long stream");
    check_errors("long stream");
    clear_errors();

    // decreasing pointer: rows [0,16), empty, [16,24)
    d = make_descriptor(3, 12'h123);
    fill_mixed(d, 0, 64);
    run_checked("decreasing 0 16 8 24", d, '{0, 16, 8, 24});
    follow_with_legal("decreasing pointer");
    check_errors("decreasing pointer");

    // a second one keeps the first row
    d = make_descriptor(4, 12'h200);
    fill_mixed(d, 0, 64);
    run_checked("decreasing with flag set", d, '{0, 9, 9, 4, 30});
    check_errors("second decreasing pointer");
    clear_errors();

    // row number wraps at 12 bits
    d = make_descriptor(3, 12'hFFF);
    fill_mixed(d, 0, 64);
    run_checked("decreasing at row 0x1001", d, '{2, 11, 20, 19});
    follow_with_legal("wrapped decreasing pointer");
    check_errors("wrapped decreasing pointer");
    clear_errors();

    // Scattered elements, 36 of them in slice 0, at a latency above their
    // issue time, so that each slice's last request has its highest tag.
    // The stray value beats below carry that tag once it has retired.
    value_config.latency_min = 60;
    value_config.latency_max = 60;
    d = make_descriptor(1);
    fill_scattered(d, 0, 132);
    run_checked("scattered burst before stray beats", d, '{0, 132});
    value_config.latency_min = 20;
    value_config.latency_max = 20;

    // index and then value beats of each slice with a tag that is not
    // outstanding, each after ERROR was cleared
    for (int port = 0; port < 2 * SLICES; port++) begin
      string what;
      what = $sformatf("stray %s beat on slice %0d", (port < SLICES) ? "index" : "value", port % SLICES);
      case (port)
        0: gen_slice[0].u_index_memory.send_stray_beat(5'd1);
        1: gen_slice[1].u_index_memory.send_stray_beat(5'd9);
        2: gen_slice[2].u_index_memory.send_stray_beat(5'd0);
        3: gen_slice[3].u_index_memory.send_stray_beat(5'd3);
        4: gen_slice[0].u_value_memory.send_stray_beat(6'(far_end_last_tag[port]));
        5: gen_slice[1].u_value_memory.send_stray_beat(6'(far_end_last_tag[port]));
        6: gen_slice[2].u_value_memory.send_stray_beat(6'(far_end_last_tag[port]));
        default: gen_slice[3].u_value_memory.send_stray_beat(6'(far_end_last_tag[port]));
      endcase
      model.note_protocol_error();
      u_clock.wait_clk(40);
      if (!far_ends_idle())
        fail({what, ": its credit did not return"});
      check_errors(what);
      clear_errors();
    end
    follow_with_legal("stray beats");
    check_errors("after clearing");
  endtask

  // ---- Test: apb ------------------------------------------------------------
  typedef struct {
    logic [31:0] data;
    logic [3:0]  strobes;
  } strobed_write_t;

  strobed_write_t scratch_writes[6] = '{
    '{32'hFFFF_FFFF, 4'hF},
    '{32'h0000_0000, 4'h5},
    '{32'h1234_5678, 4'hA},
    '{32'hA5A5_A5A5, 4'h0},
    '{32'h0BAD_F00D, 4'h8},
    '{32'h7654_3210, 4'h3}
  };

  task automatic test_apb();
    descriptor_t d;
    longint      pointers[$];
    workload_t   load;
    logic [31:0] scratch;
    logic [31:0] data;
    bit          error;
    longint      hold_start;

    index_config.latency_min = 20;
    index_config.latency_max = 20;
    value_config.latency_min = 20;
    value_config.latency_max = 20;
    start();

    // reset values
    u_apb.check_read(ADDR_ID,          ID_VALUE,    "ID");
    u_apb.check_read(ADDR_CTRL,        32'd0,       "CTRL");
    u_apb.check_read(ADDR_SCRATCH,     32'd0,       "SCRATCH");
    u_apb.check_read(ADDR_STATUS,      STATUS_IDLE, "STATUS");
    u_apb.check_read(ADDR_ERROR,       32'd0,       "ERROR");
    u_apb.check_read(ADDR_ELEMENTS,    32'd0,       "ELEMENTS");
    u_apb.check_read(ADDR_DESCRIPTORS, 32'd0,       "DESCRIPTORS");
    u_apb.check_read(ADDR_ERROR_ROW,   32'd0,       "ERROR_ROW");

    // unmapped addresses
    u_apb.check_read(12'h00C, 32'd0, "gap at 0x00C", 1);
    u_apb.check_read(12'h024, 32'd0, "past the map", 1);
    u_apb.check_read(12'h800, 32'd0, "0x800", 1);
    u_apb.check_read(12'hFFC, 32'd0, "0xFFC", 1);
    u_apb.check_write(12'h00C, 32'hFFFF_FFFF, 4'hF, "gap at 0x00C", 1);
    u_apb.check_write(12'h100, 32'hFFFF_FFFF, 4'hF, "0x100", 1);

    // read-only registers ignore writes
    u_apb.check_write(ADDR_ID,          32'hFFFF_FFFF, 4'hF, "ID");
    u_apb.check_write(ADDR_STATUS,      32'hFFFF_FFFF, 4'hF, "STATUS");
    u_apb.check_write(ADDR_ELEMENTS,    32'hFFFF_FFFF, 4'hF, "ELEMENTS");
    u_apb.check_write(ADDR_DESCRIPTORS, 32'hFFFF_FFFF, 4'hF, "DESCRIPTORS");
    u_apb.check_write(ADDR_ERROR_ROW,   32'hFFFF_FFFF, 4'hF, "ERROR_ROW");
    u_apb.check_read(ADDR_ID,          ID_VALUE,    "ID after write");
    u_apb.check_read(ADDR_STATUS,      STATUS_IDLE, "STATUS after write");
    u_apb.check_read(ADDR_ELEMENTS,    32'd0,       "ELEMENTS after write");
    u_apb.check_read(ADDR_DESCRIPTORS, 32'd0,       "DESCRIPTORS after write");
    u_apb.check_read(ADDR_ERROR_ROW,   32'd0,       "ERROR_ROW after write");

    // byte strobes
    scratch = 32'd0;
    foreach (scratch_writes[w]) begin
      u_apb.check_write(ADDR_SCRATCH, scratch_writes[w].data, scratch_writes[w].strobes, "SCRATCH");
      scratch = merge_strobes(scratch, scratch_writes[w].data, scratch_writes[w].strobes);
      u_apb.check_read(ADDR_SCRATCH, scratch, $sformatf("SCRATCH after strobes %h", scratch_writes[w].strobes));
    end
    u_apb.check_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, "CTRL upper bytes");
    u_apb.check_read(ADDR_CTRL, 32'd0, "CTRL after upper bytes");
    u_apb.check_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h1, "CTRL");
    u_apb.check_read(ADDR_CTRL, 32'd1, "CTRL reserved bits");

    // PAUSE holds desc_ready low while the pointer buffer fills
    random_rows(0, 800, 1, 2, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    enqueue(d, pointers, load);
    hold_start = cycle;
    while (cycle - hold_start < 300) begin
      @(posedge clk);
      if (desc_ready !== 1'b0)
        fail("desc_ready high while CTRL.PAUSE is set");
    end
    u_apb.check_write(ADDR_CTRL, 32'd0, 4'h1, "CTRL");
    last_progress_cycle = cycle;

    // a decreasing pointer in row 5 and an illegal descriptor
    pointers = '{10, 20, 25, 25, 40, 60, 50, 70, 90};
    d = make_descriptor(pointers.size() - 1, 12'h040);
    fill_mixed(d, 0, 100);
    enqueue(d, pointers, load);
    d = make_descriptor(1);
    d.index_base = d.index_base + 48'h4;
    enqueue(d, '{0, 8}, load);
    wait_idle();

    check_counters("apb traffic");
    u_apb.check_read(ADDR_STATUS, STATUS_IDLE, "STATUS after traffic");
    check_errors("apb traffic");

    // ERROR clears only where a one is written under a strobe
    u_apb.check_write(ADDR_ERROR, 32'h5, 4'h0, "ERROR without strobes");
    u_apb.check_read(ADDR_ERROR, 32'h5, "ERROR after a write without strobes");
    u_apb.check_write(ADDR_ERROR, 32'h0, 4'hF, "ERROR zeros");
    u_apb.check_read(ADDR_ERROR, 32'h5, "ERROR after writing zeros");
    u_apb.check_write(ADDR_ERROR, 32'h1, 4'h1, "ERROR bit 0");
    u_apb.check_read(ADDR_ERROR, 32'h4, "ERROR after clearing bit 0");
    clear_errors();
    u_apb.check_read(ADDR_ERROR, 32'h0, "ERROR after clearing");

    // access during a core reset; control registers keep their values
    u_apb.check_write(ADDR_SCRATCH, 32'hCAFE_F00D, 4'hF, "SCRATCH");
    u_apb.check_write(ADDR_CTRL, 32'h1, 4'h1, "CTRL");
    u_clock.core_reset_assert();
    core_reset_bench();
    u_clock.wait_pclk(3);
    u_apb.check_read(ADDR_ELEMENTS, 32'd0, "ELEMENTS in core reset", 1);
    u_apb.check_write(ADDR_ERROR, 32'hF, 4'hF, "ERROR in core reset", 1);
    u_apb.check_read(ADDR_SCRATCH, 32'hCAFE_F00D, "SCRATCH in core reset");
    u_clock.core_reset_release();
    u_clock.wait_pclk(4);
    u_apb.check_read(ADDR_CTRL, 32'h1, "CTRL after core reset");
    u_apb.check_read(ADDR_SCRATCH, 32'hCAFE_F00D, "SCRATCH after core reset");
    u_apb.check_read(ADDR_ELEMENTS, 32'd0, "ELEMENTS after core reset");
    u_apb.check_read(ADDR_DESCRIPTORS, 32'd0, "DESCRIPTORS after core reset");
    u_apb.check_write(ADDR_CTRL, 32'h0, 4'h1, "CTRL");

    // counter traffic, then a core reset of four pclk cycles (45 clk
    // cycles) starting as a counter read enters its access phase, and again
    // one pclk cycle later
    for (int delay = 0; delay < 2; delay++) begin
      random_rows(longint'(delay), 600, 4, 30, pointers);
      d = make_descriptor(pointers.size() - 1);
      fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
      run_checked("before short reset", d, pointers);
      check_counters($sformatf("before short reset %0d", delay));

      fork
        u_apb.read(ADDR_ELEMENTS, data, error);
        begin
          wait (u_apb.access_phase);
          u_clock.wait_pclk(delay);
          u_clock.core_reset_assert();
          core_reset_bench();
          repeat (44)
            @(posedge clk);
          u_clock.core_reset_release();
        end
      join
      if (error !== 1'b1 || data !== 32'd0)
        fail($sformatf("read waiting at core reset %0d: slverr %0b data %h, expected slverr and 0",
                       delay, error, data));
      u_apb.check_read(ADDR_ELEMENTS, 32'd0, "ELEMENTS after short reset");
      u_apb.check_read(ADDR_DESCRIPTORS, 32'd0, "DESCRIPTORS after short reset");
    end

    random_rows(3, 600, 4, 30, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    run_checked("after short reset", d, pointers);
    check_counters("after short reset");

    // core resets inside accesses to clk registers
    apb_core_reset_cases();
  endtask

  // ---- Test: core_reset -----------------------------------------------------
  task automatic test_core_reset();
    descriptor_t d;
    longint      pointers[$];
    workload_t   load;
    longint      release_cycle;
    longint      accept_cycle;
    longint      reset_point [3] = '{800, 300, 1500};

    index_config.latency_min = 30;
    index_config.latency_max = 30;
    value_config.latency_min = 30;
    value_config.latency_max = 60;
    start();

    // scattered, slow pointers with lane back-pressure, then full rate
    for (int round = 0; round < 3; round++) begin
      rowptr_gap_percent = (round == 1) ? 60 : 0;
      lane_ready_percent = '{default: (round == 1) ? 70 : 100};
      random_rows(longint'(round), 3000, 4, 30, pointers);
      d = make_descriptor(pointers.size() - 1);
      case (round)
        0:       fill_scattered(d, pointers[0], pointers[pointers.size() - 1]);
        1:       fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
        default: fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);
      endcase
      enqueue(d, pointers, load);
      wait_delivered(delivered + reset_point[round]);

      // reset with value tags outstanding
      if (value_requests_outstanding() == 0)
        fail($sformatf("core reset %0d: no value request outstanding when the reset starts", round));
      u_clock.core_reset_assert();
      core_reset_bench();

      // offered during the reset, taken after it
      u_clock.wait_clk(3);
      random_rows(5, 1500, 4, 30, pointers);
      d = make_descriptor(pointers.size() - 1);
      fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
      enqueue(d, pointers, load);
      u_clock.wait_clk(45);
      u_clock.core_reset_release();
      release_cycle = cycle;

      fork
        u_apb.check_read(ADDR_ERROR, 32'd0, "ERROR in the first pclk cycle after core reset");
        begin
          while (accepted_descriptors == 0)
            @(posedge clk);
          accept_cycle = cycle;
        end
      join
      if (accept_cycle - release_cycle > 8)
        fail($sformatf("descriptor offered through reset %0d taken %0d cycles after release",
                       round, accept_cycle - release_cycle));

      wait_idle();
      check_counters($sformatf("after core reset %0d", round));
    end
  endtask

  // ---- Test: apb_reset ------------------------------------------------------
  task automatic test_apb_reset();
    descriptor_t d;
    longint      pointers[$];
    workload_t   load;
    longint      delivered_at_reset;
    logic [31:0] status;
    bit          error;

    index_config.latency_min = 40;
    index_config.latency_max = 40;
    value_config.latency_min = 40;
    value_config.latency_max = 40;
    start();

    u_apb.check_write(ADDR_SCRATCH, 32'h5A5A_1234, 4'hF, "SCRATCH");

    random_rows(0, 5000, 4, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    enqueue(d, pointers, load);
    while (accepted_descriptors == 0)
      @(posedge clk);

    // the next descriptor waits on PAUSE, which the APB reset clears
    u_apb.check_write(ADDR_CTRL, 32'h1, 4'h1, "CTRL");
    random_rows(2, 1000, 4, 40, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_sequential(d, pointers[0], pointers[pointers.size() - 1], 0);
    enqueue(d, pointers, load);

    // the reset starts while a counter read waits
    wait_delivered(1000);
    fork
      u_apb.read(ADDR_ELEMENTS, status, error);
      begin
        wait (u_apb.access_phase);
        u_clock.apb_reset_assert();
      end
    join
    if (!u_apb.abandoned)
      note("apb reset: the counter read completed before the reset");
    delivered_at_reset = delivered;
    u_clock.wait_pclk(10);
    u_clock.apb_reset_release();
    if (delivered == delivered_at_reset)
      fail("apb reset: lanes stopped while presetn was low");
    if (accepted_descriptors != 1)
      fail("apb reset: first descriptor no longer running at the APB reset");

    u_apb.check_read(ADDR_SCRATCH, 32'd0, "SCRATCH in the first pclk cycle after APB reset", 0, 12);
    u_apb.check_read(ADDR_CTRL, 32'd0, "CTRL after APB reset");
    u_apb.check_read(ADDR_ID, ID_VALUE, "ID after APB reset");
    u_apb.read(ADDR_STATUS, status, error);
    if (error || (status & STATUS_BUSY) == 0)
      fail($sformatf("STATUS %h (slverr %0b) while a descriptor runs, BUSY expected", status, error));

    wait_idle();
    check_counters("after APB reset");
    check_errors("after APB reset");
  endtask

  // ---- Core resets inside APB accesses --------------------------------------
  typedef struct {
    real         offset_ns;
    logic [11:0] address;
    bit          write;
  } reset_point_t;

  // The core reset falls offset_ns after the pclk edge that starts the access
  // phase. The first ten points lie in the first access cycle, the rest in
  // the second to fourth. Offsets of 2.5 and 5 ns are left out because the
  // master drives and pclk falls there.
  reset_point_t reset_points[18] = '{
    '{0.001,  ADDR_STATUS,      0},
    '{1.013,  ADDR_ERROR,       1},
    '{2.2,    ADDR_ELEMENTS,    0},
    '{3.3,    ADDR_DESCRIPTORS, 1},
    '{4.4,    ADDR_ERROR_ROW,   0},
    '{5.021,  ADDR_STATUS,      1},
    '{6.1,    ADDR_ERROR,       0},
    '{7.7,    ADDR_ELEMENTS,    1},
    '{8.6,    ADDR_DESCRIPTORS, 0},
    '{9.9,    ADDR_ERROR_ROW,   1},
    '{10.7,   ADDR_ELEMENTS,    0},
    '{14.6,   ADDR_ERROR,       1},
    '{19.996, ADDR_DESCRIPTORS, 0},
    '{21.3,   ADDR_ERROR_ROW,   0},
    '{25.4,   ADDR_STATUS,      1},
    '{29.997, ADDR_ELEMENTS,    0},
    '{34.8,   ADDR_ERROR,       0},
    '{39.995, ADDR_DESCRIPTORS, 0}
  };

  localparam logic [11:0] CLK_REGISTERS [5] = '{ADDR_STATUS, ADDR_ERROR, ADDR_ELEMENTS,
                                                ADDR_DESCRIPTORS, ADDR_ERROR_ROW};

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_STATUS:      return "STATUS";
      ADDR_ERROR:       return "ERROR";
      ADDR_ELEMENTS:    return "ELEMENTS";
      ADDR_DESCRIPTORS: return "DESCRIPTORS";
      ADDR_ERROR_ROW:   return "ERROR_ROW";
      default:          return $sformatf("%h", address);
    endcase
  endfunction

  // What a read of a clk register returns now, from the model and the counts
  function automatic logic [31:0] expected_register(logic [11:0] address);
    case (address)
      ADDR_STATUS:      return STATUS_IDLE;
      ADDR_ERROR:       return {28'd0, model.error_bits};
      ADDR_ELEMENTS:    return 32'(delivered);
      ADDR_DESCRIPTORS: return 32'(accepted_descriptors);
      default:          return {20'd0, model.error_row};
    endcase
  endfunction

  // A decreasing pointer and a legal descriptor leave every clk register but
  // STATUS nonzero.
  task automatic load_registers(int number);
    descriptor_t d;
    longint      pointers[$];
    longint      first;

    first = longint'(number);
    d = make_descriptor(3, 12'(100 + 37 * number));
    fill_mixed(d, first, first + 32);
    run_checked("decreasing pointer before core reset", d, '{first, first + 16, first + 9, first + 30});

    random_rows(longint'(number % 8), 60 + 8 * number, 1, 20, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    run_checked("legal before core reset", d, pointers);

    check_counters($sformatf("before core reset %0d", number));
    check_errors($sformatf("before core reset %0d", number));
    u_apb.check_read(ADDR_STATUS, STATUS_IDLE, $sformatf("STATUS before core reset %0d", number));
    if (model.error_bits == 0 || model.error_row == 0)
      fail($sformatf("before core reset %0d: ERROR %h ERROR_ROW %h, both nonzero expected",
                     number, model.error_bits, model.error_row));
  endtask

  task automatic run_reset_point(int number, reset_point_t point);
    string       name;
    logic [31:0] previous;
    logic [31:0] scratch;
    logic [31:0] data;
    logic [11:0] after_address;
    bit          error;
    int          waits;
    int          cycles;
    realtime     fall_time;
    realtime     done_time;

    name = $sformatf("%s, core reset %0.3f ns into the access", register_name(point.address),
                     point.offset_ns);
    if (point.write)
      name = {"write ", name};
    else
      name = {"read ", name};

    load_registers(number);
    previous = expected_register(point.address);
    scratch  = 32'h5C00_0000 | 32'(number);
    u_apb.check_write(ADDR_SCRATCH, scratch, 4'hF, "SCRATCH");

    // reset inside the access
    fork
      u_apb.transfer(point.write, point.address, 32'hFFFF_FFFF, 4'hF, data, error, waits);
      begin
        @(u_apb.access_started);
        fall_time = u_apb.access_start_time + point.offset_ns;
        if (u_clock.clock_edge_at(fall_time))
          fall_time += 0.001;
        u_clock.core_reset_assert_at(fall_time);
        core_reset_bench();
      end
    join

    // outcome of the access
    cycles    = waits + 1;
    done_time = u_apb.access_start_time + 10.0 * cycles;
    note($sformatf("%s: %0d pclk cycles, slverr %0b, data %h", name, cycles, error, data));
    if (done_time <= fall_time)
      fail($sformatf("%s: the access completed before the reset fell", name));
    if (cycles > 12)
      fail($sformatf("%s: completed %0d pclk cycles after its access phase started, at most 12",
                     name, cycles));
    if (error && !point.write && data !== 32'd0)
      fail($sformatf("%s: slverr with data %h, 0 expected", name, data));
    if (!error && point.offset_ns < 10.0)
      fail($sformatf("%s: completed without slverr, data %h", name, data));
    if (!error && !point.write && data !== previous)
      fail($sformatf("%s: completed normally with %h, %h from before the reset expected",
                     name, data, previous));

    // Four pclk cycles cover eight clk cycles at either grade, and a fifth
    // keeps the release clear of the access just completed.
    u_clock.wait_pclk(5);
    u_clock.core_reset_release();
    if ($realtime - fall_time < 40.0 || $realtime - fall_time < 8.0 * clk_period_ns)
      fail($sformatf("%s: core reset held %0.3f ns only", name, $realtime - fall_time));

    // first accesses after the release
    after_address = CLK_REGISTERS[number % 5];
    u_apb.check_read(after_address, expected_register(after_address),
                     $sformatf("%s after %s", register_name(after_address), name));
    u_apb.check_read(ADDR_SCRATCH, scratch, $sformatf("SCRATCH after %s", name));
  endtask

  task automatic apb_core_reset_cases();
    descriptor_t d;
    longint      pointers[$];

    foreach (reset_points[number])
      run_reset_point(number, reset_points[number]);

    random_rows(2, 400, 1, 20, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    run_checked("after the last core reset", d, pointers);
    check_counters("after the last core reset");
    check_errors("after the last core reset");
    note($sformatf("apb: %0d core resets inside accesses, ended at %0.3f ns",
                   $size(reset_points), $realtime));
  endtask

  // ---- Test: random ---------------------------------------------------------
  // Descriptors of random patterns, row lengths, memory behaviour and
  // back-pressure, all queued at once, so pointer beats run ahead.
  task automatic test_random();
    descriptor_t d;
    longint      pointers[$];
    workload_t   load;

    index_config = '{latency_min: 0, latency_max: 50, late_percent: 5, late_latency: 200,
                     reorder: 1, interleave: 1, ready_percent: 90, reset_delay: random_range(0, 30),
                     withhold_quiet: 16};
    value_config = '{latency_min: 0, latency_max: 60, late_percent: 5, late_latency: 220,
                     reorder: 1, interleave: 0, ready_percent: 90, reset_delay: random_range(0, 30),
                     withhold_quiet: 16};
    for (int lane = 0; lane < LANES; lane++)
      lane_ready_percent[lane] = random_range(50, 100);
    rowptr_gap_percent = random_range(0, 50);
    start();

    for (int number = 0; number < 7; number++) begin
      int shortest;
      int longest;
      shortest = random_range(0, 8);
      longest  = shortest + random_range(0, 60);
      random_rows(longint'(random_below(1 << 20)), 500, shortest, longest, pointers);
      if (chance(30)) begin
        int victim;
        victim = random_range(1, pointers.size() - 1);
        pointers[victim] = pointers[victim] - longint'(random_range(1, 20));
      end
      d = make_descriptor(pointers.size() - 1, 12'(random_below(4096)));
      d.index_base[47:40] = 8'(random_below(256));
      d.value_base[47:40] = 8'(random_below(256));
      case (random_below(3))
        0:       fill_sequential(d, pointers[0], pointers[pointers.size() - 1], longint'(random_range(-8, 8)));
        1:       fill_scattered(d, pointers[0], pointers[pointers.size() - 1]);
        default: fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
      endcase
      enqueue(d, pointers, load);
    end

    // one long row
    random_rows(longint'(random_below(1 << 20)), 1500, 1500, 1500, pointers);
    d = make_descriptor(pointers.size() - 1);
    fill_mixed(d, pointers[0], pointers[pointers.size() - 1]);
    enqueue(d, pointers, load);

    wait_idle();
    check_counters("random");
    check_errors("random");
  endtask

  // ---- Run ------------------------------------------------------------------
  initial begin
    string test;

    set_defaults();
    model             = new();
    descriptor_number = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed_random(seed);
    $display("RUN test=%s seed=%0d", test, seed);

    case (test)
      "workload":     test_workload();
      "scattered":    test_scattered();
      "offset2":      test_offset2();
      "rows":         test_rows();
      "mixed":        test_mixed();
      "backpressure": test_backpressure();
      "memory":       test_memory();
      "errors":       test_errors();
      "apb":          test_apb();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    u_clock.wait_clk(20);
    for (int lane = 0; lane < LANES; lane++)
      if (model.expected[lane].size() > 0)
        fail($sformatf("lane %0d: %0d elements never delivered", lane, model.expected[lane].size()));
    if (u_reset_monitor.core_checks == 0 && (test == "core_reset" || test == "apb"))
      fail("no cycle of core reset was checked");

    $display("RUN test=%s ended at cycle %0d", test, cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
