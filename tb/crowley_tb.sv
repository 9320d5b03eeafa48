// ============================================================================
// crowley_tb.sv
// Self-checking top-level testbench of Crowley-ASRC
// ============================================================================

`timescale 1ns/1ps

module crowley_tb;

  import crowley_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period;
  real  pkt_period;
  real  aud_period;
  logic clk_core;
  logic pkt_clk;
  logic aud_clk;
  bit   pkt_clock_on = 1'b1;

  // A stopped core clock is held low
  bit core_clock_on = 1'b1;

  initial begin
    core_period = 8.695;
    pkt_period  = 10.0;
    aud_period  = 40.69;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || clk_core)
        clk_core = ~clk_core;
    end
  end

  // Rising clk_core edges, for stimulus placed on a core cycle
  longint  core_cycles = 0;
  realtime core_edge_last = 0.0;

  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    core_edge_last = $realtime;
  end

  // A stopped packet clock is held low
  initial begin
    pkt_clk = 1'b0;
    #1.3;
    forever begin
      #(pkt_period / 2.0);
      if (pkt_clock_on || pkt_clk)
        pkt_clk = ~pkt_clk;
    end
  end

  bit aud_clock_on = 1'b1;

  initial begin
    aud_clk = 1'b0;
    #2.9;
    forever begin
      #(aud_period / 2.0);
      if (aud_clock_on || aud_clk)
        aud_clk = ~aud_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       mbist_en;
  logic       pkt_island;
  logic [8:0] pkt_data;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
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

  // ==========================================================================
  // Results
  // ==========================================================================

  string test_name;
  int    seed;
  int    error_count;
  string first_error;

  function automatic void fail(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= 25)
      $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen,
                                       input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, wanted));
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s", $time, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s, first: %s", error_count, test_name, first_error);
    $finish;
  endtask

  // Watchdog, moved on by each test
  realtime watchdog_limit;

  initial begin
    watchdog_limit = 2.0e6;
    forever begin
      #10000;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_limit));
        finish_run();
      end
    end
  end

  // Bench random numbers, independent of the simulator's own
  logic [31:0] random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // SPI host
  // ==========================================================================

  bit          spi_busy;
  realtime     spi_sample_time;
  logic [1:0]  spi_sample_lock;
  logic [31:0] control_shadow;
  realtime     spi_last_edge;
  int          spi_edges;

  always @(posedge spi_sck)
    spi_last_edge = $realtime;

  // A change of spi_miso in a transaction must come within MISO_CYCLES core
  // periods of the SCK rise that causes it: up to one period until SCK is
  // sampled, then two to the MISO register. The pads have no delay here.
  localparam int MISO_CYCLES = 3;

  bit      miso_check_on;
  realtime miso_delay_max;
  int      miso_delay_edge;

  always @(spi_miso) begin
    if (miso_check_on && spi_cs_n === 1'b0 && spi_edges > 0) begin
      realtime delay;
      delay = $realtime - spi_last_edge;
      if (delay > miso_delay_max) begin
        miso_delay_max = delay;
        miso_delay_edge = spi_edges;
      end
      if (delay > real'(MISO_CYCLES) * core_period + 0.01)
        fail($sformatf("spi_miso changed %0.2f ns after SCK rise %0d (%s), more than %0d clk_core periods (%0.2f ns)",
                       delay, spi_edges, spi_edges < 40 ? $sformatf("D%0d", 39 - spi_edges) : "return to 0",
                       MISO_CYCLES, real'(MISO_CYCLES) * core_period));
    end
  end

  // Mode 0 at 20 MHz. A cut transaction raises spi_cs_n after the given bit count.
  task automatic spi_transfer(input bit read, input int address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input int bits = 40);
    logic [39:0] word;
    while (spi_busy)
      @(posedge clk_core);
    spi_busy = 1'b1;
    word = {read, 7'(address), read ? 32'h0 : write_data};
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = word[39 - i];
      #25;
      spi_sck = 1'b1;
      spi_edges = i + 1;
      if (i == 7)
        spi_sample_time = $realtime;
      if (i == 7 || i == 8)
        spi_sample_lock[i - 7] = sts_lock;
      if (read && i >= 8)
        read_data[39 - i] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside a read data phase (address 0x%02x, bit %0d)",
                       spi_miso, address, i));
      #25;
      spi_sck = 1'b0;
    end
    #25;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_edges = 0;
    #100;
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after the transaction", spi_miso));
    spi_busy = 1'b0;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'h0, data);
  endtask

  task automatic reg_expect(input int address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal(what, data, wanted);
  endtask

  task automatic control_write(input logic [31:0] value);
    control_shadow = value;
    reg_write(REG_CONTROL, value);
  endtask

  task automatic control_set(input int bit_index, input bit value);
    logic [31:0] next;
    next = control_shadow;
    next[bit_index] = value;
    control_write(next);
  endtask

  // SPI write whose 40th SCK rise falls in the core cycle before edge_cycle.
  // The write takes effect SPI_EFFECT cycles after that edge.
  localparam int SPI_EFFECT = 3;

  task automatic reg_write_at(input int address, input logic [31:0] data,
                              input longint edge_cycle);
    logic [31:0] unused;
    realtime     lead;
    while (core_cycles < edge_cycle - 232)
      @(negedge clk_core);
    lead = real'(edge_cycle - core_cycles - 1) * core_period - 1975.0;
    if (spi_busy || lead < 0.0) begin
      fail($sformatf("SPI write to 0x%02x missed core cycle %0d", address, edge_cycle));
      return;
    end
    #(lead);
    spi_transfer(1'b0, address, data, unused);
  endtask

  // Coefficient load as the host does it
  bit coef_valid_shadow;

  task automatic load_coefficients(input int points = 2048);
    control_set(CTL_COEF_VALID, 1'b0);
    coef_valid_shadow = 1'b0;
    reg_write(REG_COEF_ADDR, 32'h0);
    for (int j = 0; j < points; j++)
      reg_write(REG_COEF_DATA, 32'($unsigned(proto[j])));
    control_set(CTL_COEF_VALID, 1'b1);
    coef_valid_shadow = 1'b1;
  endtask

  // A full load takes 4.4 ms of SPI traffic. Runs that do not need the real
  // prototype load only its first points, with random values, after a solid
  // MBIST pass has left every coefficient word at zero (see mbist_clear).
  localparam int SHORT_POINTS = 256;

  task automatic load_short_prototype(input int points = SHORT_POINTS);
    for (int j = 0; j < 2048; j++)
      proto[j] = (j < points - 1) ? 18'($signed(stimulus_sample(seed + 5, 0, j)) >>> 9) : 18'sd0;
    load_coefficients(points);
  endtask

  // ==========================================================================
  // Packet front end
  // ==========================================================================

  // Character entries: [8:0] pins, [9] last of island. A tag names the write
  // index whose frame the character completes, else -1.
  logic [9:0] char_queue[$];
  int         char_tag[$];
  logic [9:0] stage_queue[$];
  int         stage_tag[$];
  realtime    frame_sent [0:65535];
  int         island_gap;
  bit         pkt_sender_on;
  int         chars_sent;
  bit         chars_queued;

  initial begin
    pkt_island = 1'b0;
    pkt_data = '0;
    island_gap = 0;
    chars_sent = 0;
    forever begin
      real        delay;
      logic [9:0] entry;
      int         tag;
      // Idle bus: sleep until an island is queued, to save simulation time
      if (char_queue.size() == 0 && island_gap == 0 && pkt_island == 1'b0) begin
        chars_queued = 1'b0;
        wait (chars_queued);
      end
      @(posedge pkt_clk);
      delay = 1.0 + real'(random_next() % 551) / 100.0;
      #(delay);
      if (pkt_sender_on && char_queue.size() > 0 && island_gap == 0) begin
        entry = char_queue.pop_front();
        tag = char_tag.pop_front();
        pkt_island = 1'b1;
        pkt_data = entry[8:0];
        chars_sent++;
        if (tag >= 0)
          frame_sent[tag] = $realtime + pkt_period;
        if (entry[9])
          island_gap = 3;
      end else begin
        pkt_island = 1'b0;
        pkt_data = 9'(random_next());
        if (island_gap > 0)
          island_gap--;
      end
    end
  end

  // Character k of a packet from its header and subpacket blocks
  function automatic void stage_packet(input logic [31:0] header, input logic [3:0][63:0] subs,
                                       input int tag);
    for (int k = 0; k < 32; k++) begin
      logic [8:0] pins;
      pins[8] = header[k];
      for (int n = 0; n < 4; n++) begin
        pins[n]     = subs[n][2 * k];
        pins[4 + n] = subs[n][2 * k + 1];
      end
      stage_queue.push_back({1'b0, pins});
      stage_tag.push_back(k == 31 ? tag : -1);
    end
  endfunction

  function automatic void commit_island();
    if (stage_queue.size() == 0)
      return;
    stage_queue[stage_queue.size() - 1][9] = 1'b1;
    foreach (stage_queue[i]) begin
      char_queue.push_back(stage_queue[i]);
      char_tag.push_back(stage_tag[i]);
    end
    stage_queue.delete();
    stage_tag.delete();
    chars_queued = 1'b1;
  endfunction

  function automatic void drop_pending_characters();
    char_queue.delete();
    char_tag.delete();
    stage_queue.delete();
    stage_tag.delete();
  endfunction

  task automatic wait_sender_idle();
    while (char_queue.size() > 0 || island_gap > 0)
      @(posedge pkt_clk);
    @(posedge pkt_clk);
  endtask

  // ==========================================================================
  // Stream model and history
  // ==========================================================================

  // Stream kinds
  localparam int KIND_NONE    = 0;
  localparam int KIND_LAYOUT0 = 1;
  localparam int KIND_LAYOUT1 = 2;
  localparam int KIND_3D      = 3;

  int          stream_kind;
  int          stream_channels;
  real         stream_period;
  int          stream_bunch;
  bit          stream_hold;
  int          stream_frame;
  int          write_index;
  int          flush_index;
  realtime     flush_time;
  logic [31:0] present_mask [0:65535];
  int          bch_expect_corrected;
  int          bch_expect_uncorrectable;
  int          filled_expected;
  int          frames_committed;
  bit          stream_constant;
  logic [23:0] stream_value;

  // Error plan of the next stream frame: 0 none, 1 header single, 2 header
  // double, 3 subpacket single, 4 subpacket double
  int error_kind;
  int error_packet;
  int error_subpacket;
  bit error_cycle_on;
  int error_cycle_count;

  function automatic int ring_length(input int channels);
    int rounded;
    rounded = 1;
    while (rounded < channels)
      rounded = rounded * 2;
    return (8192 / rounded > 1024) ? 1024 : 8192 / rounded;
  endfunction

  function automatic bit cs_bit(input int channel, input int index);
    logic [23:0] value;
    value = stimulus_sample(seed + 77, channel, index);
    return value[5];
  endfunction

  function automatic logic [63:0] error_mask(input int bits, input bit two);
    logic [63:0] mask;
    int          first;
    int          second;
    mask = '0;
    first = random_range(0, bits - 1);
    mask[first] = 1'b1;
    if (two) begin
      do
        second = random_range(0, bits - 1);
      while (second == first || !double_detected(bits, first, second));
      mask[second] = 1'b1;
    end
    return mask;
  endfunction

  function automatic void flush_history();
    flush_index = write_index;
    flush_time = $realtime;
  endfunction

  // Packets of one input frame, with its history entries
  function automatic void stage_frame();
    logic [23:0]      samples [0:31];
    logic [31:0]      carried;
    int               packets;
    int               index;
    logic [3:0][63:0] subs;
    logic [3:0][63:0] sub_errors;
    logic [63:0]      header_error;
    logic [31:0]      header;
    bit               header_lost;
    bit               block_start;
    int               error_here;
    int               frame;
    frame = stream_frame;
    stream_frame++;
    if (error_cycle_on && frame % 4 == 1) begin
      error_kind = 1 + error_cycle_count % 4;
      error_cycle_count++;
      error_packet = random_range(0, ((stream_kind == KIND_3D) ? stream_channels / 8 : 1) - 1);
      error_subpacket = (stream_kind == KIND_LAYOUT0) ? 0 : random_range(0, 3);
    end
    for (int ch = 0; ch < 32; ch++)
      samples[ch] = stream_constant ? stream_value : stimulus_sample(seed, ch, frame);
    block_start = (frame % 192) == 0;
    packets = (stream_kind == KIND_3D) ? stream_channels / 8 : 1;
    carried = '0;
    header_lost = 1'b0;
    index = write_index & 16'hFFFF;
    for (int j = 0; j < packets; j++) begin
      logic [7:0] hb0;
      logic [7:0] hb1;
      logic [7:0] hb2;
      int         pairs;
      pairs = (stream_kind == KIND_LAYOUT0) ? 1 : 4;
      hb0 = (stream_kind == KIND_3D) ? 8'h0B : 8'h02;
      if (stream_kind == KIND_3D)
        hb1 = {3'b000, j == 0, 4'hF};
      else if (stream_kind == KIND_LAYOUT1)
        hb1 = 8'h1F;
      else
        hb1 = 8'h01;
      hb2 = {3'b000, block_start && j == 0, 4'h0};
      subs = '0;
      sub_errors = '0;
      header_error = '0;
      error_here = (error_packet == j) ? error_kind : 0;
      for (int n = 0; n < 4; n++) begin
        int          first;
        logic [55:0] data;
        logic [7:0]  flags;
        first = 8 * j + 2 * n;
        if (n < pairs) begin
          flags = '0;
          if (first < 2) begin
            flags[2] = cs_bit(0, frame % 192);
            flags[6] = cs_bit(1, frame % 192);
          end
          flags[1] = samples[first][3];
          flags[5] = samples[first + 1][7];
          data = {flags, samples[first + 1], samples[first]};
          subs[n] = subpacket_block(data);
        end
      end
      case (error_here)
        1: header_error = error_mask(32, 1'b0);
        2: header_error = error_mask(32, 1'b1);
        3: sub_errors[error_subpacket] = error_mask(64, 1'b0);
        4: sub_errors[error_subpacket] = error_mask(64, 1'b1);
        default: ;
      endcase
      header = header_block(hb0, hb1, hb2) ^ header_error[31:0];
      for (int n = 0; n < 4; n++)
        subs[n] = subs[n] ^ sub_errors[n];
      if (error_here == 1 || error_here == 3)
        bch_expect_corrected++;
      if (error_here == 2 || error_here == 4)
        bch_expect_uncorrectable++;
      if (error_here == 2)
        header_lost = 1'b1;
      for (int n = 0; n < pairs; n++) begin
        if (!(error_here == 4 && error_subpacket == n) && !(error_here == 2)) begin
          carried[8 * j + 2 * n] = 1'b1;
          carried[8 * j + 2 * n + 1] = 1'b1;
        end
      end
      stage_packet(header, subs, (j == packets - 1 && !header_lost) ? index : -1);
    end
    error_kind = 0;
    error_packet = -1;

    // A lost Audio Sample packet writes no frame, any other frame writes every channel
    if (header_lost && stream_kind != KIND_3D)
      return;
    for (int ch = 0; ch < 32; ch++)
      history[ch][index] = (ch < stream_channels && carried[ch]) ? samples[ch] : 24'h0;
    present_mask[index] = carried;
    frame_sent[index] = 1.0e18;
    if (stream_channels > 0)
      for (int ch = 0; ch < stream_channels; ch++)
        if (!carried[ch])
          filled_expected++;
    write_index = (write_index + 1) & 16'hFFFF;
    frames_committed++;
  endfunction

  // Frames are released at their due times, bunched when stream_bunch > 1
  realtime stream_due;

  initial begin
    stream_kind = KIND_NONE;
    forever begin
      while (stream_kind == KIND_NONE || stream_hold)
        #100;
      stream_due = $realtime;
      while (stream_kind != KIND_NONE && !stream_hold) begin
        realtime last_due;
        last_due = stream_due + real'(stream_bunch - 1) * stream_period;
        if ($realtime < last_due)
          #(last_due - $realtime);
        if (stream_kind == KIND_NONE || stream_hold)
          break;
        for (int b = 0; b < stream_bunch; b++)
          stage_frame();
        commit_island();
        stream_due = stream_due + real'(stream_bunch) * stream_period;
      end
    end
  end

  task automatic stream_start(input int kind, input int channels, input real rate_hz,
                              input int bunch);
    bit changed;
    changed = (kind != stream_kind) || (channels != stream_channels);
    stream_period = 1.0e9 / rate_hz;
    stream_bunch = bunch;
    stream_channels = channels;
    if (changed)
      flush_history();
    stream_kind = kind;
  endtask

  // ==========================================================================
  // Output receiver
  // ==========================================================================

  int          rx_mode;
  bit          rx_on;
  bit          rx_synced;
  int          rx_bit;
  int          rx_count;
  logic [23:0] rx_work [0:31];
  logic [23:0] rx_data [0:4095][0:31];
  realtime     rx_start [0:4095];
  longint      rx_start_cycle [0:4095];
  realtime     bclk_fall;
  longint      bclk_fall_cycle;
  realtime     out_change;
  event        rx_started;
  event        rx_done;
  int          rx_done_index;
  int          rx_frames_done;
  longint      sd_toggles [0:3];
  bit          format_check_on;
  logic        word_select_last;

  always @(negedge tdm_bclk) begin
    bclk_fall = $realtime;
    bclk_fall_cycle = core_cycles;
  end

  // At DIV 0 the bit clock is aud_clk inverted, and each bit period opens at
  // a rising aud_clk edge
  realtime aud_rise;
  longint  aud_rise_cycle;

  always @(posedge aud_clk) begin
    aud_rise = $realtime;
    aud_rise_cycle = core_cycles;
  end

  always @(tdm_fs or tdm_sd)
    out_change = $realtime;

  for (genvar j = 0; j < 4; j++) begin : g_toggle
    always @(tdm_sd[j])
      sd_toggles[j] = sd_toggles[j] + 1;
  end

  // Serializer outputs change only with the falling bit clock
  always @(posedge tdm_bclk) begin
    #0.001;
    if (format_check_on && out_change > bclk_fall)
      fail($sformatf("tdm_fs/tdm_sd changed at %0.3f ns, not on a falling tdm_bclk (%0.3f ns)",
                     out_change, bclk_fall));
  end

  always @(posedge tdm_bclk) begin
    logic       fs;
    logic [3:0] sd;
    int         frame_bits;
    int         slot;
    int         bit_in_slot;
    fs = tdm_fs;
    sd = tdm_sd;
    frame_bits = (rx_mode == 0) ? 256 : 64;
    if (!rx_on) begin
      rx_synced = 1'b0;
      word_select_last = 1'b0;
    end else if (rx_synced) begin
      slot = rx_bit / 32;
      bit_in_slot = rx_bit % 32;
      if (rx_bit == 0) begin
        rx_count++;
        rx_start[rx_count % 4096] = bclk_fall;
        rx_start_cycle[rx_count % 4096] = bclk_fall_cycle;
        -> rx_started;
      end
      for (int j = 0; j < 4; j++) begin
        int channel;
        channel = (rx_mode == 0) ? 8 * j + slot : 2 * j + slot;
        if (bit_in_slot < 24)
          rx_work[channel][23 - bit_in_slot] = sd[j];
        else if (sd[j] !== 1'b0)
          fail($sformatf("tdm_sd[%0d] is %b in pad bit %0d of slot %0d", j, sd[j], bit_in_slot,
                         slot));
      end
      if (rx_mode == 0) begin
        if (fs !== (rx_bit == 255))
          fail($sformatf("tdm_fs is %b at bit %0d of the TDM frame", fs, rx_bit));
      end else begin
        if (fs !== (rx_bit >= 31 && rx_bit <= 62))
          fail($sformatf("word select is %b at bit %0d of the I2S frame", fs, rx_bit));
      end
      if (rx_bit == frame_bits - 1) begin
        for (int ch = 0; ch < 32; ch++)
          rx_data[rx_count % 4096][ch] = (rx_mode == 0 || ch < 8) ? rx_work[ch] : 24'h0;
        rx_done_index = rx_count;
        rx_frames_done++;
        -> rx_done;
      end
      rx_bit = (rx_bit + 1) % frame_bits;
    end else if (rx_mode == 0 ? (fs === 1'b1) : (word_select_last === 1'b1 && fs === 1'b0)) begin
      rx_synced = 1'b1;
      rx_bit = 0;
    end
    if (rx_on)
      word_select_last = fs;
  end

  function automatic void rx_stop();
    rx_on = 1'b0;
    rx_synced = 1'b0;
    word_select_last = 1'b0;
  endfunction

  // Debug listing of the serializer pins from +trace_from=NS for +trace_edges=N rising bit clocks
  initial begin
    real trace_from;
    int  trace_edges;
    if ($value$plusargs("trace_from=%f", trace_from)) begin
      if (!$value$plusargs("trace_edges=%d", trace_edges))
        trace_edges = 300;
      #(trace_from);
      repeat (trace_edges) begin
        @(posedge tdm_bclk);
        $display("[%0t] bclk rise: fs %b sd %b (receiver %s bit %0d)", $realtime, tdm_fs, tdm_sd,
                 rx_synced ? "at" : "before", rx_bit);
      end
    end
  end

  task automatic rx_restart(input int mode);
    rx_stop();
    rx_mode = mode;
    @(posedge tdm_bclk);
    rx_on = 1'b1;
  endtask

  task automatic wait_frames(input int count);
    repeat (count)
      @(rx_done);
  endtask

  task automatic wait_received(input int k);
    while (rx_done_index < k)
      @(rx_done);
  endtask

  // ==========================================================================
  // Frame anchors and checker
  // ==========================================================================

  // An anchor holds the position and ratio that the core used for the frame
  // begun at a receiver frame start, read back over SPI, and the bench state
  // at that tick.
  bit          anchor_on;
  bit          anchor_ratio_read;
  bit          predict_on;
  bit          anchor_ok [0:4095];
  logic [15:0] anchor_pos [0:4095];
  logic [27:0] anchor_frac [0:4095];
  logic [31:0] anchor_ratio [0:4095];
  int          anchor_channels [0:4095];
  bit          anchor_coef [0:4095];
  bit          anchor_mute_off [0:4095];
  int          anchor_flush [0:4095];
  int          anchor_low [0:4095];
  int          anchor_high [0:4095];
  int          anchor_budget [0:4095];
  int          anchor_stopped [0:4095];
  longint      anchor_change [0:4095];
  logic [31:0] ratio_override;
  bit          check_on;
  bit          ring_model_on;
  int          frames_checked;
  int          frames_skipped;
  int          frames_audible;
  int          frames_silent;
  int          mismatch_count;
  int          entries_exact;
  real         latency_max;

  // Newest write index whose frame had fully arrived by a time
  function automatic int newest_before(input realtime limit);
    int index;
    index = (write_index - 1) & 16'hFFFF;
    for (int back = 0; back < 4096; back++) begin
      if (frame_sent[index] <= limit)
        return index;
      index = (index - 1) & 16'hFFFF;
    end
    return -1;
  endfunction

  // Stopped source: a tick more than 8 input periods after the newest frame
  // makes the window invalid. 0 running, 1 stopped, 2 too close to tell. The
  // margin covers the path from the pins to the frame's stamp.
  function automatic int source_stopped(input realtime tick);
    int      newest;
    realtime gap;
    realtime limit;
    newest = newest_before(tick);
    if (newest < 0)
      return 0;
    gap = tick - frame_sent[newest];
    limit = 8.0 * stream_period;
    if (gap < limit - 1000.0)
      return 0;
    if (gap > limit + 1000.0)
      return 1;
    return 2;
  endfunction

  function automatic void anchor_context(input int k);
    realtime tick;
    realtime period;
    int      cycles;
    int      slot;
    tick = rx_start[k % 4096];
    anchor_channels[k % 4096] = stream_channels;
    anchor_coef[k % 4096] = coef_valid_shadow;
    anchor_mute_off[k % 4096] = control_shadow[CTL_MUTE_OFF];
    anchor_flush[k % 4096] = flush_index;
    anchor_low[k % 4096] = newest_before(tick - latency_max);
    anchor_high[k % 4096] = newest_before(tick);
    anchor_stopped[k % 4096] = source_stopped(tick);
    anchor_change[k % 4096] = -1;
    period = tick - rx_start[(k - 1) % 4096];
    cycles = int'(period / core_period);
    anchor_budget[k % 4096] = (k > 2 && cycles > 100) ? cycles - 24 : 1197 - 24;
  endfunction

  task automatic take_anchor(input int k);
    logic [31:0] position;
    logic [31:0] fraction;
    logic [31:0] ratio;
    realtime     tick;
    realtime     first;
    realtime     last;
    tick = rx_start[k % 4096];
    anchor_ok[k % 4096] = 1'b0;
    #300;
    reg_read(REG_FRAME_POS, position);
    first = spi_sample_time;
    reg_read(REG_FRAME_FRAC, fraction);
    last = spi_sample_time;
    if (anchor_ratio_read) begin
      reg_read(REG_RATIO, ratio);
      last = spi_sample_time;
    end else begin
      ratio = ratio_override;
    end
    anchor_pos[k % 4096] = position[15:0];
    anchor_frac[k % 4096] = fraction[27:0];
    anchor_ratio[k % 4096] = ratio;
    anchor_ok[k % 4096] = (first > tick + 200.0) && (rx_count == k)
                          && (last + 400.0 < tick + (tick - rx_start[(k - 1) % 4096]));
    if (predict_on && anchor_ok[k % 4096] && ratio_override != ratio)
      fail($sformatf("RATIO reads 0x%08x under override 0x%08x", ratio, ratio_override));
  endtask

  // In override mode the position of later frames follows by adding R
  function automatic void predict_anchor(input int k);
    logic [43:0] position;
    int          previous;
    previous = (k - 1) % 4096;
    if (!anchor_ok[previous]) begin
      anchor_ok[k % 4096] = 1'b0;
      return;
    end
    position = {anchor_pos[previous], anchor_frac[previous]} + 44'(ratio_override);
    anchor_pos[k % 4096] = position[43:28];
    anchor_frac[k % 4096] = position[27:0];
    anchor_ratio[k % 4096] = ratio_override;
    anchor_ok[k % 4096] = 1'b1;
  endfunction

  always @(rx_started) begin
    automatic int k = rx_count;
    anchor_ok[k % 4096] = 1'b0;
    anchor_context(k);
    if (anchor_on)
      fork
        take_anchor(k);
      join_none
    else if (predict_on)
      predict_anchor(k);
  end

  // Mute decision for a channel over the possible newest indices:
  // 0 muted, 1 audible, 2 either
  function automatic int channel_audible(input int a, input int ch, input int taps);
    int ring;
    int distance;
    int count;
    int need;
    int fits;
    int audible;
    int muted;
    bit near;
    ring = ring_length(anchor_channels[a]);
    audible = 0;
    muted = 0;
    near = 1'b0;
    if (anchor_low[a] < 0 || anchor_high[a] < 0)
      return 2;
    for (int w = anchor_low[a]; ; w = (w + 1) & 16'hFFFF) begin
      bit ok;
      distance = (w - int'(anchor_pos[a])) & 16'hFFFF;
      count = ((w - anchor_flush[a]) & 16'hFFFF) + 1;
      need = distance + taps;
      if (count >= need - 2 && count <= need + 2)
        near = 1'b1;
      ok = (distance >= GUARD) && (distance <= ring - taps - GUARD)
           && (anchor_mute_off[a] || (count >= need && present_mask[w][ch]));
      if (ok)
        audible++;
      else
        muted++;
      if (w == anchor_high[a])
        break;
    end

    // Counts next to the threshold and slots next to the budget are not exact
    if (!anchor_mute_off[a] && near)
      return 2;
    fits = (ch / 4 + 1) * taps + 16;
    if (fits > anchor_budget[a] + 2)
      return 0;
    if (fits > anchor_budget[a] - 2)
      return 2;
    if (muted == 0)
      return 1;
    if (audible == 0)
      return 0;
    return 2;
  endfunction

  // With the stream held, ring position q holds the newest index written
  // there. A window may then reach past the newest sample or the oldest one.
  function automatic logic [15:0] ring_address(input int a, input logic [15:0] address);
    int newest;
    int back;
    newest = anchor_high[a];
    back = ((newest - int'(address)) & 16'hFFFF) % ring_length(anchor_channels[a]);
    return 16'(newest - back);
  endfunction

  // A mute condition that changes in mid-frame is taken with the samples of
  // each channel's last tap, so an entry written up to KEEP_CYCLES after the
  // change keeps its value. Cycles seen from the pins are known to within
  // CYCLE_MARGIN. A cycle is named by the rising edge that starts it, and
  // the tick is detected TICK_DETECT cycles after the one in which bit 0 of
  // slot 0 starts.
  localparam int KEEP_CYCLES  = 6;
  localparam int CYCLE_MARGIN = 2;
  localparam int TICK_DETECT  = 2;

  function automatic longint entry_write_cycle(input int a, input int slot, input int taps);
    return rx_start_cycle[a] + TICK_DETECT + longint'(taps * (slot + 1) + 16);
  endfunction

  // Listing of every checked frame with +debug_frames
  bit debug_frames;

  // Prefix of the mismatch messages of one frame checked on its own
  string frame_label = "";

  function automatic void check_frame(input int k);
    int          a;
    int          taps;
    int          phase;
    int          index;
    int          fraction;
    int          channels;
    int          visible;
    bit          any_audible;
    bit          silent;
    logic signed [17:0] coefs [0:511];
    a = (k - 1) % 4096;
    silent = !anchor_coef[a] && !anchor_mute_off[a];

    // Without an anchor a frame is known to be muted only while the frames
    // written fall short of the shortest window at the guard distance
    if (!anchor_ok[a] && !anchor_mute_off[a] && anchor_high[a] >= 0
        && ((anchor_high[a] - anchor_flush[a]) & 16'hFFFF) + 1 < 128 + GUARD - 2)
      silent = 1'b1;
    if (!anchor_ok[a] && !silent) begin
      frames_skipped++;
      return;
    end
    taps = frame_taps(anchor_ratio[a]);
    phase = int'(anchor_frac[a][27:15]);
    if (!silent)
      for (int t = 0; t < taps; t++)
        coefs[t] = coef_tap(anchor_ratio[a], phase, t, index, fraction);
    channels = anchor_channels[a];
    visible = (rx_mode == 0) ? 32 : 8;
    any_audible = 1'b0;
    for (int ch = 0; ch < visible; ch++) begin
      int                 mode;
      logic [23:0]        seen;
      logic signed [23:0] computed;
      logic [47:0]        acc;
      seen = rx_data[k % 4096][ch];
      if (ch >= channels || silent)
        mode = 0;
      else if (!anchor_coef[a])
        mode = 3;
      else begin
        mode = channel_audible(a, ch, taps);
        if (anchor_stopped[a] != 0 && mode == 1)
          mode = 2;
        if (anchor_stopped[a] == 1)
          mode = 0;
        if (anchor_mute_off[a] && mode != 1)
          mode = 3;
        if (ring_model_on && anchor_mute_off[a])
          mode = 1;
      end
      if (anchor_change[a] >= 0 && (mode == 1 || mode == 2)) begin
        longint late;
        late = entry_write_cycle(a, ch / 4, taps) - anchor_change[a];
        if (late >= KEEP_CYCLES + 1 + CYCLE_MARGIN)
          mode = 0;
        else if (late > KEEP_CYCLES - CYCLE_MARGIN)
          mode = 2;
      end
      if (mode == 3)
        continue;
      if (mode == 1)
        entries_exact++;
      computed = '0;
      if (mode != 0) begin
        acc = '0;
        for (int t = 0; t < taps; t++) begin
          logic [15:0] address;
          address = anchor_pos[a] - 16'(t);
          if (ring_model_on)
            address = ring_address(a, address);
          acc = acc + 48'(longint'($signed(history[ch][address][23:0])) * longint'(coefs[t]));
        end
        computed = lane_round(acc);
      end
      if ((mode == 0 && seen !== 24'h0) || (mode == 1 && seen !== computed)
          || (mode == 2 && seen !== 24'h0 && seen !== computed)) begin
        mismatch_count++;
        fail($sformatf("%sframe %0d channel %0d: 0x%06x, expected 0x%06x%s (n0 %0d, phase %0d, R 0x%08x, newest %0d..%0d)%s",
                       frame_label, k, ch, seen, mode == 0 ? 24'h0 : computed, mode == 2 ? " or 0" : "",
                       anchor_pos[a], phase, anchor_ratio[a], anchor_low[a], anchor_high[a],
                       anchor_change[a] < 0 ? "" :
                       $sformatf(", written %0d cycles after the mute change",
                                 entry_write_cycle(a, ch / 4, taps) - anchor_change[a])));
      end
      if (seen !== 24'h0)
        any_audible = 1'b1;
    end
    if (debug_frames)
      note($sformatf("frame %0d: n0 %0d, R 0x%08x, newest %0d..%0d, flush %0d, stopped %0d, budget %0d, ch0 0x%06x",
                     k, anchor_pos[a], anchor_ratio[a], anchor_low[a], anchor_high[a], anchor_flush[a],
                     anchor_stopped[a], anchor_budget[a], rx_data[k % 4096][0]));
    frames_checked++;
    if (any_audible)
      frames_audible++;
    else
      frames_silent++;
  endfunction

  always @(rx_done) begin
    if (check_on)
      check_frame(rx_done_index);
  end

  function automatic void checker_reset();
    frames_checked = 0;
    frames_skipped = 0;
    frames_audible = 0;
    frames_silent = 0;
  endfunction

  // ==========================================================================
  // Reference self-check against the model's vectors
  // ==========================================================================

  logic [63:0] words[$];
  string       word_texts[$];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  // Splits a line at blanks into its hex words, keeping the text of each
  function automatic void split_hex(input string text);
    logic [63:0] value;
    int          start;
    bit          hex;
    words.delete();
    word_texts.delete();
    start = -1;
    hex = 1'b1;
    value = '0;
    for (int i = 0; i <= text.len(); i++) begin
      byte character;
      character = (i < text.len()) ? text.getc(i) : 8'h20;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (start >= 0 && hex) begin
          words.push_back(value);
          word_texts.push_back(text.substr(start, i - 1));
        end
        start = -1;
        hex = 1'b1;
        value = '0;
      end else begin
        if (start < 0)
          start = i;
        if (hex_digit(character) < 0)
          hex = 1'b0;
        else
          value = (value << 4) | 64'(hex_digit(character));
      end
    end
  endfunction

  function automatic int signed18(input logic [63:0] value);
    return int'($signed(value[17:0]));
  endfunction

  task automatic check_reference();
    check_coef_sweep();
    check_frame_cases();
  endtask

  // A 'ratio' line, then per phase: phi13, p0 and 5 hex digits per tap
  task automatic check_coef_sweep();
    int          file;
    int          lines;
    int          taps_checked;
    int          bad;
    string       text;
    logic [31:0] ratio;
    int          taps;
    file = $fopen("tests/cases/coef_sweep.txt", "r");
    if (file == 0) begin
      fail("tests/cases/coef_sweep.txt cannot be read");
      return;
    end
    lines = 0;
    taps_checked = 0;
    bad = 0;
    ratio = RATIO_ONE;
    taps = 0;
    while ($fgets(text, file)) begin
      if (text.len() == 0 || text.getc(0) == "#")
        continue;
      if (text.substr(0, 4) == "ratio") begin
        split_hex(text.substr(5, text.len() - 1));
        if (words.size() < 4) begin
          fail("coef_sweep.txt has a short ratio line");
          break;
        end
        ratio = words[0][31:0];
        taps = int'(words[1]);
        if (taps != frame_taps(ratio) || words[2] != 64'(frame_step(ratio))
            || words[3] != 64'(frame_gain(ratio))) begin
          bad++;
          fail($sformatf("reference taps, step or gain for R 0x%08x: %0d 0x%0x 0x%0x", ratio,
                         frame_taps(ratio), frame_step(ratio), frame_gain(ratio)));
        end
        continue;
      end
      split_hex(text);
      if (words.size() < 3)
        continue;
      begin
        int    phase;
        string coefs;
        phase = int'(words[0]);
        coefs = word_texts[2];
        if (coefs.len() != 5 * taps) begin
          bad++;
          fail($sformatf("coef_sweep.txt line for phi13 0x%04x has %0d digits", phase, coefs.len()));
          continue;
        end
        for (int k = 0; k < taps; k++) begin
          int index;
          int fraction;
          int wanted;
          int got;
          wanted = 0;
          for (int d = 0; d < 5; d++)
            wanted = (wanted << 4) | hex_digit(coefs.getc(5 * k + d));
          wanted = signed18(64'(wanted));
          got = int'(coef_tap(ratio, phase, k, index, fraction));
          if (k == 0 && words[1] != 64'(((longint'(phase) * longint'(frame_step(ratio))) >> 13)))
            bad++;
          if (got != wanted) begin
            bad++;
            if (bad <= 5)
              fail($sformatf("reference coefficient R 0x%08x phi13 0x%04x tap %0d: %0d, file %0d",
                             ratio, phase, k, got, wanted));
          end
          taps_checked++;
        end
        lines++;
      end
    end
    $fclose(file);
    if (lines < 2048)
      fail($sformatf("coef_sweep.txt gave only %0d phases", lines));
    if (bad != 0)
      fail($sformatf("reference disagrees with coef_sweep.txt in %0d places", bad));
    note($sformatf("reference: %0d phases, %0d coefficients, %0d mismatches", lines, taps_checked,
                   bad));
  endtask

  // Pairs of lines: "ratio phi13 taps acc y", then the window newest first
  task automatic check_frame_cases();
    int          file;
    int          cases;
    int          bad;
    string       text;
    logic [31:0] ratio;
    int          phase;
    int          taps;
    logic [47:0] acc_wanted;
    int          y_wanted;
    bit          header_next;
    file = $fopen("tests/cases/frame_cases.txt", "r");
    if (file == 0) begin
      fail("tests/cases/frame_cases.txt cannot be read");
      return;
    end
    cases = 0;
    bad = 0;
    header_next = 1'b1;
    while ($fgets(text, file)) begin
      if (text.len() == 0 || text.getc(0) == "#")
        continue;
      split_hex(text);
      if (words.size() == 0)
        continue;
      if (header_next) begin
        ratio = words[0][31:0];
        phase = int'(words[1]);
        taps = int'(words[2]);
        acc_wanted = words[3][47:0];
        y_wanted = int'($signed(words[4][23:0]));
        header_next = 1'b0;
      end else begin
        logic [47:0]        acc;
        logic signed [23:0] result;
        int                 index;
        int                 fraction;
        acc = '0;
        for (int t = 0; t < frame_taps(ratio) && t < words.size(); t++)
          acc = acc + 48'(longint'($signed(words[t][23:0]))
                          * longint'(coef_tap(ratio, phase, t, index, fraction)));
        result = lane_round(acc);
        if (words.size() != frame_taps(ratio) || taps != frame_taps(ratio) || acc != acc_wanted
            || int'(result) != y_wanted) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("reference frame case %0d (R 0x%08x): acc 0x%012x y %0d, file 0x%012x %0d",
                           cases, ratio, acc, result, acc_wanted, y_wanted));
        end
        cases++;
        header_next = 1'b1;
      end
    end
    $fclose(file);
    if (cases < 100)
      fail($sformatf("frame_cases.txt gave only %0d cases", cases));
    note($sformatf("reference: %0d frame cases, %0d mismatches", cases, bad));
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic pins_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_en = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic bench_state_reset();
    control_shadow = '0;
    coef_valid_shadow = 1'b0;
    ratio_override = RATIO_ONE;
    write_index = 0;
    flush_index = 0;
    stream_frame = 0;
    error_kind = 0;
    error_packet = -1;
    error_subpacket = 0;
    bch_expect_corrected = 0;
    bch_expect_uncorrectable = 0;
    filled_expected = 0;
  endtask

  task automatic power_on(input bit clear_history);
    pins_idle();
    rst_n = 1'b0;
    pkt_sender_on = 1'b1;
    rx_mode = 0;
    rx_stop();
    format_check_on = 1'b0;
    latency_max = 1500.0;
    bench_state_reset();
    for (int i = 0; i < 65536; i++) begin
      frame_sent[i] = 1.0e18;
      present_mask[i] = '0;
    end
    for (int i = 0; i < 4096; i++)
      anchor_ok[i] = 1'b0;
    if (clear_history)
      for (int ch = 0; ch < 32; ch++)
        for (int i = 0; i < 65536; i++)
          history[ch][i] = '0;
    for (int j = 0; j < 4; j++)
      sd_toggles[j] = 0;
    $readmemh("tests/cases/prototype.hex", proto);
    #200;
    @(negedge clk_core);
    rst_n = 1'b1;
    #100;
  endtask

  // OUT_CFG is taken only while the output path is in reset
  task automatic output_config(input int mode, input int divide);
    format_check_on = 1'b0;
    rx_stop();
    control_set(CTL_OUT_RESET, 1'b1);
    reg_write(REG_OUT_CFG, 32'(mode) | (32'(divide) << 1));
    control_set(CTL_OUT_RESET, 1'b0);
    rx_restart(mode);
    fork
      bit_clock_check(divide);
      wait_frames(2);
    join
    format_check_on = 1'b1;
  endtask

  // Every bit period is low for its first half and high for its second
  task automatic bit_clock_check(input int divide);
    realtime fall;
    realtime rise;
    real     half;
    half = aud_period * real'(1 << divide) / 2.0;
    @(negedge tdm_bclk);
    for (int period = 0; period < 4; period++) begin
      fall = $realtime;
      @(posedge tdm_bclk);
      rise = $realtime;
      @(negedge tdm_bclk);
      if (rise - fall < half - 0.01 || rise - fall > half + 0.01
          || $realtime - rise < half - 0.01 || $realtime - rise > half + 0.01) begin
        fail($sformatf("tdm_bclk at DIV %0d is low for %0.1f ns and high for %0.1f ns, expected %0.1f ns each",
                       divide, rise - fall, $realtime - rise, half));
        break;
      end
    end
  endtask

  task automatic ratio_override_set(input logic [31:0] ratio, input logic [27:0] phase);
    ratio_override = ratio;
    reg_write(REG_RATIO_OVR, ratio);
    reg_write(REG_PHASE_OVR, 32'(phase));
    control_set(CTL_RATIO_OVR, 1'b1);
  endtask

  function automatic real output_rate(input int mode, input int divide);
    return 1.0e9 / (aud_period * real'((mode == 0) ? 256 : 64) * real'(1 << divide));
  endfunction

  // LOCK needs 64 ticks in a row with the filtered error under 1/16 sample.
  // Over those ticks t moves by the sum of R and e/64 while the measured
  // position moves by fin/fout, so R is within (1/16 + 1/16 + 1/16) / 64 =
  // 0.0029 of fin/fout (in samples per tick) while locked.
  localparam real RATIO_TOLERANCE = 0.003;

  function automatic bit ratio_near(input logic [31:0] ratio, input real wanted,
                                    input real tolerance);
    real error;
    error = real'(ratio) / 268435456.0 - wanted;
    return error <= tolerance && error >= -tolerance;
  endfunction

  // Frames checked against the reference while running
  task automatic check_frames(input int count, input int minimum_audible, input string what);
    int audible_before;
    int checked_before;
    int skipped_before;
    audible_before = frames_audible;
    checked_before = frames_checked;
    skipped_before = frames_skipped;
    check_on = 1'b1;
    wait_frames(count);
    #1;
    check_on = 1'b0;
    note($sformatf("%s: %0d frames checked, %0d audible, %0d skipped", what,
                   frames_checked - checked_before, frames_audible - audible_before,
                   frames_skipped - skipped_before));
    if (frames_audible - audible_before < minimum_audible)
      fail($sformatf("%s: only %0d audible frames, expected at least %0d", what,
                     frames_audible - audible_before, minimum_audible));
    if (frames_checked - checked_before < count / 2)
      fail($sformatf("%s: only %0d of %0d frames could be checked", what,
                     frames_checked - checked_before, count));
  endtask

  // A solid MBIST pass ends with every word of the twelve banks at zero, and
  // the next pass starts by writing zeros. mbist_en falls as soon as BIST_DONE
  // is seen, well inside that first element, so history and coefficient banks
  // are all zero afterwards. The stream must be held meanwhile, because
  // functional history writes are dropped during MBIST.
  task automatic mbist_clear();
    realtime start;
    control_set(CTL_BIST_PATTERN, 1'b0);
    mbist_en = 1'b1;
    #200;
    start = $realtime;
    while (sts_bist_done !== 1'b1 && $realtime < start + 80000.0)
      @(posedge clk_core);
    mbist_en = 1'b0;
    if (sts_bist_done !== 1'b1 || sts_bist_fail !== 1'b0)
      fail("MBIST before the test did not pass");
    banks_cleared();
    #1000;
  endtask

  // MBIST end clears COEF_VALID and flushes the history
  function automatic void banks_cleared();
    coef_valid_shadow = 1'b0;
    control_shadow[CTL_COEF_VALID] = 1'b0;
    flush_history();
    for (int ch = 0; ch < 32; ch++)
      for (int i = 0; i < 65536; i++)
        history[ch][i] = '0;
  endfunction

  // Frames written since the last flush lift the mute once they reach back
  // over the window, which a re-centre leaves about D + R behind the newest
  // frame. With MUTE_OFF only the newest taps must have been written.
  task automatic wait_filled(input int taps);
    int ring;
    int needed;
    ring = ring_length(stream_channels);
    needed = control_shadow[CTL_MUTE_OFF] ? (ring - taps) / 2 + 16 : taps + (ring - taps) / 2 + 8;
    while (((write_index - flush_index) & 16'hFFFF) < needed)
      @(rx_started);
  endtask

  task automatic status_expect_clear(input string what);
    logic [31:0] value;
    reg_read(REG_OVERRUN_COUNT, value);
    expect_equal({what, " OVERRUN_COUNT"}, value, 32'h0);
  endtask

  // ==========================================================================
  // Anchors in override mode
  // ==========================================================================

  // Frame whose tick came last before a register sample, or -1 when the
  // sample falls too close to a tick to tell
  function automatic int frame_at(input realtime sample);
    for (int k = rx_count; k > rx_count - 8 && k > 0; k--) begin
      if (rx_start[k % 4096] <= sample) begin
        if (sample < rx_start[k % 4096] + 150.0)
          return -1;
        return k;
      end
    end
    return -1;
  endfunction

  // Position and fraction may come from different frames, because R is known
  task automatic anchor_split();
    logic [31:0] position;
    logic [31:0] fraction;
    int          first;
    int          second;
    logic [27:0] earlier;
    logic [43:0] value;
    for (int attempt = 0; attempt < 8; attempt++) begin
      reg_read(REG_FRAME_POS, position);
      first = frame_at(spi_sample_time);
      reg_read(REG_FRAME_FRAC, fraction);
      second = frame_at(spi_sample_time);
      if (first > 0 && second >= first && second - first < 4) begin
        earlier = fraction[27:0] - 28'(32'(second - first) * ratio_override);
        value = {position[15:0], earlier} + 44'(longint'(second - first) * longint'(ratio_override));
        anchor_pos[second % 4096] = value[43:28];
        anchor_frac[second % 4096] = value[27:0];
        anchor_ratio[second % 4096] = ratio_override;
        anchor_ok[second % 4096] = 1'b1;
        for (int k = second + 1; k <= rx_count; k++)
          predict_anchor(k);
        predict_on = 1'b1;
        return;
      end
    end
    fail("no frame position could be read between ticks");
  endtask

  // Returns once a fresh tick has passed, with the override phase applied
  task automatic phase_restart(input logic [27:0] phase);
    predict_on = 1'b0;
    control_set(CTL_RATIO_OVR, 1'b0);
    @(rx_started);
    @(rx_started);
    reg_write(REG_PHASE_OVR, 32'(phase));
    control_set(CTL_RATIO_OVR, 1'b1);
    @(rx_started);
    @(rx_started);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] ratio;
    int          frames;
    realtime     start;
    frames = 40;
    void'($value$plusargs("frames=%d", frames));
    watchdog_limit = 8.0e6;
    power_on(1'b1);
    check_reference();
    reg_expect(REG_ID, ID_VALUE, "ID");
    rx_restart(0);
    wait_frames(2);
    format_check_on = 1'b1;

    // Tracking through a change from 8 channels at 192 kHz (R = 2) to 32 at
    // 48 kHz, where R = 2 would give T = S and no valid window
    stream_start(KIND_LAYOUT1, 8, 192000.0, 1);
    start = $realtime;
    do begin
      #20000;
      reg_read(REG_RATIO, value);
    end while (!ratio_near(value, 2.0, 0.02) && $realtime < start + 600000.0);
    if (!ratio_near(value, 2.0, 0.02))
      fail($sformatf("RATIO 0x%08x is not near 2 with 8 channels at 192 kHz", value));
    note($sformatf("workload: RATIO %0.6f with 8 channels at 192 kHz", real'(value) / 268435456.0));
    stream_start(KIND_3D, 32, 48000.0, 1);
    load_coefficients();
    wait_filled(128);
    // Not yet locked here, so only the acquired value is judged
    reg_read(REG_RATIO, value);
    if (!ratio_near(value, 48000.0 / output_rate(0, 0), 0.005))
      fail($sformatf("RATIO 0x%08x after the change to 32 channels at 48 kHz", value));
    note($sformatf("workload: RATIO %0.6f with 32 channels at 48 kHz", real'(value) / 268435456.0));
    reg_write(REG_MUTE_COUNT, 32'h0);
    reg_write(REG_STATUS, 32'hFE);

    // Sustained tracking with every frame anchored
    reg_read(REG_FRAME_CYCLES, value);
    reg_write(REG_OVERRUN_COUNT, 32'h0);
    anchor_ratio_read = 1'b1;
    anchor_on = 1'b1;
    wait_frames(2);
    check_frames(frames, frames - 4, "workload");
    anchor_on = 1'b0;
    wait_frames(2);

    reg_read(REG_FRAME_CYCLES, value);
    $display("FIGURE frame_cycles %0d", value[15:0]);
    if (value[15:0] == 0 || value[15:0] > 1197)
      fail($sformatf("FRAME_CYCLES %0d is outside 1..1197", value[15:0]));
    if (value[15:0] != 16'd1040)
      fail($sformatf("FRAME_CYCLES %0d, expected 8 slots x 128 taps + 16 = 1040", value[15:0]));
    if (value[31:16] != 0)
      fail($sformatf("FRAME_CYCLES upper half is 0x%04x", value[31:16]));
    reg_expect(REG_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT");
    reg_expect(REG_MUTE_COUNT, 32'h0, "MUTE_COUNT");
    reg_read(REG_STATUS, value);
    if (value[ST_OVERRUN] || value[ST_MUTE_CUT] || value[ST_BCH_ERR] || value[ST_RECENTRE])
      fail($sformatf("STATUS 0x%08x shows an overrun, cut slot, BCH error or re-centre", value));
    expect_equal("STATUS.N", 32'(value[13:8]), 32'd32);
    reg_read(REG_RATIO, ratio);
    note($sformatf("workload: RATIO %0.6f, LOCK %b at the end", real'(ratio) / 268435456.0,
                   value[ST_LOCK]));
    if (value[ST_LOCK] && !ratio_near(ratio, 48000.0 / output_rate(0, 0), RATIO_TOLERANCE))
      fail($sformatf("workload: locked with RATIO 0x%08x", ratio));
    reg_expect(REG_PRESENT, 32'hFFFF_FFFF, "PRESENT");
    reg_expect(REG_BCH_CORR, 32'h0, "BCH_CORRECTED");
    reg_expect(REG_BCH_UNCORR, 32'h0, "BCH_UNCORRECTABLE");
    reg_expect(REG_ERR_COUNT, 32'h0, "ERR_COUNT");
    check_channel_status();
    window_limits();
  endtask

  // Under override the 32-channel ring (S = 256) gains 0.5 sample a tick and
  // the position advances by R. At R = 1.625 (T = 208) the valid distances are
  // 8 to 40, and the distance falls 1.125 a tick from the re-centre distance of
  // 24 to the lower limit. At R = 2 (T = 256 = S) no window is valid and every
  // frame is muted, although the first ones start at distances that would fit
  // a shorter filter.
  task automatic window_limits();
    logic [31:0] value;
    ratio_override_set(32'h1A00_0000, 28'h0);
    wait_filled(208);
    anchor_on = 1'b1;
    wait_frames(2);
    check_frames(16, 12, "window limits at T = 208");
    anchor_on = 1'b0;
    wait_filled(256);
    reg_write(REG_STATUS, 32'd1 << ST_RECENTRE);
    ratio_override_set(32'h2000_0000, 28'h0);
    anchor_on = 1'b1;
    check_frames(8, 0, "no valid window at T = S");
    anchor_on = 1'b0;
    reg_read(REG_STATUS, value);
    if (!value[ST_RECENTRE])
      fail("STATUS.RECENTRE is not set with T = S");
  endtask

  // Blocks start at every 192nd stream frame, so one has completed after 200
  task automatic check_channel_status();
    logic [31:0] value;
    logic [31:0] wanted;
    if (stream_frame < 200) begin
      note("channel status skipped: no complete block yet");
      return;
    end
    for (int ch = 0; ch < 2; ch++)
      for (int word = 0; word < 6; word++) begin
        for (int b = 0; b < 32; b++)
          wanted[b] = cs_bit(ch, 32 * word + b);
        reg_read((ch == 0 ? REG_CS0 : REG_CS1) + word, value);
        expect_equal($sformatf("CS%0d_%0d", ch, word), value, wanted);
      end
  endtask

  // ==========================================================================
  // Test: power virus
  // ==========================================================================

  bit virus_watch;
  int virus_frames;
  int virus_changed;

  always @(rx_done) begin
    if (virus_watch) begin
      bit changed;
      changed = 1'b0;
      for (int ch = 0; ch < 32; ch++)
        if (rx_data[rx_done_index % 4096][ch] !== rx_data[(rx_done_index - 1) % 4096][ch])
          changed = 1'b1;
      virus_frames++;
      if (changed)
        virus_changed++;
    end
  end

  task automatic test_virus();
    logic [31:0] value;
    longint      toggles [0:3];
    realtime     start;
    bit          fail_seen;
    watchdog_limit = 1.0e6;
    power_on(1'b0);
    control_write((32'd1 << CTL_MUTE_OFF) | (32'd1 << CTL_BIST_PATTERN));
    rx_restart(0);
    stream_start(KIND_3D, 32, 48000.0, 1);
    #50000;
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.N before MBIST", 32'(value[13:8]), 32'd32);
    format_check_on = 1'b1;
    for (int j = 0; j < 4; j++)
      toggles[j] = sd_toggles[j];
    mbist_en = 1'b1;
    start = $realtime;
    $display("FIGURE virus_start_ns %0d", longint'(start));
    fail_seen = 1'b0;
    virus_frames = 0;
    virus_changed = 0;
    @(rx_done);
    virus_watch = 1'b1;
    while ($realtime < start + 100000.0) begin
      @(posedge clk_core);
      if (sts_bist_fail !== 1'b0)
        fail_seen = 1'b1;
    end
    virus_watch = 1'b0;
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    if (fail_seen)
      fail("sts_bist_fail rose during the virus run");
    if (sts_bist_done !== 1'b1)
      fail("sts_bist_done is not set after 100 us of MBIST");
    for (int j = 0; j < 4; j++) begin
      note($sformatf("virus: tdm_sd[%0d] toggled %0d times", j, sd_toggles[j] - toggles[j]));
      if (sd_toggles[j] - toggles[j] < 2 * longint'(virus_frames))
        fail($sformatf("tdm_sd[%0d] toggled only %0d times in %0d frames of MBIST", j,
                       sd_toggles[j] - toggles[j], virus_frames));
    end
    note($sformatf("virus: %0d of %0d output frames differ from the one before", virus_changed,
                   virus_frames));
    if (virus_changed * 2 < virus_frames)
      fail($sformatf("only %0d of %0d output frames changed during MBIST", virus_changed, virus_frames));
    reg_read(REG_STATUS, value);
    if (!value[ST_BIST_DONE] || value[ST_BIST_FAIL])
      fail($sformatf("STATUS 0x%08x after the virus run: BIST_DONE 0 or BIST_FAIL 1", value));
  endtask

  // ==========================================================================
  // Test: BCH errors
  // ==========================================================================

  task automatic counters_clear();
    reg_write(REG_BCH_CORR, 32'h0);
    reg_write(REG_BCH_UNCORR, 32'h0);
    reg_write(REG_ERR_COUNT, 32'h0);
    bch_expect_corrected = 0;
    bch_expect_uncorrectable = 0;
    filled_expected = 0;
  endtask

  task automatic counters_expect(input string what);
    reg_expect(REG_BCH_CORR, 32'(bch_expect_corrected), {what, " BCH_CORRECTED"});
    reg_expect(REG_BCH_UNCORR, 32'(bch_expect_uncorrectable), {what, " BCH_UNCORRECTABLE"});
    reg_expect(REG_ERR_COUNT, 32'(filled_expected) << 16, {what, " ERR_COUNT"});
  endtask

  task automatic test_bch();
    logic [31:0] value;
    watchdog_limit = 3.0e6;
    power_on(1'b1);
    mbist_clear();
    output_config(1, 0);

    // Layout 0 at 768 kHz into 384 kHz (R = 2), with the mute rules
    stream_start(KIND_LAYOUT0, 2, 768000.0, 1);
    ratio_override_set(32'h2000_0000, 28'h0);
    load_short_prototype();
    wait_filled(256);
    counters_clear();
    anchor_split();
    error_cycle_on = 1'b1;
    check_frames(24, 16, "bch layout 0");
    error_cycle_on = 1'b0;
    predict_on = 1'b0;
    stream_hold = 1'b1;
    wait_sender_idle();
    #2000;
    note($sformatf("bch layout 0: %0d corrected, %0d uncorrectable, %0d filled", bch_expect_corrected,
                   bch_expect_uncorrectable, filled_expected));
    counters_expect("layout 0");
    reg_expect(REG_PRESENT, 32'h0000_0003, "PRESENT after layout 0");
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.N for layout 0", 32'(value[13:8]), 32'd2);
    if (!value[ST_BCH_ERR])
      fail("STATUS.BCH_ERR is not set after uncorrectable blocks");
    reg_write(REG_STATUS, 32'd1 << ST_BCH_ERR);
    reg_read(REG_STATUS, value);
    if (value[ST_BCH_ERR])
      fail("STATUS.BCH_ERR did not clear on writing 1");

    // Layout 1, counters only. The stretch run checks its errors at the outputs.
    counters_clear();
    stream_hold = 1'b0;
    stream_start(KIND_LAYOUT1, 8, 192000.0, 2);
    error_cycle_on = 1'b1;
    wait_frames(60);
    error_cycle_on = 1'b0;
    wait_frames(10);
    stream_hold = 1'b1;
    wait_sender_idle();
    #2000;
    note($sformatf("bch layout 1: %0d corrected, %0d uncorrectable, %0d filled", bch_expect_corrected,
                   bch_expect_uncorrectable, filled_expected));
    counters_expect("layout 1");
    reg_expect(REG_PRESENT, 32'h0000_00FF, "PRESENT after layout 1");

    // A frame with an uncorrectable subpacket is written, but not present
    error_kind = 4;
    error_packet = 0;
    error_subpacket = 0;
    stage_frame();
    commit_island();
    wait_sender_idle();
    #2000;
    reg_expect(REG_PRESENT, 32'h0000_00FC, "PRESENT after an uncorrectable subpacket");
    counters_expect("layout 1 filled frame");
  endtask

  // ==========================================================================
  // Test: stretched filters
  // ==========================================================================

  // Every frame since the last read ran the given slots of T taps
  task automatic frame_length_figure(input string name, input int limit, input int slots,
                                     input int taps);
    logic [31:0] value;
    reg_read(REG_FRAME_CYCLES, value);
    $display("FIGURE %s %0d", name, value[15:0]);
    if (value[15:0] == 0 || value[15:0] >= limit)
      fail($sformatf("%s: FRAME_CYCLES %0d, the frame must end before the next tick (%0d)", name,
                     value[15:0], limit));
    if (value != 32'(slots * taps + 16))
      fail($sformatf("%s: FRAME_CYCLES %0d, expected %0d slots x %0d taps + 16", name, value,
                     slots, taps));
    reg_expect(REG_OVERRUN_COUNT, 32'h0, {name, " OVERRUN_COUNT"});
  endtask

  // 8 channels at 192 kHz into 48 kHz (R = 4), then into 96 kHz (R = 2). R = 4
  // goes first because its re-centre distance is the shorter one to fill. I2S
  // at DIV 3 puts two checked channels on every data line with a divided bit clock.
  task automatic test_stretch();
    logic [31:0] value;
    watchdog_limit = 3.0e6;
    power_on(1'b1);
    mbist_clear();
    output_config(1, 3);
    anchor_ratio_read = 1'b0;
    stream_start(KIND_LAYOUT1, 8, 192000.0, 4);
    ratio_override_set(32'h4000_0000, 28'h0);

    // MUTE_OFF: frames are exact once the newest taps hold written samples,
    // and zero-filled samples of subpacket errors reach the outputs
    control_set(CTL_MUTE_OFF, 1'b1);
    load_short_prototype();
    wait_filled(512);
    reg_read(REG_FRAME_CYCLES, value);
    anchor_on = 1'b1;
    error_cycle_on = 1'b1;
    wait_frames(2);
    check_frames(10, 7, "stretch 8 ch R 4");
    error_cycle_on = 1'b0;
    anchor_on = 1'b0;
    wait_frames(1);
    frame_length_figure("stretch_cycles_r4", 2395, 2, 512);

    output_config(0, 0);
    ratio_override_set(32'h2000_0000, 28'h0);
    wait_frames(2);
    reg_read(REG_FRAME_CYCLES, value);
    anchor_on = 1'b1;
    error_cycle_on = 1'b1;
    wait_frames(2);
    check_frames(16, 12, "stretch 8 ch R 2");
    error_cycle_on = 1'b0;
    anchor_on = 1'b0;
    wait_frames(1);
    frame_length_figure("stretch_cycles_r2", 1197, 2, 256);
  endtask

  // 16 channels at 96 kHz into 48 kHz (R = 2)
  task automatic test_stretch16();
    logic [31:0] value;
    watchdog_limit = 3.0e6;
    power_on(1'b1);
    output_config(0, 1);
    anchor_ratio_read = 1'b0;

    // The first 3D frame after reset is written as 32 channels (P = 4 until
    // measured), in another ring layout, so it goes before the MBIST pass
    stream_start(KIND_3D, 16, 96000.0, 3);
    #60000;
    stream_hold = 1'b1;
    wait_sender_idle();
    mbist_clear();
    stream_hold = 1'b0;
    ratio_override_set(32'h2000_0000, 28'h0);
    control_set(CTL_MUTE_OFF, 1'b1);
    load_short_prototype();
    wait_filled(256);
    reg_read(REG_FRAME_CYCLES, value);
    anchor_on = 1'b1;
    wait_frames(2);
    check_frames(10, 7, "stretch 16 ch R 2");
    anchor_on = 1'b0;
    wait_frames(1);
    frame_length_figure("stretch_cycles_r2_16ch", 2395, 4, 256);
    ring_with_full_window();
  endtask

  // At R = 4 a 16-channel window has T = S = 512 taps and covers every ring
  // position. The stream is held with an even newest index, so that the upper
  // half of its word still holds the sample of the previous lap (zero after
  // MBIST). MUTE_OFF computes every frame from that static ring.
  task automatic ring_with_full_window();
    stream_hold = 1'b1;
    wait_sender_idle();
    if (write_index % 2 == 0) begin
      stage_frame();
      commit_island();
      wait_sender_idle();
    end
    #3000;
    ratio_override_set(32'h4000_0000, 28'h0);
    wait_frames(2);
    ring_model_on = 1'b1;
    anchor_on = 1'b1;
    wait_frames(2);
    check_frames(6, 5, "held 16-channel ring, T = S");
    anchor_on = 1'b0;
    ring_model_on = 1'b0;
  endtask

  // ==========================================================================
  // Test: mirrored taps
  // ==========================================================================

  task automatic mirror_step(input int phase, input int fraction, input int frames, input string what);
    phase_restart(28'((phase * 256 + fraction * 8) << 15));
    anchor_split();
    check_frames(frames, frames - 1, $sformatf("%s phase %0d fraction %0d/32", what, phase, fraction));
    predict_on = 1'b0;
  endtask

  // 2 channels at 768 kHz into 384 kHz I2S, at R = 0.5 and R = 2
  task automatic test_mirror();
    int steps;
    steps = 32;
    void'($value$plusargs("steps=%d", steps));
    watchdog_limit = 3.0e6;
    power_on(1'b1);
    mbist_clear();
    output_config(1, 0);
    stream_start(KIND_LAYOUT0, 2, 768000.0, 2);
    ratio_override_set(32'h0800_0000, 28'h0);
    load_short_prototype();
    wait_filled(256);

    // At R = 0.5 t alternates between the phase and the phase + 16. The input
    // runs at 768 kHz throughout, so the window drifts by 1.5 samples a tick,
    // and each step re-centres it.
    for (int step = 0; step < 16 && step < steps; step++)
      mirror_step(step, (step * 7 + 3) % 32, 2, "mirror R 0.5");

    ratio_override_set(32'h2000_0000, 28'h0);
    for (int step = 0; step < 32 && step < steps; step++)
      mirror_step(step, (step * 13 + 5) % 32, 2, "mirror R 2");
    reg_expect(REG_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT");
  endtask

  // ==========================================================================
  // Test: rate tracking
  // ==========================================================================

  realtime lock_rise_time;
  realtime lock_first_time;
  realtime lock_fall_time;
  realtime lock_step_time;
  bit      lock_fell;
  bit      lock_regained;

  always @(sts_lock) begin
    if (sts_lock === 1'b1 || lock_rise_time > 0.0)
      note($sformatf("sts_lock %b", sts_lock));
    if (sts_lock === 1'b1) begin
      lock_rise_time = $realtime;
      if (lock_first_time == 0.0)
        lock_first_time = $realtime;
      if (lock_fell)
        lock_regained = 1'b1;
    end else begin
      lock_fall_time = $realtime;
      if (lock_step_time > 0.0 && $realtime > lock_step_time)
        lock_fell = 1'b1;
    end
  end

  // Every read is listed with +verbose
  bit track_verbose;

  // Reads STATUS and RATIO every 25 us and checks the ratio while locked. With
  // after_fall set (a rate step) the ratio is judged only once LOCK has fallen
  // and set again, and the span ends after a run of locked reads from then.
  task automatic track_span(input real span, input real rate_in, input real rate_out,
                            input string what, input int enough, input bit after_fall,
                            output int locked_reads);
    logic [31:0] ratio;
    logic [31:0] status;
    real         wanted;
    realtime     stop;
    int          run;
    wanted = rate_in / rate_out;
    stop = $realtime + span;
    locked_reads = 0;
    run = 0;
    while ($realtime < stop && !(enough > 0 && run >= enough && (lock_fell || !after_fall))) begin
      reg_read(REG_STATUS, status);
      if (status[ST_LOCK] !== spi_sample_lock[0] && status[ST_LOCK] !== spi_sample_lock[1])
        fail($sformatf("STATUS.LOCK %b differs from sts_lock %b", status[ST_LOCK], spi_sample_lock[0]));
      reg_read(REG_RATIO, ratio);
      if (track_verbose)
        note($sformatf("%s: STATUS 0x%08x RATIO %0.6f", what, status, real'(ratio) / 268435456.0));
      if (status[ST_LOCK]) begin
        locked_reads++;
        run++;
        if (!ratio_near(ratio, wanted, RATIO_TOLERANCE) && (lock_fell || !after_fall))
          fail($sformatf("%s: locked with RATIO 0x%08x (%0.6f), fin/fout %0.6f", what, ratio,
                         real'(ratio) / 268435456.0, wanted));
      end else begin
        run = 0;
      end
      #25000;
    end
    note($sformatf("%s: RATIO %0.6f against %0.6f, %0d locked reads", what,
                   real'(ratio) / 268435456.0, wanted, locked_reads));
  endtask

  // 32 channels at 48 kHz into TDM8 at 96 kHz from rst_n, the four packets of
  // each sample in one island. The first acquisition takes R from 64 input
  // periods and 16 output periods, which leaves it within about 2e-4 of
  // fin/fout. LOCK must then set within the first-LOCK figure of an even
  // source, 4 ms from the first audio packet.
  localparam real ACQUIRE_TOLERANCE = 2.0e-4;
  localparam real FIRST_LOCK_LIMIT  = 4.0e6;

  task automatic first_acquisition();
    logic [31:0] ratio;
    real         wanted;
    realtime     start;
    power_on(1'b0);
    output_config(0, 0);
    wanted = 48000.0 / output_rate(0, 0);
    stream_start(KIND_3D, 32, 48000.0, 1);
    wait (pkt_island === 1'b1);
    start = $realtime;
    do begin
      #20000;
      reg_read(REG_RATIO, ratio);
    end while (ratio == RATIO_ONE && $realtime < start + 2.0e6);
    note($sformatf("first acquisition: RATIO 0x%08x (%0.6f) %0.3f ms after the first packet, fin/fout %0.6f",
                   ratio, real'(ratio) / 268435456.0, ($realtime - start) / 1.0e6, wanted));
    if (!ratio_near(ratio, wanted, ACQUIRE_TOLERANCE))
      fail($sformatf("RATIO 0x%08x (%0.6f) after the first acquisition of 32 channels at 48 kHz, fin/fout %0.6f",
                     ratio, real'(ratio) / 268435456.0, wanted));
    while (sts_lock !== 1'b1 && $realtime < start + FIRST_LOCK_LIMIT)
      #1000;
    if (sts_lock !== 1'b1)
      fail($sformatf("LOCK not set within %0.1f ms of the first packet of 32 channels at 48 kHz",
                     FIRST_LOCK_LIMIT / 1.0e6));
    else
      note($sformatf("first acquisition: LOCK set %0.3f ms after the first packet",
                     (lock_first_time - start) / 1.0e6));

    stream_hold = 1'b1;
    wait_sender_idle();
    stream_kind = KIND_NONE;
    stream_hold = 1'b0;
    lock_first_time = 0.0;
  endtask

  // 2 channels at fin = fout = 384 kHz. The timeline needs 65 input frames
  // before its first measurement and LOCK 64 quiet ticks after it, so LOCK
  // cannot set within 0.3 ms. It is expected at about 0.8 ms, and again about
  // 1.8 ms after a 1% step, which clears it because the source is no longer
  // clean.
  task automatic test_tracking();
    real     rate_out;
    real     rate_in;
    realtime start;
    int      locked;
    watchdog_limit = 10.0e6;
    first_acquisition();
    power_on(1'b0);
    output_config(1, 0);
    rate_out = output_rate(1, 0);
    rate_in = rate_out;
    stream_start(KIND_LAYOUT0, 2, rate_in, 1);
    start = $realtime;
    track_verbose = $test$plusargs("verbose");

    track_span(1.5e6, rate_in, rate_out, "tracking fin = fout", 4, 1'b0, locked);
    if (locked == 0) begin
      fail("LOCK never set within 1.5 ms at fin = fout");
      track_span(3.0e6, rate_in, rate_out, "tracking fin = fout, late", 4, 1'b0, locked);
    end else if (lock_first_time - start < 0.3e6)
      fail($sformatf("LOCK set %0.3f ms after the stream started", (lock_first_time - start) / 1.0e6));
    else
      note($sformatf("LOCK set %0.3f ms after the stream started", (lock_first_time - start) / 1.0e6));

    rate_in = rate_out * 1.0001;
    stream_period = 1.0e9 / rate_in;
    track_span(0.2e6, rate_in, rate_out, "tracking +100 ppm", 0, 1'b0, locked);

    rate_in = rate_out * 1.01;
    stream_period = 1.0e9 / rate_in;
    lock_fell = 1'b0;
    lock_regained = 1'b0;
    lock_step_time = $realtime;
    track_span(3.0e6, rate_in, rate_out, "tracking +1%", 4, 1'b1, locked);
    if (!lock_fell)
      fail("LOCK did not clear after the 1% step");
    else if (!lock_regained)
      fail("LOCK did not set again within 3 ms of the 1% step");
    else
      note($sformatf("LOCK set again %0.3f ms after the 1%% step",
                     (lock_rise_time - lock_step_time) / 1.0e6));
    reg_expect(REG_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT");
  endtask

  // ==========================================================================
  // Test: formats
  // ==========================================================================

  // One MBIST pass leaves BIST read data in the coefficient read registers,
  // which the generator uses with COEF_VALID = 0 and MUTE_OFF = 1.
  task automatic test_format();
    logic [31:0] value;
    bit          upper_seen;
    bit          lower_seen;
    int          first_check;
    int          audible_before;
    watchdog_limit = 2.0e6;
    power_on(1'b0);
    output_config(1, 2);
    stream_start(KIND_LAYOUT1, 8, 192000.0, 1);
    ratio_override_set(32'h2000_0000, 28'h0);
    control_set(CTL_BIST_PATTERN, 1'b1);
    mbist_en = 1'b1;
    #60000;
    mbist_en = 1'b0;
    #2000;
    control_set(CTL_MUTE_OFF, 1'b1);
    wait_frames(4);

    // 8 to 2 channels: slots 2..7 read zero from the second frame
    upper_seen = 1'b0;
    for (int f = 0; f < 3; f++) begin
      @(rx_done);
      for (int ch = 2; ch < 8; ch++)
        if (rx_data[rx_done_index % 4096][ch] !== 24'h0)
          upper_seen = 1'b1;
    end
    if (!upper_seen)
      fail("8 channels with MUTE_OFF: slots 2..7 are zero before the switch");
    stream_start(KIND_LAYOUT0, 2, 192000.0, 1);
    while (write_index == flush_index || newest_before($realtime) != ((write_index - 1) & 16'hFFFF))
      #500;
    @(rx_started);
    first_check = rx_count + 1;
    lower_seen = 1'b0;
    for (int f = 0; f < 8; f++) begin
      @(rx_done);
      if (rx_done_index >= first_check) begin
        for (int ch = 2; ch < 8; ch++)
          if (rx_data[rx_done_index % 4096][ch] !== 24'h0)
            fail($sformatf("slot %0d is 0x%06x in frame %0d after the switch to 2 channels", ch,
                           rx_data[rx_done_index % 4096][ch], rx_done_index - first_check + 2));
        if (rx_data[rx_done_index % 4096][0] !== 24'h0 || rx_data[rx_done_index % 4096][1] !== 24'h0)
          lower_seen = 1'b1;
      end
    end
    if (!lower_seen)
      fail("2 channels with MUTE_OFF: slots 0 and 1 read zero");
    control_set(CTL_MUTE_OFF, 1'b0);
    note("format: 8 to 2 channels done");

    // 8 channels at 192 kHz to 32 at 48 kHz with R held at 2: no overrun
    stream_start(KIND_LAYOUT1, 8, 192000.0, 1);
    wait_frames(20);
    reg_write(REG_OVERRUN_COUNT, 32'h0);
    reg_write(REG_MUTE_COUNT, 32'h0);
    reg_write(REG_STATUS, 32'hFF);
    reg_read(REG_FRAME_CYCLES, value);
    audible_before = frames_audible;
    note("format: to 32 channels at 48 kHz");
    stream_start(KIND_3D, 32, 48000.0, 1);
    check_on = 1'b1;
    wait_frames(24);
    check_on = 1'b0;
    frame_length_figure("format_change_cycles", 1197, 4, 256);
    reg_read(REG_MUTE_COUNT, value);
    if (value == 0)
      fail("MUTE_COUNT stays 0 with 32 channels at R = 2");
    reg_read(REG_STATUS, value);
    if (!value[ST_FORMAT] || !value[ST_MUTE_CUT])
      fail($sformatf("STATUS 0x%08x: FORMAT and MUTE_CUT expected after the change", value));
    expect_equal("STATUS.N after the change", 32'(value[13:8]), 32'd32);
    change_in_window();
    fill_after_return();
  endtask

  // 2 channels at 192 kHz into TDM8 at 48 kHz (R = 4, T = 512, S = 1,024,
  // D = 256), changed to 32 channels just after a tick. The first 3D packets
  // are written at once in the 256-sample rings, where the slots of two
  // channels of each bank fall on taps 255 and 511 of the frame still
  // running. A prototype of nine points gives coefficients to taps 0 and 511
  // only, and MUTE_OFF spares the fill of the whole window. The frame of that
  // tick must be computed from the 2-channel window alone.
  task automatic change_in_window();
    int k;
    int checked_before;
    stream_hold = 1'b1;
    wait_sender_idle();
    mbist_clear();
    output_config(0, 1);
    control_set(CTL_MUTE_OFF, 1'b1);
    ratio_override_set(32'h4000_0000, 28'h0);
    load_short_prototype(9);

    // The change to 2 channels is made with the output path held and its
    // last frame ended, so that no packet is discarded at the flush
    // (Interface, section 2.8). The change to 32 channels above discarded
    // the first 3D frame, so a packet-path reset starts the write index of
    // the part and of the bench again at 0.
    format_check_on = 1'b0;
    rx_stop();
    control_set(CTL_OUT_RESET, 1'b1);
    #40000;
    control_set(CTL_PKT_RESET, 1'b1);
    for (int i = 0; i < 65536; i++)
      frame_sent[i] = 1.0e18;
    write_index = 0;
    flush_history();
    control_set(CTL_PKT_RESET, 1'b0);

    // Newest taps filled at 768 kHz, then the window anchored at 192 kHz
    stream_start(KIND_LAYOUT0, 2, 768000.0, 1);
    stream_hold = 1'b0;
    #5000;
    control_set(CTL_OUT_RESET, 1'b0);
    rx_restart(0);
    wait_frames(2);
    format_check_on = 1'b1;
    wait_filled(512);
    stream_start(KIND_LAYOUT0, 2, 192000.0, 1);
    phase_restart(28'h0);
    anchor_split();
    check_frames(4, 3, "2 channels at R = 4");

    // Source held for less than a frame, then changed 0.3 us after a tick
    @(rx_started);
    stream_hold = 1'b1;
    wait_sender_idle();
    @(rx_started);
    k = rx_count;
    #300;
    stream_start(KIND_3D, 32, 48000.0, 1);
    stream_hold = 1'b0;
    wait_received(k + 1);
    checked_before = frames_checked;
    frame_label = "frame started before the change to 32 channels: ";
    check_frame(k + 1);
    frame_label = "";
    predict_on = 1'b0;
    if (frames_checked == checked_before)
      fail("the frame started before the change to 32 channels could not be checked");
  endtask

  // The 32-channel stream left by change_in_window is changed to 2 channels
  // of layout 0 at 768 kHz into I2S at 192 kHz under override R = 4
  // (T = 512, S = 1,024, D = 256). The 3D samples are -0x0C_0000 for the last 8
  // frames before the change and the layout 0 samples are 0x0C_0000. The
  // first tick after the change re-centres the window D behind its w_new,
  // and R more frames are written by the next tick, so the window needs 772
  // frames where T + D is 768. A prototype of 64 points at 1,024 gives taps
  // 0 to 7 and 504 to 511 a coefficient of 256, so a frame that reads one of
  // its oldest taps from before the flush is neither the full value nor 0.
  task automatic fill_after_return();
    logic signed [23:0] whole;
    logic [47:0]        acc;
    int                 index;
    int                 fraction;
    int                 frames;
    int                 audible;
    int                 first;
    watchdog_limit = $realtime + 2.0e6;
    output_config(1, 1);
    control_set(CTL_MUTE_OFF, 1'b0);
    for (int j = 0; j < 2048; j++)
      proto[j] = (j < 64) ? 18'sd1024 : 18'sd0;
    load_coefficients(65);
    acc = '0;
    for (int t = 0; t < 512; t++)
      acc = acc + 48'(longint'(24'sh0C_0000) * longint'(coef_tap(32'h4000_0000, 0, t, index, fraction)));
    whole = lane_round(acc);

    stream_constant = 1'b1;
    stream_value = 24'hF4_0000;
    stream_start(KIND_3D, 32, 192000.0, 1);
    wait_frames(8);
    stream_value = 24'h0C_0000;
    stream_start(KIND_LAYOUT0, 2, 768000.0, 1);

    // Channels 0 and 1 read the full value or 0 in every frame
    frames = 0;
    audible = 0;
    first = -1;
    while (audible < 4 && frames < 240) begin
      int k;
      @(rx_done);
      k = rx_done_index;
      frames++;
      for (int ch = 0; ch < 2; ch++)
        if (rx_data[k % 4096][ch] !== 24'h0 && rx_data[k % 4096][ch] !== whole)
          fail($sformatf("frame %0d after the return to layout 0: channel %0d reads %0d, expected %0d or 0",
                         frames, ch, $signed(rx_data[k % 4096][ch]), whole));
      if (rx_data[k % 4096][0] !== 24'h0 || rx_data[k % 4096][1] !== 24'h0) begin
        if (first < 0) begin
          first = frames;
          note($sformatf("return to layout 0: first audible frame %0d after it, %0d frames sent by its tick, channels 0 and 1 read %0d and %0d",
                         first, ((anchor_high[(k - 1) % 4096] - anchor_flush[(k - 1) % 4096]) & 16'hFFFF) + 1,
                         $signed(rx_data[k % 4096][0]), $signed(rx_data[k % 4096][1])));
        end
        audible++;
      end
    end
    stream_constant = 1'b0;
    if (first < 0)
      fail($sformatf("no audible frame in %0d frames after the return to layout 0", frames));
  endtask

  // ==========================================================================
  // Test: register port
  // ==========================================================================

  localparam logic [31:0] MISO_PATTERN [2] = '{32'hAAAA_AAAA, 32'h5555_5555};

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] unused;
    watchdog_limit = 2.0e6;

    // Reset values, with the audio clock held so that no frame runs
    aud_clock_on = 1'b0;
    power_on(1'b0);
    miso_check_on = 1'b1;
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    reg_expect(REG_OUT_CFG, 32'h0, "OUT_CFG");
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN");
    reg_expect(REG_RATIO_OVR, RATIO_ONE, "RATIO_OVR");
    reg_expect(REG_PHASE_OVR, 32'h0, "PHASE_OVR");
    reg_expect(REG_RATIO, RATIO_ONE, "RATIO");
    for (int address = REG_BCH_CORR; address <= REG_FRAME_FRAC; address++)
      if (address != REG_COEF_DATA)
        reg_expect(address, 32'h0, $sformatf("register 0x%02x", address));
    reg_expect(REG_COEF_DATA, 32'h0, "COEF_DATA (write only)");
    for (int address = 'h1F; address < 'h80; address += 'h0F)
      reg_expect(address, 32'h0, $sformatf("unlisted register 0x%02x", address));
    if (sts_irq !== 1'b0 || sts_lock !== 1'b0 || sts_bist_done !== 1'b0 || sts_bist_fail !== 1'b0)
      fail("status pins are not 0 after reset");
    aud_clock_on = 1'b1;
    #20000;

    // Read-write fields
    reg_write(REG_OUT_CFG, 32'hFFFF_FFFF);
    reg_expect(REG_OUT_CFG, 32'h0000_0007, "OUT_CFG after writing ones");
    reg_write(REG_OUT_CFG, 32'h0);
    reg_write(REG_RATIO_OVR, 32'h1234_5678);
    reg_expect(REG_RATIO_OVR, 32'h1234_5678, "RATIO_OVR");
    reg_write(REG_PHASE_OVR, 32'hFFFF_FFFF);
    reg_expect(REG_PHASE_OVR, 32'h0FFF_FFFF, "PHASE_OVR after writing ones");
    reg_write(REG_COEF_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_COEF_ADDR, 32'h0000_07FF, "COEF_ADDR after writing ones");
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_read(REG_IRQ_EN, value);
    if (value[7:1] != 7'h7F || value[31:8] != 0)
      fail($sformatf("IRQ_EN reads 0x%08x after writing ones", value));
    reg_write(REG_IRQ_EN, 32'h0);
    control_write(32'h0000_0030);
    reg_expect(REG_CONTROL, 32'h0000_0030, "CONTROL");
    control_write(32'hFFFF_FFC0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after writing unused bits");
    control_write(32'h0);

    // MISO delay with SCK at eight phases of clk_core, every data bit changing
    for (int phase = 0; phase < 8; phase++)
      foreach (MISO_PATTERN[j]) begin
        reg_write(REG_RATIO_OVR, MISO_PATTERN[j]);
        @(posedge clk_core);
        #((real'(phase) + 0.5) * core_period / 8.0);
        reg_expect(REG_RATIO_OVR, MISO_PATTERN[j], $sformatf("RATIO_OVR at SCK phase %0d/8", phase));
      end
    note($sformatf("spi: spi_miso changed at most %0.2f ns after its SCK rise (rise %0d)",
                   miso_delay_max, miso_delay_edge));

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_PRESENT, 32'hFFFF_FFFF);
    reg_expect(REG_PRESENT, 32'h0, "PRESENT after a write");
    reg_write(REG_CS0, 32'hFFFF_FFFF);
    reg_expect(REG_CS0, 32'h0, "CS0_0 after a write");
    reg_write('h40, 32'hFFFF_FFFF);
    reg_expect('h40, 32'h0, "unlisted register after a write");

    // Cut transactions
    reg_write(REG_RATIO_OVR, 32'h0ABC_DEF0);
    spi_transfer(1'b0, REG_RATIO_OVR, 32'h0555_5555, unused, 39);
    reg_expect(REG_RATIO_OVR, 32'h0ABC_DEF0, "RATIO_OVR after a write cut at bit 39");
    spi_transfer(1'b0, REG_RATIO_OVR, 32'h0555_5555, unused, 20);
    reg_expect(REG_RATIO_OVR, 32'h0ABC_DEF0, "RATIO_OVR after a write cut at bit 20");
    spi_transfer(1'b1, REG_ID, 32'h0, unused, 12);
    reg_expect(REG_ID, ID_VALUE, "ID after a cut read");
    reg_write(REG_COEF_ADDR, 32'd5);
    spi_transfer(1'b0, REG_COEF_DATA, 32'h1_2345, unused, 30);
    reg_expect(REG_COEF_ADDR, 32'd5, "COEF_ADDR after a cut COEF_DATA write");

    // Coefficient address steps with each point
    reg_write(REG_COEF_ADDR, 32'd0);
    for (int j = 0; j < 6; j++)
      reg_write(REG_COEF_DATA, 32'($unsigned(proto[j])));
    reg_expect(REG_COEF_ADDR, 32'd6, "COEF_ADDR after six points");

    // COEF_IGNORED, W1C and the interrupt
    control_set(CTL_COEF_VALID, 1'b1);
    reg_write(REG_COEF_DATA, 32'h0_0001);
    reg_expect(REG_COEF_ADDR, 32'd6, "COEF_ADDR after an ignored point");
    reg_read(REG_STATUS, value);
    if (!value[ST_COEF_IGNORED])
      fail("STATUS.COEF_IGNORED is not set by COEF_DATA with COEF_VALID = 1");
    if (sts_irq !== 1'b0)
      fail("sts_irq is set with IRQ_EN = 0");
    reg_write(REG_IRQ_EN, 32'd1 << ST_COEF_IGNORED);
    #200;
    if (sts_irq !== 1'b1)
      fail("sts_irq is not set with COEF_IGNORED enabled");
    reg_write(REG_STATUS, ~(32'd1 << ST_COEF_IGNORED));
    reg_read(REG_STATUS, value);
    if (!value[ST_COEF_IGNORED])
      fail("STATUS.COEF_IGNORED cleared by writing 0 to it");
    reg_write(REG_STATUS, 32'd1 << ST_COEF_IGNORED);
    reg_read(REG_STATUS, value);
    if (value[ST_COEF_IGNORED])
      fail("STATUS.COEF_IGNORED did not clear on writing 1");
    #200;
    if (sts_irq !== 1'b0)
      fail("sts_irq stays set after the status bit cleared");
    reg_write(REG_IRQ_EN, 32'h0);
    control_set(CTL_COEF_VALID, 1'b0);

    // Counters from packets: a single error, a double error, a cut packet
    rx_restart(0);
    bench_counters_from_packets();
    reg_read(REG_FRAME_CYCLES, value);
    if (value == 0)
      fail("FRAME_CYCLES is 0 while frames run");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, value);
    if (value[ST_FORMAT] || value[ST_COEF_LOST] || value[ST_COEF_IGNORED] || value[ST_BCH_ERR])
      fail($sformatf("STATUS 0x%08x after writing ones", value));

    // Slots cut by the budget: 32 channels at R = 4
    stream_start(KIND_3D, 32, 48000.0, 1);
    ratio_override_set(32'h4000_0000, 28'h0);
    #150000;
    reg_read(REG_MUTE_COUNT, value);
    if (value == 0)
      fail("MUTE_COUNT stays 0 with 32 channels at R = 4");
    reg_read(REG_STATUS, value);
    if (!value[ST_MUTE_CUT] || !value[ST_FORMAT])
      fail($sformatf("STATUS 0x%08x: MUTE_CUT and FORMAT expected", value));
    expect_equal("STATUS.N", 32'(value[13:8]), 32'd32);
    reg_expect(REG_RATIO, 32'h4000_0000, "RATIO under override");
    stream_kind = KIND_NONE;
    ratio_override_set(32'h1000_0000, 28'h0);
    #30000;
    reg_write(REG_MUTE_COUNT, 32'h1);
    reg_read(REG_MUTE_COUNT, value);
    if (value > 1)
      fail($sformatf("MUTE_COUNT is %0d after a clearing write", value));
  endtask

  task automatic bench_counters_from_packets();
    logic [31:0] value;
    stream_channels = 8;
    stream_kind = KIND_LAYOUT1;
    stream_hold = 1'b1;
    flush_history();
    error_kind = 3;
    error_packet = 0;
    error_subpacket = 1;
    stage_frame();
    commit_island();
    error_kind = 4;
    error_packet = 0;
    error_subpacket = 2;
    stage_frame();
    commit_island();
    error_kind = 1;
    error_packet = 0;
    stage_frame();
    commit_island();
    wait_sender_idle();
    #1000;
    counters_expect("packets");
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.N after layout 1", 32'(value[13:8]), 32'd8);
    if (!value[ST_BCH_ERR])
      fail("STATUS.BCH_ERR is not set by an uncorrectable subpacket");

    // An island that ends after 20 characters
    stage_frame();
    repeat (12)
      void'(stage_queue.pop_back());
    repeat (12)
      void'(stage_tag.pop_back());
    write_index = (write_index - 1) & 16'hFFFF;
    commit_island();
    wait_sender_idle();
    #1000;
    reg_read(REG_ERR_COUNT, value);
    expect_equal("ERR_COUNT.PARTIAL after a cut packet", 32'(value[15:0]), 32'd1);

    // Clear on write
    reg_write(REG_BCH_CORR, 32'h0);
    reg_write(REG_BCH_UNCORR, 32'hFFFF_FFFF);
    reg_write(REG_ERR_COUNT, 32'h0);
    reg_expect(REG_BCH_CORR, 32'h0, "BCH_CORRECTED after a write");
    reg_expect(REG_BCH_UNCORR, 32'h0, "BCH_UNCORRECTABLE after a write");
    reg_expect(REG_ERR_COUNT, 32'h0, "ERR_COUNT after a write");
    stream_kind = KIND_NONE;
    stream_hold = 1'b0;
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Characters resume on the first packet clock edge after the reset ends,
  // two edges after its source falls
  task automatic packets_at_release(input realtime source_low);
    if ($realtime < source_low)
      #(source_low - $realtime);
    @(posedge pkt_clk);
    @(posedge pkt_clk);
    pkt_sender_on = 1'b1;
  endtask

  // Rising bit clocks from the end of an output-path reset to the last bit of
  // the first frame, which the frame sync marks. The receiver aligns only on
  // that frame sync, so the entries of the first frame are taken here. The
  // reset ends at the last SPI write, or at core cycle hold_cycle when the
  // core holds it until then for a frame that ran at the write.
  logic [23:0] first_frame [0:31];
  realtime     first_frame_restart;
  longint      first_frame_restart_cycle;

  task automatic first_frame_after_output_reset(input string what, input longint hold_cycle = -1);
    realtime release_time;
    realtime hold_time;
    int      edges;
    logic    last;
    edges = 0;
    last = 1'b0;
    for (int ch = 0; ch < 32; ch++)
      first_frame[ch] = '0;
    forever begin
      @(posedge tdm_bclk);
      edges++;
      if (edges == 1) begin
        first_frame_restart = $realtime;
        first_frame_restart_cycle = core_cycles;
        release_time = spi_last_edge;
        if (hold_cycle >= 0) begin
          hold_time = core_edge_last - real'(core_cycles - hold_cycle) * core_period;
          if ($realtime < hold_time - CYCLE_MARGIN * core_period)
            fail($sformatf("%s: the bit clock restarts %0.1f ns before the end of the hold", what,
                           hold_time - $realtime));
          if (hold_time > release_time)
            release_time = hold_time;
        end
        if ($realtime - release_time > 8 * core_period + 4 * aud_period)
          fail($sformatf("%s: the bit clock restarts %0.1f ns after the reset ends", what,
                         $realtime - release_time));
      end
      if (edges <= ((rx_mode == 0) ? 256 : 64) && (edges - 1) % 32 < 24)
        for (int j = 0; j < 4; j++)
          first_frame[(rx_mode == 0) ? 8 * j + (edges - 1) / 32 : 2 * j + (edges - 1) / 32]
                     [23 - (edges - 1) % 32] = tdm_sd[j];
      if (edges > 600 || (rx_mode == 0 && tdm_fs === 1'b1) || (rx_mode == 1 && last === 1'b1 && tdm_fs === 1'b0))
        break;
      last = tdm_fs;
    end
    if (edges != ((rx_mode == 0) ? 256 : 64))
      fail($sformatf("%s: the first frame has %0d bit clocks", what, edges));
  endtask

  // The first frame after the release must carry the frame started by the
  // last tick before the reset, the frame completed most recently
  task automatic first_frame_check(input int last, input string what);
    int checked_before;
    for (int ch = 0; ch < 32; ch++)
      rx_data[(last + 1) % 4096][ch] = (rx_mode == 0 || ch < 8) ? first_frame[ch] : 24'h0;
    checked_before = frames_checked;
    frame_label = {what, ", first frame after the release: "};
    check_frame(last + 1);
    frame_label = "";
    if (frames_checked == checked_before)
      fail($sformatf("%s: the first frame after the release could not be checked", what));
  endtask

  // Offsets in core cycles of the clearing write from the last frame buffer
  // write of the frame that runs at the reset
  localparam int RELEASE_OFFSET [12] = '{-13, -12, -11, -10, -9, -7, -5, -3, -2, -1, 0, 2};

  // 32 channels at 48 kHz into TDM8 at 96 kHz under override R = 0.5, with
  // the banks cleared by MBIST. The newest taps are filled at 384 kHz first,
  // and MUTE_OFF spares the fill of the whole window. With h[0] alone in the
  // prototype the frames of phase 0 carry each sample halved and those of
  // phase 1/2 are zero, so every frame differs from the one before and the
  // one after. Each release comes near the end of the frame running at the
  // reset. The position is predicted through the reset, because ticks alone
  // move it under override.
  task automatic release_at_frame_end();
    int     whole;
    int     exact_before;
    int     wrong_before;
    int     first_wrong;
    int     next_wrong;
    longint finish;
    rx_restart(0);
    format_check_on = 1'b1;
    stream_start(KIND_3D, 32, 384000.0, 1);

    // The write of h[1] stores word 0
    for (int j = 0; j < 2048; j++)
      proto[j] = (j == 0) ? 18'sd65536 : 18'sd0;
    load_coefficients(2);
    control_set(CTL_MUTE_OFF, 1'b1);

    // Newest taps filled at 384 kHz, then the window anchored at 48 kHz
    while (write_index < 72)
      @(rx_started);
    stream_start(KIND_3D, 32, 48000.0, 1);
    ratio_override_set(32'h0800_0000, 28'h0);
    reg_write(REG_OVERRUN_COUNT, 32'h0);
    wait_frames(2);
    anchor_split();

    whole = 0;
    foreach (RELEASE_OFFSET[i]) begin
      string what;
      int    last;
      what = $sformatf("release %0d cycles from the last write", RELEASE_OFFSET[i]);
      @(rx_started);
      last = rx_count;
      finish = entry_write_cycle(last % 4096, 7, 128);

      // Set and cleared 250 cycles apart, the bit clock watched from the set
      format_check_on = 1'b0;
      control_shadow[CTL_OUT_RESET] = 1'b1;
      reg_write_at(REG_CONTROL, control_shadow, finish + RELEASE_OFFSET[i] - 250 - SPI_EFFECT);
      rx_stop();
      if (tdm_bclk !== 1'b0 || tdm_fs !== 1'b0 || tdm_sd !== 4'h0)
        fail($sformatf("%s: serializer pins are not 0 during the output-path reset", what));
      control_shadow[CTL_OUT_RESET] = 1'b0;
      rx_on = 1'b1;

      // frame_ready toggles in the cycle after the last write, and the core
      // holds the release for 16 cycles more
      fork
        reg_write_at(REG_CONTROL, control_shadow, finish + RELEASE_OFFSET[i] - SPI_EFFECT);
        first_frame_after_output_reset(what, finish + 17);
      join

      // The first frame takes receiver index last + 1, and its tick starts the next frame
      rx_count = last + 1;
      rx_start[(last + 1) % 4096] = first_frame_restart - aud_period / 2.0;
      rx_start_cycle[(last + 1) % 4096] = first_frame_restart_cycle;
      anchor_context(last + 1);
      predict_anchor(last + 1);
      exact_before = entries_exact;
      wrong_before = mismatch_count;
      first_frame_check(last, what);
      first_wrong = mismatch_count - wrong_before;
      if (entries_exact - exact_before != 32)
        fail($sformatf("%s: %0d of 32 entries of the first frame checked exactly", what,
                       entries_exact - exact_before));
      format_check_on = 1'b1;
      check_on = 1'b1;
      wait_received(last + 2);
      #1;
      check_on = 1'b0;
      next_wrong = mismatch_count - wrong_before - first_wrong;
      if (first_wrong == 0)
        whole++;
      note($sformatf("%s of frame %0d: bit clock %0d cycles after that write, %0d entries of the first frame and %0d of the next wrong",
                     what, last, first_frame_restart_cycle - finish, first_wrong, next_wrong));
    end
    predict_on = 1'b0;
    reg_expect(REG_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after the releases at the end of a frame");
    note($sformatf("releases from %0d to %0d cycles around the last write of a frame: %0d of %0d first frames whole",
                   RELEASE_OFFSET[0], RELEASE_OFFSET[$size(RELEASE_OFFSET) - 1], whole,
                   $size(RELEASE_OFFSET)));
  endtask

  // Frames judged after each release into a shorter output period. Tick 0 is
  // the last tick before the release and tick 1 the first one after it, so
  // audio frame m normally carries the frame of tick m.
  localparam int WHOLE_FRAMES = 4;

  logic [23:0] tick_frame [0:WHOLE_FRAMES - 1][0:31];
  int          tick_slots [0:WHOLE_FRAMES - 1];
  int          releases_torn;
  int          releases_judged;
  int          releases_overrun;

  // Slots of frame a that fit its budget, with the period taken from the pins
  function automatic int frame_slots(input int a);
    int taps;
    int budget;
    int slots;
    taps = frame_taps(anchor_ratio[a % 4096]);
    budget = int'(rx_start_cycle[a % 4096] - rx_start_cycle[(a - 1) % 4096]) - 24;
    slots = 0;
    while (slots < (anchor_channels[a % 4096] + 3) / 4 && (slots + 1) * taps + 16 <= budget)
      slots++;
    return slots;
  endfunction

  // Every entry of frame a under override with MUTE_OFF: the computed value
  // in the slots that run, else 0. Returns 0 unless the window is valid for
  // every newest frame that the tick can see.
  function automatic bit tick_frame_predict(input int a, input int j);
    int                 b;
    int                 taps;
    int                 ring;
    int                 phase;
    int                 index;
    int                 fraction;
    logic signed [17:0] coefs [0:511];
    b = a % 4096;
    tick_slots[j] = frame_slots(a);
    if (!anchor_ok[b] || !anchor_coef[b] || !anchor_mute_off[b] || anchor_stopped[b] != 0
        || anchor_low[b] < 0 || anchor_high[b] < 0)
      return 1'b0;
    taps = frame_taps(anchor_ratio[b]);
    ring = ring_length(anchor_channels[b]);
    for (int w = anchor_low[b]; ; w = (w + 1) & 16'hFFFF) begin
      int distance;
      distance = (w - int'(anchor_pos[b])) & 16'hFFFF;
      if (distance < GUARD || distance > ring - taps - GUARD)
        return 1'b0;
      if (w == anchor_high[b])
        break;
    end

    phase = int'(anchor_frac[b][27:15]);
    for (int t = 0; t < taps; t++)
      coefs[t] = coef_tap(anchor_ratio[b], phase, t, index, fraction);
    for (int ch = 0; ch < 32; ch++) begin
      logic [47:0] acc;
      acc = '0;
      if (ch < anchor_channels[b] && ch / 4 < tick_slots[j]) begin
        for (int t = 0; t < taps; t++) begin
          logic [15:0] address;
          address = anchor_pos[b] - 16'(t);
          acc = acc + 48'(longint'($signed(history[ch][address][23:0])) * longint'(coefs[t]));
        end
        tick_frame[j][ch] = lane_round(acc);
      end else begin
        tick_frame[j][ch] = 24'h0;
      end
    end
    return 1'b1;
  endfunction

  // Start of bit clock 0 after an output-path release, where the tick is
  // made. At DIV 0 the bit clock leaves reset low in the middle of bit 0, so
  // bit 0 opened at the aud_clk edge before its first rise. Above DIV 0 its
  // first fall opens bit 0.
  task automatic first_bit_start(input int divide, output realtime start, output longint cycle);
    if (divide == 0) begin
      @(posedge tdm_bclk);
      start = aud_rise;
      cycle = aud_rise_cycle;
    end else begin
      @(negedge tdm_bclk);
      start = $realtime;
      cycle = core_cycles;
    end
  endtask

  // One release from OUT_CFG config_before into the shorter period of
  // config_after, with the override ratio changed in the first reset. That
  // reset is set a third into a frame and cleared 1,300 cycles after its
  // tick, so tick 0 takes the gap as its period and runs every slot. The
  // release into config_after comes offset cycles after tick 0, and tick 1
  // runs every slot against the shorter period in the same way.
  task automatic release_into_short_period(input int config_before, input int config_after,
                                           input logic [31:0] ratio, input int offset,
                                           input string what);
    int          k;
    int          last;
    int          first;
    int          period;
    int          lead;
    int          visible;
    int          newest;
    int          expected;
    bit          unsure;
    bit          whole;
    longint      tick_cycle;
    realtime     tick_time;
    longint      cycle_of [0:WHOLE_FRAMES];
    int          gap_of [0:WHOLE_FRAMES];
    bit          started [0:WHOLE_FRAMES];
    int          shown [0:WHOLE_FRAMES - 1];
    logic [31:0] ratio_before;
    logic [31:0] count;
    logic [31:0] status;
    string       shown_list;
    string       judged_text;

    // Reset a third into a frame, with the longer period and the new ratio
    @(rx_started);
    k = rx_count;
    period = int'(rx_start_cycle[k % 4096] - rx_start_cycle[(k - 1) % 4096]);
    lead = (period / 3 > 250) ? period / 3 : period + period / 3;
    last = (period / 3 > 250) ? k : k + 1;
    format_check_on = 1'b0;
    control_shadow[CTL_OUT_RESET] = 1'b1;
    reg_write_at(REG_CONTROL, control_shadow, rx_start_cycle[k % 4096] + lead - SPI_EFFECT);
    rx_stop();
    if (rx_count != last)
      fail($sformatf("%s: reset set in receiver frame %0d, planned in frame %0d", what, rx_count,
                     last));
    reg_write(REG_OUT_CFG, 32'(config_before));
    ratio_before = ratio_override;
    if (ratio != ratio_before)
      reg_write(REG_RATIO_OVR, ratio);

    // Tick 0
    control_shadow[CTL_OUT_RESET] = 1'b0;
    fork
      reg_write_at(REG_CONTROL, control_shadow, rx_start_cycle[last % 4096] + 1300 - SPI_EFFECT);
      first_bit_start(config_before >> 1, tick_time, tick_cycle);
    join
    rx_count = last + 1;
    rx_start[(last + 1) % 4096] = tick_time;
    rx_start_cycle[(last + 1) % 4096] = tick_cycle;
    anchor_context(last + 1);

    // The position of frame 0 still moves by the old ratio
    ratio_override = ratio_before;
    predict_anchor(last + 1);
    ratio_override = ratio;
    anchor_ratio[(last + 1) % 4096] = ratio;

    // Release into the shorter period, with tick 1 at audio frame 0
    control_shadow[CTL_OUT_RESET] = 1'b1;
    reg_write(REG_CONTROL, control_shadow);
    reg_write(REG_OUT_CFG, 32'(config_after));
    rx_mode = config_after & 1;
    rx_on = 1'b1;
    control_shadow[CTL_OUT_RESET] = 1'b0;
    first = last + 2;
    fork
      reg_write_at(REG_CONTROL, control_shadow, tick_cycle + TICK_DETECT + offset - SPI_EFFECT);
      first_frame_after_output_reset(what, tick_cycle + TICK_DETECT + 17
                                     + frame_slots(last + 1) * frame_taps(ratio) + 16);
      first_bit_start(config_after >> 1, rx_start[first % 4096], rx_start_cycle[first % 4096]);
    join
    rx_count = first;
    anchor_context(first);
    predict_anchor(first);
    for (int ch = 0; ch < 32; ch++)
      rx_data[first % 4096][ch] = (rx_mode == 0 || ch < 8) ? first_frame[ch] : 24'h0;
    format_check_on = 1'b1;
    wait_received(first + WHOLE_FRAMES - 1);
    #1;
    reg_read(REG_OVERRUN_COUNT, count);
    reg_read(REG_STATUS, status);
    if (count != 0)
      reg_write(REG_OVERRUN_COUNT, 32'h0);
    if (status[ST_OVERRUN])
      reg_write(REG_STATUS, 32'd1 << ST_OVERRUN);

    // Frame of each tick, told apart from the one before
    visible = (rx_mode == 0) ? 32 : 8;
    for (int j = 0; j < WHOLE_FRAMES; j++) begin
      if (!tick_frame_predict(last + 1 + j, j))
        fail($sformatf("%s: the frame of tick %0d cannot be predicted, its window is not valid",
                       what, j));
      if (j > 0) begin
        int differ;
        differ = 0;
        for (int ch = 0; ch < visible; ch++)
          if (tick_frame[j][ch] !== tick_frame[j - 1][ch])
            differ++;
        if (differ == 0)
          fail($sformatf("%s: the frames of ticks %0d and %0d are equal", what, j - 1, j));
      end
    end

    // A tick less than 23 cycles after the last write of the newest frame
    // started is an overrun. Gaps of 22 and 23 cycles are not judged, because
    // the tick cycles are taken from the pins.
    for (int j = 0; j <= WHOLE_FRAMES; j++)
      cycle_of[j] = rx_start_cycle[(last + 1 + j) % 4096];
    unsure = 1'b0;
    newest = 0;
    expected = 0;
    started[0] = 1'b1;
    gap_of[0] = 0;
    for (int j = 1; j <= WHOLE_FRAMES; j++) begin
      gap_of[j] = int'(cycle_of[j] - cycle_of[newest])
                  - (tick_slots[newest] * frame_taps(anchor_ratio[(last + 1 + newest) % 4096]) + 16);
      if (gap_of[j] == 22 || gap_of[j] == 23)
        unsure = 1'b1;
      started[j] = gap_of[j] >= 23;
      if (!started[j])
        expected++;
      if (started[j] && j < WHOLE_FRAMES)
        newest = j;
    end

    // Audio frame m carries the whole frame of the newest tick up to m that
    // started one. If that frame ended less than 23 cycles before the tick
    // of audio frame m + 1, the half shown before may be sent again instead.
    shown_list = "";
    whole = 1'b1;
    newest = 0;
    for (int m = 0; m < WHOLE_FRAMES; m++) begin
      bit    repeat_allowed;
      string sources;
      shown[m] = -1;
      for (int j = m; j >= 0 && shown[m] < 0; j--) begin
        bit same;
        same = 1'b1;
        for (int ch = 0; ch < visible; ch++)
          if (rx_data[(first + m) % 4096][ch] !== tick_frame[j][ch])
            same = 1'b0;
        if (same)
          shown[m] = j;
      end
      shown_list = {shown_list, (shown[m] < 0) ? " -" : $sformatf(" %0d", shown[m])};
      if (started[m])
        newest = m;
      repeat_allowed = m > 0 && gap_of[m + 1] < 23;
      if (shown[m] < 0) begin
        whole = 1'b0;
        sources = "";
        for (int ch = 0; ch < visible; ch++) begin
          int from;
          from = -1;
          for (int j = WHOLE_FRAMES - 1; j >= 0; j--)
            if (rx_data[(first + m) % 4096][ch] === tick_frame[j][ch])
              from = j;
          if (ch % 8 == 0 && ch > 0)
            sources = {sources, " "};
          sources = {sources, (from < 0) ? "-" : $sformatf("%0d", from)};
        end
        fail($sformatf("%s: audio frame %0d after the release is torn, channels 0 to %0d match the frames of ticks %s (- none)",
                       what, m, visible - 1, sources));
      end else if (!unsure && shown[m] != newest && !(repeat_allowed && shown[m] == shown[m - 1])) begin
        fail($sformatf("%s: audio frame %0d after the release carries the frame of tick %0d, expected tick %0d%s",
                       what, m, shown[m], newest,
                       repeat_allowed ? $sformatf(" or %0d again", shown[m - 1]) : ""));
      end
    end
    if (!whole)
      releases_torn++;
    judged_text = "";
    if (unsure)
      judged_text = " (not judged)";

    // OVERRUN_COUNT and STATUS.OVERRUN
    if (!unsure) begin
      releases_judged++;
      if (count[15:0] != 16'(expected))
        fail($sformatf("%s: OVERRUN_COUNT is %0d, expected %0d, with tick 2 %0d cycles after the last write",
                       what, count[15:0], expected, gap_of[2]));
      if (status[ST_OVERRUN] != (expected > 0))
        fail($sformatf("%s: STATUS.OVERRUN is %b after %0d overrun ticks", what, status[ST_OVERRUN],
                       expected));
      if (expected > 0)
        releases_overrun++;
    end
    note($sformatf("%s: audio frames 0 to %0d carry ticks%s, tick 2 %0d cycles after the last write, OVERRUN_COUNT %0d%s",
                   what, WHOLE_FRAMES - 1, shown_list, gap_of[2], count[15:0], judged_text));
  endtask

  function automatic logic [31:0] ratio_of_taps(input int taps);
    return 32'(taps) << 21;
  endfunction

  task automatic release_summary(input string what, input int releases);
    note($sformatf("%s: %0d releases, %0d judged, %0d of them with an overrun, %0d torn", what,
                   releases, releases_judged, releases_overrun, releases_torn));
    if (releases_overrun == 0)
      fail($sformatf("%s: no judged release met an overrun", what));
    if (releases_overrun == releases_judged)
      fail($sformatf("%s: no judged release ran without an overrun", what));
    releases_torn = 0;
    releases_judged = 0;
    releases_overrun = 0;
  endtask

  // Taps of each release, swept around the one where the tick after the
  // release meets the end of the first frame
  localparam int TDM8_TAPS [10] = '{146, 147, 146, 145, 148, 146, 144, 147, 145, 144};
  localparam int I2S_TAPS [10]  = '{134, 135, 134, 133, 136, 135, 129, 134, 135, 129};

  // Under override at 144 to 148 taps (32 channels) and 129 to 136 taps (8
  // channels) the first frame after an output-path release runs every slot
  // and ends close to the next tick. 64 prototype points of 1,024 give every
  // frame distinct entries. The position is predicted from one reading
  // through all the releases of each part.
  task automatic overrun_after_release();
    int after_flush;
    releases_torn = 0;
    releases_judged = 0;
    releases_overrun = 0;

    // 32 channels at 48 kHz, TDM8 at 48 kHz into 96 kHz. The window is moved
    // away from the newest frame while the coefficients load, because every
    // release takes 5 samples off its distance.
    for (int j = 0; j < 2048; j++)
      proto[j] = (j < 64) ? 18'sd1024 : 18'sd0;
    stream_start(KIND_3D, 32, 192000.0, 1);
    load_coefficients(65);
    stream_start(KIND_3D, 32, 48000.0, 1);
    ratio_override = ratio_of_taps(TDM8_TAPS[0]);
    reg_write(REG_RATIO_OVR, ratio_override);
    wait_frames(2);
    anchor_split();
    reg_write(REG_OVERRUN_COUNT, 32'h0);
    reg_write(REG_STATUS, 32'd1 << ST_OVERRUN);
    foreach (TDM8_TAPS[i])
      release_into_short_period(32'h2, 32'h0, ratio_of_taps(TDM8_TAPS[i]), 1240 + 7 * (i % 4),
                                $sformatf("TDM8 48 to 96 kHz, T %0d, released %0d cycles after tick 0",
                                          TDM8_TAPS[i], 1240 + 7 * (i % 4)));
    release_summary("TDM8 48 to 96 kHz", $size(TDM8_TAPS));

    // 8 channels of layout 1 at 192 kHz. MBIST clears the 32-channel ring,
    // so that a window reaching back past the flush reads zeros as modelled.
    stream_hold = 1'b1;
    wait_sender_idle();
    predict_on = 1'b0;
    format_check_on = 1'b0;
    rx_stop();
    control_set(CTL_OUT_RESET, 1'b1);
    mbist_clear();
    stream_start(KIND_LAYOUT1, 8, 384000.0, 1);
    stream_hold = 1'b0;
    load_coefficients(65);
    ratio_override = ratio_of_taps(I2S_TAPS[0]);
    reg_write(REG_RATIO_OVR, ratio_override);
    reg_write(REG_OUT_CFG, 32'h1);
    control_set(CTL_OUT_RESET, 1'b0);
    rx_restart(1);
    wait_frames(2);
    format_check_on = 1'b1;
    anchor_split();

    // The position carries over from the 32-channel ring. Frames are told
    // apart only once their newest taps were written after the flush, and
    // the stream stays at 384 kHz until then to keep the window valid.
    do begin
      @(rx_started);
      #1;
      after_flush = (int'(anchor_pos[rx_count % 4096]) - flush_index) & 16'hFFFF;
    end while (after_flush < 4 || after_flush >= 16'h8000);
    stream_start(KIND_LAYOUT1, 8, 192000.0, 1);
    reg_write(REG_OVERRUN_COUNT, 32'h0);
    reg_write(REG_STATUS, 32'd1 << ST_OVERRUN);

    // TDM8 at 96 kHz into I2S at DIV 0
    foreach (I2S_TAPS[i])
      release_into_short_period(32'h0, 32'h1, ratio_of_taps(I2S_TAPS[i]), 800 + 7 * (i % 4),
                                $sformatf("TDM8 96 kHz to I2S at DIV 0, T %0d, released %0d cycles after tick 0",
                                          I2S_TAPS[i], 800 + 7 * (i % 4)));
    release_summary("TDM8 96 kHz to I2S at DIV 0", $size(I2S_TAPS));
    predict_on = 1'b0;
    output_config(0, 0);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    realtime     release_time;
    realtime     stop_time;
    real         output_period;
    int          silent_before;
    int          first_last;
    watchdog_limit = 5.0e6;
    power_on(1'b1);
    mbist_clear();
    release_at_frame_end();
    overrun_after_release();
    rx_restart(0);
    format_check_on = 1'b1;
    stream_start(KIND_LAYOUT0, 2, 768000.0, 1);
    #30000;

    // rst_n in mid-island, then an SPI read and the packets in the first cycle after it
    while (island_gap != 0 || char_queue.size() < 12)
      #1;
    format_check_on = 1'b0;
    rst_n = 1'b0;
    rx_stop();
    stream_hold = 1'b1;
    pkt_sender_on = 1'b0;
    drop_pending_characters();
    #500;
    bench_state_reset();
    for (int i = 0; i < 65536; i++)
      frame_sent[i] = 1.0e18;
    stream_kind = KIND_LAYOUT0;
    stream_channels = 2;
    stage_frame();
    commit_island();
    @(negedge clk_core);
    rst_n = 1'b1;
    release_time = $realtime;
    fork
      reg_expect(REG_ID, ID_VALUE, "ID read at rst_n release");
      packets_at_release(release_time);
    join

    // No sticky event from before rst_n. RECENTRE and FORMAT are left out,
    // because the first frame tick and the first packet may already set them.
    reg_read(REG_STATUS, value);
    if (value[6:4] != 0 || value[2] != 0 || value[15:14] != 0)
      fail($sformatf("STATUS 0x%08x after rst_n release", value));
    reg_expect(REG_PRESENT, 32'h3, "PRESENT after the first packet at rst_n release");
    reg_expect(REG_ERR_COUNT, 32'h0, "ERR_COUNT after rst_n release");
    reg_expect(REG_BCH_UNCORR, 32'h0, "BCH_UNCORRECTABLE after rst_n release");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after rst_n in traffic");
    reg_expect(REG_RATIO_OVR, RATIO_ONE, "RATIO_OVR after rst_n in traffic");
    stream_hold = 1'b0;

    // Audio at 384 kHz I2S, R = 2
    output_config(1, 0);
    output_period = 1.0e9 / output_rate(1, 0);
    ratio_override_set(32'h2000_0000, 28'h0);
    load_short_prototype();
    wait_filled(256);
    anchor_split();
    check_frames(8, 6, "audio before the resets");

    // Output-path reset twice, each set a third into a frame while the frame
    // of its tick runs. Frame m after the first release has receiver index
    // first_last + m, and the second reset is set in a frame with m even.
    // The m + 1 ticks between the releases each complete a frame, so one
    // release finds an odd count of frames completed since rst_n, and the
    // second one meets the tick toggle at 1.
    first_last = -1;
    for (int round = 0; round < 2; round++) begin
      string what;
      int    last;
      int    frame_cycles;
      what = $sformatf("output-path reset %0d", round);
      reg_write(REG_OVERRUN_COUNT, 32'h0);
      do
        @(rx_started);
      while (first_last >= 0 && (rx_count + 1 - first_last) % 2 != 0);
      last = rx_count + 1;
      frame_cycles = int'(rx_start_cycle[rx_count % 4096] - rx_start_cycle[(rx_count - 1) % 4096]);
      format_check_on = 1'b0;
      control_shadow[CTL_OUT_RESET] = 1'b1;
      reg_write_at(REG_CONTROL, control_shadow,
                   rx_start_cycle[rx_count % 4096] + frame_cycles + frame_cycles / 3 - SPI_EFFECT);
      #300;
      if (rx_count != last)
        fail($sformatf("%s: set in receiver frame %0d, planned in frame %0d", what, rx_count, last));
      rx_stop();
      predict_on = 1'b0;
      if (tdm_bclk !== 1'b0 || tdm_fs !== 1'b0 || tdm_sd !== 4'h0)
        fail("serializer pins are not 0 during the output-path reset");
      control_set(CTL_OUT_RESET, 1'b0);
      note($sformatf("%s released at %0.1f ns, set in frame %0d", what, spi_last_edge, last));
      rx_on = 1'b1;
      first_frame_after_output_reset(what);
      first_frame_check(last, what);
      first_last = last;
      format_check_on = 1'b1;
      wait_frames(2);
      reg_expect(REG_OVERRUN_COUNT, 32'h0, $sformatf("OVERRUN_COUNT after output-path reset %0d", round));
      reg_read(REG_STATUS, value);
      if (value[ST_OVERRUN])
        fail("STATUS.OVERRUN after the output-path reset: a false tick");
      anchor_split();
      check_frames(4, 3, "audio after the output-path reset");
    end
    predict_on = 1'b0;

    // Packet clock stopped in mid-island. Frames stay bit-exact until a tick
    // comes 8 input periods after the newest frame, and are muted from there.
    reg_write(REG_STATUS, 32'd1 << ST_RECENTRE);
    anchor_split();
    while (island_gap != 0 || char_queue.size() < 12)
      #1;
    pkt_clock_on = 1'b0;
    stream_hold = 1'b1;
    stop_time = frame_sent[newest_before($realtime)];
    note("packet clock stopped");
    silent_before = frames_silent;
    check_on = 1'b1;
    while ($realtime < stop_time + 8.0 * stream_period + 1000.0 + 3.0 * output_period) begin
      @(rx_done);
      #1;
    end
    check_on = 1'b0;
    predict_on = 1'b0;
    reg_read(REG_STATUS, value);
    if (frames_silent == silent_before)
      fail("outputs not muted within 8 input periods and a frame of the packet clock stopping");
    if (!value[ST_RECENTRE])
      fail("STATUS.RECENTRE is not set with the packet clock stopped");
    pkt_clock_on = 1'b1;
    stream_hold = 1'b0;
    note("packet clock running again");
    wait_frames(4);

    // Packet-path reset in mid-island, traffic resuming on the first edge
    while (island_gap != 0 || char_queue.size() < 12)
      #1;
    stream_hold = 1'b1;
    note("packet-path reset");
    control_set(CTL_PKT_RESET, 1'b1);
    pkt_sender_on = 1'b0;
    drop_pending_characters();
    #1000;
    for (int i = 0; i < 65536; i++)
      frame_sent[i] = 1.0e18;
    write_index = 0;
    flush_history();
    stage_frame();
    commit_island();
    fork
      control_set(CTL_PKT_RESET, 1'b0);
      begin
        repeat (40)
          @(posedge spi_sck);
        packets_at_release($realtime + 5 * core_period);
      end
    join
    #3000;
    reg_expect(REG_PRESENT, 32'h3, "PRESENT after the first packet at the packet-path reset release");
    reg_write(REG_BCH_CORR, 32'h0);
    reg_expect(REG_BCH_UNCORR, 32'h0, "BCH_UNCORRECTABLE after the packet-path reset");
    reg_expect(REG_ERR_COUNT, 32'h0, "ERR_COUNT after the packet-path reset");
    stream_hold = 1'b0;
    reg_read(REG_STATUS, value);
    if (!value[ST_FORMAT])
      fail("STATUS.FORMAT is not set by the packet-path reset");
    check_frames(12, 0, "muted after the packet-path reset");
  endtask

  // ==========================================================================
  // Test: MBIST
  // ==========================================================================

  task automatic mbist_pass(input bit pattern, input string what);
    realtime start;
    bit      fail_seen;
    control_set(CTL_BIST_PATTERN, pattern);
    @(rx_started);
    #4000;
    mbist_en = 1'b1;
    #200;
    if (sts_bist_done !== 1'b0)
      fail({what, ": sts_bist_done is not cleared by the rising mbist_en"});
    start = $realtime;
    fail_seen = 1'b0;
    while (sts_bist_done !== 1'b1 && $realtime < start + 80000.0) begin
      @(posedge clk_core);
      if (sts_bist_fail !== 1'b0)
        fail_seen = 1'b1;
    end
    note($sformatf("%s: BIST_DONE after %0.1f us", what, ($realtime - start) / 1000.0));
    if (sts_bist_done !== 1'b1)
      fail({what, ": BIST_DONE not set within 80 us"});
    if (fail_seen || sts_bist_fail !== 1'b0)
      fail({what, ": sts_bist_fail set on good memories"});
  endtask

  // COEF_VALID is set without a load first: only the state after MBIST is
  // judged. The solid pass runs last and is stopped at BIST_DONE, so that the
  // short reload meets zero words everywhere else.
  task automatic test_mbist();
    logic [31:0] value;
    int          silent_before;
    int          checked_before;
    watchdog_limit = 3.0e6;
    power_on(1'b1);
    output_config(1, 0);
    stream_start(KIND_LAYOUT0, 2, 768000.0, 1);
    ratio_override_set(32'h2000_0000, 28'h0);
    control_set(CTL_COEF_VALID, 1'b1);
    coef_valid_shadow = 1'b1;
    wait_frames(2);

    mbist_pass(1'b1, "MBIST address pattern");
    #20000;
    reg_read(REG_STATUS, value);
    if (!value[ST_BIST_DONE] || value[ST_BIST_FAIL])
      fail($sformatf("STATUS 0x%08x during MBIST", value));
    @(rx_started);
    #3000;
    mbist_en = 1'b0;
    #3000;

    stream_hold = 1'b1;
    wait_sender_idle();
    #2000;
    mbist_pass(1'b0, "MBIST solid");
    mbist_en = 1'b0;
    banks_cleared();
    stream_hold = 1'b0;
    #2000;
    if (sts_bist_done !== 1'b1 || sts_bist_fail !== 1'b0)
      fail("BIST_DONE and BIST_FAIL pins do not hold their result after mbist_en falls");

    // Coefficients are lost: muted until the host reloads
    reg_read(REG_CONTROL, value);
    if (value[CTL_COEF_VALID])
      fail("CONTROL.COEF_VALID still reads 1 after MBIST");
    reg_read(REG_STATUS, value);
    if (!value[ST_COEF_LOST])
      fail("STATUS.COEF_LOST is not set after MBIST");
    if (!value[ST_FORMAT])
      fail("STATUS.FORMAT is not set after MBIST");
    silent_before = frames_silent;
    checked_before = frames_checked;
    check_on = 1'b1;
    load_short_prototype();
    check_on = 1'b0;
    note($sformatf("after MBIST: %0d of %0d frames muted during the reload",
                   frames_silent - silent_before, frames_checked - checked_before));
    if (frames_checked - checked_before < 150)
      fail("too few frames checked during the reload");
    wait_filled(256);
    anchor_split();
    check_frames(6, 5, "audio after the reload");
    predict_on = 1'b0;
    reg_read(REG_STATUS, value);
    if (!value[ST_COEF_LOST])
      fail("STATUS.COEF_LOST cleared without a write");
  endtask

  // ==========================================================================
  // Test: MBIST against running audio
  // ==========================================================================

  // Every visible entry must read 0 from receiver frame zero_from on
  int    zero_from = -1;
  string zero_what;

  always @(rx_done) begin
    if (zero_from >= 0 && rx_done_index >= zero_from)
      for (int ch = 0; ch < ((rx_mode == 0) ? 32 : 8); ch++)
        if (rx_data[rx_done_index % 4096][ch] !== 24'h0)
          fail($sformatf("%s: frame %0d channel %0d is 0x%06x, expected 0", zero_what,
                         rx_done_index, ch, rx_data[rx_done_index % 4096][ch]));
  end

  // COEF_VALID cleared so that slot 0 is written late cycles after the
  // change. Frame k is checked in receiver frame k + 1, and the next frame
  // must be silent.
  task automatic coef_clear_in_frame(input int late);
    int     k;
    int     checked_before;
    longint change;
    control_set(CTL_COEF_VALID, 1'b1);
    coef_valid_shadow = 1'b1;
    @(rx_started);
    @(rx_started);
    k = rx_count;
    change = entry_write_cycle(k % 4096, 0, frame_taps(ratio_override)) - late;
    control_shadow[CTL_COEF_VALID] = 1'b0;
    reg_write_at(REG_CONTROL, control_shadow, change - SPI_EFFECT);
    coef_valid_shadow = 1'b0;
    anchor_change[k % 4096] = change;
    anchor_coef[(k + 1) % 4096] = 1'b0;
    checked_before = frames_checked;
    wait_received(k + 1);
    check_frame(k + 1);
    wait_received(k + 2);
    check_frame(k + 2);
    if (frames_checked - checked_before != 2)
      fail($sformatf("COEF_VALID cleared %0d cycles before the write: frames not checked", late));
  endtask

  // mbist_en changes on the pin one cycle after edge_cycle - 2, so that the
  // synchronized level changes in cycle edge_cycle.
  task automatic mbist_en_at(input bit level, input longint edge_cycle);
    while (core_cycles < edge_cycle - 3)
      @(negedge clk_core);
    @(posedge clk_core);
    #1;
    mbist_en = level;
  endtask

  // MBIST ends while slot 0's last tap is in the lanes. Hold falls 4 cycles
  // after the synchronized mbist_en, which the sweep places around the
  // sample cycle of that tap (issue + 10).
  task automatic mbist_end_at_last_tap(input int offset);
    int     k;
    longint issue;
    @(rx_started);
    k = rx_count;
    issue = entry_write_cycle(k % 4096, 0, frame_taps(ratio_override)) - 16;
    mbist_en_at(1'b0, issue + 6 + offset);
    zero_what = $sformatf("MBIST ended %0d cycles after a last tap", 6 + offset);
    #3000;
    banks_cleared();
    wait_received(k + 6);
    zero_from = -1;
    note($sformatf("MBIST ended %0d cycles after the last tap of slot 0, frame %0d", 6 + offset, k));
  endtask

  // Cycles from the change of COEF_VALID to the write of slot 0, and offsets
  // of the later MBIST ends from the sample cycle of the last tap
  localparam int CLEAR_LATE [5] = '{-8, 3, 6, 10, 16};
  localparam int END_OFFSET [2] = '{-1, 1};

  // Runs after test_mbist, with the short prototype loaded and audio checked
  task automatic test_mbist_mute();
    int     k;
    int     errors_before;
    int     taps;
    longint change;
    watchdog_limit = $realtime + 2.5e6;
    taps = frame_taps(ratio_override);
    anchor_split();

    // COEF_VALID cleared around the write of slot 0
    errors_before = error_count;
    for (int j = 0; j < 5; j++)
      coef_clear_in_frame(CLEAR_LATE[j]);
    note($sformatf("COEF_VALID cleared in mid-frame: 5 cases, %0d errors",
                   error_count - errors_before));

    // mbist_en rising 3 cycles before slot 0 is written keeps its value
    control_set(CTL_COEF_VALID, 1'b1);
    coef_valid_shadow = 1'b1;
    control_set(CTL_BIST_PATTERN, 1'b1);
    @(rx_started);
    @(rx_started);
    k = rx_count;
    change = entry_write_cycle(k % 4096, 0, taps) - 3;
    mbist_en_at(1'b1, change);
    anchor_change[k % 4096] = change;
    zero_what = "during MBIST";
    zero_from = k + 2;
    wait_received(k + 1);
    check_frame(k + 1);
    predict_on = 1'b0;

    // End of MBIST at a last tap, with the channels on
    repeat (3)
      @(rx_started);
    mbist_end_at_last_tap(0);
    for (int j = 0; j < 2; j++) begin
      control_set(CTL_COEF_VALID, 1'b1);
      coef_valid_shadow = 1'b1;
      wait_filled(taps);
      repeat (4)
        @(rx_started);
      mbist_en = 1'b1;
      @(rx_started);
      zero_what = "during MBIST";
      zero_from = rx_count + 2;
      repeat (3)
        @(rx_started);
      mbist_end_at_last_tap(END_OFFSET[j]);
    end
  endtask

  // ==========================================================================
  // Test: MBIST restarted and pattern changed in a run
  // ==========================================================================

  // mbist_en is low for 3 cycles around the last read of a pass, at each
  // cycle from RESTART_FIRST to RESTART_LAST after the first BIST_DONE of an
  // unbroken run. Reads still in flight belong to the old run, so from
  // RESTART_SETTLE cycles after the rise both status pins must read 0 until
  // the new run completes its first pass.
  localparam int RESTART_FIRST  = -12;
  localparam int RESTART_LAST   = -5;
  localparam int RESTART_SETTLE = 24;
  localparam int PASS_CYCLES    = 5120;

  task automatic mbist_start_from_idle(output longint rise);
    mbist_en = 1'b0;
    repeat (40)
      @(negedge clk_core);
    mbist_en = 1'b1;
    rise = core_cycles;
  endtask

  task automatic test_mbist_restart();
    logic [31:0] value;
    longint      rise;
    longint      restart;
    int          done_after;
    int          bad_cycles;
    string       what;
    watchdog_limit = $realtime + 1.0e6;
    mbist_start_from_idle(rise);
    while (sts_bist_done !== 1'b1 && core_cycles < rise + 2 * PASS_CYCLES)
      @(negedge clk_core);
    done_after = int'(core_cycles - rise);
    if (sts_bist_done !== 1'b1)
      fail("MBIST restart: BIST_DONE not set by an unbroken run");
    note($sformatf("MBIST restart: BIST_DONE %0d cycles after mbist_en", done_after));

    for (int offset = RESTART_FIRST; offset <= RESTART_LAST; offset++) begin
      what = $sformatf("mbist_en low for 3 cycles from %0d cycles before BIST_DONE", -offset);
      mbist_start_from_idle(rise);
      while (core_cycles < rise + done_after + offset)
        @(negedge clk_core);
      mbist_en = 1'b0;
      repeat (3)
        @(negedge clk_core);
      mbist_en = 1'b1;
      restart = core_cycles;
      repeat (RESTART_SETTLE)
        @(negedge clk_core);
      bad_cycles = 0;
      fork
        reg_read(REG_STATUS, value);
        repeat (400) begin
          @(negedge clk_core);
          if (sts_bist_done !== 1'b0 || sts_bist_fail !== 1'b0)
            bad_cycles++;
        end
      join
      if (bad_cycles > 0)
        fail($sformatf("%s: sts_bist_done %b sts_bist_fail %b %0d cycles into the new run",
                       what, sts_bist_done, sts_bist_fail, core_cycles - restart));
      if (value[ST_BIST_DONE] || value[ST_BIST_FAIL])
        fail($sformatf("%s: STATUS 0x%08x early in the new run", what, value));
    end

    // The last new run completes on its own
    while (sts_bist_done !== 1'b1 && core_cycles < restart + 2 * PASS_CYCLES) begin
      @(negedge clk_core);
      if (sts_bist_fail !== 1'b0)
        break;
    end
    if (sts_bist_done !== 1'b1 || sts_bist_fail !== 1'b0)
      fail($sformatf("MBIST restart: new run ends with BIST_DONE %b BIST_FAIL %b",
                     sts_bist_done, sts_bist_fail));
    mbist_en = 1'b0;
    banks_cleared();
    note($sformatf("MBIST restart: %0d restarts around the end of a pass",
                   RESTART_LAST - RESTART_FIRST + 1));
  endtask

  // BIST_PATTERN written in element 2 of the first pass. The run keeps the
  // pattern it started with, through two passes, and the next run takes the
  // new one.
  task automatic test_mbist_pattern();
    logic [31:0] value;
    longint      rise;
    bit          fail_seen;
    watchdog_limit = $realtime + 0.5e6;
    control_set(CTL_BIST_PATTERN, 1'b0);
    mbist_start_from_idle(rise);
    while (core_cycles < rise + 1600)
      @(negedge clk_core);
    control_set(CTL_BIST_PATTERN, 1'b1);
    fail_seen = 1'b0;
    while (core_cycles < rise + 2 * PASS_CYCLES + 100) begin
      @(negedge clk_core);
      if (sts_bist_fail !== 1'b0 && !fail_seen) begin
        fail_seen = 1'b1;
        fail($sformatf("BIST_PATTERN written in mid-pass: sts_bist_fail set %0d cycles into the run on good memories",
                       core_cycles - rise));
      end
    end
    if (sts_bist_done !== 1'b1)
      fail("BIST_PATTERN written in mid-pass: BIST_DONE not set");
    reg_read(REG_STATUS, value);
    if (value[ST_BIST_FAIL])
      fail($sformatf("BIST_PATTERN written in mid-pass: STATUS 0x%08x", value));
    reg_read(REG_CONTROL, value);
    if (!value[CTL_BIST_PATTERN])
      fail("CONTROL.BIST_PATTERN does not read back 1 after the write during MBIST");

    // Next run with the new pattern
    mbist_start_from_idle(rise);
    repeat (RESTART_SETTLE)
      @(negedge clk_core);
    while (sts_bist_done !== 1'b1 && core_cycles < rise + 2 * PASS_CYCLES) begin
      @(negedge clk_core);
      if (sts_bist_fail !== 1'b0)
        break;
    end
    if (sts_bist_done !== 1'b1 || sts_bist_fail !== 1'b0)
      fail($sformatf("run after the BIST_PATTERN write: BIST_DONE %b BIST_FAIL %b",
                     sts_bist_done, sts_bist_fail));
    mbist_en = 1'b0;
    banks_cleared();
    note("BIST_PATTERN written in mid-pass: run and next run checked");
  endtask

  // ==========================================================================
  // Test: rst_n in test mode with a read in flight
  // ==========================================================================

  // In test mode rst_n reaches every register directly, so a pulse with all
  // clocks stopped must reset them without a clock edge. The clocks stop
  // from 8 to 1 cycles before BIST_DONE would set, while the last read of
  // the pass is between the controller port registers and the status.
  // BIST_PATTERN = 1 makes every word read nonzero.
  localparam int RESET_FIRST = -8;
  localparam int RESET_LAST  = -1;
  localparam int RESET_WATCH = 40;

  task automatic mbist_reset_in_flight(input int offset, input int done_after);
    longint rise;
    string  what;
    what = $sformatf("rst_n in test mode %0d cycles before BIST_DONE", -offset);
    control_set(CTL_BIST_PATTERN, 1'b1);
    mbist_start_from_idle(rise);

    // Clocks stopped low, the core clock last
    while (core_cycles < rise + done_after + offset - 40)
      @(negedge clk_core);
    aud_clock_on = 1'b0;
    pkt_clock_on = 1'b0;
    while (core_cycles < rise + done_after + offset)
      @(negedge clk_core);
    core_clock_on = 1'b0;
    wait (aud_clk === 1'b0 && pkt_clk === 1'b0);

    // Reset pulse in test mode
    #20;
    test_mode = 1'b1;
    mbist_en = 1'b0;
    #20;
    rst_n = 1'b0;
    #50;
    if (sts_bist_done !== 1'b0 || sts_bist_fail !== 1'b0)
      fail($sformatf("%s: sts_bist_done %b sts_bist_fail %b while rst_n is low", what,
                     sts_bist_done, sts_bist_fail));
    rst_n = 1'b1;
    #20;
    core_clock_on = 1'b1;
    for (int cycle = 1; cycle <= RESET_WATCH; cycle++) begin
      @(negedge clk_core);
      if (sts_bist_done !== 1'b0 || sts_bist_fail !== 1'b0) begin
        fail($sformatf("%s: sts_bist_done %b sts_bist_fail %b after clk_core edge %0d of the release",
                       what, sts_bist_done, sts_bist_fail, cycle));
        break;
      end
    end

    // Back to functional mode through a full reset
    rst_n = 1'b0;
    #20;
    test_mode = 1'b0;
    aud_clock_on = 1'b1;
    pkt_clock_on = 1'b1;
    control_shadow = '0;
    coef_valid_shadow = 1'b0;
    #200;
    @(negedge clk_core);
    rst_n = 1'b1;
    #100;
  endtask

  task automatic test_mbist_reset();
    longint rise;
    int     done_after;
    int     errors_before;
    watchdog_limit = $realtime + 1.0e6;

    // Traffic of an earlier test stopped
    stream_kind = KIND_NONE;
    drop_pending_characters();
    check_on = 1'b0;
    anchor_on = 1'b0;
    predict_on = 1'b0;
    rx_stop();
    format_check_on = 1'b0;

    // An unbroken run gives the cycle of BIST_DONE. The status of an earlier
    // run reads until the new one starts.
    control_set(CTL_BIST_PATTERN, 1'b1);
    mbist_start_from_idle(rise);
    repeat (RESTART_SETTLE)
      @(negedge clk_core);
    while (sts_bist_done !== 1'b1 && core_cycles < rise + 2 * PASS_CYCLES)
      @(negedge clk_core);
    done_after = int'(core_cycles - rise);
    if (sts_bist_done !== 1'b1 || sts_bist_fail !== 1'b0 || done_after < PASS_CYCLES)
      fail($sformatf("rst_n in test mode: an unbroken run ends %0d cycles after mbist_en with BIST_DONE %b BIST_FAIL %b",
                     done_after, sts_bist_done, sts_bist_fail));
    errors_before = error_count;
    for (int offset = RESET_FIRST; offset <= RESET_LAST; offset++)
      mbist_reset_in_flight(offset, done_after);
    banks_cleared();
    note($sformatf("rst_n in test mode: %0d pulses with clocks stopped at the end of a pass, %0d errors",
                   RESET_LAST - RESET_FIRST + 1, error_count - errors_before));
  endtask

  // ==========================================================================
  // Test: no coefficients
  // ==========================================================================

  bit sd_watch;

  always @(tdm_sd or posedge tdm_bclk) begin
    if (sd_watch && tdm_sd !== 4'h0)
      fail($sformatf("tdm_sd is %b without coefficients", tdm_sd));
  end

  task automatic test_nocoef();
    watchdog_limit = 1.0e6;
    sd_watch = 1'b0;
    rst_n = 1'b0;
    #1;
    sd_watch = 1'b1;
    power_on(1'b0);
    if (tdm_bclk === 1'bx || tdm_fs === 1'bx || sts_irq === 1'bx || sts_lock === 1'bx
        || sts_bist_done === 1'bx || sts_bist_fail === 1'bx || spi_miso === 1'bx)
      fail("an output is unknown after reset");
    rx_restart(0);
    format_check_on = 1'b1;
    stream_start(KIND_3D, 32, 48000.0, 1);
    wait_frames(30);
    if (rx_frames_done < 30)
      fail("fewer than 30 output frames without coefficients");
    sd_watch = 1'b0;
  endtask

  // ==========================================================================
  // Test: test clocks
  // ==========================================================================

  // In test mode the audio domain runs on clk_core, so the frame sync may
  // change only just after a rising clk_core edge.
  bit      fs_edge_check;
  realtime core_rise_time;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  always @(tdm_fs) begin
    if (fs_edge_check && $realtime - core_rise_time > core_period / 4.0)
      fail($sformatf("tdm_fs changed %0.3f ns after a rising clk_core edge in test mode",
                     $realtime - core_rise_time));
  end

  task automatic test_testclock();
    realtime    start;
    real        functional_period;
    logic [5:0] east_pins;
    watchdog_limit = $realtime + 1.0e5;

    // Traffic of an earlier test stopped
    stream_kind = KIND_NONE;
    drop_pending_characters();
    check_on = 1'b0;
    anchor_on = 1'b0;
    predict_on = 1'b0;
    aud_clock_on = 1'b1;
    pkt_clock_on = 1'b1;
    power_on(1'b0);

    // Functional mode: a frame sync from aud_clk, then nothing once it stops
    start = $realtime;
    while (tdm_fs !== 1'b1 && $realtime < start + 300.0 * aud_period)
      @(posedge aud_clk);
    if (tdm_fs !== 1'b1)
      fail("no frame sync within 300 aud_clk periods of the rst_n release");
    aud_clock_on = 1'b0;
    wait (aud_clk === 1'b0);
    #(aud_period);
    east_pins = {tdm_bclk, tdm_fs, tdm_sd};
    for (int cycle = 1; cycle <= 3 * 256; cycle++) begin
      @(negedge clk_core);
      if ({tdm_bclk, tdm_fs, tdm_sd} !== east_pins) begin
        fail($sformatf("TDM pins changed from %b to %b with aud_clk stopped", east_pins,
                       {tdm_bclk, tdm_fs, tdm_sd}));
        break;
      end
    end

    // Scan capture with aud_clk and pkt_clk stopped. The reset bypass makes
    // the first rising clk_core edge after the release bit clock 0, so the
    // frame sync is high after every 256th edge.
    rst_n = 1'b0;
    pkt_clock_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #200;
    wait (pkt_clk === 1'b0);
    @(negedge clk_core);
    rst_n = 1'b1;
    fs_edge_check = 1'b1;
    for (int cycle = 1; cycle <= 4 * 256; cycle++) begin
      @(negedge clk_core);
      if (tdm_fs !== (cycle % 256 == 0)) begin
        fail($sformatf("test mode: tdm_fs is %b after clk_core edge %0d of the release, expected %b",
                       tdm_fs, cycle, cycle % 256 == 0));
        break;
      end
    end
    fs_edge_check = 1'b0;

    // Scan shift at 20 MHz holds the bit clock low
    functional_period = core_period;
    scan_en = 1'b1;
    core_period = 50.0;
    repeat (40) begin
      @(negedge clk_core);
      if (tdm_bclk !== 1'b0) begin
        fail($sformatf("tdm_bclk is %b in scan shift", tdm_bclk));
        break;
      end
    end
    core_period = functional_period;
  endtask

  initial begin
    error_count = 0;
    spi_busy = 1'b0;
    anchor_on = 1'b0;
    predict_on = 1'b0;
    check_on = 1'b0;
    ring_model_on = 1'b0;
    anchor_ratio_read = 1'b1;
    rx_count = 0;
    rx_frames_done = 0;
    mismatch_count = 0;
    entries_exact = 0;
    stream_hold = 1'b0;
    stream_bunch = 1;
    stream_constant = 1'b0;
    stream_channels = 0;
    checker_reset();
    virus_watch = 1'b0;
    error_cycle_on = 1'b0;
    error_cycle_count = 0;
    sd_watch = 1'b0;
    fs_edge_check = 1'b0;
    core_rise_time = 0.0;
    lock_rise_time = 0.0;
    lock_first_time = 0.0;
    lock_fall_time = 0.0;
    lock_step_time = 0.0;
    lock_fell = 1'b0;
    lock_regained = 1'b0;
    spi_last_edge = 0.0;
    spi_edges = 0;
    miso_check_on = 1'b0;
    miso_delay_max = 0.0;
    miso_delay_edge = 0;
    rx_synced = 1'b0;
    rx_bit = 0;
    word_select_last = 1'b0;
    bclk_fall = 0.0;
    out_change = 0.0;
    rst_n = 1'b0;
    pins_idle();
    pkt_island = 1'b0;
    debug_frames = $test$plusargs("debug_frames");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $timeformat(-9, 1, " ns", 0);
    $display("crowley_tb: test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "virus":    test_virus();
      "bch":      test_bch();
      "stretch":  test_stretch();
      "stretch16": test_stretch16();
      "mirror":   test_mirror();
      "tracking": test_tracking();
      "format":   test_format();
      "spi":      test_spi();
      "resets": begin
        test_resets();
        test_testclock();
      end
      "mbist": begin
        test_mbist();
        test_mbist_mute();
        test_mbist_restart();
        test_mbist_pattern();
        test_mbist_reset();
      end
      "mbist_mute": begin
        test_mbist();
        test_mbist_mute();
      end
      "mbist_restart": begin
        power_on(1'b1);
        test_mbist_restart();
      end
      "mbist_pattern": begin
        power_on(1'b1);
        test_mbist_pattern();
      end
      "mbist_reset": begin
        power_on(1'b1);
        test_mbist_reset();
      end
      "nocoef":   test_nocoef();
      "testclock": test_testclock();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
