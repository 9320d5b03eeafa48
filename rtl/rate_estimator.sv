// ============================================================================
// rate_estimator.sv
// Input timeline, ratio loop and frame parameters
// ============================================================================

module rate_estimator (
    input  logic               clk,
    input  logic               rst_n,

    // Input frames
    input  logic               frame_done,
    input  logic               frame_late,
    input  logic [15:0]        w_new,
    input  logic               flush,
    input  logic [5:0]         chan_count,

    // Output frames
    input  logic               out_reset,
    input  logic               tick,
    input  logic               recentre,
    input  logic [15:0]        recentre_pos,
    input  logic signed [10:0] frame_offset,

    // Override
    input  logic               ratio_ovr_en,
    input  logic [31:0]        ratio_ovr,
    input  logic [27:0]        phase_ovr,

    output logic               lock,
    output logic               source_stopped,

    // Parameters of the next frame
    output logic [43:0]        param_pos,
    output logic [31:0]        param_ratio,
    output logic [18:0]        param_step,
    output logic [9:0]         param_taps,
    output logic [16:0]        param_gain,
    output logic [18:0]        param_start
);

    localparam logic [31:0] RATIO_MIN  = 32'h0555_5555;
    localparam logic [31:0] RATIO_MAX  = 32'h4000_0000;
    localparam logic [31:0] RATIO_ONE  = 32'h1000_0000;
    localparam logic [39:0] PERIOD_MIN = 40'h00_0100_0000;
    localparam logic [39:0] PERIOD_MAX = 40'hFF_FFFF_FFFF;
    localparam logic [3:0]  GEAR_LOCK  = 4'd8;
    localparam logic [3:0]  GEAR_LAST  = 4'd9;
    localparam logic [6:0]  LOCK_TICKS = 7'd64;
    localparam logic [19:0] SPAN_RESET = 20'd19152;

    // ------------------------------------------------------------------------
    // Stamp counter
    // ------------------------------------------------------------------------

    logic [31:0] stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp <= '0;
        end else begin
            stamp <= stamp + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output period, measured over blocks of 16 ticks
    // ------------------------------------------------------------------------

    logic [19:0] block_count;
    logic [3:0]  block_ticks;
    logic [19:0] tick_span;
    logic        tick_seen;
    logic        span_valid;
    logic        block_last;

    assign block_last = tick_seen && block_ticks == 4'd15;

    // The output rate can change under the output-path reset, so the period
    // is measured again from the first tick after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= '0;
            block_ticks <= '0;
            tick_span   <= SPAN_RESET;
            tick_seen   <= 1'b0;
            span_valid  <= 1'b0;
        end else if (out_reset) begin
            block_ticks <= '0;
            tick_seen   <= 1'b0;
            span_valid  <= 1'b0;
        end else begin
            if (tick && (!tick_seen || block_ticks == 4'd15)) begin
                block_count <= 20'd1;
                block_ticks <= '0;
                tick_seen   <= 1'b1;
                if (tick_seen) begin
                    tick_span  <= block_count;
                    span_valid <= 1'b1;
                end
            end else begin
                if (tick) begin
                    block_ticks <= block_ticks + 4'd1;
                end
                if (block_count != 20'hF_FFFF) begin
                    block_count <= block_count + 20'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timeline state, line Q32.16 and period Q16.24 in cycles
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        EMPTY,
        MEASURE,
        RUN
    } stage_t;

    stage_t             stage;
    logic [47:0]        line;
    logic [39:0]        period;
    logic [15:0]        index;
    logic [5:0]         frame_count;
    logic [3:0]         gear;
    logic [13:0]        dwell;
    logic signed [35:0] input_filtered;
    logic [35:0]        jitter;
    logic               frame_taken;

    // ------------------------------------------------------------------------
    // Frame intake
    // ------------------------------------------------------------------------

    // A frame is taken at most every third cycle, because the timeline
    // update takes three cycles and reads its own result.
    logic [2:0]  pending;
    logic [2:0]  pending_next;
    logic [2:1]  step_valid;
    logic        take;
    logic [15:0] take_index;

    assign take         = (frame_done || pending != 3'd0) && step_valid == 2'd0 && !flush;
    assign pending_next = pending + {2'd0, frame_done} - {2'd0, take};

    // Late flags of the waiting frames, oldest in bit 0
    logic [2:0] waiting_late;
    logic [2:0] waiting_next;
    logic       take_late;
    logic       taken_late;

    assign take_late = (pending != 3'd0) ? waiting_late[0] : frame_late;

    always_comb begin
        waiting_next = waiting_late;
        if (take && pending != 3'd0) begin
            waiting_next = {1'b0, waiting_late[2:1]};
        end
        if (frame_done && pending_next != 3'd0) begin
            waiting_next[2'(pending_next - 3'd1)] = frame_late;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= '0;
            waiting_late <= '0;
            step_valid   <= '0;
            take_index   <= '0;
            taken_late   <= 1'b0;
        end else begin
            if (flush) begin
                pending    <= '0;
                step_valid <= '0;
            end else begin
                pending      <= pending_next;
                waiting_late <= waiting_next;
                step_valid   <= {step_valid[1], take};
            end
            if (take) begin
                take_index <= w_new;
                taken_late <= take_late;
            end
        end
    end

    // Cycles since the last take, saturating above eight of the longest
    // periods so that a stopped source stays stopped.
    logic [19:0] idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= '0;
        end else if (take) begin
            idle <= 20'd1;
        end else if (idle != 20'hF_FFFF) begin
            idle <= idle + 20'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Timeline error and decisions
    // ------------------------------------------------------------------------

    // Only a running timeline predicts by one period. Elsewhere the low
    // line bits are zero, so the difference holds the span in its top bits.
    logic [47:0]        period_term;
    logic signed [47:0] difference;

    assign period_term = (stage == RUN) ? {16'd0, period[39:8]} : 48'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '0;
        end else if (take) begin
            difference <= $signed({stamp, 16'd0} - line - period_term);
        end
    end

    logic [47:0]        difference_magnitude;
    logic [35:0]        filtered_magnitude;
    logic signed [47:0] filter_gap;
    logic signed [47:0] jitter_gap;
    logic               clean;

    assign difference_magnitude = difference[47] ? 48'(-difference) : 48'(difference);
    assign filtered_magnitude   = input_filtered[35] ? 36'(-input_filtered) : 36'(input_filtered);
    assign filter_gap           = difference - 48'(input_filtered);
    assign jitter_gap           = $signed(difference_magnitude) - $signed({12'd0, jitter});
    assign clean                = jitter < {9'd0, period[39:13]};

    logic               restart_q;
    logic               slip_q;
    logic               noisy_q;
    logic               span_wide_q;
    logic signed [35:0] filter_step;
    logic signed [35:0] jitter_step;

    // Only stamp jitter needs the narrow gears. A clean source keeps its
    // gear, and so does a biased error, which is a rate change to follow.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_q   <= 1'b0;
            slip_q      <= 1'b0;
            noisy_q     <= 1'b0;
            span_wide_q <= 1'b0;
            filter_step <= '0;
            jitter_step <= '0;
        end else if (step_valid[1]) begin
            restart_q   <= difference_magnitude >= {12'd0, period[39:4]};
            slip_q      <= gear >= GEAR_LOCK && filtered_magnitude >= {6'd0, period[39:10]};
            noisy_q     <= !clean && filtered_magnitude < {1'b0, jitter[35:1]};
            span_wide_q <= difference[47:38] != 10'd0;
            filter_step <= 36'(filter_gap >>> 6);
            jitter_step <= 36'(jitter_gap >>> 6);
        end
    end

    // ------------------------------------------------------------------------
    // Timeline update
    // ------------------------------------------------------------------------

    logic               line_full;
    logic [4:0]         phase_shift;
    logic [4:0]         period_shift;
    logic [47:0]        line_step;
    logic [47:0]        line_next;
    logic signed [41:0] period_sum;
    logic [39:0]        period_next;
    logic [13:0]        dwell_last;

    // Line is set to the frame stamp except on a tracking update
    assign line_full    = stage != RUN || restart_q;
    assign phase_shift  = {1'b0, gear} + 5'd3;
    assign period_shift = {gear, 1'b0};
    assign line_step    = line_full ? difference : 48'(difference >>> phase_shift);
    assign line_next    = line + period_term + line_step;
    assign period_sum   = $signed({2'b00, period}) + 42'(difference >>> period_shift);
    assign dwell_last   = 14'((15'd1 << (gear + 4'd5)) - 15'd1);

    // The sum stays below 2^41, so both limits are bit tests
    always_comb begin
        if (period_sum[41] || period_sum[40:24] == 17'd0) begin
            period_next = PERIOD_MIN;
        end else if (period_sum[40]) begin
            period_next = PERIOD_MAX;
        end else begin
            period_next = period_sum[39:0];
        end
    end

    // A late frame's stamp can lie up to one period after its packets, so
    // it never starts or ends a measurement
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage          <= EMPTY;
            line           <= '0;
            period         <= PERIOD_MIN;
            index          <= '0;
            frame_count    <= '0;
            gear           <= '0;
            dwell          <= '0;
            input_filtered <= '0;
            jitter         <= '0;
            frame_taken    <= 1'b0;
        end else if (flush) begin
            stage       <= EMPTY;
            frame_taken <= 1'b0;
        end else if (step_valid[2]) begin
            frame_taken <= 1'b1;
            case (stage)
                EMPTY: begin
                    if (!taken_late) begin
                        line        <= line_next;
                        index       <= take_index;
                        frame_count <= '0;
                        gear        <= '0;
                        stage       <= MEASURE;
                    end
                end
                MEASURE: begin
                    index       <= index + 16'd1;
                    frame_count <= frame_count + 6'd1;
                    if (taken_late) begin
                        stage <= EMPTY;
                    end else if (frame_count == 6'd63) begin
                        line <= line_next;
                        if (!span_wide_q) begin
                            period         <= {difference[37:16], 18'd0};
                            gear           <= '0;
                            dwell          <= '0;
                            input_filtered <= '0;
                            jitter         <= {7'd0, difference[37:16], 7'd0};
                            stage          <= RUN;
                        end
                    end
                end
                default: begin
                    index <= index + 16'd1;
                    line  <= line_next;
                    if (restart_q) begin
                        frame_count <= '0;
                        gear        <= '0;
                        stage       <= taken_late ? EMPTY : MEASURE;
                    end else begin
                        period         <= period_next;
                        input_filtered <= input_filtered + filter_step;
                        jitter         <= 36'($signed(jitter) + jitter_step);
                        if (slip_q) begin
                            gear  <= '0;
                            dwell <= '0;
                        end else if (gear != GEAR_LAST) begin
                            if (dwell == dwell_last) begin
                                gear  <= gear + {3'd0, noisy_q};
                                dwell <= '0;
                            end else begin
                                dwell <= dwell + 14'd1;
                            end
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Loop state
    // ------------------------------------------------------------------------

    logic [43:0]        position;
    logic [47:0]        ratio_ext;
    logic [31:0]        ratio;
    logic signed [32:0] filtered;
    logic               acquired;
    logic [6:0]         lock_count;
    logic               override_active;
    logic               recentre_pending;
    logic [15:0]        recentre_index;
    logic               flush_pending;
    logic signed [10:0] loop_distance;

    assign ratio = ratio_ext[47:16];

    logic [31:0] override_ratio;

    always_comb begin
        if (ratio_ovr < RATIO_MIN) begin
            override_ratio = RATIO_MIN;
        end else if (ratio_ovr > RATIO_MAX) begin
            override_ratio = RATIO_MAX;
        end else begin
            override_ratio = ratio_ovr;
        end
    end

    // Ring length of the channel count, as the scheduler forms it
    logic [10:0] ring_size;

    always_comb begin
        if (chan_count > 6'd16) begin
            ring_size = 11'd256;
        end else if (chan_count > 6'd8) begin
            ring_size = 11'd512;
        end else begin
            ring_size = 11'd1024;
        end
    end

    // ------------------------------------------------------------------------
    // Tick sequence
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        WAIT_TICK,
        MAGNITUDE,
        LIMIT,
        DIVIDE,
        TARGET,
        ERROR,
        ADJUST,
        FILTER,
        APPLY,
        RATIO_START,
        RATIO_DIVIDE,
        TAPS,
        DISTANCE,
        PLACE
    } step_t;

    step_t sequence_state;

    logic [23:0]        snap_period;
    logic [15:0]        snap_index;
    logic [15:0]        snap_newest;
    logic [10:0]        snap_ring;
    logic               snap_running;
    logic               snap_span;
    logic               snap_unmeasured;
    logic               snap_idle;
    logic               snap_geared;
    logic               snap_override;
    logic [39:0]        elapsed;
    logic               elapsed_negative;
    logic               elapsed_far;
    logic [43:0]        base_gap;
    logic signed [43:0] error;
    logic               acquire;
    logic [43:0]        tracked_partial;
    logic signed [48:0] ratio_sum;
    logic signed [27:0] filter_delta;
    logic [9:0]         acquired_taps;

    // Low difference bits only borrow into the kept ones
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0]        elapsed_full;
    /* verilator lint_on UNUSEDSIGNAL */

    assign elapsed_full = {stamp, 16'd0} - line;

    // One divider by P8 gives the measured fraction |E8| * 2^16 / P8 (the
    // quotient's top 19 bits) and, at acquisition, R = span * 2^32 / P8.
    logic        ratio_pass;
    logic        divide_start;
    logic        divide_done;
    logic [23:0] divide_head;
    logic [30:0] divide_tail;
    logic [30:0] divide_quotient;

    assign ratio_pass   = (sequence_state == RATIO_START);
    assign divide_start = (sequence_state == LIMIT) || ratio_pass;
    assign divide_head  = ratio_pass ? {3'd0, tick_span, 1'b0} : elapsed[26:3];
    assign divide_tail  = ratio_pass ? 31'd0 : {elapsed[2:0], 28'd0};

    seq_divider #(
        .DEN_BITS (24),
        .QUO_BITS (31)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .head     (divide_head),
        .tail     (divide_tail),
        .divisor  (snap_period),
        .done     (divide_done),
        .quotient (divide_quotient)
    );

    // Ratio from the periods, with the quotient valid only below 2^31
    logic        ratio_wide;
    logic [31:0] measured_ratio;

    always_comb begin
        if (ratio_wide || divide_quotient > RATIO_MAX[30:0]) begin
            measured_ratio = RATIO_MAX;
        end else if (divide_quotient < RATIO_MIN[30:0]) begin
            measured_ratio = RATIO_MIN;
        end else begin
            measured_ratio = {1'b0, divide_quotient};
        end
    end

    // Loop arithmetic, Kp = 2^-6 and Ki = 2^-14
    logic [15:0]        offset_index;
    logic [15:0]        distance_index;
    logic               loop_open;
    logic               tracking;
    logic [18:0]        fraction;
    logic [43:0]        fraction_offset;
    logic               tracking_free;
    logic               error_far;
    logic signed [45:0] ratio_change;
    logic signed [43:0] position_offset;
    logic [47:0]        ratio_next;
    logic signed [33:0] filter_gap_tick;
    logic signed [11:0] acquired_gap;
    logic signed [10:0] acquired_distance;

    assign offset_index      = 16'(frame_offset);
    assign distance_index    = 16'(loop_distance);
    assign loop_open         = snap_running && snap_span && !snap_override;
    assign tracking          = loop_open && !acquire;
    assign fraction          = elapsed_far ? 19'h7_FFFF : divide_quotient[30:12];
    assign fraction_offset   = {13'd0, fraction, 12'd0};
    assign tracking_free     = acquired && !override_active;
    assign error_far         = !magnitude_below(error, 31);
    assign ratio_change      = 46'(error) <<< 2;
    assign position_offset   = error >>> 6;
    assign filter_gap_tick   = 34'($signed(error[32:0])) - 34'(filtered);
    assign acquired_gap      = $signed({1'b0, snap_ring}) - $signed({2'b00, acquired_taps});
    assign acquired_distance = 11'(acquired_gap >>> 1);

    always_comb begin
        if (ratio_sum < $signed({1'b0, RATIO_MIN, 16'd0})) begin
            ratio_next = {RATIO_MIN, 16'd0};
        end else if (ratio_sum > $signed({1'b0, RATIO_MAX, 16'd0})) begin
            ratio_next = {RATIO_MAX, 16'd0};
        end else begin
            ratio_next = ratio_sum[47:0];
        end
    end

    // Error magnitude bands
    function automatic logic magnitude_below(input logic [43:0] value, input int bits);
        logic [43:0] high_mask;
        logic [43:0] low_mask;
        high_mask = ~((44'd1 << bits) - 44'd1);
        low_mask  = (44'd1 << bits) - 44'd1;
        if (!value[43]) begin
            magnitude_below = (value & high_mask) == '0;
        end else begin
            magnitude_below = ((value & high_mask) == high_mask) && ((value & low_mask) != '0);
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_state   <= WAIT_TICK;
            snap_period      <= '0;
            snap_index       <= '0;
            snap_newest      <= '0;
            snap_ring        <= '0;
            snap_running     <= 1'b0;
            snap_span        <= 1'b0;
            snap_unmeasured  <= 1'b0;
            snap_idle        <= 1'b0;
            snap_geared      <= 1'b0;
            snap_override    <= 1'b0;
            source_stopped   <= 1'b0;
            ratio_wide       <= 1'b0;
            elapsed          <= '0;
            elapsed_negative <= 1'b0;
            elapsed_far      <= 1'b0;
            base_gap         <= '0;
            error            <= '0;
            acquire          <= 1'b0;
            tracked_partial  <= '0;
            ratio_sum        <= '0;
            filter_delta     <= '0;
            acquired_taps    <= 10'd128;
        end else begin
            case (sequence_state)
                WAIT_TICK: begin
                    if (tick) begin
                        elapsed         <= elapsed_full[47:8];
                        snap_period     <= period[39:16];
                        snap_index      <= index;
                        snap_newest     <= w_new;
                        snap_ring       <= ring_size;
                        snap_running    <= stage == RUN;
                        snap_span       <= span_valid || block_last;
                        snap_unmeasured <= !span_valid;
                        snap_idle       <= frame_taken && {idle, 5'd0} >= {1'b0, period[39:16]};
                        snap_geared     <= gear >= GEAR_LOCK || clean;
                        snap_override   <= ratio_ovr_en;
                        sequence_state  <= MAGNITUDE;
                    end
                end
                MAGNITUDE: begin
                    source_stopped   <= snap_idle || (snap_unmeasured && !snap_override);
                    elapsed_negative <= elapsed[39];
                    elapsed          <= elapsed[39] ? 40'(-elapsed) : elapsed;
                    sequence_state   <= LIMIT;
                end
                LIMIT: begin
                    elapsed_far    <= elapsed >= {13'd0, snap_period, 3'd0};
                    sequence_state <= DIVIDE;
                end
                DIVIDE: begin
                    if (divide_done) begin
                        sequence_state <= TARGET;
                    end
                end
                TARGET: begin
                    base_gap       <= {snap_index - distance_index, 28'd0} - position;
                    sequence_state <= ERROR;
                end
                ERROR: begin
                    if (elapsed_negative) begin
                        error <= $signed(base_gap - fraction_offset);
                    end else begin
                        error <= $signed(base_gap + fraction_offset);
                    end
                    sequence_state <= ADJUST;
                end
                ADJUST: begin
                    acquire         <= !tracking_free || error_far;
                    tracked_partial <= position + ((!tracking_free || error_far) ? error : position_offset);
                    ratio_sum       <= $signed({1'b0, ratio_ext}) + 49'(ratio_change);
                    filter_delta    <= 28'(filter_gap_tick >>> 6);
                    sequence_state  <= FILTER;
                end
                FILTER: begin
                    sequence_state <= APPLY;
                end
                APPLY: begin
                    if (loop_open && acquire) begin
                        ratio_wide     <= {3'd0, tick_span, 1'b0} >= snap_period;
                        sequence_state <= RATIO_START;
                    end else begin
                        sequence_state <= WAIT_TICK;
                    end
                end
                RATIO_START: begin
                    sequence_state <= RATIO_DIVIDE;
                end
                RATIO_DIVIDE: begin
                    if (divide_done) begin
                        sequence_state <= TAPS;
                    end
                end
                TAPS: begin
                    if (ratio > RATIO_ONE) begin
                        acquired_taps <= 10'((ratio + 32'h001F_FFFF) >> 21);
                    end else begin
                        acquired_taps <= 10'd128;
                    end
                    sequence_state <= DISTANCE;
                end
                DISTANCE: begin
                    tracked_partial[43:28] <= tracked_partial[43:28] + distance_index
                                            - 16'(acquired_distance);
                    sequence_state         <= PLACE;
                end
                PLACE: begin
                    sequence_state <= WAIT_TICK;
                end
                default: begin
                    sequence_state <= WAIT_TICK;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Loop update
    // ------------------------------------------------------------------------

    logic        update_open;
    logic        update_last;
    logic        filtered_unlock;
    logic        filtered_quiet;
    logic [43:0] override_anchor;
    logic [27:0] recentre_fraction;

    // An acquisition places t after the ratio division, and a re-centre or
    // flush of the same tick waits for it.
    assign update_open       = sequence_state != WAIT_TICK;
    assign update_last       = (sequence_state == APPLY && !(loop_open && acquire))
                            || sequence_state == PLACE;
    assign filtered_unlock   = !magnitude_below(44'(filtered), 27);
    assign filtered_quiet    = magnitude_below(44'(filtered), 24);
    assign override_anchor   = {snap_newest - offset_index, phase_ovr};
    assign recentre_fraction = snap_override ? phase_ovr : position[27:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position         <= '0;
            ratio_ext        <= {RATIO_ONE, 16'd0};
            filtered         <= '0;
            acquired         <= 1'b0;
            lock             <= 1'b0;
            lock_count       <= '0;
            override_active  <= 1'b0;
            recentre_pending <= 1'b0;
            recentre_index   <= '0;
            flush_pending    <= 1'b0;
            loop_distance    <= '0;
        end else begin
            if (recentre) begin
                recentre_pending <= 1'b1;
                recentre_index   <= recentre_pos;
            end

            // A flush during a tick acts after that tick's update
            if (flush && (update_open || tick)) begin
                flush_pending <= 1'b1;
            end else if (flush) begin
                acquired   <= 1'b0;
                lock       <= 1'b0;
                lock_count <= '0;
            end

            // Ratio and filtered error a cycle ahead of the position
            if (sequence_state == FILTER && tracking) begin
                ratio_ext <= ratio_next;
                filtered  <= filtered + 33'(filter_delta);
            end

            // Acquisition. The distance comes from the new ratio, and t is
            // placed one ratio ahead for the frame of the next tick.
            if (sequence_state == RATIO_DIVIDE && divide_done) begin
                ratio_ext <= {measured_ratio, 16'd0};
            end
            if (sequence_state == DISTANCE) begin
                loop_distance <= acquired_distance;
            end
            if (sequence_state == PLACE) begin
                position <= tracked_partial + {12'd0, ratio};
            end

            if (sequence_state == APPLY) begin
                if (snap_override) begin
                    ratio_ext       <= {override_ratio, 16'd0};
                    lock            <= 1'b0;
                    lock_count      <= '0;
                    override_active <= 1'b1;
                    if (override_active) begin
                        position <= position + {12'd0, override_ratio};
                    end else begin
                        position <= override_anchor;
                    end
                end else begin
                    override_active <= 1'b0;
                    if (!loop_open) begin
                        position   <= position + {12'd0, ratio};
                        acquired   <= tracking_free && snap_span;
                        lock       <= 1'b0;
                        lock_count <= '0;
                    end else if (acquire) begin
                        acquired   <= 1'b1;
                        lock       <= 1'b0;
                        lock_count <= '0;
                        filtered   <= '0;
                    end else begin
                        position <= tracked_partial + {12'd0, ratio};
                        if (filtered_unlock || !snap_geared) begin
                            lock       <= 1'b0;
                            lock_count <= '0;
                        end else if (filtered_quiet) begin
                            if (lock_count != LOCK_TICKS) begin
                                lock_count <= lock_count + 7'd1;
                            end
                            if (lock_count >= LOCK_TICKS - 7'd1) begin
                                lock <= 1'b1;
                            end
                        end else begin
                            lock_count <= '0;
                        end
                    end
                end
            end

            // Re-centre and flush requested during this tick come last
            if (update_last) begin
                if (recentre_pending) begin
                    recentre_pending <= 1'b0;
                    position         <= {recentre_index, recentre_fraction};
                    if (!snap_override) begin
                        acquired   <= 1'b0;
                        lock       <= 1'b0;
                        lock_count <= '0;
                    end
                end
                if (flush_pending || flush) begin
                    flush_pending <= 1'b0;
                    acquired      <= 1'b0;
                    lock          <= 1'b0;
                    lock_count    <= '0;
                end
            end

            if (ratio_ovr_en) begin
                lock <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame parameters: step, taps and gain from the ratio
    // ------------------------------------------------------------------------

    logic [31:0] active_ratio;

    assign active_ratio = ratio_ovr_en ? override_ratio : ratio;

    // The reciprocal runs continuously on the present state, and each result
    // is published together with the ratio and position it was taken from.
    logic        reciprocal_start;
    logic        reciprocal_done;
    logic        reciprocal_busy;
    logic [18:0] reciprocal_quotient;
    logic [31:0] snap_ratio;
    logic [43:0] snap_position;

    assign reciprocal_start = !reciprocal_busy;

    seq_divider #(
        .DEN_BITS (32),
        .QUO_BITS (19)
    ) u_reciprocal (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (reciprocal_start),
        .head     (32'h0800_0000),
        .tail     (19'd0),
        .divisor  (active_ratio),
        .done     (reciprocal_done),
        .quotient (reciprocal_quotient)
    );

    logic       stretch;
    logic [9:0] rounded_taps;

    assign stretch      = snap_ratio > RATIO_ONE;
    assign rounded_taps = 10'((snap_ratio + 32'h001F_FFFF) >> 21);

    // Step, taps and gain of the snapshot
    logic        product_load;
    logic        publish;
    logic [18:0] next_step;
    logic [9:0]  next_taps;
    logic [16:0] next_gain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_busy <= 1'b0;
            snap_ratio      <= RATIO_ONE;
            snap_position   <= '0;
            product_load    <= 1'b0;
            publish         <= 1'b0;
            next_step       <= 19'h4_0000;
            next_taps       <= 10'd128;
            next_gain       <= 17'h1_0000;
        end else begin
            product_load <= reciprocal_done;
            publish      <= product_load;
            if (reciprocal_start) begin
                reciprocal_busy <= 1'b1;
                snap_ratio      <= active_ratio;
                snap_position   <= position;
            end
            if (publish) begin
                reciprocal_busy <= 1'b0;
            end
            if (reciprocal_done) begin
                if (stretch) begin
                    next_step <= reciprocal_quotient;
                    next_taps <= rounded_taps;
                    next_gain <= reciprocal_quotient[18:2];
                end else begin
                    next_step <= 19'h4_0000;
                    next_taps <= 10'd128;
                    next_gain <= 17'h1_0000;
                end
            end
        end
    end

    // Start position p0 = (phi13 * s) >> 13, in two stages
    logic [25:0] start_low;
    logic [24:0] start_high;

    // Low product bits only carry into the kept ones
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] start_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign start_product = {6'd0, start_low} + {start_high, 7'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_low  <= '0;
            start_high <= '0;
        end else begin
            if (product_load) begin
                start_low  <= next_step * snap_position[21:15];
                start_high <= next_step * snap_position[27:22];
            end
        end
    end

    // Publish
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            param_pos   <= '0;
            param_ratio <= RATIO_ONE;
            param_step  <= 19'h4_0000;
            param_taps  <= 10'd128;
            param_gain  <= 17'h1_0000;
            param_start <= '0;
        end else begin
            if (publish) begin
                param_pos   <= snap_position;
                param_ratio <= snap_ratio;
                param_step  <= next_step;
                param_taps  <= next_taps;
                param_gain  <= next_gain;
                param_start <= start_product[31:13];
            end
        end
    end

endmodule
