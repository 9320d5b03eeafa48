// ============================================================================
// crowley_core.sv
// Core logic below the pad ring
// ============================================================================

module crowley_core #(
    parameter int LANES = 4
) (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       test_mode,
    // Scan enable drives the scan multiplexers that the flow inserts
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic       scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic       mbist_en,

    input  logic       pkt_clk,
    input  logic       pkt_island,
    input  logic [8:0] pkt_data,

    input  logic       aud_clk,
    output logic       tdm_bclk,
    output logic       tdm_fs,
    output logic [3:0] tdm_sd,

    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,

    output logic       sts_irq,
    output logic       sts_lock,
    output logic       sts_bist_done,
    output logic       sts_bist_fail
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_pkt;
    logic clk_aud;
    logic rst_core_n;
    logic rst_rx_n;
    logic rst_pkt_n;
    logic rst_aud_n;
    logic rst_aud_chip_n;
    logic out_reset_core;

    logic ctrl_pkt_reset;
    logic ctrl_out_reset;
    logic frame_running;
    logic frame_complete;

    clock_reset u_clock_reset (
        .clk_core       (clk_core),
        .pkt_clk        (pkt_clk),
        .aud_clk        (aud_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .ctrl_pkt_reset (ctrl_pkt_reset),
        .ctrl_out_reset (ctrl_out_reset),
        .frame_running  (frame_running),
        .frame_complete (frame_complete),
        .clk_pkt        (clk_pkt),
        .clk_aud        (clk_aud),
        .rst_core_n     (rst_core_n),
        .rst_rx_n       (rst_rx_n),
        .rst_pkt_n      (rst_pkt_n),
        .rst_aud_n      (rst_aud_n),
        .rst_aud_chip_n (rst_aud_chip_n),
        .out_reset_core (out_reset_core)
    );

    // ------------------------------------------------------------------------
    // Packet input
    // ------------------------------------------------------------------------

    logic       capture_write;
    logic [9:0] capture_char;
    logic       capture_partial;
    logic       fifo_full;
    logic       fifo_valid;
    logic [9:0] fifo_char;
    logic       fifo_pop;
    logic       fifo_partial;

    pkt_capture u_pkt_capture (
        .clk            (clk_pkt),
        .rst_n          (rst_pkt_n),
        .pkt_island     (pkt_island),
        .pkt_data       (pkt_data),
        .fifo_full      (fifo_full),
        .fifo_write     (capture_write),
        .fifo_char      (capture_char),
        .partial_toggle (capture_partial)
    );

    pkt_fifo u_pkt_fifo (
        .wr_clk            (clk_pkt),
        .wr_rst_n          (rst_pkt_n),
        .wr_en             (capture_write),
        .wr_data           (capture_char),
        .wr_full           (fifo_full),
        .wr_partial_toggle (capture_partial),
        .rd_clk            (clk_core),
        .rd_rst_n          (rst_rx_n),
        .rd_valid          (fifo_valid),
        .rd_data           (fifo_char),
        .rd_pop            (fifo_pop),
        .rd_partial        (fifo_partial)
    );

    // ------------------------------------------------------------------------
    // Depacketizer
    // ------------------------------------------------------------------------

    logic [7:0]   wq_valid;
    logic [8:0]   wq_addr_list [8];
    logic [7:0]   wq_upper;
    logic [31:0]  wq_data_list [8];
    logic [7:0]   wq_ack;
    logic         frame_done;
    logic         frame_late;
    logic [15:0]  w_new;
    logic [5:0]   chan_count;
    logic [31:0]  chan_present;
    logic         flush;
    logic         mbist_finished;
    logic [191:0] cs0_block;
    logic [191:0] cs1_block;
    logic         bch_corrected_inc;
    logic         bch_uncorrectable_inc;
    logic         partial_inc;
    logic         filled_inc;

    depacketizer u_depacketizer (
        .clk                   (clk_core),
        .rx_rst_n              (rst_rx_n),
        .test_mode             (test_mode),
        .fifo_valid            (fifo_valid),
        .fifo_char             (fifo_char),
        .fifo_pop              (fifo_pop),
        .capture_partial       (fifo_partial),
        .wq_valid              (wq_valid),
        .wq_addr               (wq_addr_list),
        .wq_upper              (wq_upper),
        .wq_data               (wq_data_list),
        .wq_ack                (wq_ack),
        .frame_done            (frame_done),
        .frame_late            (frame_late),
        .w_new                 (w_new),
        .chan_count            (chan_count),
        .chan_present          (chan_present),
        .flush                 (flush),
        .flush_req             (mbist_finished),
        .frame_running         (frame_running),
        .cs0_block             (cs0_block),
        .cs1_block             (cs1_block),
        .bch_corrected_inc     (bch_corrected_inc),
        .bch_uncorrectable_inc (bch_uncorrectable_inc),
        .partial_inc           (partial_inc),
        .filled_inc            (filled_inc)
    );

    logic [7:0][8:0] wq_addr;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            wq_addr[b] = wq_addr_list[b];
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic        reg_rd;
    logic        reg_rd_done;
    logic        reg_wr;
    logic [6:0]  reg_addr;
    logic [31:0] reg_wr_data;
    logic [31:0] reg_rd_data;

    spi_slave u_spi_slave (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .test_mode   (test_mode),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .reg_rd      (reg_rd),
        .reg_rd_done (reg_rd_done),
        .reg_wr      (reg_wr),
        .reg_addr    (reg_addr),
        .wr_data     (reg_wr_data),
        .rd_data     (reg_rd_data)
    );

    logic        ctrl_coef_valid;
    logic        ctrl_ratio_ovr;
    logic        ctrl_mute_off;
    logic        ctrl_bist_pattern;
    logic [2:0]  out_cfg;
    logic [31:0] ratio_ovr;
    logic [27:0] phase_ovr;
    logic        coef_wr;
    logic [10:0] coef_index;
    logic [17:0] coef_point;

    logic        lock;
    logic        recentre;
    logic        overrun_inc;
    logic        mute_cut_inc;
    logic        bist_done;
    logic        bist_fail;
    logic [31:0] frame_ratio;
    logic [43:0] frame_pos;
    logic        frame_cycles_upd;
    logic [15:0] frame_cycles;

    reg_file u_reg_file (
        .clk                   (clk_core),
        .rst_n                 (rst_core_n),
        .test_mode             (test_mode),
        .reg_rd                (reg_rd),
        .reg_rd_done           (reg_rd_done),
        .reg_wr                (reg_wr),
        .reg_addr              (reg_addr),
        .wr_data               (reg_wr_data),
        .rd_data               (reg_rd_data),
        .ctrl_pkt_reset        (ctrl_pkt_reset),
        .ctrl_out_reset        (ctrl_out_reset),
        .ctrl_coef_valid       (ctrl_coef_valid),
        .ctrl_ratio_ovr        (ctrl_ratio_ovr),
        .ctrl_mute_off         (ctrl_mute_off),
        .ctrl_bist_pattern     (ctrl_bist_pattern),
        .out_cfg               (out_cfg),
        .ratio_ovr             (ratio_ovr),
        .phase_ovr             (phase_ovr),
        .coef_wr               (coef_wr),
        .coef_index            (coef_index),
        .coef_point            (coef_point),
        .sts_irq               (sts_irq),
        .lock                  (lock),
        .recentre_set          (recentre),
        .overrun_inc           (overrun_inc),
        .mute_cut_inc          (mute_cut_inc),
        .coef_lost_set         (mbist_finished),
        .coef_valid_clear      (mbist_finished),
        .format_set            (flush),
        .chan_count            (chan_count),
        .bist_done             (bist_done),
        .bist_fail             (bist_fail),
        .ratio                 (frame_ratio),
        .frame_cycles_upd      (frame_cycles_upd),
        .frame_cycles          (frame_cycles),
        .chan_present          (chan_present),
        .bch_corrected_inc     (bch_corrected_inc),
        .bch_uncorrectable_inc (bch_uncorrectable_inc),
        .partial_inc           (partial_inc),
        .filled_inc            (filled_inc),
        .cs0_block             (cs0_block),
        .cs1_block             (cs1_block),
        .frame_pos             (frame_pos[43:28]),
        .frame_frac            (frame_pos[27:0])
    );

    assign sts_lock      = lock;
    assign sts_bist_done = bist_done;
    assign sts_bist_fail = bist_fail;

    // ------------------------------------------------------------------------
    // Frame tick
    // ------------------------------------------------------------------------

    logic tick_toggle;
    logic tick_level;
    logic tick_previous;
    logic tick;

    sync_cell #(
        .WIDTH (1)
    ) u_tick_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (tick_toggle),
        .q     (tick_level)
    );

    // Held during the output-path reset and reloaded at its release, so the
    // release itself is never taken as a tick.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tick_previous <= 1'b0;
        end else begin
            tick_previous <= tick_level;
        end
    end

    assign tick = (tick_level ^ tick_previous) && !out_reset_core;

    // ------------------------------------------------------------------------
    // Rate estimator
    // ------------------------------------------------------------------------

    logic [15:0]        recentre_pos;
    logic signed [10:0] frame_offset;
    logic [43:0]        param_pos;
    logic [31:0]        param_ratio;
    logic [18:0]        param_step;
    logic [9:0]         param_taps;
    logic [16:0]        param_gain;
    logic [18:0]        param_start;
    logic               source_stopped;

    rate_estimator u_rate_estimator (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .frame_done     (frame_done),
        .frame_late     (frame_late),
        .w_new          (w_new),
        .flush          (flush),
        .chan_count     (chan_count),
        .out_reset      (out_reset_core),
        .tick           (tick),
        .recentre       (recentre),
        .recentre_pos   (recentre_pos),
        .frame_offset   (frame_offset),
        .ratio_ovr_en   (ctrl_ratio_ovr),
        .ratio_ovr      (ratio_ovr),
        .phase_ovr      (phase_ovr),
        .lock           (lock),
        .source_stopped (source_stopped),
        .param_pos      (param_pos),
        .param_ratio    (param_ratio),
        .param_step     (param_step),
        .param_taps     (param_taps),
        .param_gain     (param_gain),
        .param_start    (param_start)
    );

    // ------------------------------------------------------------------------
    // Frame scheduler
    // ------------------------------------------------------------------------

    logic [18:0]                 start_pos;
    logic [18:0]                 step;
    logic [16:0]                 gain;
    logic                        issue_valid;
    logic                        issue_first;
    logic [7:0]                  history_rd;
    logic [7:0]                  history_wr;
    logic [7:0][8:0]             history_addr;
    logic [7:0][1:0]             history_half;
    logic [LANES-1:0][2:0]       lane_bank;
    logic                        lane_upper;
    logic [LANES-1:0]            lane_valid;
    logic                        lane_first;
    logic                        lane_last;
    logic [LANES-1:0][4:0]       lane_entry;
    logic [2:0]                  lane_slot;
    logic [31:0]                 entry_on;
    logic                        lane_enable;
    logic [LANES-1:0]            zero_wr;
    logic [LANES-1:0][4:0]       zero_entry;

    frame_scheduler #(
        .LANES (LANES)
    ) u_frame_scheduler (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .test_mode        (test_mode),
        .tick             (tick),
        .chan_count       (chan_count),
        .chan_present     (chan_present),
        .w_new            (w_new),
        .frame_done       (frame_done),
        .flush            (flush),
        .frame_running    (frame_running),
        .coef_valid       (ctrl_coef_valid),
        .coef_clear       (mbist_finished),
        .mute_off         (ctrl_mute_off),
        .bist_active      (bist_hold),
        .param_pos        (param_pos),
        .param_ratio      (param_ratio),
        .param_step       (param_step),
        .param_taps       (param_taps),
        .param_gain       (param_gain),
        .param_start      (param_start),
        .source_stopped   (source_stopped),
        .start_pos        (start_pos),
        .step             (step),
        .gain             (gain),
        .issue_valid      (issue_valid),
        .issue_first      (issue_first),
        .recentre         (recentre),
        .recentre_pos     (recentre_pos),
        .frame_offset     (frame_offset),
        .wq_valid         (wq_valid),
        .wq_addr          (wq_addr),
        .wq_upper         (wq_upper),
        .wq_ack           (wq_ack),
        .history_rd       (history_rd),
        .history_wr       (history_wr),
        .history_addr     (history_addr),
        .history_half     (history_half),
        .lane_bank        (lane_bank),
        .lane_upper       (lane_upper),
        .lane_valid       (lane_valid),
        .lane_first       (lane_first),
        .lane_last        (lane_last),
        .lane_entry       (lane_entry),
        .lane_slot        (lane_slot),
        .entry_on         (entry_on),
        .lane_enable      (lane_enable),
        .zero_wr          (zero_wr),
        .zero_entry       (zero_entry),
        .frame_complete   (frame_complete),
        .overrun_inc      (overrun_inc),
        .mute_cut_inc     (mute_cut_inc),
        .frame_cycles_upd (frame_cycles_upd),
        .frame_cycles     (frame_cycles),
        .frame_ratio      (frame_ratio),
        .frame_pos        (frame_pos)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    logic [11:0][63:0] bank_rd_data;
    logic [11:0]       bank_mismatch;
    logic              bist_hold;
    logic              bist_en;
    logic              bist_men;
    logic              bist_wen;
    logic              bist_ren;
    logic [8:0]        bist_addr;
    logic [15:0]       bist_seed;
    logic              bist_pattern;
    logic              bist_invert;

    mbist_controller #(
        .BANKS (12)
    ) u_mbist_controller (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .test_mode      (test_mode),
        .mbist_en       (mbist_en),
        .pattern_select (ctrl_bist_pattern),
        .bank_mismatch  (bank_mismatch),
        .hold           (bist_hold),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_seed      (bist_seed),
        .bist_pattern   (bist_pattern),
        .bist_invert    (bist_invert),
        .done           (bist_done),
        .fail           (bist_fail),
        .finished       (mbist_finished)
    );

    // ------------------------------------------------------------------------
    // History banks
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 8; b++) begin : g_history
        sram_bank #(
            .DATA_BITS (32)
        ) u_bank (
            .clk           (clk_core),
            .rst_n         (rst_core_n),
            .rd_en         (history_rd[b]),
            .wr_en         (history_wr[b]),
            .addr          (history_addr[b]),
            .wr_data       (wq_data_list[b]),
            .wr_half       (history_half[b]),
            .bist_hold     (bist_hold),
            .bist_en       (bist_en),
            .bist_men      (bist_men),
            .bist_wen      (bist_wen),
            .bist_ren      (bist_ren),
            .bist_addr     (bist_addr),
            .bist_seed     (bist_seed),
            .bist_pattern  (bist_pattern),
            .bist_invert   (bist_invert),
            .rd_data       (bank_rd_data[b]),
            .bist_mismatch (bank_mismatch[b])
        );
    end

    // ------------------------------------------------------------------------
    // Coefficient load and banks
    // ------------------------------------------------------------------------

    logic        load_wr;
    logic [1:0]  load_bank;
    logic [8:0]  load_addr;
    logic [36:0] load_data;

    coef_loader u_coef_loader (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .coef_wr    (coef_wr),
        .coef_index (coef_index),
        .coef_point (coef_point),
        .wr_en      (load_wr),
        .wr_bank    (load_bank),
        .wr_addr    (load_addr),
        .wr_data    (load_data)
    );

    logic              coef_rd;
    logic [1:0]        coef_sel;
    logic [8:0]        coef_addr;
    logic [4*37-1:0]   coef_words;
    logic signed [17:0] coef;

    for (genvar b = 0; b < 4; b++) begin : g_coefficient
        logic bank_read;
        logic bank_write;

        assign bank_read  = coef_rd && (coef_sel == 2'(b));
        assign bank_write = load_wr && (load_bank == 2'(b));

        sram_bank #(
            .DATA_BITS (37)
        ) u_bank (
            .clk           (clk_core),
            .rst_n         (rst_core_n),
            .rd_en         (bank_read),
            .wr_en         (bank_write),
            .addr          (bank_read ? coef_addr : load_addr),
            .wr_data       (load_data),
            .wr_half       (2'b11),
            .bist_hold     (bist_hold),
            .bist_en       (bist_en),
            .bist_men      (bist_men),
            .bist_wen      (bist_wen),
            .bist_ren      (bist_ren),
            .bist_addr     (bist_addr),
            .bist_seed     (bist_seed),
            .bist_pattern  (bist_pattern),
            .bist_invert   (bist_invert),
            .rd_data       (bank_rd_data[8 + b]),
            .bist_mismatch (bank_mismatch[8 + b])
        );

        assign coef_words[37*b +: 37] = bank_rd_data[8 + b][36:0];
    end

    // ------------------------------------------------------------------------
    // Coefficient generator
    // ------------------------------------------------------------------------

    coef_generator u_coef_generator (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .start      (start_pos),
        .step       (step),
        .gain       (gain),
        .tap_valid  (issue_valid),
        .tap_first  (issue_first),
        .coef_valid (ctrl_coef_valid),
        .mute_off   (ctrl_mute_off),
        .bank_rd    (coef_rd),
        .bank_sel   (coef_sel),
        .bank_addr  (coef_addr),
        .bank_words (coef_words),
        .coef       (coef)
    );

    // ------------------------------------------------------------------------
    // MAC lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0]       fb_wr;
    logic [LANES-1:0][4:0]  fb_entry;
    logic [LANES-1:0][23:0] fb_data;

    localparam int SLOTS = (32 + LANES - 1) / LANES;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [47:0]      lane_samples;
        logic [SLOTS-1:0] lane_entry_on;

        assign lane_samples = {bank_rd_data[lane_bank[l]][55:32], bank_rd_data[lane_bank[l]][23:0]};

        // Entry LANES x s + l runs in slot s of this lane
        for (genvar s = 0; s < SLOTS; s++) begin : g_entry
            if (LANES * s + l < 32) begin : g_used
                assign lane_entry_on[s] = entry_on[LANES * s + l];
            end else begin : g_unused
                assign lane_entry_on[s] = 1'b0;
            end
        end

        mac_lane #(
            .SLOTS (SLOTS)
        ) u_lane (
            .clk        (clk_core),
            .rst_n      (rst_core_n),
            .test_mode  (test_mode),
            .upper      (lane_upper),
            .tap_valid  (lane_valid[l]),
            .tap_first  (lane_first),
            .tap_last   (lane_last),
            .entry      (lane_entry[l]),
            .slot       (lane_slot),
            .entry_on   (lane_entry_on),
            .samples    (lane_samples),
            .coef       (coef),
            .enable     (lane_enable),
            .zero_wr    (zero_wr[l]),
            .zero_entry (zero_entry[l]),
            .fb_wr      (fb_wr[l]),
            .fb_entry   (fb_entry[l]),
            .fb_data    (fb_data[l])
        );
    end

    // ------------------------------------------------------------------------
    // Frame buffer and serializers
    // ------------------------------------------------------------------------

    logic       bit_en;
    logic       frame_next;
    logic       bclk_div;
    logic       bclk_direct;
    logic       mode_i2s;
    logic [7:0] frame_bit;
    logic [3:0][4:0]  rd_addr;
    logic [3:0][23:0] rd_data;

    frame_buffer #(
        .LANES (LANES)
    ) u_frame_buffer (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .test_mode      (test_mode),
        .wr_en          (fb_wr),
        .wr_entry       (fb_entry),
        .wr_data        (fb_data),
        .frame_complete (frame_complete),
        .aud_clk        (clk_aud),
        .aud_rst_n      (rst_aud_n),
        .aud_chip_rst_n (rst_aud_chip_n),
        .frame_next     (frame_next),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data)
    );

    bclk_gen u_bclk_gen (
        .clk         (clk_aud),
        .rst_n       (rst_aud_n),
        .out_cfg     (out_cfg),
        .bit_en      (bit_en),
        .frame_next  (frame_next),
        .tick_toggle (tick_toggle),
        .bclk_div    (bclk_div),
        .bclk_direct (bclk_direct),
        .mode_i2s    (mode_i2s),
        .frame_bit   (frame_bit),
        .frame_sync  (tdm_fs)
    );

    for (genvar j = 0; j < 4; j++) begin : g_serializer
        tdm_serializer #(
            .INDEX (2'(j))
        ) u_serializer (
            .clk       (clk_aud),
            .rst_n     (rst_aud_n),
            .test_mode (test_mode),
            .bit_en    (bit_en),
            .mode_i2s  (mode_i2s),
            .frame_bit (frame_bit),
            .rd_addr   (rd_addr[j]),
            .rd_data   (rd_data[j]),
            .sd        (tdm_sd[j])
        );
    end

    bclk_out u_bclk_out (
        .clk_aud     (clk_aud),
        .bclk_div    (bclk_div),
        .bclk_direct (bclk_direct),
        .test_mode   (test_mode),
        .tdm_bclk    (tdm_bclk)
    );

endmodule
