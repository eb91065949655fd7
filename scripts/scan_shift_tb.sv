// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PATTERN = 128;

  logic shift_clock = 1'b0;

  // Level under test, its chain lengths and tie-offs
  `include "scan_shift_hookup.svh"

  localparam int SHIFTS = LONGEST + PATTERN;

  logic [CHAINS-1:0] applied [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];

  // Return the shift count after which chain's output repeats its input
  function automatic int measured_length(int chain);
    for (int delay = 0; delay <= SHIFTS - PATTERN; delay++) begin
      bit match = 1'b1;
      for (int shift = delay; shift < SHIFTS && match; shift++) begin
        match = seen[shift][chain] === (applied[shift - delay][chain] ^ INVERTED[chain]);
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failed;

    // Draw a random pattern for every chain
    for (int shift = 0; shift < SHIFTS; shift++) begin
      applied[shift] = CHAINS'({$urandom, $urandom});
    end
    scan_in = '0;
    failed = 0;
    $display("scan shift: %s, %0d chains, %0d shifts of 40 ns", LEVEL, CHAINS, SHIFTS);

    // Shift: sample the outputs, then drive the next inputs, then clock
    for (int shift = 0; shift < SHIFTS; shift++) begin
      #5;
      seen[shift] = scan_out;
      scan_in = applied[shift];
      #15 shift_clock = 1'b1;
      #20 shift_clock = 1'b0;
      if ((shift + 1) % 250 == 0) begin
        $display("scan shift: %0d of %0d shifts", shift + 1, SHIFTS);
      end
    end

    // Compare each output with its input delayed by the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit match;
      match = 1'b1;
      for (int shift = LENGTH[chain]; shift < SHIFTS; shift++) begin
        if (seen[shift][chain] !== (applied[shift - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        $display("scan shift: chain %0d of %0d flip-flops: pattern back after %0d shifts, pass",
                 chain, LENGTH[chain], LENGTH[chain]);
      end else begin
        int delay;
        delay = measured_length(chain);
        failed++;
        if (delay < 0) begin
          $display("scan shift: chain %0d of %0d flip-flops: pattern never comes back, FAIL", chain, LENGTH[chain]);
        end else begin
          $display("scan shift: chain %0d of %0d flip-flops: pattern back after %0d shifts, FAIL",
                   chain, LENGTH[chain], delay);
        end
      end
    end

    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains of %s failed", failed, CHAINS, LEVEL);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
