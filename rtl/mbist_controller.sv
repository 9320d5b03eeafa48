// ============================================================================
// mbist_controller.sv
// March C- on every bank in parallel
// ============================================================================

module mbist_controller #(
    parameter int BANKS = 12
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,
    input  logic                   mbist_en,
    input  logic                   pattern_select,
    input  logic [BANKS-1:0]       bank_mismatch,

    // Bank BIST ports
    output logic                   hold,
    output logic                   bist_en,
    output logic                   bist_men,
    output logic                   bist_wen,
    output logic                   bist_ren,
    output logic [8:0]             bist_addr,
    output logic [15:0]            bist_seed,
    output logic                   bist_pattern,
    output logic                   bist_invert,

    // Status
    output logic                   done,
    output logic                   fail,
    output logic                   finished
);

    localparam logic [15:0] SEED_STEP    = 16'h9E37;
    localparam logic [15:0] SEED_TOP     = 16'(511 * 32'h9E37);
    localparam logic [2:0]  DRAIN_CYCLES = 3'd7;

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    logic requested;

    sync_cell #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_en),
        .q     (requested)
    );

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        OFF,
        STOP,
        ENABLE,
        MARCH,
        QUIET,
        DISABLE
    } state_t;

    state_t state;

    logic [2:0] element;
    logic       op_index;
    logic [8:0] address;
    logic [15:0] seed;
    logic       element_down;
    logic       element_two_ops;
    logic       op_read;
    logic       op_invert;
    logic       last_op;
    logic       last_address;
    logic       pass_end;

    assign element_down    = (element == 3'd3) || (element == 3'd4);
    assign element_two_ops = (element != 3'd0) && (element != 3'd5);
    assign op_read         = (element != 3'd0) && !op_index;
    assign op_invert       = ((element == 3'd2) || (element == 3'd4)) ^ op_index;
    assign last_op         = !element_two_ops || op_index;
    assign last_address    = element_down ? (address == 9'd0) : (address == 9'd511);
    assign pass_end        = (element == 3'd5) && last_address;

    // A new run waits until the last read of the previous one has set the
    // status, 7 cycles after it left the port registers, so that no old read
    // sets BIST_DONE or BIST_FAIL after the new run has cleared them.
    logic [2:0] drain;
    logic       run_start;

    assign run_start = (state == OFF) && requested && (drain == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= '0;
        end else if (state == MARCH) begin
            drain <= DRAIN_CYCLES;
        end else if (drain != '0) begin
            drain <= drain - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= OFF;
            element  <= '0;
            op_index <= 1'b0;
        end else begin
            case (state)
                OFF: begin
                    if (run_start) begin
                        state <= STOP;
                    end
                end
                STOP: begin
                    state <= ENABLE;
                end
                ENABLE: begin
                    state    <= MARCH;
                    element  <= '0;
                    op_index <= 1'b0;
                end
                MARCH: begin
                    if (!requested) begin
                        state <= QUIET;
                    end
                    if (!last_op) begin
                        op_index <= 1'b1;
                    end else begin
                        op_index <= 1'b0;
                        if (pass_end) begin
                            element <= '0;
                        end else if (last_address) begin
                            element <= element + 3'd1;
                        end
                    end
                end
                QUIET: begin
                    state <= DISABLE;
                end
                DISABLE: begin
                    state <= OFF;
                end
                default: begin
                    state <= OFF;
                end
            endcase
        end
    end

    // Address and seed step together once per address
    logic step_load;
    logic step_clk;

    assign step_load = (state == ENABLE) || ((state == MARCH) && last_op);

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_load || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= '0;
            seed    <= '0;
        end else if (state != MARCH) begin
            address <= '0;
            seed    <= '0;
        end else if (!last_address) begin
            if (element_down) begin
                address <= address - 9'd1;
                seed    <= seed - SEED_STEP;
            end else begin
                address <= address + 9'd1;
                seed    <= seed + SEED_STEP;
            end
        end else if (pass_end || element == 3'd4) begin
            address <= '0;
            seed    <= '0;
        end else if (element == 3'd2) begin
            address <= 9'd511;
            seed    <= SEED_TOP;
        end else begin
            address <= element_down ? 9'd511 : '0;
            seed    <= element_down ? SEED_TOP : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic marching;
    logic bist_last;

    assign marching = (state == MARCH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold         <= 1'b0;
            bist_en      <= 1'b0;
            bist_men     <= 1'b0;
            bist_wen     <= 1'b0;
            bist_ren     <= 1'b0;
            bist_addr    <= '0;
            bist_seed    <= '0;
            bist_pattern <= 1'b0;
            bist_invert  <= 1'b0;
            bist_last    <= 1'b0;
            finished     <= 1'b0;
        end else begin
            hold         <= (state != OFF) || run_start;
            bist_en      <= (state == ENABLE) || marching || (state == QUIET);
            bist_men     <= marching;
            bist_wen     <= marching && !op_read;
            bist_ren     <= marching && op_read;
            bist_addr    <= address;
            bist_seed    <= seed;
            bist_invert  <= op_invert;
            bist_last    <= marching && pass_end;
            finished     <= (state == DISABLE);

            // The pattern is taken once per run, because the words already
            // written must be read back under the same pattern.
            if (run_start) begin
                bist_pattern <= pattern_select;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Miscompare tree
    // ------------------------------------------------------------------------

    // Each bank wrapper registers its own miscompare flag four cycles after
    // the port registers. The flags are joined in two registered levels, so
    // the last read of a pass reaches the status six cycles after them.
    localparam int GROUPS     = 3;
    localparam int GROUP_SIZE = BANKS / GROUPS;
    localparam int LAST_DELAY = 6;

    logic [LAST_DELAY-1:0] last_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pipe <= '0;
        end else begin
            last_pipe <= {last_pipe[LAST_DELAY-2:0], bist_last};
        end
    end

    logic [GROUPS-1:0] group_mismatch;
    logic              mismatch;
    logic              compare_last;

    assign compare_last = last_pipe[LAST_DELAY-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_mismatch <= '0;
            mismatch       <= 1'b0;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                group_mismatch[g] <= bank_mismatch[GROUP_SIZE * g +: GROUP_SIZE] != '0;
            end
            mismatch <= group_mismatch != '0;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            if (run_start) begin
                done <= 1'b0;
                fail <= 1'b0;
            end else begin
                if (mismatch) begin
                    fail <= 1'b1;
                end
                if (compare_last) begin
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
