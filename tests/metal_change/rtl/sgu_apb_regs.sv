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

  localparam logic [31:0] ID_VALUE = 32'h5347_0101;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_RELEASE,
    WAIT_ACKNOWLEDGE,
    COMPLETE
  } state_t;

  state_t      state_q;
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

  logic        pause_q;
  logic [31:0] scratch_q;
  logic        write_local;

  logic        request_q;
  logic [2:0]  request_select_q;
  logic [3:0]  request_clear_q;
  logic [31:0] rdata_q;
  logic        slverr_q;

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
  // phase, so that an access in the first cycle after either reset is served.
  assign immediate       = (state_q == IDLE) & access & (select_local | !select_core | !core_active);
  assign immediate_error = !select_local & (!select_core | !core_active);
  assign start_request   = (state_q == IDLE) & access & !immediate;

  // A core register waits for the snapshot. A wait in progress fails when the
  // core reset is seen.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      request_q        <= 1'b0;
      request_select_q <= '0;
      request_clear_q  <= '0;
      rdata_q          <= '0;
      slverr_q         <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_request) begin
            request_select_q <= core_select;
            request_clear_q  <= (apb_write && apb_strb[0] && (core_select == 3'd1)) ? apb_wdata[3:0] : 4'd0;
            if (acknowledge) begin
              state_q <= WAIT_RELEASE;
            end else begin
              state_q   <= WAIT_ACKNOWLEDGE;
              request_q <= 1'b1;
            end
          end
        end
        WAIT_RELEASE: begin
          if (!core_active) begin
            state_q  <= COMPLETE;
            rdata_q  <= '0;
            slverr_q <= 1'b1;
          end else if (!acknowledge) begin
            state_q   <= WAIT_ACKNOWLEDGE;
            request_q <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (!core_active) begin
            state_q   <= COMPLETE;
            request_q <= 1'b0;
            rdata_q   <= '0;
            slverr_q  <= 1'b1;
          end else if (acknowledge) begin
            state_q   <= COMPLETE;
            request_q <= 1'b0;
            rdata_q   <= apb_write ? 32'd0 : snapshot;
            slverr_q  <= 1'b0;
          end
        end
        COMPLETE: begin
          state_q  <= IDLE;
          rdata_q  <= '0;
          slverr_q <= 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    if (state_q == COMPLETE) begin
      apb_rdata  = rdata_q;
      apb_slverr = slverr_q;
    end else if (immediate & !immediate_error & !apb_write) begin
      apb_rdata  = local_read;
      apb_slverr = 1'b0;
    end else begin
      apb_rdata  = '0;
      apb_slverr = immediate & immediate_error;
    end
  end

  assign apb_ready = rst_n & (immediate | (state_q == COMPLETE));

  assign request        = request_q;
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
