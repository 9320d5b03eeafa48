// ============================================================================
// coef_generator.sv
// Interpolated prototype coefficients broadcast to the lanes
// ============================================================================

module coef_generator (
    input  logic              clk,
    input  logic              rst_n,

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

    logic [27:0] position;
    logic        pos_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position  <= '0;
            pos_valid <= 1'b0;
        end else begin
            pos_valid <= tap_valid;
            if (tap_valid) begin
                if (tap_first) begin
                    position <= {9'd0, start};
                end else begin
                    position <= position + {9'd0, step};
                end
            end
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

    assign index        = position[27:13];
    assign fraction     = position[12:5];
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
    // Interpolate
    // ------------------------------------------------------------------------

    logic signed [17:0] offset_q;
    logic signed [17:0] base_q;

    // The sum is kept modulo 2^18, so the top product bits drop out
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] offset;
    /* verilator lint_on UNUSEDSIGNAL */

    assign offset = slope * $signed({1'b0, point_weight});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q <= '0;
            base_q   <= '0;
        end else begin
            offset_q <= offset[25:8];
            base_q   <= point;
        end
    end

    logic signed [17:0] raw_coef;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_coef <= '0;
        end else begin
            raw_coef <= base_q + offset_q;
        end
    end

    // ------------------------------------------------------------------------
    // Stretch gain, two stages
    // ------------------------------------------------------------------------

    logic signed [27:0] gain_low;
    logic signed [25:0] gain_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_low  <= '0;
            gain_high <= '0;
        end else begin
            gain_low  <= raw_coef * $signed({1'b0, gain[8:0]});
            gain_high <= raw_coef * $signed({1'b0, gain[16:9]});
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scaled = {{7{gain_low[27]}}, gain_low} + {gain_high, 9'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef <= '0;
        end else begin
            coef <= scaled[33:16];
        end
    end

endmodule
