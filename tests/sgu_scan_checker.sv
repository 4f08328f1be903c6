// =============================================================================
// sgu_scan_checker.sv
// Shift pattern into every chain and check scan_out
// =============================================================================

module sgu_scan_checker #(
  parameter int CHAINS     = 4,
  parameter int CHECK_BITS = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  int          length   [CHAINS];
  bit          inverts  [CHAINS];
  int          mismatch [CHAINS];
  int          unknown  [CHAINS];
  bit          sent     [CHAINS][$];
  logic [31:0] state    [CHAINS];
  int          longest;
  int          errors;

  // ---- Pattern --------------------------------------------------------------
  // A 32-bit xorshift stream per chain, so a chain one stage long or short
  // disagrees on about half of the checked bits.
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  // ---- Chain settings -------------------------------------------------------
  initial begin
    errors  = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert_flag;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert_flag)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        errors++;
        length[chain] = 1;
        invert_flag   = 0;
      end
      inverts[chain]  = invert_flag != 0;
      mismatch[chain] = 0;
      unknown[chain]  = 0;
      state[chain]    = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ---- Shift ----------------------------------------------------------------
  // Bit t enters at rising edge t and reaches scan_out at the rising edge
  // length - 1 later, where it is read in the following low phase.
  initial begin
    scan_in = '0;
    #1;
    @(negedge clk);
    for (int t = 0; t < longest + CHECK_BITS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end

      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = t - length[chain] + 1;
        if (first >= 0 && first < CHECK_BITS) begin
          logic expected;
          expected = sent[chain][first] ^ inverts[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] <= REPORT_LIMIT)
              $display("SCAN FAIL chain %0d: scan_out unknown at bit %0d", chain, first);
          end else if (scan_out[chain] !== expected) begin
            mismatch[chain]++;
            if (mismatch[chain] <= REPORT_LIMIT)
              $display("SCAN FAIL chain %0d: bit %0d is %b, expected %b", chain, first,
                       scan_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %s, %0d bits checked, %0d wrong, %0d unknown",
               chain, length[chain], inverts[chain] ? "inverting" : "not inverting",
               CHECK_BITS, mismatch[chain], unknown[chain]);
      errors += mismatch[chain] + unknown[chain];
    end

    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors over %0d chains", errors, CHAINS);
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, longest + CHECK_BITS);
    $finish;
  end

endmodule
