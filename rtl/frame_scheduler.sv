// ============================================================================
// frame_scheduler.sv
// Frame, slot and tap loops with history bank scheduling
// ============================================================================

module frame_scheduler #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,

    // Frame tick
    input  logic                  tick,

    // Input stream
    input  logic [5:0]            chan_count,
    input  logic [31:0]           chan_present,
    input  logic [15:0]           w_new,
    input  logic                  frame_done,
    input  logic                  flush,
    output logic                  frame_running,

    // Control
    input  logic                  coef_valid,
    input  logic                  coef_clear,
    input  logic                  mute_off,
    input  logic                  bist_active,

    // Frame parameters from the rate estimator
    input  logic [43:0]           param_pos,
    input  logic [31:0]           param_ratio,
    input  logic [18:0]           param_step,
    input  logic [9:0]            param_taps,
    input  logic [16:0]           param_gain,
    input  logic [18:0]           param_start,
    input  logic                  source_stopped,

    // Coefficient generator
    output logic [18:0]           start_pos,
    output logic [18:0]           step,
    output logic [16:0]           gain,
    output logic                  issue_valid,
    output logic                  issue_first,

    // Rate estimator
    output logic                  recentre,
    output logic [15:0]           recentre_pos,
    output logic signed [10:0]    frame_offset,

    // History write queues
    input  logic [7:0]            wq_valid,
    input  logic [7:0][8:0]       wq_addr,
    input  logic [7:0]            wq_upper,
    output logic [7:0]            wq_ack,

    // History banks
    output logic [7:0]            history_rd,
    output logic [7:0]            history_wr,
    output logic [7:0][8:0]       history_addr,
    output logic [7:0][1:0]       history_half,

    // Sample select, in the cycle after the bank read register
    output logic [LANES-1:0][2:0] lane_bank,

    // Lane controls, one cycle ahead of the samples
    output logic                  lane_upper,
    output logic [LANES-1:0]      lane_valid,
    output logic                  lane_first,
    output logic                  lane_last,
    output logic [LANES-1:0][4:0] lane_entry,
    output logic [2:0]            lane_slot,
    output logic [31:0]           entry_on,

    // Lane enable, with the samples
    output logic                  lane_enable,

    // Entries of slots that do not run
    output logic [LANES-1:0]      zero_wr,
    output logic [LANES-1:0][4:0] zero_entry,

    // Frame buffer
    output logic                  frame_complete,

    // Status
    output logic                  overrun_inc,
    output logic                  mute_cut_inc,
    output logic                  frame_cycles_upd,
    output logic [15:0]           frame_cycles,
    output logic [31:0]           frame_ratio,
    output logic [43:0]           frame_pos
);

    localparam int SLOTS        = (32 + LANES - 1) / LANES;
    localparam int SLOT_BITS    = $clog2(SLOTS + 1);
    localparam int MIN_DISTANCE = 8;

    // Issue to frame-buffer write: read stage 7, lane inputs 10, write 16
    localparam int READ_DELAY   = 7;
    localparam int DATA_DELAY   = 3;
    localparam int WRITE_DELAY  = 16;

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DRAIN
    } state_t;

    state_t state;

    // The taps of slot 0 issue from the first cycle of the frame, while the
    // two setup cycles below decide in parallel which slots run.
    logic setup_size;
    logic setup_check;

    // ------------------------------------------------------------------------
    // Output period and written-frame count
    // ------------------------------------------------------------------------

    logic [15:0] period_clock;
    logic        tick_seen;
    logic [10:0] written;

    logic period_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_seen <= 1'b0;
        end else if (tick) begin
            tick_seen <= 1'b1;
        end
    end

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_period_gate (
        .clk         (clk),
        .enable      (tick || period_clock != 16'hFFFF || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (period_clk)
    );

    always_ff @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
            period_clock <= '0;
        end else if (tick) begin
            period_clock <= 16'd1;
        end else begin
            period_clock <= period_clock + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= '0;
        end else begin
            if (flush) begin
                written <= '0;
            end else if (frame_done && written != 11'h7FF) begin
                written <= written + 11'd1;
            end
        end
    end

    // Slot budget: slots x T + 16 must not exceed (period - 24)
    logic signed [17:0] budget;

    assign budget = $signed({2'b00, tick_seen ? period_clock : 16'd1197}) - 18'sd40;

    // ------------------------------------------------------------------------
    // Frame start
    // ------------------------------------------------------------------------

    logic               busy;
    logic               ready_recent;
    logic               start;
    logic               overrun;

    // Cycles since the last frame buffer write, 0 in the cycle after
    // frame_complete, held at READY_CYCLES. The serializers may select a half
    // before the frame-ready level of that write reaches them, and then send
    // write_half again in the audio frame of a tick detected up to 22.7 cycles
    // after the write (Specification 5.2). A tick before since_ready reaches
    // READY_CYCLES is therefore an overrun. A frame within its budget ends at
    // least 23 cycles before the next tick.
    localparam logic [4:0] READY_CYCLES = 5'd22;

    logic [4:0] since_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_ready <= READY_CYCLES;
        end else if (frame_complete) begin
            since_ready <= '0;
        end else if (since_ready != READY_CYCLES) begin
            since_ready <= since_ready + 5'd1;
        end
    end

    assign busy          = (state != IDLE);
    assign ready_recent  = frame_complete || (since_ready != READY_CYCLES);
    assign start         = tick && !busy && !ready_recent;
    assign overrun       = tick && (busy || ready_recent);
    assign frame_running = busy || start;

    logic [5:0]         count_q;
    logic [31:0]        present_q;
    logic [15:0]        newest_q;
    logic [10:0]        written_q;
    logic               mute_off_q;
    logic [9:0]         taps_q;
    logic signed [17:0] budget_q;

    // A frame that starts with a flush sees the new N, so it takes a count
    // of zero and is muted
    logic start_clk;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q     <= '0;
            present_q   <= '0;
            newest_q    <= '0;
            written_q   <= '0;
            mute_off_q  <= 1'b0;
            taps_q      <= 10'd128;
            budget_q    <= '0;
            frame_pos   <= '0;
            frame_ratio <= 32'h1000_0000;
            start_pos   <= '0;
            step        <= 19'h40000;
            gain        <= 17'h10000;
        end else begin
            count_q     <= chan_count;
            present_q   <= chan_present;
            newest_q    <= w_new;
            written_q   <= flush ? '0 : written;
            mute_off_q  <= mute_off;
            taps_q      <= param_taps;
            budget_q    <= budget;
            frame_pos   <= param_pos;
            frame_ratio <= param_ratio;
            start_pos   <= param_start;
            step        <= param_step;
            gain        <= param_gain;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_size  <= 1'b0;
            setup_check <= 1'b0;
        end else begin
            setup_size  <= start;
            setup_check <= setup_size;
        end
    end

    // ------------------------------------------------------------------------
    // Setup, first cycle: ring size, distances and slot fit
    // ------------------------------------------------------------------------

    logic [10:0] ring_size;
    logic [15:0] newest_tap;

    assign newest_tap = frame_pos[43:28];

    always_comb begin
        if (count_q > 6'd16) begin
            ring_size = 11'd256;
        end else if (count_q > 6'd8) begin
            ring_size = 11'd512;
        end else begin
            ring_size = 11'd1024;
        end
    end

    logic signed [11:0] ring_gap;
    logic [SLOTS-1:0]   slot_fits;
    logic [SLOTS-1:0]   slot_needed;
    logic [5:0]         slots_needed;

    assign ring_gap     = $signed({1'b0, ring_size}) - $signed({2'b00, taps_q});
    assign slots_needed = (count_q + 6'(LANES - 1)) / 6'(LANES);

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_fits[s]   = $signed({8'd0, taps_q} * 18'(s + 1)) <= budget_q;
            slot_needed[s] = 6'(s) < slots_needed;
        end
    end

    // Channel terms of the mute decision, taken a cycle early so that the slot
    // flags do not fan out to all 32 channels in the check cycle
    logic [31:0] channel_counted;
    logic [31:0] channel_ready;

    always_comb begin
        for (int c = 0; c < 32; c++) begin
            channel_counted[c] = 6'(c) < count_q;
            channel_ready[c]   = present_q[c] && slot_fits[c / LANES] && slot_needed[c / LANES];
        end
    end

    logic [9:0]         ring_mask;
    logic [1:0]         ring_shift;
    logic [9:0]         start_ring;
    logic [15:0]        distance;
    logic signed [11:0] window_span;
    logic signed [10:0] centre_gap;
    logic [16:0]        fill_need;
    logic [SLOTS-1:0]   fits_q;
    logic [SLOTS-1:0]   needed_q;
    logic [31:0]        counted_q;
    logic [31:0]        ready_q;

    logic size_clk;

    clock_gate u_size_gate (
        .clk         (clk),
        .enable      (setup_size || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (size_clk)
    );

    always_ff @(posedge size_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_mask   <= '0;
            ring_shift  <= '0;
            start_ring  <= '0;
            distance    <= '0;
            window_span <= '0;
            centre_gap  <= '0;
            fill_need   <= '0;
            fits_q      <= '0;
            needed_q    <= '0;
            counted_q   <= '0;
            ready_q     <= '0;
        end else begin
            ring_mask   <= 10'(ring_size - 11'd1);
            ring_shift  <= ring_size[10] ? 2'd2 : (ring_size[9] ? 2'd1 : 2'd0);
            start_ring  <= newest_tap[9:0] & 10'(ring_size - 11'd1);
            distance    <= newest_q - newest_tap;
            window_span <= ring_gap - 12'sd8;
            centre_gap  <= 11'(ring_gap >>> 1);
            // Frames written since the flush must reach back over the whole
            // window, from w_new to its oldest tap at distance + T - 1
            fill_need   <= {1'b0, newest_q - newest_tap} + 17'(taps_q);
            fits_q      <= slot_fits;
            needed_q    <= slot_needed;
            counted_q   <= channel_counted;
            ready_q     <= channel_ready;
        end
    end

    assign frame_offset = centre_gap;

    // ------------------------------------------------------------------------
    // Setup, second cycle: window check, mutes, slots to run
    // ------------------------------------------------------------------------

    logic             window_ok;
    logic             filled;
    logic [SLOTS-1:0] slot_run;
    logic [31:0]      channel_on;

    assign window_ok = (distance >= 16'(MIN_DISTANCE))
                    && !window_span[11]
                    && (distance <= 16'(window_span))
                    && !source_stopped;
    assign filled   = {6'd0, written_q} >= fill_need;
    assign slot_run = fits_q & needed_q;

    always_comb begin
        for (int c = 0; c < 32; c++) begin
            channel_on[c] = counted_q[c] && (mute_off_q || (ready_q[c] && filled && window_ok));
        end
    end

    logic [SLOTS-1:0] run_q;
    logic [31:0]      channel_on_q;
    logic             window_ok_q;
    logic             window_checked;

    logic check_clk;

    clock_gate u_check_gate (
        .clk         (clk),
        .enable      (setup_check || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q        <= '0;
            channel_on_q <= '0;
            window_ok_q  <= 1'b0;
            recentre_pos <= '0;
        end else begin
            run_q        <= slot_run;
            channel_on_q <= channel_on;
            window_ok_q  <= window_ok;
            recentre_pos <= newest_q - 16'(centre_gap);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_checked <= 1'b0;
            recentre       <= 1'b0;
            mute_cut_inc   <= 1'b0;
        end else begin
            recentre     <= 1'b0;
            mute_cut_inc <= 1'b0;
            if (start) begin
                window_checked <= 1'b0;
            end
            if (setup_check) begin
                window_checked <= 1'b1;
                recentre       <= !window_ok;
                mute_cut_inc   <= (needed_q & ~fits_q) != '0;
            end
        end
    end

    // Coefficients lost in mid-frame mute every entry written after the loss.
    // The end-of-MBIST pulse that clears COEF_VALID clears this copy in the
    // same cycle, because the hold falls one cycle later and the lanes would
    // otherwise take BIST data with the common enable still set.
    logic coef_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_ok <= 1'b0;
        end else begin
            if (coef_clear) begin
                coef_ok <= 1'b0;
            end else if (start) begin
                coef_ok <= coef_valid;
            end else if (!coef_valid) begin
                coef_ok <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame state, slot and tap loops
    // ------------------------------------------------------------------------

    logic [9:0]           tap;
    logic [2:0]           slot;
    logic [4:0]           drain;
    logic [SLOT_BITS-1:0] zero_slot;
    logic                 zero_active;
    logic                 last_tap;
    logic                 last_slot;

    assign last_tap  = (tap == taps_q - 10'd1);
    assign last_slot = (32'(slot) + 1 >= SLOTS) || !run_q[(32'(slot) + 1) % SLOTS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            tap   <= '0;
            slot  <= '0;
            drain <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= RUN;
                        tap   <= '0;
                        slot  <= '0;
                    end
                end
                RUN: begin
                    if (setup_check && !slot_run[0]) begin
                        state <= DRAIN;
                        drain <= 5'(SLOTS - 1);
                    end else if (last_tap) begin
                        tap <= '0;
                        if (last_slot) begin
                            state <= DRAIN;
                            drain <= 5'(WRITE_DELAY - 2);
                        end else begin
                            slot <= slot + 3'd1;
                        end
                    end else begin
                        tap <= tap + 10'd1;
                    end
                end
                DRAIN: begin
                    if (drain == '0) begin
                        state <= IDLE;
                    end else begin
                        drain <= drain - 5'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign issue_valid = (state == RUN);
    assign issue_first = (state == RUN) && (tap == '0);

    // Entries of slots that do not run are written as zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_slot   <= '0;
            zero_active <= 1'b0;
        end else begin
            if (setup_check) begin
                zero_slot   <= '0;
                zero_active <= 1'b1;
            end else if (zero_active) begin
                zero_slot   <= zero_slot + 1'b1;
                zero_active <= (32'(zero_slot) + 1 < SLOTS);
            end
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            zero_entry[l] = 5'(LANES * 32'(zero_slot) + l);
            zero_wr[l]    = zero_active
                         && !run_q[32'(zero_slot) % SLOTS]
                         && (LANES * 32'(zero_slot) + l < 32);
        end
    end

    // ------------------------------------------------------------------------
    // Frame end and cycle count
    // ------------------------------------------------------------------------

    logic [15:0] frame_clock;

    logic frame_end;
    logic end_clk;

    assign frame_end = (state == DRAIN) && (drain == '0);

    logic count_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_complete   <= 1'b0;
            frame_cycles_upd <= 1'b0;
            overrun_inc      <= 1'b0;
        end else begin
            frame_complete   <= frame_end;
            frame_cycles_upd <= frame_end;
            overrun_inc      <= overrun;
        end
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (start || frame_clock != 16'hFFFF || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_clock <= '0;
        end else if (start) begin
            frame_clock <= 16'd1;
        end else begin
            frame_clock <= frame_clock + 16'd1;
        end
    end

    clock_gate u_end_gate (
        .clk         (clk),
        .enable      (frame_end || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycles <= '0;
        end else begin
            frame_cycles <= frame_clock + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Issue to read stage
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic [2:0] slot;
    } tap_info_t;

    tap_info_t issue_info;
    tap_info_t issue_pipe [READ_DELAY];

    assign issue_info = '{valid: issue_valid,
                          first: issue_first,
                          last:  last_tap,
                          slot:  slot};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < READ_DELAY; i++) begin
                issue_pipe[i] <= '0;
            end
        end else begin
            issue_pipe[0] <= issue_info;
            for (int i = 1; i < READ_DELAY; i++) begin
                issue_pipe[i] <= issue_pipe[i-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read stage: ring position and lane requests
    // ------------------------------------------------------------------------

    tap_info_t read_info;
    logic [9:0] ring_pos;

    assign read_info = issue_pipe[READ_DELAY-1];

    // Ring position of the tap at the read stage, walking back from the newest
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pos <= '0;
        end else begin
            if (issue_pipe[READ_DELAY-2].valid) begin
                if (issue_pipe[READ_DELAY-2].first) begin
                    ring_pos <= start_ring;
                end else begin
                    ring_pos <= (ring_pos - 10'd1) & ring_mask;
                end
            end
        end
    end

    // An odd position opens a new word, and so does the first tap, which on an
    // even position is read one cycle ahead of its neighbour.
    logic                 word_read;
    logic [LANES-1:0]     lane_read;
    logic [LANES-1:0][2:0] read_bank;
    logic [LANES-1:0][8:0] read_addr;

    assign word_read = read_info.valid && (read_info.first || ring_pos[0]);

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            read_bank[l] = 3'((LANES * 32'(read_info.slot) + l) % 8);
            read_addr[l] = 9'((((LANES * 32'(read_info.slot) + l) / 8) << (32'(ring_shift) + 7))
                              | 32'(ring_pos[9:1]));
            lane_read[l] = word_read && (LANES * 32'(read_info.slot) + l < 32);
        end
    end

    // ------------------------------------------------------------------------
    // Bank ports: reads first, every other cycle is a write slot
    // ------------------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            history_rd[b]   = 1'b0;
            history_addr[b] = wq_addr[b];
            history_half[b] = wq_upper[b] ? 2'b10 : 2'b01;
            for (int l = 0; l < LANES; l++) begin
                if (lane_read[l] && (read_bank[l] == 3'(b))) begin
                    history_rd[b]   = 1'b1;
                    history_addr[b] = read_addr[l];
                end
            end
            history_wr[b] = wq_valid[b] && !history_rd[b];
        end
    end

    assign wq_ack = history_wr;

    // ------------------------------------------------------------------------
    // Read stage to lane inputs
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic [2:0] slot;
        logic       upper;
    } data_info_t;

    data_info_t data_pipe [DATA_DELAY];
    data_info_t data_info;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DATA_DELAY; i++) begin
                data_pipe[i] <= '0;
            end
        end else begin
            data_pipe[0] <= '{valid: read_info.valid,
                              first: read_info.first,
                              last:  read_info.last,
                              slot:  read_info.slot,
                              upper: ring_pos[0]};
            for (int i = 1; i < DATA_DELAY; i++) begin
                data_pipe[i] <= data_pipe[i-1];
            end
        end
    end

    assign data_info = data_pipe[DATA_DELAY-1];

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_bank[l] = 3'((LANES * 32'(data_info.slot) + l) % 8);
        end
    end

    // The lanes register their controls beside them, so the controls leave
    // one stage earlier. Each lane selects the on flag of its entry by the
    // slot after that register, which keeps the decode off the long wires.
    data_info_t control_info;

    assign control_info = data_pipe[DATA_DELAY-2];
    assign lane_upper   = control_info.upper;
    assign lane_first   = control_info.first;
    assign lane_last    = control_info.last;
    assign lane_slot    = control_info.slot;
    assign lane_enable  = mute_off_q || (coef_ok && !bist_active);
    assign entry_on     = channel_on_q;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_entry[l] = 5'(LANES * 32'(control_info.slot) + l);
            lane_valid[l] = control_info.valid && (LANES * 32'(control_info.slot) + l < 32);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A history write never lands inside the window of a frame being read.
    // A frame that counted no written frames is muted, and the queues can
    // still hold samples of the previous ring layout at its start.
    logic [7:0] write_in_window;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            logic [9:0] written_ring;
            logic [9:0] back;
            written_ring       = {wq_addr[b] & ring_mask[9:1], wq_upper[b]};
            back               = (start_ring - written_ring) & ring_mask;
            write_in_window[b] = history_wr[b] && (back < taps_q);
        end
    end

    /* verilator lint_off SYNCASYNCNET */
    window_untouched: assert property (@(posedge clk) disable iff (!rst_n)
        !((state == RUN || state == DRAIN) && window_checked && window_ok_q && written_q != '0)
        || (write_in_window == '0));

    // A frame ends before the next tick, or that tick is counted as an overrun
    frame_ends_before_tick: assert property (@(posedge clk) disable iff (!rst_n)
        !(tick && busy) || overrun);

    // No frame starts within READY_CYCLES of the frame-ready toggle
    start_after_ready: assert property (@(posedge clk) disable iff (!rst_n)
        !start || (!frame_complete && since_ready == READY_CYCLES));
    /* verilator lint_on SYNCASYNCNET */

endmodule
