// =============================================================================
// sgu_apb_regs.sv
// APB slave, control registers and snapshot requester
// =============================================================================

module sgu_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_active,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        pause,
  output logic        request,
  output logic [2:0]  request_select,
  output logic [3:0]  request_clear,
  input  logic        acknowledge,
  input  logic [31:0] snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h5347_0100;

  logic        access;

  logic        select_id;
  logic        select_ctrl;
  logic        select_scratch;
  logic        select_local;
  logic        select_core;
  logic [2:0]  core_select;
  logic [7:0]  metal_revision;
  logic [31:0] local_read;
  logic [31:0] byte_mask;

  logic        immediate;
  logic        immediate_error;
  logic        start_request;
  logic        abort;

  logic        pause_q;
  logic [31:0] scratch_q;
  logic        write_local;

  logic        idle_q;
  logic        wait_release_q;
  logic        wait_acknowledge_q;
  logic        complete_q;
  logic [2:0]  request_select_q;
  logic [3:0]  request_clear_q;
  logic [31:0] rdata_q;

  assign access = apb_sel & apb_enable;

  // ---- Metal revision -------------------------------------------------------

  sgu_metal_rev #(
    .REVISION (ID_VALUE[7:0])
  ) u_metal_rev (
    .revision (metal_revision)
  );

  // ---- Address decode -------------------------------------------------------

  assign select_id      = apb_addr == 12'h000;
  assign select_ctrl    = apb_addr == 12'h004;
  assign select_scratch = apb_addr == 12'h008;
  assign select_local   = select_id | select_ctrl | select_scratch;
  assign select_core    = (apb_addr[1:0] == 2'd0) & (apb_addr >= 12'h010) & (apb_addr <= 12'h020);
  assign core_select    = 3'(apb_addr[5:2] - 4'd4);

  always_comb begin
    local_read = '0;
    if (select_id)
      local_read = {ID_VALUE[31:8], metal_revision};
    if (select_ctrl)
      local_read = {31'd0, pause_q};
    if (select_scratch)
      local_read = scratch_q;
  end

  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign byte_mask[8*b +: 8] = {8{apb_strb[b]}};
  end

  // ---- Access control -------------------------------------------------------

  // Local registers, unmapped addresses and core registers during a core reset
  // complete in the first access cycle. The decision is taken in the access
  // phase, so that an access whose setup phase lies in the last cycle of a
  // reset, as the APB side sees it, is served.
  assign immediate       = idle_q & access & (select_local | !select_core | !core_active);
  assign immediate_error = !select_local & (!select_core | !core_active);
  assign start_request   = idle_q & access & !immediate;

  // A core register waits for the snapshot. A wait in progress fails in the
  // cycle in which the core reset is seen. The states are one-hot, and the
  // request to the core domain is the wait-acknowledge state itself.
  assign abort = (wait_release_q | wait_acknowledge_q) & !core_active;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      idle_q             <= 1'b1;
      wait_release_q     <= 1'b0;
      wait_acknowledge_q <= 1'b0;
      complete_q         <= 1'b0;
      request_select_q   <= '0;
      request_clear_q    <= '0;
      rdata_q            <= '0;
    end else begin
      if (start_request) begin
        idle_q             <= 1'b0;
        wait_release_q     <= acknowledge;
        wait_acknowledge_q <= !acknowledge;
        request_select_q   <= core_select;
        request_clear_q    <= (apb_write && apb_strb[0] && (core_select == 3'd1)) ? apb_wdata[3:0] : 4'd0;
      end

      if (wait_release_q) begin
        if (!core_active) begin
          wait_release_q <= 1'b0;
          idle_q         <= 1'b1;
        end else if (!acknowledge) begin
          wait_release_q     <= 1'b0;
          wait_acknowledge_q <= 1'b1;
        end
      end

      if (wait_acknowledge_q) begin
        if (!core_active) begin
          wait_acknowledge_q <= 1'b0;
          idle_q             <= 1'b1;
        end else if (acknowledge) begin
          wait_acknowledge_q <= 1'b0;
          complete_q         <= 1'b1;
          rdata_q            <= apb_write ? 32'd0 : snapshot;
        end
      end

      if (complete_q) begin
        complete_q <= 1'b0;
        idle_q     <= 1'b1;
        rdata_q    <= '0;
      end
    end
  end

  always_comb begin
    if (complete_q) begin
      apb_rdata  = rdata_q;
      apb_slverr = 1'b0;
    end else if (immediate & !immediate_error & !apb_write) begin
      apb_rdata  = local_read;
      apb_slverr = 1'b0;
    end else begin
      apb_rdata  = '0;
      apb_slverr = abort | (immediate & immediate_error);
    end
  end

  assign apb_ready = rst_n & (immediate | abort | complete_q);

  assign request        = wait_acknowledge_q;
  assign request_select = request_select_q;
  assign request_clear  = request_clear_q;

  // ---- Control registers ----------------------------------------------------

  assign write_local = immediate & select_local & apb_write;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pause_q   <= 1'b0;
      scratch_q <= '0;
    end else if (write_local) begin
      if (select_ctrl && apb_strb[0])
        pause_q <= apb_wdata[0];
      if (select_scratch)
        scratch_q <= (scratch_q & ~byte_mask) | (apb_wdata & byte_mask);
    end
  end

  assign pause = pause_q;

endmodule
