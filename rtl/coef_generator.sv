// ============================================================================
// coef_generator.sv
// Interpolated prototype coefficients broadcast to the lanes
// ============================================================================

module coef_generator (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    // Frame constants
    input  logic [18:0]       start,
    input  logic [18:0]       step,
    input  logic [16:0]       gain,

    // Tap issue
    input  logic              tap_valid,
    input  logic              tap_first,

    // Coefficient source
    input  logic              coef_valid,
    input  logic              mute_off,

    // Coefficient banks
    output logic              bank_rd,
    output logic [1:0]        bank_sel,
    output logic [8:0]        bank_addr,
    input  logic [4*37-1:0]   bank_words,

    // Broadcast
    output logic signed [17:0] coef
);

    // ------------------------------------------------------------------------
    // Prototype position, Q15.13
    // ------------------------------------------------------------------------

    logic pos_valid;

    logic position_clk;

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (tap_valid || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_valid <= 1'b0;
        end else begin
            pos_valid <= tap_valid;
        end
    end

    // The step is added in two halves, and the carry out of the lower half
    // reaches the upper half one tap later. The pending carry is added back
    // when the index is formed, so no carry runs through 28 bits in a cycle.
    logic [13:0] position_low;
    logic [13:0] position_high;
    logic        position_carry;

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            position_low   <= '0;
            position_high  <= '0;
            position_carry <= 1'b0;
        end else if (tap_first) begin
            position_low   <= start[13:0];
            position_high  <= {9'd0, start[18:14]};
            position_carry <= 1'b0;
        end else begin
            {position_carry, position_low} <= {1'b0, position_low} + {1'b0, step[13:0]};
            position_high                  <= position_high + {9'd0, step[18:14]} + {13'd0, position_carry};
        end
    end

    // ------------------------------------------------------------------------
    // Mirror addressing
    // ------------------------------------------------------------------------

    logic [14:0] index;
    logic [7:0]  fraction;
    logic [10:0] mirror_index;
    logic [10:0] word_index;
    logic [8:0]  weight;
    logic        at_last;
    logic        beyond;

    assign index        = {position_high + {13'd0, position_carry}, position_low[13]};
    assign fraction     = position_low[12:5];
    assign mirror_index = 11'd2046 - index[10:0];
    assign at_last      = (index == 15'd4095);
    assign beyond       = (index[14:12] != 3'd0);

    always_comb begin
        if (index[14:11] == 4'd0) begin
            word_index = index[10:0];
            weight     = {1'b0, fraction};
        end else if (at_last) begin
            word_index = 11'd0;
            weight     = 9'd256 - {1'b0, fraction};
        end else begin
            word_index = mirror_index;
            weight     = 9'd256 - {1'b0, fraction};
        end
    end

    logic [10:0] addr_word;
    logic [8:0]  addr_weight;
    logic        addr_last;
    logic        addr_zero;
    logic        addr_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_word   <= '0;
            addr_weight <= '0;
            addr_last   <= 1'b0;
            addr_zero   <= 1'b0;
            addr_valid  <= 1'b0;
        end else begin
            addr_word   <= word_index;
            addr_weight <= weight;
            addr_last   <= at_last;
            addr_zero   <= beyond;
            addr_valid  <= pos_valid;
        end
    end

    assign bank_rd   = addr_valid && !addr_zero && coef_valid;
    assign bank_sel  = addr_word[10:9];
    assign bank_addr = addr_word[8:0];

    // ------------------------------------------------------------------------
    // Wait for the bank read register
    // ------------------------------------------------------------------------

    // Three cycles: bank input register, macro access, read-data register
    logic [1:0] wait_select    [3];
    logic [8:0] wait_weight [3];
    logic [2:0] wait_last;
    logic [2:0] wait_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                wait_select[i] <= '0;
                wait_weight[i] <= '0;
            end
            wait_last <= '0;
            wait_zero <= '0;
        end else begin
            wait_select[0] <= bank_sel;
            wait_weight[0] <= addr_weight;
            for (int i = 1; i < 3; i++) begin
                wait_select[i] <= wait_select[i-1];
                wait_weight[i] <= wait_weight[i-1];
            end
            wait_last <= {wait_last[1:0], addr_last};
            wait_zero <= {wait_zero[1:0], addr_zero};
        end
    end

    // ------------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------------

    logic [36:0] selected;
    logic        use_data;

    assign selected = bank_words[37*wait_select[2] +: 37];
    assign use_data = (coef_valid || mute_off) && !wait_zero[2];

    logic signed [17:0] point;
    logic signed [18:0] slope;
    logic [8:0]         point_weight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point        <= '0;
            slope        <= '0;
            point_weight <= '0;
        end else begin
            point_weight <= wait_weight[2];
            if (!use_data) begin
                point <= '0;
                slope <= '0;
            end else if (wait_last[2]) begin
                point <= '0;
                slope <= {selected[17], selected[17:0]};
            end else begin
                point <= selected[17:0];
                slope <= selected[36:18];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Carry-save helpers
    // ------------------------------------------------------------------------

    // The products are reduced to carry-save pairs and resolved in the next
    // stage, because a multiplier with its final adder does not close in one
    // cycle at the slow corner.
    function automatic logic [51:0] carry_save26(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
        logic [25:0] sum;
        logic [25:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    function automatic logic [67:0] carry_save34(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
        logic [33:0] sum;
        logic [33:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // ------------------------------------------------------------------------
    // Interpolate
    // ------------------------------------------------------------------------

    // Slope x weight modulo 2^26, one row per weight bit
    logic [8:0][25:0] weight_row;
    logic [25:0]      weight_level1 [6];
    logic [25:0]      weight_level2 [4];
    logic [25:0]      weight_level3 [3];
    logic [25:0]      offset_sum_next;
    logic [25:0]      offset_carry_next;

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            weight_row[i] = point_weight[i] ? (26'(slope) << i) : 26'd0;
        end
        {weight_level1[1], weight_level1[0]} = carry_save26(weight_row[0], weight_row[1], weight_row[2]);
        {weight_level1[3], weight_level1[2]} = carry_save26(weight_row[3], weight_row[4], weight_row[5]);
        {weight_level1[5], weight_level1[4]} = carry_save26(weight_row[6], weight_row[7], weight_row[8]);
        {weight_level2[1], weight_level2[0]} = carry_save26(weight_level1[0], weight_level1[1], weight_level1[2]);
        {weight_level2[3], weight_level2[2]} = carry_save26(weight_level1[3], weight_level1[4], weight_level1[5]);
        {weight_level3[1], weight_level3[0]} = carry_save26(weight_level2[0], weight_level2[1], weight_level2[2]);
        weight_level3[2]                     = weight_level2[3];
        {offset_carry_next, offset_sum_next} = carry_save26(weight_level3[0], weight_level3[1], weight_level3[2]);
    end

    // Only bits 25:8 of the offset are kept. Their carry in from the bits
    // below is resolved in this stage, so the next one adds 18 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]         offset_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [25:8]        offset_sum;
    logic [25:8]        offset_carry;
    logic               offset_carry_in;
    logic signed [17:0] base_q;

    assign offset_low = {1'b0, offset_sum_next[7:0]} + {1'b0, offset_carry_next[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_sum      <= '0;
            offset_carry    <= '0;
            offset_carry_in <= 1'b0;
            base_q          <= '0;
        end else begin
            offset_sum      <= offset_sum_next[25:8];
            offset_carry    <= offset_carry_next[25:8];
            offset_carry_in <= offset_low[8];
            base_q          <= point;
        end
    end

    // The point plus the offset (slope x weight) >>> 8, modulo 2^18
    logic [17:0] interpolate_sum;
    logic [17:0] interpolate_carry;

    always_comb begin
        interpolate_sum   = offset_sum ^ offset_carry ^ base_q;
        interpolate_carry = ((offset_sum & offset_carry) | (offset_sum & base_q) | (offset_carry & base_q)) << 1;
    end

    logic signed [17:0] raw_coef;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_coef <= '0;
        end else begin
            raw_coef <= interpolate_sum + interpolate_carry + {17'd0, offset_carry_in};
        end
    end

    // ------------------------------------------------------------------------
    // Stretch gain, radix-4 Booth rows
    // ------------------------------------------------------------------------

    // Rows are unsigned with the sign bit inverted, and one constant row
    // removes their offsets, 2^19 x (4^9 - 1) / 3 in all. The sum is kept
    // modulo 2^34.
    localparam logic [33:0] ROW_BIAS = 34'(-(64'h8_0000 * 64'd87381));

    // The gain is constant through a frame, so its digits are recoded a
    // cycle ahead, long before the first coefficient of the frame arrives.
    logic [17:0] gain_digits;
    logic [8:0]  gain_one;
    logic [8:0]  gain_two;
    logic [8:0]  gain_negative;

    assign gain_digits = {1'b0, gain};

    logic [8:0] digit_one;
    logic [8:0] digit_two;
    logic [8:0] digit_negative;

    always_comb begin
        for (int j = 0; j < 9; j++) begin
            logic high;
            logic mid;
            logic low;

            high              = gain_digits[2*j+1];
            mid               = gain_digits[2*j];
            low               = (j == 0) ? 1'b0 : gain_digits[2*j-1];
            digit_one[j]      = mid ^ low;
            digit_two[j]      = (high & ~mid & ~low) | (~high & mid & low);
            digit_negative[j] = high;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_one      <= '0;
            gain_two      <= '0;
            gain_negative <= '0;
        end else begin
            gain_one      <= digit_one;
            gain_two      <= digit_two;
            gain_negative <= digit_negative;
        end
    end

    logic [8:0][33:0] gain_row;
    logic [33:0]      gain_negate;
    logic [33:0]      gain_level1 [6];
    logic [33:0]      gain_level2 [4];
    logic [33:0]      gain_level3 [4];
    logic [33:0]      gain_level4 [3];
    logic [33:0]      gain_sum_next;
    logic [33:0]      gain_carry_next;

    always_comb begin
        gain_negate = '0;
        for (int j = 0; j < 9; j++) begin
            logic [19:0] magnitude;
            logic [19:0] row;

            if (gain_one[j]) begin
                magnitude = {{2{raw_coef[17]}}, raw_coef};
            end else if (gain_two[j]) begin
                magnitude = {raw_coef[17], raw_coef, 1'b0};
            end else begin
                magnitude = '0;
            end

            row              = gain_negative[j] ? ~magnitude : magnitude;
            gain_row[j]      = 34'({~row[19], row[18:0]}) << (2 * j);
            gain_negate[2*j] = gain_negative[j];
        end

        {gain_level1[1], gain_level1[0]} = carry_save34(gain_row[0], gain_row[1], gain_row[2]);
        {gain_level1[3], gain_level1[2]} = carry_save34(gain_row[3], gain_row[4], gain_row[5]);
        {gain_level1[5], gain_level1[4]} = carry_save34(gain_row[6], gain_row[7], gain_row[8]);
        {gain_level2[1], gain_level2[0]} = carry_save34(gain_level1[0], gain_level1[1], gain_level1[2]);
        {gain_level2[3], gain_level2[2]} = carry_save34(gain_level1[3], gain_level1[4], gain_level1[5]);
        {gain_level3[1], gain_level3[0]} = carry_save34(gain_level2[0], gain_level2[1], gain_level2[2]);
        {gain_level3[3], gain_level3[2]} = carry_save34(gain_level2[3], gain_negate, ROW_BIAS);
        {gain_level4[1], gain_level4[0]} = carry_save34(gain_level3[0], gain_level3[1], gain_level3[2]);
        gain_level4[2]                   = gain_level3[3];
        {gain_carry_next, gain_sum_next} = carry_save34(gain_level4[0], gain_level4[1], gain_level4[2]);
    end

    // The carry out of the lowest 8 bits is resolved in this stage, which has
    // time to spare, so the next one adds 26 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]  gain_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [33:8] gain_sum;
    logic [33:8] gain_carry;
    logic        gain_carry_in;

    assign gain_low = {1'b0, gain_sum_next[7:0]} + {1'b0, gain_carry_next[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_sum      <= '0;
            gain_carry    <= '0;
            gain_carry_in <= 1'b0;
        end else begin
            gain_sum      <= gain_sum_next[33:8];
            gain_carry    <= gain_carry_next[33:8];
            gain_carry_in <= gain_low[8];
        end
    end

    // Bits 33:16 of the product, the scaled coefficient
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scaled = gain_sum + gain_carry + {25'd0, gain_carry_in};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef <= '0;
        end else begin
            coef <= scaled[25:8];
        end
    end

endmodule
