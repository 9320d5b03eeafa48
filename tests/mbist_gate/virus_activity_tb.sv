// ============================================================================
// virus_activity_tb.sv
// Bank enables of the netlist under the power virus
// ============================================================================

`timescale 1ns/1ps

module virus_activity_tb;

  localparam real CORE_PERIOD   = 8.695;
  localparam real PKT_PERIOD    = 10.0;
  localparam real AUD_PERIOD    = 40.69;
  localparam real RELEASE_NS    = 400.0;
  localparam real SPI_HALF_NS   = 25.0;
  localparam real TAKE_LIMIT_NS = 2000.0;
  localparam int  WINDOW_CYCLES = 2900;
  localparam int  BANKS         = 12;
  localparam real LIMIT_PERCENT = 95.0;

  localparam int REG_CONTROL = 8'h01;
  localparam int REG_STATUS  = 8'h03;

  localparam logic [31:0] VIRUS_CONTROL = 32'h0000_0030;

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
  logic       spi_sck    = 1'b0;
  logic       spi_cs_n   = 1'b1;
  logic       spi_mosi   = 1'b0;
  wire        tdm_bclk;
  wire        tdm_fs;
  wire  [3:0] tdm_sd;
  wire        spi_miso;
  wire        sts_irq;
  wire        sts_lock;
  wire        sts_bist_done;
  wire        sts_bist_fail;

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
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .sts_irq       (sts_irq),
    .sts_lock      (sts_lock),
    .sts_bist_done (sts_bist_done),
    .sts_bist_fail (sts_bist_fail)
  );

  task automatic stop(string message);
    $display("VIRUS ACTIVITY FAIL: %s", message);
    $fatal(1);
  endtask

  // --------------------------------------------------------------------------
  // SPI host
  // --------------------------------------------------------------------------

  task automatic spi_transfer(input bit read, input int address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    logic [39:0] word;
    word = {read, 7'(address), read ? 32'h0 : write_data};
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 40; i++) begin
      spi_mosi = word[39 - i];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      if (i >= 8)
        read_data[39 - i] = spi_miso;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
  endtask

  // --------------------------------------------------------------------------
  // Packet input
  // --------------------------------------------------------------------------

  // One line per packet clock edge, idle edges included, so the file sets the
  // frame rate. Characters change 2 ns after the edge.
  bit stream_running = 1'b0;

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
    stream_running = 1'b1;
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
    stream_running = 1'b0;
    $display("packet stream: %0d edges from %s", characters, path);
  endtask

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------

  // Banks 0 to 7 are history, 8 to 11 coefficients
  wire [BANKS-1:0] bank_clock = {
    dut.\u_core.g_coefficient[3].u_bank.u_sram .A_CLK,
    dut.\u_core.g_coefficient[2].u_bank.u_sram .A_CLK,
    dut.\u_core.g_coefficient[1].u_bank.u_sram .A_CLK,
    dut.\u_core.g_coefficient[0].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[7].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[6].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[5].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[4].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[3].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[2].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[1].u_bank.u_sram .A_CLK,
    dut.\u_core.g_history[0].u_bank.u_sram .A_CLK
  };

  wire [BANKS-1:0] bank_men = {
    dut.\u_core.g_coefficient[3].u_bank.u_sram .A_MEN,
    dut.\u_core.g_coefficient[2].u_bank.u_sram .A_MEN,
    dut.\u_core.g_coefficient[1].u_bank.u_sram .A_MEN,
    dut.\u_core.g_coefficient[0].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[7].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[6].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[5].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[4].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[3].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[2].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[1].u_bank.u_sram .A_MEN,
    dut.\u_core.g_history[0].u_bank.u_sram .A_MEN
  };

  wire [BANKS-1:0] bank_bist_en = {
    dut.\u_core.g_coefficient[3].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_coefficient[2].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_coefficient[1].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_coefficient[0].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[7].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[6].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[5].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[4].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[3].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[2].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[1].u_bank.u_sram .A_BIST_EN,
    dut.\u_core.g_history[0].u_bank.u_sram .A_BIST_EN
  };

  wire [BANKS-1:0] bank_bist_men = {
    dut.\u_core.g_coefficient[3].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_coefficient[2].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_coefficient[1].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_coefficient[0].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[7].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[6].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[5].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[4].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[3].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[2].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[1].u_bank.u_sram .A_BIST_MEN,
    dut.\u_core.g_history[0].u_bank.u_sram .A_BIST_MEN
  };

  // Names padded to one width for the table of figures
  function automatic string bank_name(input int bank);
    if (bank < 8)
      return $sformatf("g_history[%0d]    ", bank);
    return $sformatf("g_coefficient[%0d]", bank - 8);
  endfunction

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // The window is counted on clk_core at the top. Each bank counts at its own
  // A_CLK, which follows clk_core in the same time step, so a gated bank clock
  // lowers its figure.
  bit  window_open   = 1'b0;
  bit  window_done   = 1'b0;
  int  window_cycles = 0;
  real window_start  = 0.0;
  int  enabled [BANKS];
  int  sd_toggles    = 0;

  always @(posedge clk_core) begin
    if (window_open && window_cycles == WINDOW_CYCLES) begin
      window_open = 1'b0;
      window_done = 1'b1;
    end
    if (window_open)
      window_cycles++;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
    initial enabled[bank] = 0;

    always @(posedge bank_clock[bank]) begin
      if (window_open) begin
        if (bank_bist_en[bank] === 1'b1 && bank_bist_men[bank] === 1'b1)
          enabled[bank]++;
        else if (bank_bist_en[bank] === 1'b0 && bank_men[bank] === 1'b1)
          enabled[bank]++;
      end
    end
  end

  always @(tdm_sd) begin
    if (window_open)
      sd_toggles++;
  end

  initial begin
    #300000.0;
    stop("watchdog: the window did not close");
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    string       packets;
    real         raised;
    int          low_banks;
    real         lowest;

    if (!$value$plusargs("packets=%s", packets))
      stop("no +packets stream given");

    #(RELEASE_NS);
    rst_n = 1'b1;
    #200.0;

    spi_transfer(1'b0, REG_CONTROL, VIRUS_CONTROL, value);
    spi_transfer(1'b1, REG_CONTROL, 32'h0, value);
    if (value !== VIRUS_CONTROL)
      stop($sformatf("CONTROL reads 0x%08x after writing 0x%08x", value, VIRUS_CONTROL));

    fork
      replay(packets);
    join_none

    // Three output frames let the depacketizer take the 32-channel format
    // and the lanes read a full history.
    repeat (3) @(posedge tdm_fs);
    spi_transfer(1'b1, REG_STATUS, 32'h0, value);
    $display("STATUS 0x%08x before MBIST, N = %0d", value, value[13:8]);
    if (value[13:8] !== 6'd32)
      stop($sformatf("STATUS.N is %0d, not 32, so the stream is not at full rate", value[13:8]));

    // mbist_en rises off the core clock grid, as from a tester
    #3.1;
    if (!$test$plusargs("hold_mbist_low"))
      mbist_en = 1'b1;
    raised = $realtime;

    while (bank_bist_en === '0 && $realtime < raised + TAKE_LIMIT_NS)
      @(posedge clk_core);
    @(negedge clk_core);
    window_open  = 1'b1;
    window_start = $realtime;
    $display("mbist_en %s at %0.1f ns, window opened %0.1f ns later with A_BIST_EN = %03x",
             mbist_en ? "raised" : "held low", raised, window_start - raised, bank_bist_en);

    wait (window_done);
    $display("window: %0d clk_core cycles, %0.2f us, %0d tdm_sd changes, stream %s",
             window_cycles, window_cycles * CORE_PERIOD / 1000.0, sd_toggles,
             stream_running ? "running" : "ended");
    if (!stream_running)
      stop("the packet stream ended inside the window");

    low_banks = 0;
    lowest = 100.0;
    for (int bank = 0; bank < BANKS; bank++) begin
      real percent;
      percent = 100.0 * enabled[bank] / window_cycles;
      $display("bank %s %5d of %0d cycles enabled, %6.2f%%", bank_name(bank), enabled[bank],
               window_cycles, percent);
      if (percent < lowest)
        lowest = percent;
      if (percent < LIMIT_PERCENT)
        low_banks++;
    end
    if (low_banks > 0)
      stop($sformatf("%0d of %0d banks enabled in fewer than %0.0f%% of the cycles, lowest %0.2f%%",
                     low_banks, BANKS, LIMIT_PERCENT, lowest));
    $display("VIRUS ACTIVITY PASS: all %0d banks enabled in at least %0.0f%% of %0d cycles, lowest %0.2f%%",
             BANKS, LIMIT_PERCENT, window_cycles, lowest);
    $finish;
  end

endmodule
