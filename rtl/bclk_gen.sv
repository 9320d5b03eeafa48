// ============================================================================
// bclk_gen.sv
// Bit clock, frame position and frame tick
// ============================================================================

module bclk_gen (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [2:0] out_cfg,
    output logic       bit_en,
    output logic       frame_next,
    output logic       tick_toggle,
    output logic       bclk_div,
    output logic       bclk_direct,
    output logic       mode_i2s,
    output logic [7:0] frame_bit,
    output logic       frame_sync
);

    // ------------------------------------------------------------------------
    // Format taken during reset
    // ------------------------------------------------------------------------

    // OUT_CFG is loaded on every audio clock while the domain is held in
    // reset and frozen from the first clock after release, so the core
    // register may change at any time without reaching the serializers.
    // These flops cannot carry the reset themselves because they load
    // during it.
    logic       held;
    logic [1:0] divide;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b1;
        end else begin
            held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (held) begin
            mode_i2s <= out_cfg[0];
            divide   <= out_cfg[2:1];
        end
    end

    // ------------------------------------------------------------------------
    // Bit period
    // ------------------------------------------------------------------------

    logic [2:0] divide_last;
    logic [2:0] divide_count;
    logic [2:0] divide_count_next;
    logic [2:0] half_point;

    always_comb begin
        case (divide)
            2'd0:    divide_last = 3'd0;
            2'd1:    divide_last = 3'd1;
            2'd2:    divide_last = 3'd3;
            default: divide_last = 3'd7;
        endcase
    end

    assign half_point        = (divide_last >> 1) + 3'd1;
    assign bit_en            = divide_count == divide_last;
    assign divide_count_next = bit_en ? 3'd0 : divide_count + 3'd1;

    // The divided bit clock is low in the first half of each bit and high in
    // the second, so it falls where the outputs change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_count <= 3'd0;
            bclk_div     <= 1'b0;
            bclk_direct  <= 1'b0;
        end else begin
            divide_count <= divide_count_next;
            bclk_div     <= !bit_en && divide_count_next >= half_point;
            bclk_direct  <= divide == 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    // frame_bit is the bit launched at the end of a bit_en cycle: slot in
    // [7:5], bit of the slot in [4:0]. TDM8 runs 256 bits, I2S 64.
    logic [7:0] frame_last;
    logic       frame_start;

    assign frame_last  = mode_i2s ? 8'd63 : 8'd255;
    assign frame_start = bit_en && frame_bit == 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_bit <= 8'd0;
        end else if (bit_en) begin
            frame_bit <= frame_bit == frame_last ? 8'd0 : frame_bit + 8'd1;
        end
    end

    always_comb begin
        if (divide == 2'd0) begin
            frame_next = bit_en && frame_bit == frame_last;
        end else begin
            frame_next = frame_bit == 8'd0 && divide_count == divide_last - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame sync and tick
    // ------------------------------------------------------------------------

    // TDM8 frame sync is high for the last bit of a frame. I2S word select
    // leads its slot by one bit, so it follows the slot of the next bit.
    logic following_slot;
    logic sync_next;

    assign following_slot = frame_bit[5] ^ (&frame_bit[4:0]);
    assign sync_next      = mode_i2s ? following_slot : frame_bit == 8'd255;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_sync  <= 1'b0;
            tick_toggle <= 1'b0;
        end else if (bit_en) begin
            frame_sync  <= sync_next;
            tick_toggle <= tick_toggle ^ frame_start;
        end
    end

endmodule
