// ============================================================================
// reg_file.sv
// Control and status registers
// ============================================================================

module reg_file (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           test_mode,

    input  logic           reg_rd,
    input  logic           reg_rd_done,
    input  logic           reg_wr,
    input  logic [6:0]     reg_addr,
    input  logic [31:0]    wr_data,
    output logic [31:0]    rd_data,

    output logic           ctrl_pkt_reset,
    output logic           ctrl_out_reset,
    output logic           ctrl_coef_valid,
    output logic           ctrl_ratio_ovr,
    output logic           ctrl_mute_off,
    output logic           ctrl_bist_pattern,
    output logic [2:0]     out_cfg,
    output logic [31:0]    ratio_ovr,
    output logic [27:0]    phase_ovr,
    output logic           coef_wr,
    output logic [10:0]    coef_index,
    output logic [17:0]    coef_point,
    output logic           sts_irq,

    input  logic           lock,
    input  logic           recentre_set,
    input  logic           overrun_inc,
    input  logic           mute_cut_inc,
    input  logic           coef_lost_set,
    input  logic           coef_valid_clear,
    input  logic           format_set,
    input  logic [5:0]     chan_count,
    input  logic           bist_done,
    input  logic           bist_fail,
    input  logic [31:0]    ratio,
    input  logic           frame_cycles_upd,
    input  logic [15:0]    frame_cycles,
    input  logic [31:0]    chan_present,
    input  logic           bch_corrected_inc,
    input  logic           bch_uncorrectable_inc,
    input  logic           partial_inc,
    input  logic           filled_inc,
    input  logic [191:0]   cs0_block,
    input  logic [191:0]   cs1_block,
    input  logic [15:0]    frame_pos,
    input  logic [27:0]    frame_frac
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam logic [6:0] ADDR_ID                = 7'h00;
    localparam logic [6:0] ADDR_CONTROL           = 7'h01;
    localparam logic [6:0] ADDR_OUT_CFG           = 7'h02;
    localparam logic [6:0] ADDR_STATUS            = 7'h03;
    localparam logic [6:0] ADDR_IRQ_EN            = 7'h04;
    localparam logic [6:0] ADDR_RATIO_OVR         = 7'h05;
    localparam logic [6:0] ADDR_PHASE_OVR         = 7'h06;
    localparam logic [6:0] ADDR_RATIO             = 7'h07;
    localparam logic [6:0] ADDR_BCH_CORRECTED     = 7'h08;
    localparam logic [6:0] ADDR_BCH_UNCORRECTABLE = 7'h09;
    localparam logic [6:0] ADDR_ERR_COUNT         = 7'h0A;
    localparam logic [6:0] ADDR_OVERRUN_COUNT     = 7'h0B;
    localparam logic [6:0] ADDR_MUTE_COUNT        = 7'h0C;
    localparam logic [6:0] ADDR_COEF_ADDR         = 7'h0D;
    localparam logic [6:0] ADDR_COEF_DATA         = 7'h0E;
    localparam logic [6:0] ADDR_FRAME_CYCLES      = 7'h0F;
    localparam logic [6:0] ADDR_PRESENT           = 7'h1C;
    localparam logic [6:0] ADDR_FRAME_POS         = 7'h1D;
    localparam logic [6:0] ADDR_FRAME_FRAC        = 7'h1E;

    localparam logic [31:0] DEVICE_ID = 32'h4352_4F57;

    // ------------------------------------------------------------------------
    // Write request
    // ------------------------------------------------------------------------

    // Writes are taken one cycle after the strobe, which keeps the SPI bit
    // decode out of the counter and register paths.
    logic        write_strobe;
    logic [6:0]  write_addr;
    logic [31:0] write_value;

    logic request_clk;

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (reg_wr || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_strobe <= 1'b0;
        end else begin
            write_strobe <= reg_wr;
        end
    end

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr  <= 7'd0;
            write_value <= 32'd0;
        end else begin
            write_addr  <= reg_addr;
            write_value <= wr_data;
        end
    end

    logic write_control;
    logic write_status;
    logic write_coef_data;

    assign write_control   = write_strobe && write_addr == ADDR_CONTROL;
    assign write_status    = write_strobe && write_addr == ADDR_STATUS;
    assign write_coef_data = write_strobe && write_addr == ADDR_COEF_DATA;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    // A hardware clear of COEF_VALID at the end of MBIST wins over a host
    // write in the same cycle, because the banks no longer hold the points.
    logic [6:0]  irq_enable;
    logic [10:0] coef_addr;
    logic        coef_ignored;
    logic        coef_accept;

    assign coef_ignored = write_coef_data && ctrl_coef_valid;
    assign coef_accept  = write_coef_data && !ctrl_coef_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_pkt_reset    <= 1'b0;
            ctrl_out_reset    <= 1'b0;
            ctrl_coef_valid   <= 1'b0;
            ctrl_ratio_ovr    <= 1'b0;
            ctrl_mute_off     <= 1'b0;
            ctrl_bist_pattern <= 1'b0;
            out_cfg           <= 3'd0;
            irq_enable        <= 7'd0;
            coef_addr         <= 11'd0;
            coef_wr           <= 1'b0;
        end else begin
            coef_wr <= 1'b0;

            if (write_control) begin
                ctrl_pkt_reset    <= write_value[0];
                ctrl_out_reset    <= write_value[1];
                ctrl_ratio_ovr    <= write_value[3];
                ctrl_mute_off     <= write_value[4];
                ctrl_bist_pattern <= write_value[5];
            end
            if (coef_valid_clear) begin
                ctrl_coef_valid <= 1'b0;
            end else if (write_control) begin
                ctrl_coef_valid <= write_value[2];
            end

            if (write_strobe && write_addr == ADDR_OUT_CFG) begin
                out_cfg <= write_value[2:0];
            end
            if (write_strobe && write_addr == ADDR_IRQ_EN) begin
                irq_enable <= write_value[7:1];
            end
            if (coef_accept) begin
                coef_wr   <= 1'b1;
                coef_addr <= coef_addr + 11'd1;
            end else if (write_strobe && write_addr == ADDR_COEF_ADDR) begin
                coef_addr <= write_value[10:0];
            end
        end
    end

    // Wide registers on gated clocks
    logic ratio_clk;
    logic phase_clk;
    logic point_clk;

    clock_gate u_ratio_gate (
        .clk         (clk),
        .enable      ((write_strobe && write_addr == ADDR_RATIO_OVR) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (ratio_clk)
    );

    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      ((write_strobe && write_addr == ADDR_PHASE_OVR) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (phase_clk)
    );

    clock_gate u_point_gate (
        .clk         (clk),
        .enable      (coef_accept || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge ratio_clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_ovr <= 32'h1000_0000;
        end else begin
            ratio_ovr <= write_value;
        end
    end

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_ovr <= 28'd0;
        end else begin
            phase_ovr <= write_value[27:0];
        end
    end

    always_ff @(posedge point_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_index <= 11'd0;
            coef_point <= 18'd0;
        end else begin
            coef_index <= coef_addr;
            coef_point <= write_value[17:0];
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Bits 1 to 7 are set by events and cleared by writing 1. An event in
    // the cycle of the clearing write keeps its bit set.
    logic [6:0] status_events;
    logic [6:0] status_sticky;
    logic [31:0] status_word;

    // The receiver flushes once as it leaves rst_n. That flush is not a
    // format change for the host, so FORMAT reads 0 after reset.
    logic format_armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            format_armed <= 1'b0;
        end else if (format_set) begin
            format_armed <= 1'b1;
        end
    end

    assign status_events = {format_set && format_armed, coef_ignored, coef_lost_set, bch_uncorrectable_inc,
                            mute_cut_inc, overrun_inc, recentre_set};
    assign status_word   = {16'd0, bist_fail, bist_done, chan_count, status_sticky, lock};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sticky <= 7'd0;
            sts_irq       <= 1'b0;
        end else begin
            if (write_status) begin
                status_sticky <= (status_sticky & ~write_value[7:1]) | status_events;
            end else begin
                status_sticky <= status_sticky | status_events;
            end
            sts_irq <= |(status_sticky & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    // Saturating at 0xFFFF. A clearing write takes the count to 0, or to 1
    // when an event arrives in the same cycle. Each count sits behind its own
    // clock gate, which opens for a clearing write or a counted event.
    localparam int COUNTS = 6;

    logic [COUNTS-1:0]       count_clear;
    logic [COUNTS-1:0]       count_increment;
    logic [15:0]             count_value [COUNTS];

    assign count_clear = {write_strobe && write_addr == ADDR_MUTE_COUNT,
                          write_strobe && write_addr == ADDR_OVERRUN_COUNT,
                          write_strobe && write_addr == ADDR_ERR_COUNT,
                          write_strobe && write_addr == ADDR_ERR_COUNT,
                          write_strobe && write_addr == ADDR_BCH_UNCORRECTABLE,
                          write_strobe && write_addr == ADDR_BCH_CORRECTED};

    assign count_increment = {mute_cut_inc, overrun_inc, filled_inc, partial_inc,
                              bch_uncorrectable_inc, bch_corrected_inc};

    for (genvar i = 0; i < COUNTS; i++) begin : g_count
        logic        load;
        logic        count_clk;
        logic [15:0] value;

        assign load = count_clear[i] || (count_increment[i] && value != 16'hFFFF);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (count_clk)
        );

        // The increment starts from the register and the clearing write
        // selects only at the end, which keeps the address decode off the
        // carry chain.
        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 16'd0;
            end else if (count_clear[i]) begin
                value <= {15'd0, count_increment[i]};
            end else begin
                value <= value + 16'd1;
            end
        end

        assign count_value[i] = value;
    end

    logic [15:0] bch_corrected;
    logic [15:0] bch_uncorrectable;
    logic [15:0] partial_count;
    logic [15:0] filled_count;
    logic [15:0] overrun_count;
    logic [15:0] mute_count;

    assign bch_corrected     = count_value[0];
    assign bch_uncorrectable = count_value[1];
    assign partial_count     = count_value[2];
    assign filled_count      = count_value[3];
    assign overrun_count     = count_value[4];
    assign mute_count        = count_value[5];

    // ------------------------------------------------------------------------
    // Frame cycles
    // ------------------------------------------------------------------------

    // The maximum is cleared only when a read of it runs to its last data
    // bit. From the sample to that bit a second maximum collects the new
    // updates and replaces the register, so a read cut short clears nothing
    // and no update is lost.
    logic [15:0] cycles_max;
    logic [15:0] cycles_since;
    logic        cycles_reading;
    logic [15:0] cycles_max_next;
    logic [15:0] cycles_since_next;

    assign cycles_max_next   = frame_cycles_upd && frame_cycles > cycles_max ? frame_cycles : cycles_max;
    assign cycles_since_next = frame_cycles_upd && frame_cycles > cycles_since ? frame_cycles : cycles_since;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_max     <= 16'd0;
            cycles_since   <= 16'd0;
            cycles_reading <= 1'b0;
        end else begin
            if (reg_rd) begin
                cycles_reading <= reg_addr == ADDR_FRAME_CYCLES;
                cycles_since   <= frame_cycles_upd ? frame_cycles : 16'd0;
                cycles_max     <= cycles_max_next;
            end else if (reg_rd_done && cycles_reading) begin
                cycles_reading <= 1'b0;
                cycles_max     <= cycles_since_next;
            end else begin
                cycles_since <= cycles_since_next;
                cycles_max   <= cycles_max_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The SPI port registers the value itself, in the cycle of the read.
    always_comb begin
        rd_data = 32'd0;
        case (reg_addr)
            ADDR_ID:                rd_data = DEVICE_ID;
            ADDR_CONTROL:           rd_data = {26'd0, ctrl_bist_pattern, ctrl_mute_off, ctrl_ratio_ovr,
                                               ctrl_coef_valid, ctrl_out_reset, ctrl_pkt_reset};
            ADDR_OUT_CFG:           rd_data = {29'd0, out_cfg};
            ADDR_STATUS:            rd_data = status_word;
            ADDR_IRQ_EN:            rd_data = {24'd0, irq_enable, 1'b0};
            ADDR_RATIO_OVR:         rd_data = ratio_ovr;
            ADDR_PHASE_OVR:         rd_data = {4'd0, phase_ovr};
            ADDR_RATIO:             rd_data = ratio;
            ADDR_BCH_CORRECTED:     rd_data = {16'd0, bch_corrected};
            ADDR_BCH_UNCORRECTABLE: rd_data = {16'd0, bch_uncorrectable};
            ADDR_ERR_COUNT:         rd_data = {filled_count, partial_count};
            ADDR_OVERRUN_COUNT:     rd_data = {16'd0, overrun_count};
            ADDR_MUTE_COUNT:        rd_data = {16'd0, mute_count};
            ADDR_COEF_ADDR:         rd_data = {21'd0, coef_addr};
            ADDR_FRAME_CYCLES:      rd_data = {16'd0, cycles_max};
            7'h10:                  rd_data = cs0_block[31:0];
            7'h11:                  rd_data = cs0_block[63:32];
            7'h12:                  rd_data = cs0_block[95:64];
            7'h13:                  rd_data = cs0_block[127:96];
            7'h14:                  rd_data = cs0_block[159:128];
            7'h15:                  rd_data = cs0_block[191:160];
            7'h16:                  rd_data = cs1_block[31:0];
            7'h17:                  rd_data = cs1_block[63:32];
            7'h18:                  rd_data = cs1_block[95:64];
            7'h19:                  rd_data = cs1_block[127:96];
            7'h1A:                  rd_data = cs1_block[159:128];
            7'h1B:                  rd_data = cs1_block[191:160];
            ADDR_PRESENT:           rd_data = chan_present;
            ADDR_FRAME_POS:         rd_data = {16'd0, frame_pos};
            ADDR_FRAME_FRAC:        rd_data = {4'd0, frame_frac};
            default:                rd_data = 32'd0;
        endcase
    end

endmodule
