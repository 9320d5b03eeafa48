// ============================================================================
// scan_tb.sv
// Shift of a 1100 pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS = 6;
  localparam real PERIOD = 50.0;

  // --------------------------------------------------------------------------
  // Chains from the runner
  // --------------------------------------------------------------------------

  // Chain j shifts in on pkt_data[scan_input[j]] and out on scan output
  // scan_output[j], numbered as in the outputs vector below.
  int scan_input  [CHAINS];
  int scan_output [CHAINS];
  int length      [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int j = 0; j < CHAINS; j++) begin
      if (!$value$plusargs($sformatf("input%0d=%%d", j), scan_input[j]) ||
          !$value$plusargs($sformatf("output%0d=%%d", j), scan_output[j]) ||
          !$value$plusargs($sformatf("length%0d=%%d", j), length[j])) begin
        $display("SCAN FAIL: chain %0d is not described by the runner", j);
        $fatal(1);
      end
      if (length[j] > longest)
        longest = length[j];
    end
  end

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic [8:0] pkt_data = '0;
  wire        tdm_bclk;
  wire        tdm_fs;
  wire  [3:0] tdm_sd;
  wire        spi_miso;
  wire        sts_irq;
  wire        sts_lock;
  wire        sts_bist_done;
  wire        sts_bist_fail;

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  crowley dut (
    .clk_core      (clk_core),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .mbist_en      (1'b0),
    .pkt_clk       (1'b0),
    .pkt_island    (1'b0),
    .pkt_data      (pkt_data),
    .aud_clk       (1'b0),
    .tdm_bclk      (tdm_bclk),
    .tdm_fs        (tdm_fs),
    .tdm_sd        (tdm_sd),
    .spi_sck       (1'b0),
    .spi_cs_n      (1'b1),
    .spi_mosi      (1'b0),
    .spi_miso      (spi_miso),
    .sts_irq       (sts_irq),
    .sts_lock      (sts_lock),
    .sts_bist_done (sts_bist_done),
    .sts_bist_fail (sts_bist_fail)
  );

  wire [CHAINS-1:0] outputs = {sts_irq, tdm_fs, tdm_sd};

  string output_name [CHAINS] = '{"tdm_sd[0]", "tdm_sd[1]", "tdm_sd[2]", "tdm_sd[3]", "tdm_fs", "sts_irq"};

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Chain j sees the pattern j cycles late, so that two chains of equal
  // length swapped at their ends would not pass.
  function automatic logic pattern_bit(int chain, int cycle);
    return ((cycle + chain) % 4) < 2;
  endfunction

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int cycles;
    int failed;
    logic expected;
    logic seen;

    #1;
    cycles = 2 * longest;
    for (int j = 0; j < CHAINS; j++) begin
      compared[j]   = 0;
      mismatches[j] = 0;
      first_bad[j]  = -1;
    end

    // Inputs change at the falling edge, and outputs are sampled just before
    // the rising edge that takes pattern bit m into the first flop. The bit
    // at the output is then the one that entered length cycles earlier.
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk_core);
      for (int j = 0; j < CHAINS; j++)
        pkt_data[scan_input[j]] = pattern_bit(j, m);
      #(PERIOD / 2.0 - 1.0);
      if (m >= longest) begin
        for (int j = 0; j < CHAINS; j++) begin
          expected = pattern_bit(j, m - length[j]);
          seen     = outputs[scan_output[j]];
          compared[j]++;
          if (seen !== expected) begin
            mismatches[j]++;
            if (first_bad[j] < 0)
              first_bad[j] = m;
          end
        end
      end
    end

    failed = 0;
    for (int j = 0; j < CHAINS; j++) begin
      string padded;
      padded = {output_name[scan_output[j]], "         "};
      $display("chain %0d  pkt_data[%0d] -> %s  %5d flops  %5d compared  %5d mismatches%s",
               j, scan_input[j], padded.substr(0, 8), length[j], compared[j],
               mismatches[j],
               first_bad[j] >= 0 ? $sformatf("  first at cycle %0d", first_bad[j]) : "");
      if (mismatches[j] > 0 || compared[j] == 0)
        failed++;
    end

    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift their input through %0d cycles",
               failed, CHAINS, cycles);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles, each output equal to its input delayed by the chain length",
             CHAINS, cycles);
    $finish;
  end

endmodule
