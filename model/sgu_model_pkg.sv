// =============================================================================
// sgu_model_pkg.sv
// Reference model of the gather unit
// =============================================================================

package sgu_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Constants ------------------------------------------------------------
  // TRACKER_ENTRIES is a slice parameter that the bench cannot see, so the
  // planned 48 stands in for it in tag checks and rate settings.
  localparam int LANES            = 8;
  localparam int SLICES           = 4;
  localparam int TRACKER_ENTRIES  = 48;
  localparam int RETURN_CREDITS   = 4;

  localparam logic [31:0] ID_VALUE = 32'h5347_0100;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH     = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_ERROR       = 12'h014;
  localparam logic [11:0] ADDR_ELEMENTS    = 12'h018;
  localparam logic [11:0] ADDR_DESCRIPTORS = 12'h01C;
  localparam logic [11:0] ADDR_ERROR_ROW   = 12'h020;

  localparam logic [3:0] ERROR_BAD_DESC   = 4'b0001;
  localparam logic [3:0] ERROR_COUNT      = 4'b0010;
  localparam logic [3:0] ERROR_DECREASING = 4'b0100;
  localparam logic [3:0] ERROR_PROTOCOL   = 4'b1000;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_IDLE = 32'h2;

  // ---- Types ----------------------------------------------------------------
  typedef struct packed {
    logic [15:0] row_count;
    logic [11:0] first_row;
    logic [3:0]  elem_size;
    logic [47:0] value_base;
    logic [47:0] index_base;
  } descriptor_t;

  typedef struct {
    logic [63:0] low;
    logic [63:0] high;
    bit          last;
  } rowptr_beat_t;

  typedef struct {
    int unsigned serial;
    longint      element;
    logic [63:0] value;
    bit          last;
  } lane_element_t;

  typedef struct {
    int unsigned serial;
    longint      element;
    logic [31:0] index;
  } slice_element_t;

  // Resource counts of one descriptor and the cycles they need at the
  // stated rates: one pointer, one group and one element a lane a cycle,
  // and per slice one slot, one value request and one value beat a cycle.
  typedef struct {
    longint elements;
    longint pointers;
    longint groups;
    longint slice_groups   [SLICES];
    longint slice_requests [SLICES];
    longint slice_beats    [SLICES];
    longint lane_elements  [LANES];
    longint bound_cycles;
    real    stated_rate;
  } workload_t;

  // ---- Memory contents ------------------------------------------------------
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] value_at(logic [47:0] address);
    return mix64({16'h5641, address[47:3], 3'b000});
  endfunction

  function automatic logic [47:0] value_address(descriptor_t d, logic [31:0] index);
    return d.value_base + {13'd0, index, 3'b000};
  endfunction

  function automatic logic [39:0] pointer_element(logic [63:0] pointer);
    return pointer[39:0];
  endfunction

  // ---- Model ----------------------------------------------------------------
  class sgu_model;

    logic [31:0]   index_words [logic [47:0]];
    lane_element_t expected    [LANES][$];
    slice_element_t slice_order [SLICES][$];

    // Value beats that hold an element of a legal descriptor, by address
    // bits 47:4, kept for the whole run
    bit          value_beats [logic [43:0]];

    logic [3:0]  error_bits;
    logic [11:0] error_row;
    longint      elements_expected;
    int unsigned descriptors_run;
    bit          record_slice_order;

    // ---- State ----------------------------------------------------------
    function void core_reset();
      for (int lane = 0; lane < LANES; lane++)
        expected[lane].delete();
      for (int slice = 0; slice < SLICES; slice++)
        slice_order[slice].delete();
      error_bits        = '0;
      error_row         = '0;
      elements_expected = 0;
      descriptors_run   = 0;
    endfunction

    function new();
      record_slice_order = 0;
      core_reset();
    endfunction

    function void clear_errors(logic [3:0] bits);
      error_bits &= ~bits;
    endfunction

    function void note_protocol_error();
      error_bits |= ERROR_PROTOCOL;
    endfunction

    function int unsigned pending_elements();
      int unsigned total = 0;
      for (int lane = 0; lane < LANES; lane++)
        total += expected[lane].size();
      return total;
    endfunction

    // ---- Index memory ---------------------------------------------------
    function void set_index(descriptor_t d, longint element, logic [31:0] index);
      index_words[d.index_base + 48'(element * 4)] = index;
    endfunction

    function logic [31:0] index_word(logic [47:0] address);
      logic [47:0] word_address;
      logic [63:0] filler;
      word_address = {address[47:2], 2'b00};
      if (index_words.exists(word_address))
        return index_words[word_address];
      filler = mix64({16'h4958, word_address});
      return filler[31:0];
    endfunction

    function logic [31:0] index_of(descriptor_t d, longint element);
      return index_word(d.index_base + 48'(element * 4));
    endfunction

    // ---- Far-end beats --------------------------------------------------
    function logic [63:0] index_beat(logic [47:0] address);
      return {index_word(address + 48'd4), index_word(address)};
    endfunction

    function logic [127:0] value_beat(logic [47:0] address);
      return {value_at(address + 48'd8), value_at(address)};
    endfunction

    // ---- Descriptor -----------------------------------------------------
    static function bit legal(descriptor_t d);
      return d.index_base[5:0] == 6'd0 && d.value_base[5:0] == 6'd0 && d.elem_size == 4'd8;
    endfunction

    // Reads the pointers that the walker uses from the beats of one
    // descriptor and applies the count rules.
    function void read_pointers(descriptor_t d, rowptr_beat_t beats[$], ref longint pointers[$]);
      longint needed;
      bit     discarding;
      bit     ended;

      needed     = longint'(d.row_count) + 1;
      discarding = 0;
      ended      = 0;
      pointers.delete();

      foreach (beats[b]) begin
        if (ended)
          $fatal(1, "model: beat after rowptr_last in one descriptor");

        if (discarding) begin
          ended = beats[b].last;
          continue;
        end

        pointers.push_back(longint'(pointer_element(beats[b].low)));
        if (longint'(pointers.size()) < needed)
          pointers.push_back(longint'(pointer_element(beats[b].high)));

        if (beats[b].last) begin
          if (longint'(pointers.size()) < needed)
            error_bits |= ERROR_COUNT;
          ended = 1;
        end else if (longint'(pointers.size()) >= needed) begin
          error_bits |= ERROR_COUNT;
          discarding = 1;
        end
      end

      if (!ended)
        $fatal(1, "model: descriptor pointers without rowptr_last");
    endfunction

    // Appends the expected lane elements of one descriptor and returns its
    // resource counts.
    function workload_t run_descriptor(descriptor_t d, rowptr_beat_t beats[$]);
      workload_t   load;
      longint      pointers[$];
      longint      first_element;
      longint      end_element;
      longint      previous_index [SLICES];
      bit          run_open       [SLICES];
      longint      run_first      [SLICES];
      longint      last_group;
      logic [31:0] index;
      int unsigned serial;

      load = empty_workload();
      serial = descriptors_run;
      descriptors_run++;

      if (!legal(d)) begin
        error_bits |= ERROR_BAD_DESC;
        return load;
      end

      read_pointers(d, beats, pointers);
      load.pointers = longint'(pointers.size());

      // decreasing pointers
      for (int p = 1; p < pointers.size(); p++) begin
        if (pointers[p] < pointers[p - 1]) begin
          if ((error_bits & ERROR_DECREASING) == 0)
            error_row = d.first_row + 12'(p - 1);
          error_bits |= ERROR_DECREASING;
          pointers[p] = pointers[p - 1];
        end
      end

      if (pointers.size() < 2)
        return finish(load);

      first_element = pointers[0];
      end_element   = pointers[pointers.size() - 1];

      // lane elements
      for (int row = 0; row + 1 < pointers.size(); row++) begin
        for (longint n = pointers[row]; n < pointers[row + 1]; n++) begin
          lane_element_t item;
          int            lane;
          lane          = int'(n % longint'(LANES));
          index         = index_of(d, n);
          item.serial   = serial;
          item.element  = n;
          item.value    = value_at(value_address(d, index));
          item.last     = (n == pointers[row + 1] - 1);
          expected[lane].push_back(item);
          load.lane_elements[lane]++;
          load.elements++;
        end
      end
      elements_expected += load.elements;

      // slice order, runs and beats
      for (int slice = 0; slice < SLICES; slice++)
        run_open[slice] = 0;
      last_group = -1;
      for (longint n = first_element; n < end_element; n++) begin
        longint group = n >> 3;
        int     slice = int'(group % longint'(SLICES));
        index = index_of(d, n);
        value_beats[44'(value_address(d, index) >> 4)] = 1;
        if (record_slice_order)
          slice_order[slice].push_back('{serial: serial, element: n, index: index});

        if (group != last_group) begin
          load.groups++;
          load.slice_groups[slice]++;
          last_group = group;
        end

        if (run_open[slice] && longint'(index) == previous_index[slice] + 1
            && (longint'(index) >> 3) == (previous_index[slice] >> 3)) begin
          previous_index[slice] = longint'(index);
        end else begin
          if (run_open[slice])
            load.slice_beats[slice] += (previous_index[slice] >> 1) - (run_first[slice] >> 1) + 1;
          load.slice_requests[slice]++;
          run_open[slice]       = 1;
          run_first[slice]      = longint'(index);
          previous_index[slice] = longint'(index);
        end
      end
      for (int slice = 0; slice < SLICES; slice++)
        if (run_open[slice])
          load.slice_beats[slice] += (previous_index[slice] >> 1) - (run_first[slice] >> 1) + 1;

      return finish(load);
    endfunction

    // ---- Rate bound -----------------------------------------------------
    static function workload_t empty_workload();
      workload_t load;
      load.elements     = 0;
      load.pointers     = 0;
      load.groups       = 0;
      load.bound_cycles = 0;
      load.stated_rate  = 0.0;
      for (int slice = 0; slice < SLICES; slice++) begin
        load.slice_groups[slice]   = 0;
        load.slice_requests[slice] = 0;
        load.slice_beats[slice]    = 0;
      end
      for (int lane = 0; lane < LANES; lane++)
        load.lane_elements[lane] = 0;
      return load;
    endfunction

    static function workload_t finish(workload_t load);
      longint cycles;
      cycles = load.pointers;
      if (load.groups > cycles)
        cycles = load.groups;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (4 * load.slice_groups[slice] > cycles)
          cycles = 4 * load.slice_groups[slice];
        if (load.slice_requests[slice] > cycles)
          cycles = load.slice_requests[slice];
        if (load.slice_beats[slice] > cycles)
          cycles = load.slice_beats[slice];
      end
      for (int lane = 0; lane < LANES; lane++)
        if (load.lane_elements[lane] > cycles)
          cycles = load.lane_elements[lane];
      load.bound_cycles = cycles;
      load.stated_rate  = (cycles == 0) ? 0.0 : real'(load.elements) / real'(cycles);
      return load;
    endfunction

  endclass

  // ---- Row-pointer beats ----------------------------------------------------
  // Packs pointers two to a beat and marks the final beat. The upper pointer
  // of an odd final beat carries filler, which the unit must not use.
  function automatic void pack_pointers(longint pointers[$], ref rowptr_beat_t beats[$]);
    beats.delete();
    for (int p = 0; p < pointers.size(); p += 2) begin
      rowptr_beat_t beat;
      beat.low  = 64'(pointers[p]);
      beat.high = (p + 1 < pointers.size()) ? 64'(pointers[p + 1]) : 64'hDEAD_0000_0000_0000 | 64'(p);
      beat.last = (p + 2 >= pointers.size());
      beats.push_back(beat);
    end
  endfunction

endpackage
