// Scan shift through every chain of a netlist, from scan_in[k] to scan_out[k]
`timescale 1ns/1ps
module cgra_scan_tb;

  localparam int CHAINS = 4;
  localparam int PATTERN = 96;
  localparam int MAX_LENGTH = 65536;

  localparam realtime HALF_PERIOD = 0.5086;
  localparam realtime STROBE = 0.4;

  logic clk = 1'b0;
  always #HALF_PERIOD clk = ~clk;

  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  // The top's register-port flops shift on reg_clk, driven here in phase with clk
`ifdef SCAN_TOP
  cgra_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cgra_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Outputs of the top's scan flops on reg_clk
`ifdef SCAN_WATCH
  `include "reg_clk_flops.svh"

  logic [WATCHED-1:0] watched_last;
  int changes [WATCHED];
`endif

  // Alternating bits, a walking one, a walking zero and an LFSR, with a
  // different phase in each chain so that crossed chains show
  function automatic bit pattern(int chain, int index);
    logic [15:0] lfsr;
    if (index < 16)
      return bit'((index + chain) % 2);
    if (index < 40)
      return index == 19 + 4 * chain;
    if (index < 64)
      return index != 42 + 5 * chain;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int step = 64; step <= index; step++)
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  int  length [CHAINS];
  bit  invert [CHAINS];
  int  mismatches [CHAINS];
  int  checked [CHAINS];
  bit  sent [CHAINS][MAX_LENGTH + PATTERN];

  initial begin
    int cycles;
    int failed;
    int quiet;

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN FAIL: no +length%0d", k);
        $finish;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("SCAN FAIL: no +invert%0d", k);
        $finish;
      end
      invert[k] = value[0];
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", k, length[k]);
        $finish;
      end
      if (length[k] + PATTERN > cycles)
        cycles = length[k] + PATTERN;
      mismatches[k] = 0;
      checked[k] = 0;
    end

    // Strobe and drive a fixed time after each falling edge, as a tester does
    // late in the cycle. A chain's lockup latch opens at the falling edge and
    // its output follows 10 ps later, so a strobe at the edge would see the
    // previous bit. At strobe n, scan_out[k] shows the bit sent at strobe
    // n - length[k].
`ifdef SCAN_WATCH
    foreach (changes[i])
      changes[i] = 0;
`endif
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      #STROBE;
`ifdef SCAN_WATCH
      // Known on both strobes and different
      for (int i = 0; i < WATCHED; i++)
        if ((watched[i] ^ watched_last[i]) === 1'b1)
          changes[i]++;
      watched_last = watched;
`endif
      if (n > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          int index;
          index = n - length[k];
          if (index >= 0 && index < PATTERN) begin
            checked[k]++;
            if (scan_out[k] !== (sent[k][index] ^ invert[k])) begin
              mismatches[k]++;
              if (mismatches[k] <= 5)
                $display("SCAN ERROR chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                         k, index, scan_out[k], length[k], sent[k][index] ^ invert[k]);
            end
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][n] = (n < PATTERN) ? pattern(k, n) : 1'b0;
        scan_in[k] = sent[k][n];
      end
    end
    @(negedge clk);
    #STROBE;

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: length %0d, inverting %0d, %0d bits checked, %0d wrong",
               k, length[k], invert[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] != PATTERN)
        failed++;
    end

    quiet = 0;
`ifdef SCAN_WATCH
    for (int k = 0; k <= CHAINS; k++) begin
      int flops;
      int never;
      int fewest;
      flops = 0;
      never = 0;
      fewest = 0;
      for (int i = 0; i < WATCHED; i++) begin
        if (watched_chain(i) != k)
          continue;
        if (changes[i] == 0) begin
          never++;
          if (never <= 5)
            $display("SCAN ERROR reg_clk flop %s never changed", watched_name(i));
        end
        if (flops == 0 || changes[i] < fewest)
          fewest = changes[i];
        flops++;
      end
      if (k < CHAINS)
        $display("SCAN chain %0d reg_clk flops: %0d watched, fewest changes %0d, %0d never changed",
                 k, flops, fewest, never);
      else if (flops > 0)
        $display("SCAN reg_clk flops on no chain: %0d watched, %0d never changed", flops, never);
      quiet += never;
    end
    $display("SCAN reg_clk flops: %0d watched, %0d never changed", WATCHED, quiet);
`endif
    if (failed == 0 && quiet == 0)
      $display("SCAN PASS");
    else if (quiet == 0)
      $display("SCAN FAIL (%0d chains)", failed);
    else
      $display("SCAN FAIL (%0d chains, %0d reg_clk flops never changed)", failed, quiet);
    $finish;
  end

endmodule
