// ============================================================================
// mac_lane.sv
// Multiply-accumulate lane with round and saturate
// ============================================================================

module mac_lane #(
    parameter int SLOTS = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // Tap controls, one cycle ahead of the samples
    input  logic             upper,
    input  logic             tap_valid,
    input  logic             tap_first,
    input  logic             tap_last,
    input  logic [4:0]       entry,
    input  logic [2:0]       slot,
    input  logic [SLOTS-1:0] entry_on,

    // Both samples of a history word, the coefficient and the enable, in the
    // cycle after the bank read register
    input  logic [47:0]      samples,
    input  logic [17:0]      coef,
    input  logic             enable,

    // Zero write of an entry that is not computed
    input  logic             zero_wr,
    input  logic [4:0]       zero_entry,

    // Frame buffer write port
    output logic             fb_wr,
    output logic [4:0]       fb_entry,
    output logic [23:0]      fb_data
);

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    // The controls arrive from the scheduler one cycle early and are held
    // here, beside the lane, so the enable decode is local.
    logic             in_upper;
    logic             in_valid;
    logic             in_first;
    logic             in_last;
    logic [4:0]       in_entry;
    logic [2:0]       in_slot;
    logic [SLOTS-1:0] in_entry_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_upper    <= 1'b0;
            in_valid    <= 1'b0;
            in_first    <= 1'b0;
            in_last     <= 1'b0;
            in_entry    <= '0;
            in_slot     <= '0;
            in_entry_on <= '0;
        end else begin
            in_upper    <= upper;
            in_valid    <= tap_valid;
            in_first    <= tap_first;
            in_last     <= tap_last;
            in_entry    <= entry;
            in_slot     <= slot;
            in_entry_on <= entry_on;
        end
    end

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    // The coefficient is recoded into radix-4 Booth digits before the operand
    // register, so the multiply stage starts from the digit selects.
    logic [8:0] digit_one;
    logic [8:0] digit_two;
    logic [8:0] digit_negative;

    always_comb begin
        for (int j = 0; j < 9; j++) begin
            logic high;
            logic mid;
            logic low;

            high              = coef[2*j+1];
            mid               = coef[2*j];
            low               = (j == 0) ? 1'b0 : coef[2*j-1];
            digit_one[j]      = mid ^ low;
            digit_two[j]      = (high & ~mid & ~low) | (~high & mid & low);
            digit_negative[j] = high;
        end
    end

    logic signed [23:0] op_sample;
    logic [8:0]         op_one;
    logic [8:0]         op_two;
    logic [8:0]         op_negative;
    logic               op_valid;
    logic               op_first;
    logic               op_last;
    logic [4:0]         op_entry;
    logic               op_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_sample   <= '0;
            op_one      <= '0;
            op_two      <= '0;
            op_negative <= '0;
            op_valid    <= 1'b0;
            op_first    <= 1'b0;
            op_last     <= 1'b0;
            op_entry    <= '0;
            op_enable   <= 1'b0;
        end else begin
            op_sample   <= in_upper ? samples[47:24] : samples[23:0];
            op_one      <= digit_one;
            op_two      <= digit_two;
            op_negative <= digit_negative;
            op_valid    <= in_valid;
            op_first    <= in_first;
            op_last     <= in_last;
            op_entry    <= in_entry;
            op_enable   <= in_entry_on[in_slot] && enable;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply: radix-4 Booth rows reduced to carry-save form
    // ------------------------------------------------------------------------

    // A 48-bit carry-propagate adder does not close in one cycle at the slow
    // corner, so the product and the sum stay in carry-save form until the
    // channel ends. Every row is kept as an unsigned word whose sign bit is
    // inverted, which moves all sign extension into one constant row.
    function automatic logic [95:0] carry_save(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
        logic [47:0] sum;
        logic [47:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Each row carries an offset of 2^25 at its weight, and the nine offsets
    // sum to 2^25 x (4^9 - 1) / 3.
    localparam logic [47:0] ROW_BIAS = 48'(-(64'h200_0000 * 64'd87381));

    logic [8:0][47:0] booth_row;
    logic [47:0]      booth_negate;

    always_comb begin
        booth_negate = '0;
        for (int j = 0; j < 9; j++) begin
            logic [25:0] magnitude;
            logic [25:0] row;

            if (op_one[j]) begin
                magnitude = {{2{op_sample[23]}}, op_sample};
            end else if (op_two[j]) begin
                magnitude = {op_sample[23], op_sample, 1'b0};
            end else begin
                magnitude = '0;
            end

            row               = op_negative[j] ? ~magnitude : magnitude;
            booth_row[j]      = 48'({~row[25], row[24:0]}) << (2 * j);
            booth_negate[2*j] = op_negative[j];
        end
    end

    logic [47:0] level1 [6];
    logic [47:0] level2 [4];
    logic [47:0] level3 [4];
    logic [47:0] level4 [3];
    logic [47:0] product_sum_next;
    logic [47:0] product_carry_next;

    always_comb begin
        {level1[1], level1[0]} = carry_save(booth_row[0], booth_row[1], booth_row[2]);
        {level1[3], level1[2]} = carry_save(booth_row[3], booth_row[4], booth_row[5]);
        {level1[5], level1[4]} = carry_save(booth_row[6], booth_row[7], booth_row[8]);
        {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
        {level3[3], level3[2]} = carry_save(level2[3], booth_negate, ROW_BIAS);
        {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
        level4[2]              = level3[3];
        {product_carry_next, product_sum_next} = carry_save(level4[0], level4[1], level4[2]);
    end

    logic [47:0] product_sum;
    logic [47:0] product_carry;
    logic        m1_valid;
    logic        m1_first;
    logic        m1_last;
    logic [4:0]  m1_entry;
    logic        m1_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum   <= '0;
            product_carry <= '0;
            m1_valid      <= 1'b0;
            m1_first      <= 1'b0;
            m1_last       <= 1'b0;
            m1_entry      <= '0;
            m1_enable     <= 1'b0;
        end else begin
            product_sum   <= product_sum_next;
            product_carry <= product_carry_next;
            m1_valid      <= op_valid;
            m1_first      <= op_first;
            m1_last       <= op_last;
            m1_entry      <= op_entry;
            m1_enable     <= op_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate in carry-save form
    // ------------------------------------------------------------------------

    // The first tap starts from 2^16 in place of zero, so the sum already holds
    // the rounding term of (acc + 2^16) >>> 17 and no second add is needed.
    // That term must not wrap, which the result stage detects below.
    logic [47:0] acc_sum;
    logic [47:0] acc_carry;
    logic [47:0] base_sum;
    logic [47:0] base_carry;
    logic [47:0] partial_sum;
    logic [47:0] partial_carry;
    logic [47:0] acc_sum_next;
    logic [47:0] acc_carry_next;
    logic        acc_clk;

    assign base_sum   = m1_first ? 48'h1_0000 : acc_sum;
    assign base_carry = m1_first ? 48'h0 : acc_carry;

    always_comb begin
        {partial_carry, partial_sum}   = carry_save(base_sum, base_carry, product_sum);
        {acc_carry_next, acc_sum_next} = carry_save(partial_sum, partial_carry, product_carry);
    end

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (m1_valid || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_sum   <= '0;
            acc_carry <= '0;
        end else begin
            acc_sum   <= acc_sum_next;
            acc_carry <= acc_carry_next;
        end
    end

    logic       acc_done;
    logic [4:0] acc_entry;
    logic       acc_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_done   <= 1'b0;
            acc_entry  <= '0;
            acc_enable <= 1'b0;
        end else begin
            acc_done   <= m1_valid && m1_last;
            acc_entry  <= m1_entry;
            acc_enable <= m1_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Resolve, carry select
    // ------------------------------------------------------------------------

    // The sum is resolved in 16-bit parts. The upper two parts are added for
    // both carries while the lowest resolves, and the next stage selects, so
    // no carry runs further than 16 bits in a cycle.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] part_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0] part_mid;
    logic [16:0] part_mid_carry;
    logic [15:0] part_high;
    logic [15:0] part_high_carry;
    logic        low_carry;
    logic [16:0] mid_q;
    logic [16:0] mid_carry_q;
    logic [15:0] high_q;
    logic [15:0] high_carry_q;
    logic        low_valid;
    logic [4:0]  low_entry;
    logic        low_enable;
    logic        low_clk;

    assign part_low        = {1'b0, acc_sum[15:0]} + {1'b0, acc_carry[15:0]};
    assign part_mid        = {1'b0, acc_sum[31:16]} + {1'b0, acc_carry[31:16]};
    assign part_mid_carry  = {1'b0, acc_sum[31:16]} + {1'b0, acc_carry[31:16]} + 17'd1;
    assign part_high       = acc_sum[47:32] + acc_carry[47:32];
    assign part_high_carry = acc_sum[47:32] + acc_carry[47:32] + 16'd1;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (acc_done || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_carry    <= 1'b0;
            mid_q        <= '0;
            mid_carry_q  <= '0;
            high_q       <= '0;
            high_carry_q <= '0;
        end else begin
            low_carry    <= part_low[16];
            mid_q        <= part_mid;
            mid_carry_q  <= part_mid_carry;
            high_q       <= part_high;
            high_carry_q <= part_high_carry;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid  <= 1'b0;
            low_entry  <= '0;
            low_enable <= 1'b0;
        end else begin
            low_valid  <= acc_done;
            low_entry  <= acc_entry;
            low_enable <= acc_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Round
    // ------------------------------------------------------------------------

    logic signed [30:0] round_q;
    logic               round_bit16;
    logic               round_wrap;
    logic               round_valid;
    logic [4:0]         round_entry;
    logic               round_enable;
    logic               round_clk;

    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (low_valid || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (round_clk)
    );

    logic [16:0] mid_total;
    logic [15:0] high_total;

    assign mid_total  = low_carry ? mid_carry_q : mid_q;
    assign high_total = mid_total[16] ? high_carry_q : high_q;

    always_ff @(posedge round_clk or negedge rst_n) begin
        if (!rst_n) begin
            round_q     <= '0;
            round_bit16 <= 1'b0;
        end else begin
            round_q     <= {high_total, mid_total[15:1]};
            round_bit16 <= mid_total[0];
        end
    end

    // A sum within 2^16 of the positive limit wraps to the negative end once
    // the rounding term is in, and then saturates high.
    assign round_wrap = (round_q == 31'h4000_0000) && !round_bit16;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid  <= 1'b0;
            round_entry  <= '0;
            round_enable <= 1'b0;
        end else begin
            round_valid  <= low_valid;
            round_entry  <= low_entry;
            round_enable <= low_enable;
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
