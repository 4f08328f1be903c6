// =============================================================================
// sgu_value_buffer.sv
// Value slots in four register files with arrival state
// =============================================================================

module sgu_value_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        low_write,
  input  logic [7:0]  low_slot,
  input  logic [63:0] low_data,
  input  logic        high_write,
  input  logic [7:0]  high_slot,
  input  logic [63:0] high_data,

  input  logic        group_write,
  input  logic [5:0]  group_write_index,
  input  logic [7:0]  group_write_mask,

  input  logic [7:0]  head_slot,
  input  logic [7:0]  next_slot,
  input  logic [7:0]  after_slot,
  output logic [1:0]  head_set,
  output logic [1:0]  next_set,
  output logic [1:0]  after_arrived,

  input  logic        release_slot,
  input  logic        read_enable,
  output logic [63:0] read_low_data,
  output logic [63:0] read_high_data
);

  localparam int SLOTS = 256;

  logic [SLOTS-1:0] low_arrived_q;
  logic [SLOTS-1:0] high_arrived_q;
  logic [SLOTS-1:0] low_set;
  logic [SLOTS-1:0] high_set;
  logic [SLOTS-1:0] released;
  logic [1:0]       after_set;
  logic             read_bank_q;
  logic [63:0]      low_bank0_data;
  logic [63:0]      low_bank1_data;
  logic [63:0]      high_bank0_data;
  logic [63:0]      high_bank1_data;

  // ---- Arrival state --------------------------------------------------------

  // A half arrives with its beat, or when its group record is written if the
  // mask leaves it out, so a slot is complete once both halves have arrived.
  function automatic logic [1:0] set_now(input logic [7:0] slot);
    logic [1:0] expected;
    expected   = group_write_mask[2*slot[1:0] +: 2];
    set_now[0] = (low_write && (low_slot == slot))
              || (group_write && (group_write_index == slot[7:2]) && !expected[0]);
    set_now[1] = (high_write && (high_slot == slot))
              || (group_write && (group_write_index == slot[7:2]) && !expected[1]);
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      {high_set[i], low_set[i]} = set_now(8'(i));
      released[i]               = release_slot && (head_slot == 8'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_arrived_q  <= '0;
      high_arrived_q <= '0;
    end else begin
      low_arrived_q  <= (low_arrived_q | low_set) & ~released;
      high_arrived_q <= (high_arrived_q | high_set) & ~released;
    end
  end

  // The drain keeps the state of its head and next slot itself and is given
  // only this cycle's changes to them. The slot after those is looked up
  // here, a cycle before it can enter the drain's window.
  assign head_set      = set_now(head_slot);
  assign next_set      = set_now(next_slot);
  assign after_set     = set_now(after_slot);
  assign after_arrived = {high_arrived_q[after_slot], low_arrived_q[after_slot]} | after_set;

  // ---- Register files -------------------------------------------------------

  // Slot bit 7 selects the bank. Low and high halves have their own write
  // addresses, so a beat may fill neighbouring slots in different banks.
  sgu_regfile_128x64 u_low_bank0 (
    .clk           (clk),
    .read_enable   (read_enable && !head_slot[7]),
    .read_address  (head_slot[6:0]),
    .read_data     (low_bank0_data),
    .write_enable  (low_write && !low_slot[7]),
    .write_address (low_slot[6:0]),
    .write_data    (low_data)
  );

  sgu_regfile_128x64 u_low_bank1 (
    .clk           (clk),
    .read_enable   (read_enable && head_slot[7]),
    .read_address  (head_slot[6:0]),
    .read_data     (low_bank1_data),
    .write_enable  (low_write && low_slot[7]),
    .write_address (low_slot[6:0]),
    .write_data    (low_data)
  );

  sgu_regfile_128x64 u_high_bank0 (
    .clk           (clk),
    .read_enable   (read_enable && !head_slot[7]),
    .read_address  (head_slot[6:0]),
    .read_data     (high_bank0_data),
    .write_enable  (high_write && !high_slot[7]),
    .write_address (high_slot[6:0]),
    .write_data    (high_data)
  );

  sgu_regfile_128x64 u_high_bank1 (
    .clk           (clk),
    .read_enable   (read_enable && head_slot[7]),
    .read_address  (head_slot[6:0]),
    .read_data     (high_bank1_data),
    .write_enable  (high_write && high_slot[7]),
    .write_address (high_slot[6:0]),
    .write_data    (high_data)
  );

  // ---- Bank select ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_bank_q <= 1'b0;
    else if (read_enable)
      read_bank_q <= head_slot[7];
  end

  assign read_low_data  = read_bank_q ? low_bank1_data : low_bank0_data;
  assign read_high_data = read_bank_q ? high_bank1_data : high_bank0_data;

endmodule
