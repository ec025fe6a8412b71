// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  always #2.5 clk = ~clk;

  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Hold the functional inputs still and shift on every edge
  alaotra_cf dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .probe_valid(1'b0), .probe_ready(), .probe_data('0), .probe_keep('0), .probe_last(1'b0), .probe_tag('0),
    .build_valid(1'b0), .build_ready(), .build_data('0), .build_kind('0), .build_keep('0), .build_last(1'b0),
    .bitmap_valid(), .bitmap_ready(1'b1), .bitmap_data(), .bitmap_status(), .bitmap_last(), .bitmap_tag(),
    .bitmap_count()
  );

  logic sent     [CHAINS][SHIFT_CYCLES];
  logic received [CHAINS][SHIFT_CYCLES];
  logic [31:0] lfsr [CHAINS];

  // Tell whether chain c shows what it was sent, delayed by length cycles and inverted or not
  function automatic bit arrives(int c, int length, bit inverts);
    for (int n = length; n < SHIFT_CYCLES; n++) begin
      if (received[c][n] !== (sent[c][n - length] ^ inverts)) return 0;
    end
    return 1;
  endfunction

  initial begin
    automatic int failures = 0;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
    $display("shifting %0d cycles through %0d chains", SHIFT_CYCLES, CHAINS);

    // Sample each output before the edge and give each input a new pseudo-random bit
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][n] = scan_out[c];
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c][n] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      if (n % 500 == 499) $display("  %0d cycles shifted", n + 1);
    end

    // Judge each chain against the length and polarity that the netlist implies
    for (int c = 0; c < CHAINS; c++) begin
      automatic int found = -1;
      automatic bit found_inverts = 0;
      if (arrives(c, CHAIN_LENGTH[c], CHAIN_INVERTS[c])) begin
        $display("SCAN CHAIN %0d PASS length %0d expected %0d %s", c, CHAIN_LENGTH[c], CHAIN_LENGTH[c],
                 CHAIN_INVERTS[c] ? "inverts" : "keeps");
        continue;
      end
      // Find where the pattern did arrive, for the report
      for (int length = 1; length < SHIFT_CYCLES - 64 && found < 0; length++) begin
        for (int inverts = 0; inverts < 2 && found < 0; inverts++) begin
          if (arrives(c, length, inverts[0])) begin
            found = length;
            found_inverts = inverts[0];
          end
        end
      end
      $display("SCAN CHAIN %0d FAIL length %0d expected %0d %s", c, found, CHAIN_LENGTH[c],
               found < 0 ? "none" : (found_inverts ? "inverts" : "keeps"));
      $error("chain %0d does not shift its pattern through", c);
      failures++;
    end
    $display("SCAN SHIFT DONE %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(5.0 * (SHIFT_CYCLES + 100));
    $error("scan shift run timed out");
    $finish;
  end

endmodule
