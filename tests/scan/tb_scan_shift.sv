// Scan shift flush of a routed netlist (the tile, or the top with the tiles' netlist)
// We hold the block in shift and feed every chain its own pseudo-random sequence, one bit per 10 ns clock.
// Each bit must come out of scan_out[k] exactly CHAIN_LENGTH[k] cycles after it went in, inverted when the
// chain holds an odd number of inversions. The chain figures come from the netlist trace in chains.svh, and
// scan_dut (dut_tile.sv or dut_top.sv) puts the block in shift.
`timescale 1ns/1ps

module tb_scan_shift;

  `include "chains.svh"

  localparam int EXTRA_BITS = 32;
  localparam time PERIOD = 10ns;
  localparam int READY_CYCLES = 100;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  wire               ready;

  always #(PERIOD / 2) clk = ~clk;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(ready)
  );

  // Pattern source
  // A 32-bit Galois LFSR per chain, each from its own seed, so that no two chains carry the same bits.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
  endfunction

  int unsigned seed = 32'h1D5C_A8A7;
  logic [31:0] source [CHAINS];
  logic [31:0] expect_state [CHAINS];

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int waited;
  int unready;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      source[k] = seed ^ (32'h9E37_79B9 * (k + 1));
      if (source[k] == '0) source[k] = 32'h1;
      expect_state[k] = source[k];
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    end

    // Supply
    // At the top the north rail must be up before the first shift, and stay up. The tile is always ready.
    waited = 0;
    unready = 0;
    while (ready !== 1'b1 && waited < READY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (ready !== 1'b1) begin
      $error("SCAN FAIL: not ready after %0d cycles", READY_CYCLES);
      $finish;
    end
    $display("SCAN ready after %0d cycles", waited);

    // Shift
    // Inputs change and outputs are sampled at the falling edge, half a period from the shift edges.
    // The bit applied before rising edge n is due at the output before rising edge n + length.
    for (int cycle = 0; cycle < 2 * longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      if (ready !== 1'b1) begin
        if (unready == 0) $display("SCAN ready lost at cycle %0d", cycle);
        unready++;
      end
      for (int k = 0; k < CHAINS; k++) begin
        int bit_index;
        bit_index = cycle - CHAIN_LENGTH[k];
        if (bit_index >= 0 && bit_index < CHAIN_LENGTH[k] + EXTRA_BITS) begin
          logic expected;
          expected = expect_state[k][0] ^ CHAIN_INVERTS[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = bit_index;
              $display("SCAN chain %0d: bit %0d out %b, expected %b, cycle %0d", k, bit_index, scan_out[k],
                       expected, cycle);
            end
          end
          expect_state[k] = lfsr_step(expect_state[k]);
        end
        if (cycle < CHAIN_LENGTH[k] + EXTRA_BITS) begin
          scan_in[k] = source[k][0];
          source[k] = lfsr_step(source[k]);
        end else begin
          scan_in[k] = 1'bx;
        end
      end
    end

    // Verdict
    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("SCAN chain %0d: length %0d, %s, %0d bits compared, %0d mismatches", k, CHAIN_LENGTH[k],
                 CHAIN_INVERTS[k] ? "inverting" : "non-inverting", compared[k], mismatches[k]);
        if (mismatches[k] != 0 || compared[k] != CHAIN_LENGTH[k] + EXTRA_BITS) failed++;
      end
      if (unready != 0) $error("SCAN FAIL: not ready in %0d shift cycles", unready);
      else if (failed != 0) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      else $display("SCAN PASS: %0d chains, seed %0d", CHAINS, seed);
    end
    $finish;
  end

endmodule
