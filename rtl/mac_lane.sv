// ============================================================================
// mac_lane.sv
// Multiply-accumulate lane with round and saturate
// ============================================================================

module mac_lane (
    input  logic        clk,
    input  logic        rst_n,

    // Both samples of a history word and the coefficient, in the cycle after
    // the bank read register
    input  logic [47:0] samples,
    input  logic        upper,
    input  logic [17:0] coef,
    input  logic        tap_valid,
    input  logic        tap_first,
    input  logic        tap_last,
    input  logic [4:0]  entry,
    input  logic        enable,

    // Zero write of an entry that is not computed
    input  logic        zero_wr,
    input  logic [4:0]  zero_entry,

    // Frame buffer write port
    output logic        fb_wr,
    output logic [4:0]  fb_entry,
    output logic [23:0] fb_data
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic signed [23:0] op_sample;
    logic signed [17:0] op_coef;
    logic               op_valid;
    logic               op_first;
    logic               op_last;
    logic [4:0]         op_entry;
    logic               op_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_sample <= '0;
            op_coef   <= '0;
            op_valid  <= 1'b0;
            op_first  <= 1'b0;
            op_last   <= 1'b0;
            op_entry  <= '0;
            op_enable <= 1'b0;
        end else begin
            op_sample <= upper ? samples[47:24] : samples[23:0];
            op_coef   <= coef;
            op_valid  <= tap_valid;
            op_first  <= tap_first;
            op_last   <= tap_last;
            op_entry  <= entry;
            op_enable <= enable;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply, first stage: two partial products
    // ------------------------------------------------------------------------

    logic signed [33:0] low_product;
    logic signed [32:0] high_product;

    assign low_product  = op_sample * $signed({1'b0, op_coef[8:0]});
    assign high_product = op_sample * $signed(op_coef[17:9]);

    logic signed [33:0] m1_low;
    logic signed [32:0] m1_high;
    logic               m1_valid;
    logic               m1_first;
    logic               m1_last;
    logic [4:0]         m1_entry;
    logic               m1_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_low    <= '0;
            m1_high   <= '0;
            m1_valid  <= 1'b0;
            m1_first  <= 1'b0;
            m1_last   <= 1'b0;
            m1_entry  <= '0;
            m1_enable <= 1'b0;
        end else begin
            m1_low    <= low_product;
            m1_high   <= high_product;
            m1_valid  <= op_valid;
            m1_first  <= op_first;
            m1_last   <= op_last;
            m1_entry  <= op_entry;
            m1_enable <= op_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply, second stage: product
    // ------------------------------------------------------------------------

    logic signed [41:0] product;

    assign product = {{8{m1_low[33]}}, m1_low} + {m1_high, 9'd0};

    logic signed [41:0] m2_product;
    logic               m2_valid;
    logic               m2_first;
    logic               m2_last;
    logic [4:0]         m2_entry;
    logic               m2_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m2_product <= '0;
            m2_valid   <= 1'b0;
            m2_first   <= 1'b0;
            m2_last    <= 1'b0;
            m2_entry   <= '0;
            m2_enable  <= 1'b0;
        end else begin
            m2_product <= product;
            m2_valid   <= m1_valid;
            m2_first   <= m1_first;
            m2_last    <= m1_last;
            m2_entry   <= m1_entry;
            m2_enable  <= m1_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // The first tap starts from 2^16 in place of zero, so the sum already holds
    // the rounding term of (acc + 2^16) >>> 17 and no second add is needed.
    // That term must not wrap, which the result stage detects below.
    logic signed [47:0] addend;
    logic signed [47:0] acc_base;
    logic signed [47:0] acc;
    logic               acc_done;
    logic [4:0]         acc_entry;
    logic               acc_enable;

    assign addend   = {{6{m2_product[41]}}, m2_product};
    assign acc_base = m2_first ? 48'sh1_0000 : acc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc        <= '0;
            acc_done   <= 1'b0;
            acc_entry  <= '0;
            acc_enable <= 1'b0;
        end else begin
            if (m2_valid) begin
                acc <= acc_base + addend;
            end
            acc_done   <= m2_valid && m2_last;
            acc_entry  <= m2_entry;
            acc_enable <= m2_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic signed [30:0] round_q;
    logic               round_wrap;
    logic               round_valid;
    logic [4:0]         round_entry;
    logic               round_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_q      <= '0;
            round_wrap   <= 1'b0;
            round_valid  <= 1'b0;
            round_entry  <= '0;
            round_enable <= 1'b0;
        end else begin
            // A sum within 2^16 of the positive limit wraps to the negative end
            // once the rounding term is in, and then saturates high.
            if (acc_done) begin
                round_q    <= acc[47:17];
                round_wrap <= (acc[47:16] == 32'h8000_0000);
            end
            round_valid  <= acc_done;
            round_entry  <= acc_entry;
            round_enable <= acc_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Saturate and write
    // ------------------------------------------------------------------------

    logic               too_high;
    logic               too_low;
    logic [23:0]        limited;

    assign too_high = round_wrap || (!round_q[30] && (round_q[29:23] != 7'h00));
    assign too_low  = round_q[30] && (round_q[29:23] != 7'h7F);

    always_comb begin
        if (too_high) begin
            limited = 24'h7FFFFF;
        end else if (too_low) begin
            limited = 24'h800000;
        end else begin
            limited = round_q[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_wr    <= 1'b0;
            fb_entry <= '0;
            fb_data  <= '0;
        end else begin
            fb_wr <= round_valid || zero_wr;
            if (round_valid) begin
                fb_entry <= round_entry;
                fb_data  <= round_enable ? limited : 24'd0;
            end else begin
                fb_entry <= zero_entry;
                fb_data  <= 24'd0;
            end
        end
    end

endmodule
