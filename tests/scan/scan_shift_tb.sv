// Scan chain shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10ns;

  // Generated: chain table, shift clock, chain ports and the netlist's instance
  `include "scan_shift_setup.svh"

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknown [CHAINS];
  int complement [CHAINS];
  int compared [CHAINS];
  int failed = 0;

  // Load the stimulus and expected outputs
  initial begin
    $readmemb("scan_stimulus.mem", stimulus);
    $readmemb("scan_expected.mem", expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      unknown[chain] = 0;
      complement[chain] = 0;
      compared[chain] = 0;
    end
  end

  // Shift every chain at once
  // Each cycle compares the outputs and drives the next bit a quarter
  // period after the falling edge, away from both clock edges.
  initial begin
    scan_clock = 1'b0;
    chain_in = '0;
    #(PERIOD / 4);
    $display("scan_shift: %0d chains, %0d cycles at %0t", CHAINS, CYCLES, PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          compared[chain]++;
          if ($isunknown(chain_out[chain])) begin
            unknown[chain]++;
          end else if (chain_out[chain] === ~expected[cycle][chain]) begin
            complement[chain]++;
          end
          if (chain_out[chain] !== expected[cycle][chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end

      chain_in = stimulus[cycle];
      #(PERIOD / 4);
      scan_clock = 1'b1;
      #(PERIOD / 2);
      scan_clock = 1'b0;
      #(PERIOD / 4);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0) begin
        failed++;
        $display("scan_shift: FAIL chain %s has no compared cycle", CHAIN_NAME[chain]);
      end else if (mismatches[chain] == 0) begin
        $display("scan_shift: chain %s shifts, %0d flops, %0d bits compared",
          CHAIN_NAME[chain], CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan_shift: FAIL chain %s, %0d of %0d bits wrong from cycle %0d (%0d unknown, %0d inverted)",
          CHAIN_NAME[chain], mismatches[chain], compared[chain], first_mismatch[chain],
          unknown[chain], complement[chain]);
      end
    end

    if (failed > 0) begin
      $error("scan_shift: %0d of %0d chains fail", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * (CYCLES + 10));
    $error("scan_shift: watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
