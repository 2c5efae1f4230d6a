// Shift test of every scan chain of a placed netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int REPORT_LIMIT = 4;

  logic clock = 1'b0;

  // CHAIN TABLE AND DUT
  // Written by scan_chains.py from the netlist: the chains that reach a scan output
  // (CHAINS, PORT, LENGTH, INVERT, MAX_LENGTH), scan_in, scan_out and the DUT held
  // in shift mode.
  `include "chains.svh"

  always #(SHIFT_PERIOD / 2.0) clock = ~clock;

  // PATTERNS
  // Every chain gets a walking one, a walking zero and its own pseudo-random
  // sequence, each longer than the longest chain.
  localparam int SEGMENT = MAX_LENGTH + 8;
  localparam int SHIFTS = 4 * SEGMENT;

  bit pattern [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SEGMENT; shift++) begin
        pattern[chain][shift] = (shift == 0);
        pattern[chain][SEGMENT + shift] = (shift != 0);
      end
      for (int shift = 2 * SEGMENT; shift < SHIFTS; shift++)
        pattern[chain][shift] = 1'($urandom);
    end
  end

  // SHIFT AND COMPARE
  // Bit k enters at the k-th rising edge and leaves the last flop after LENGTH edges.
  int mismatches [CHAINS];
  int compared [CHAINS];
  int errors = 0;
  logic expected;

  initial begin
    scan_in = '0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clock);
      if (shift > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shift >= LENGTH[chain]) begin
            expected = pattern[chain][shift - LENGTH[chain]] ^ INVERT[chain];
            compared[chain]++;
            if (scan_out[PORT[chain]] !== expected) begin
              mismatches[chain]++;
              if (mismatches[chain] <= REPORT_LIMIT)
                $display("scan_shift: chain %0d after %0d shifts: scan_out %b, expected %b",
                         PORT[chain], shift, scan_out[PORT[chain]], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[PORT[chain]] = pattern[chain][shift];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < 3 * SEGMENT) begin
        errors++;
        $display("scan_shift: FAIL chain %0d (%0d flops): %0d of %0d bits wrong",
                 PORT[chain], LENGTH[chain], mismatches[chain], compared[chain]);
      end
    end
    if (errors == 0)
      $display("scan_shift: PASS, %0d of %0d scan inputs shift their patterns with the netlist's lengths (longest %0d)",
               CHAINS, SCAN_WIDTH, MAX_LENGTH);
    else
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
