// ============================================================================
// reset_x_tb.sv
// Control outputs known from reset on
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 8.695;
  localparam real PKT_PERIOD   = 10.0;
  localparam real AUD_PERIOD   = 40.69;
  localparam real ARM_NS       = 100.0;
  localparam real RELEASE_NS   = 400.0;
  localparam int  AUD_CYCLES   = 1024;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic pkt_clk  = 1'b0;
  logic aud_clk  = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(PKT_PERIOD / 2.0) pkt_clk = ~pkt_clk;
  end

  initial begin
    #2.9;
    forever #(AUD_PERIOD / 2.0) aud_clk = ~aud_clk;
  end

  logic rst_n = 1'b0;
  wire  tdm_bclk;
  wire  tdm_fs;
  wire  [3:0] tdm_sd;
  wire  spi_miso;
  wire  sts_irq;
  wire  sts_lock;
  wire  sts_bist_done;
  wire  sts_bist_fail;

  // Functional mode with idle inputs, no island, no SPI transaction and no
  // coefficient load
  crowley dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_en      (1'b0),
    .pkt_clk       (pkt_clk),
    .pkt_island    (1'b0),
    .pkt_data      (9'd0),
    .aud_clk       (aud_clk),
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

  localparam int OUTPUTS = 11;

  wire [OUTPUTS-1:0] outputs = {sts_bist_fail, sts_bist_done, sts_lock, sts_irq, spi_miso,
                                tdm_sd, tdm_fs, tdm_bclk};

  string output_name [OUTPUTS] = '{"tdm_bclk", "tdm_fs", "tdm_sd[0]", "tdm_sd[1]", "tdm_sd[2]",
                                   "tdm_sd[3]", "spi_miso", "sts_irq", "sts_lock",
                                   "sts_bist_done", "sts_bist_fail"};

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------

  // Every output is judged at each change and at every edge of every clock,
  // from ARM_NS into the reset on.
  bit                 armed = 1'b0;
  int                 unknown_count [OUTPUTS];
  real                first_unknown [OUTPUTS];
  int                 changes       [OUTPUTS];
  int                 samples = 0;
  logic [OUTPUTS-1:0] last;

  task automatic judge();
    if (!armed)
      return;
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (outputs[i] !== last[i])
        changes[i]++;
      last[i] = outputs[i];
      if ($isunknown(outputs[i])) begin
        if (unknown_count[i] == 0)
          first_unknown[i] = $realtime;
        unknown_count[i]++;
      end
    end
  endtask

  always @(outputs) judge();
  always @(clk_core) judge();
  always @(pkt_clk) judge();
  always @(aud_clk) judge();

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int failed;
    real end_ns;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      changes[i] = 0;
    end

    #(ARM_NS);
    last = outputs;
    armed = 1'b1;
    #(RELEASE_NS - ARM_NS);
    rst_n = 1'b1;
    repeat (AUD_CYCLES) @(posedge aud_clk);
    end_ns = $realtime;
    armed = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("output %s: %0d changes, unknown in %0d samples%s", output_name[i], changes[i],
               unknown_count[i],
               unknown_count[i] > 0 ? $sformatf(", first at %0.1f ns", first_unknown[i]) : "");
      if (unknown_count[i] > 0)
        failed++;
    end

    $display("reset held from 0 to %0.0f ns, judged from %0.0f to %0.0f ns: %0d samples, about %0d core, %0d packet and %0d audio cycles after release",
             RELEASE_NS, ARM_NS, end_ns, samples, int'((end_ns - RELEASE_NS) / CORE_PERIOD),
             int'((end_ns - RELEASE_NS) / PKT_PERIOD), AUD_CYCLES);
    if (failed > 0) begin
      $display("RESET-X FAIL: %0d of %0d control outputs unknown after reset has acted", failed, OUTPUTS);
      $fatal(1);
    end
    $display("RESET-X PASS: all %0d control outputs known from reset on", OUTPUTS);
    $finish;
  end

endmodule
