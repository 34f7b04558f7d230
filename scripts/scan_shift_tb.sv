// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift at 25 MHz
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  varde_hlr dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
    `include "dut_ports.svh"
  );

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int seed;
  int failed;

  initial begin
    // Seed the random generator
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan-shift: %0d chains, %0d shifts of 40 ns", CHAINS, CYCLES);

    // Drive and sample every chain in one loop, because both clocks rise together.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive each chain's next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);

      // Compare once the chain fills
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle + 1 - LENGTH[chain]]) begin
            if (mismatched[chain] < 3) begin
              $display("MISMATCH chain %0d (%s) at shift %0d: scan_out %b, scan_in %0d shifts before %b",
                       chain, CLOCK[chain], cycle + 1, scan_out[chain], LENGTH[chain],
                       sent[chain][cycle + 1 - LENGTH[chain]]);
            end
            mismatched[chain]++;
          end
        end
      end
      if ((cycle + 1) % 500 == 0) $display("scan-shift: %0d of %0d shifts", cycle + 1, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d mismatched %0d", chain, LENGTH[chain], compared[chain],
               mismatched[chain]);
      if (mismatched[chain] != 0 || compared[chain] < LENGTH[chain]) failed++;
    end
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
