// ============================================================================
// mbist_tb.sv
// March C- on the netlist, started in mid-frame
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real PKT_PERIOD  = 10.0;
  localparam real AUD_PERIOD  = 40.69;
  localparam real RELEASE_NS  = 400.0;
  localparam real DONE_NS     = 80000.0;

  // mbist_en rises this long after the first functional access of history
  // bank 0 in a frame, while the lane is still reading, and off the core
  // clock grid.
  localparam real MID_READ_NS = 100.3;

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

  logic       rst_n      = 1'b0;
  logic       mbist_en   = 1'b0;
  logic       pkt_island = 1'b0;
  logic [8:0] pkt_data   = '0;
  wire  tdm_bclk;
  wire  tdm_fs;
  wire  [3:0] tdm_sd;
  wire  spi_miso;
  wire  sts_irq;
  wire  sts_lock;
  wire  sts_bist_done;
  wire  sts_bist_fail;

  crowley dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_en      (mbist_en),
    .pkt_clk       (pkt_clk),
    .pkt_island    (pkt_island),
    .pkt_data      (pkt_data),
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

  // --------------------------------------------------------------------------
  // Packet input
  // --------------------------------------------------------------------------

  // The character stream of the test cases gives the core a channel count,
  // so that the lanes read history in every frame. Characters change 2 ns
  // after the packet clock edge.
  task automatic replay(string path);
    int    file;
    int    island;
    int    data;
    int    characters;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      stop($sformatf("cannot read the packet stream %s", path));
    characters = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "c %d %h", island, data) == 2) begin
        @(posedge pkt_clk);
        #2.0;
        pkt_island = island[0];
        pkt_data   = data[8:0];
        characters++;
      end
    end
    $fclose(file);
    @(posedge pkt_clk);
    #2.0;
    pkt_island = 1'b0;
    pkt_data   = '0;
    $display("packet stream: %0d characters from %s", characters, path);
  endtask

  // --------------------------------------------------------------------------
  // Bank activity
  // --------------------------------------------------------------------------

  // Functional enables at the pins of lane 0's first history bank, by its
  // instance name in the netlist
  wire bank_clock  = dut.\u_core.g_history[0].u_bank.u_sram .A_CLK;
  wire bank_enable = dut.\u_core.g_history[0].u_bank.u_sram .A_MEN;
  wire bank_bist   = dut.\u_core.g_history[0].u_bank.u_sram .A_BIST_EN;

  real        frame_ns        = 0.0;
  int         accesses_before = 0;
  int         accesses_after  = 0;
  int         bist_changes    = 0;
  int         too_close       = 0;
  real        close_ns        = -1.0;
  logic [2:0] enable_seen     = '0;
  logic [2:0] bist_seen       = '0;

  always @(posedge tdm_fs) begin
    frame_ns = $realtime;
    if (!mbist_en)
      accesses_before = 0;
  end

  // The macro takes no functional access in the cycle before or after a
  // change of A_BIST_EN. The check is made one edge after the change, and
  // only after the reset release: with annotated delays the unknown start
  // state settles after the first edges.
  always @(posedge bank_clock) begin
    enable_seen = {enable_seen[1:0], bank_enable};
    bist_seen   = {bist_seen[1:0], bank_bist};
    if (bank_enable === 1'b1) begin
      if (!mbist_en)
        accesses_before++;
      else if (bank_bist !== 1'b1)
        accesses_after++;
    end
    if (rst_n && bist_seen[2] !== bist_seen[1]) begin
      bist_changes++;
      if (enable_seen !== 3'b000 && close_ns < 0.0)
        close_ns = $realtime;
      if (enable_seen !== 3'b000)
        too_close++;
    end
  end

  // --------------------------------------------------------------------------
  // Result pins
  // --------------------------------------------------------------------------

  bit  watching = 1'b0;
  real fail_ns  = -1.0;

  always @(posedge clk_core) begin
    if (watching && sts_bist_fail !== 1'b0 && fail_ns < 0.0)
      fail_ns = $realtime;
  end

  task automatic stop(string message);
    $display("MBIST FAIL: %s", message);
    $fatal(1);
  endtask

  initial begin
    #(4.0 * DONE_NS);
    stop("watchdog: the sequence did not end");
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    real   start_ns;
    real   done_ns;
    string packets = "";

    #(RELEASE_NS);
    rst_n = 1'b1;

    if ($value$plusargs("packets=%s", packets))
      replay(packets);

    // Two frames run before MBIST starts inside the third, while lane 0
    // uses its bank
    repeat (3) @(posedge tdm_fs);
    fork
      begin
        @(posedge bank_enable);
        #(MID_READ_NS);
      end
      #(10.0 * AUD_PERIOD * 256.0);
    join_any
    disable fork;
    mbist_en = 1'b1;
    start_ns = $realtime;
    watching = 1'b1;
    $display("mbist_en raised at %0.1f ns, %0.1f ns into a frame, %0d functional accesses of history bank 0 in the frame before it",
             start_ns, start_ns - frame_ns, accesses_before);
    if (packets != "" && accesses_before == 0)
      stop("history bank 0 had no functional access in the frame, so MBIST did not start during the lane's reads");
    #200.0;
    if (sts_bist_done !== 1'b0)
      stop($sformatf("sts_bist_done is %b 200 ns after mbist_en rose", sts_bist_done));

    while (sts_bist_done !== 1'b1 && $realtime < start_ns + DONE_NS)
      @(posedge clk_core);
    done_ns = $realtime;
    if (sts_bist_done === 1'b1)
      $display("sts_bist_done rose at %0.1f ns, %0.2f us after mbist_en", done_ns,
               (done_ns - start_ns) / 1000.0);

    // Results hold after mbist_en falls
    #2000.0;
    mbist_en = 1'b0;
    #2000.0;
    watching = 1'b0;

    $display("history bank 0: %0d functional accesses after mbist_en rose, %0d changes of A_BIST_EN",
             accesses_after, bist_changes);
    if (too_close > 0)
      stop($sformatf("history bank 0 has a functional access next to a change of A_BIST_EN at %0.1f ns",
                     close_ns));
    if (bist_changes != 2)
      stop($sformatf("A_BIST_EN of history bank 0 changed %0d times, not once each way", bist_changes));
    if (fail_ns >= 0.0)
      stop($sformatf("sts_bist_fail rose at %0.1f ns, %0.2f us after mbist_en", fail_ns,
                     (fail_ns - start_ns) / 1000.0));
    if (sts_bist_done !== 1'b1)
      stop($sformatf("sts_bist_done did not rise within %0.0f us, or fell after mbist_en",
                     DONE_NS / 1000.0));
    $display("MBIST PASS: twelve banks, sts_bist_done after %0.2f us, sts_bist_fail held at 0",
             (done_ns - start_ns) / 1000.0);
    $finish;
  end

endmodule
