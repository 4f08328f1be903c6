// =============================================================================
// sgu_work_queue.sv
// Group queue between the dealer and index fetch
// =============================================================================

module sgu_work_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] cfg_index_base,

  input  logic        work_valid,
  output logic        work_ready,
  input  logic [36:0] work_group,
  input  logic [7:0]  work_mask,
  input  logic [7:0]  work_last,

  output logic        queue_valid,
  input  logic        queue_pop,
  output logic [47:0] queue_address,
  output logic [7:0]  queue_mask,
  output logic [7:0]  queue_last,

  output logic        work_accept,
  output logic        busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [36:0] group;
    logic [7:0]  mask;
    logic [7:0]  last;
  } work_entry_t;

  typedef struct packed {
    logic [42:0] address;
    logic [7:0]  mask;
    logic [7:0]  last;
  } queue_entry_t;

  logic         ready_q;
  logic         input_valid_q;
  work_entry_t  input_entry_q;
  logic         input_clk;
  queue_entry_t input_queued;
  queue_entry_t entry_q [DEPTH];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [2:0]   count_q;
  logic [2:0]   count_next;

  assign work_ready  = ready_q;
  assign work_accept = work_valid && ready_q;

  // ---- Boundary register ----------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= work_accept;
  end

  sgu_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (work_accept),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_entry_q <= '{group: work_group, mask: work_mask, last: work_last};
  end

  // ---- Queue storage --------------------------------------------------------

  // The index request address (index base plus 32 bytes a group) is formed on
  // the way in, so the request register takes it straight from the queue.
  assign input_queued = '{
    address: cfg_index_base[47:5] + {6'd0, input_entry_q.group},
    mask:    input_entry_q.mask,
    last:    input_entry_q.last
  };

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    queue_entry_t stored_q;

    sgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid_q && (write_pointer_q == 2'(i))),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= input_queued;
    end

    assign entry_q[i] = stored_q;
  end

  // ---- Pointers and ready ---------------------------------------------------

  // Ready comes from a register, so it falls while one more group would not
  // fit beside the queued groups and the one in the input register.
  assign count_next = count_q + 3'(input_valid_q) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      ready_q         <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(input_valid_q);
      read_pointer_q  <= read_pointer_q + 2'(queue_pop);
      count_q         <= count_next;
      ready_q         <= (count_next + 3'(work_accept)) < 3'(DEPTH);
    end
  end

  // ---- Queue head -----------------------------------------------------------

  assign queue_valid   = count_q != '0;
  assign queue_address = {entry_q[read_pointer_q].address, 5'd0};
  assign queue_mask    = entry_q[read_pointer_q].mask;
  assign queue_last    = entry_q[read_pointer_q].last;

  assign busy = input_valid_q || queue_valid;

  // ---- Index base timing ----------------------------------------------------

  // The index base reaches the queue entries on a two-cycle path (a multicycle
  // path in the constraints), so it must never change at the edge before a
  // load. It changes only when a descriptor is taken while every slice is idle.
  a_index_base_settled: assert property (
    @(posedge clk) disable iff (!rst_n) input_valid_q |-> $stable(cfg_index_base)
  ) else $error("index base changed in the cycle before a queue load");

endmodule
