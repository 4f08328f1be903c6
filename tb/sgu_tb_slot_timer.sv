// =============================================================================
// sgu_tb_slot_timer.sv
// Value beat to lane interval of each slot
// =============================================================================

module sgu_tb_slot_timer (
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   val_req_valid,
  input logic [3:0]   val_req_ready,
  input logic [191:0] val_req_addr,
  input logic [7:0]   val_req_len,
  input logic [23:0]  val_req_tag,
  input logic [3:0]   val_rsp_valid,
  input logic [23:0]  val_rsp_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgu_model_pkg::*;
  import sgu_tb_pkg::*;

  localparam int TAGS = 64;

  // Elements carried by each beat of each outstanding request
  longint beat_members [SLICES][TAGS][4][$];
  int     beats_seen   [SLICES][TAGS];
  int     beats_total  [SLICES][TAGS];
  logic [47:0] value_base;

  // ---- Request attribution --------------------------------------------------
  // A slice issues its value requests in element order, so a request covers
  // the next elements of that slice whose values lie in its beats.
  function automatic void attribute(int slice, logic [47:0] address, int length, int tag);
    logic [47:0] end_address;
    logic [47:0] element_address;
    longint      previous_index;
    bit          first;

    end_address = address + 48'(16 * (length + 1));
    for (int beat = 0; beat < 4; beat++)
      beat_members[slice][tag][beat].delete();
    beats_seen[slice][tag]  = 0;
    beats_total[slice][tag] = length + 1;

    first = 1;
    while (model.slice_order[slice].size() > 0) begin
      slice_element_t item;
      item = model.slice_order[slice][0];
      element_address = value_base + {13'd0, item.index, 3'b000};
      if (element_address < address || element_address >= end_address)
        break;
      if (!first && longint'(item.index) != previous_index + 1)
        break;
      beat_members[slice][tag][int'((element_address - address) >> 4)].push_back(item.element);
      previous_index = longint'(item.index);
      first = 0;
      void'(model.slice_order[slice].pop_front());
    end

    if (first)
      unattributed_requests++;
  endfunction

  function automatic void arrive(int slice, int tag);
    int beat;
    beat = beats_seen[slice][tag];
    if (beat >= 4)
      return;
    for (int member = 0; member < beat_members[slice][tag][beat].size(); member++)
      beat_arrival[beat_members[slice][tag][beat][member]] = cycle;
    beats_seen[slice][tag]++;
  endfunction

  // ---- Monitor loop ---------------------------------------------------------
  initial begin
    value_base = '0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int tag = 0; tag < TAGS; tag++) begin
        beats_seen[slice][tag]  = 0;
        beats_total[slice][tag] = 0;
      end
    forever begin
      @(posedge clk);
      if (rst_n && slot_timing) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (val_req_valid[slice] === 1'b1 && val_req_ready[slice] === 1'b1)
            attribute(slice, val_req_addr[48 * slice +: 48], int'(val_req_len[2 * slice +: 2]),
                      int'(val_req_tag[6 * slice +: 6]));
          if (val_rsp_valid[slice] === 1'b1)
            arrive(slice, int'(val_rsp_tag[6 * slice +: 6]));
        end
      end
    end
  end

  // ---- Worst interval -------------------------------------------------------
  // Returns the worst interval over all slots whose elements were all
  // attributed to a beat and offered on a lane, and the number of slots.
  function automatic int worst_interval(output int slots);
    longint complete [longint];
    longint offered  [longint];
    bit     broken   [longint];
    int     worst;

    worst = -1;
    slots = 0;
    foreach (offered_cycle[element]) begin
      longint slot = element >> 1;
      if (!beat_arrival.exists(element)) begin
        broken[slot] = 1;
        continue;
      end
      if (!complete.exists(slot) || beat_arrival[element] > complete[slot])
        complete[slot] = beat_arrival[element];
      if (!offered.exists(slot) || offered_cycle[element] > offered[slot])
        offered[slot] = offered_cycle[element];
    end

    foreach (complete[slot]) begin
      if (broken.exists(slot) || !offered.exists(slot))
        continue;
      slots++;
      if (int'(offered[slot] - complete[slot]) > worst)
        worst = int'(offered[slot] - complete[slot]);
    end
    return worst;
  endfunction

endmodule
