// Scan shift through every chain of a netlist: a random pattern must come out unchanged and in order
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 20;

  // Both clocks at the 100 MHz shift rate
  logic shift_clk = 0;
  always #5.0 shift_clk = ~shift_clk;

  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failed_chains;
    int errors;

    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < CYCLES; t++)
        pattern[c][t] = $urandom_range(0, 1);

    // Sample every chain output, then present the next bit, once a cycle
    errors = 0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= CHAIN_LENGTH[c]) begin
          logic expected;
          logic seen;
          expected = pattern[c][t - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c];
          seen = scan_out[CHAIN_PORT[c]];
          compared[c]++;
          if (seen !== expected) begin
            mismatches[c]++;
            errors++;
            if (errors <= REPORT_LIMIT)
              $display("scan_shift: chain %0d bit %0d came out %b after %0d cycles, expected %b",
                       CHAIN_PORT[c], t - CHAIN_LENGTH[c], seen, CHAIN_LENGTH[c], expected);
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[CHAIN_PORT[c]] = pattern[c][t];
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong",
               CHAIN_PORT[c], CHAIN_LENGTH[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < CHAIN_LENGTH[c] + 8)
        failed_chains++;
    end
    if (failed_chains != 0)
      $error("scan_shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
