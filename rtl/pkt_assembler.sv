// ============================================================================
// pkt_assembler.sv
// Packet assembly and BCH single-error correction
// ============================================================================

module pkt_assembler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        fifo_valid,
    input  logic [9:0]  fifo_char,
    output logic        fifo_pop,
    output logic        packet_valid,
    input  logic        packet_release,
    output logic [23:0] header,
    output logic        header_ok,
    input  logic [1:0]  sub_select,
    output logic [55:0] sub_data,
    output logic        sub_ok,
    output logic        corrected_inc,
    output logic        uncorrectable_inc,
    output logic        overflow,
    output logic        stray_inc
);

    // ------------------------------------------------------------------------
    // BCH tables
    // ------------------------------------------------------------------------

    // One LFSR step of x^8 + x^7 + x^6 + 1, data bit first
    function automatic logic [7:0] bch_step(input logic [7:0] ecc, input logic data_bit);
        logic feedback;
        feedback = ecc[0] ^ data_bit;
        return (ecc >> 1) ^ (feedback ? 8'h83 : 8'h00);
    endfunction

    // Syndrome of a single error at each position of the 64-bit subpacket
    // code. A header error at position j gives the syndrome of subpacket
    // position j + 32, because both are followed by the same zero bits.
    function automatic logic [511:0] syndrome_table();
        logic [511:0] table_bits;
        logic [7:0]   ecc;
        for (int position = 0; position < 64; position++) begin
            ecc = 8'h00;
            if (position < 56) begin
                for (int bit_index = 0; bit_index < 56; bit_index++) begin
                    ecc = bch_step(ecc, bit_index == position);
                end
            end else begin
                ecc = 8'h01 << (position - 56);
            end
            table_bits[8*position +: 8] = ecc;
        end
        return table_bits;
    endfunction

    localparam logic [511:0] SYNDROMES = syndrome_table();

    // ------------------------------------------------------------------------
    // Character register
    // ------------------------------------------------------------------------

    logic       char_valid;
    logic [9:0] char_data;

    assign fifo_pop = fifo_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            char_valid <= 1'b0;
        end else begin
            char_valid <= fifo_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_valid) begin
            char_data <= fifo_char;
        end
    end

    // ------------------------------------------------------------------------
    // Assembly
    // ------------------------------------------------------------------------

    logic        in_packet;
    logic [4:0]  next_index;
    logic [4:0]  char_index;
    logic        char_used;
    logic [30:0] header_shift;
    logic [61:0] sub_shift [4];
    logic [7:0]  header_ecc;
    logic [7:0]  sub_ecc [4];
    logic [31:0] header_word;
    logic [63:0] sub_word [4];
    logic [7:0]  header_ecc_next;
    logic [7:0]  sub_ecc_next [4];

    assign char_index = char_data[9] ? 5'd0 : next_index;
    assign char_used  = char_valid && (char_data[9] || in_packet);

    // A gap of 16 core cycles inside a packet means that pkt_clk stopped, so
    // the partial packet is dropped and the receiver waits for an island
    // start. The drop is counted at the first orphaned character, because a
    // new island would have been counted by the capture side already.
    logic [3:0] char_gap;
    logic       gap_expired;
    logic       orphan_pending;
    logic       orphan;

    assign gap_expired = in_packet && next_index != 5'd0 && char_gap == 4'hF && !char_valid;
    assign orphan      = char_valid && !char_data[9] && !in_packet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            char_gap       <= 4'd0;
            orphan_pending <= 1'b0;
            stray_inc      <= 1'b0;
        end else begin
            if (char_valid || !in_packet || next_index == 5'd0) begin
                char_gap <= 4'd0;
            end else begin
                char_gap <= char_gap + 4'd1;
            end

            stray_inc <= orphan && orphan_pending;
            if (gap_expired) begin
                orphan_pending <= 1'b1;
            end else if (char_valid) begin
                orphan_pending <= 1'b0;
            end
        end
    end

    assign header_word = {char_data[8], header_shift};

    always_comb begin
        header_ecc_next = char_index == 5'd0 ? 8'h00 : header_ecc;
        if (char_index < 5'd24) begin
            header_ecc_next = bch_step(header_ecc_next, char_data[8]);
        end
        for (int n = 0; n < 4; n++) begin
            sub_word[n]     = {char_data[4+n], char_data[n], sub_shift[n]};
            sub_ecc_next[n] = char_index == 5'd0 ? 8'h00 : sub_ecc[n];
            if (char_index < 5'd28) begin
                sub_ecc_next[n] = bch_step(sub_ecc_next[n], char_data[n]);
                sub_ecc_next[n] = bch_step(sub_ecc_next[n], char_data[4+n]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet  <= 1'b0;
            next_index <= 5'd0;
        end else if (gap_expired) begin
            in_packet  <= 1'b0;
            next_index <= 5'd0;
        end else if (char_used) begin
            in_packet  <= 1'b1;
            next_index <= char_index + 5'd1;
        end
    end

    logic char_clk;

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_char_gate (
        .clk         (clk),
        .enable      (char_used || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (char_clk)
    );

    always_ff @(posedge char_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_ecc <= 8'h00;
            for (int n = 0; n < 4; n++) begin
                sub_ecc[n] <= 8'h00;
            end
        end else begin
            header_ecc <= header_ecc_next;
            for (int n = 0; n < 4; n++) begin
                sub_ecc[n] <= sub_ecc_next[n];
            end
        end
    end

    always_ff @(posedge char_clk) begin
        header_shift <= header_word[31:1];
        for (int n = 0; n < 4; n++) begin
            sub_shift[n] <= sub_word[n][63:2];
        end
    end

    // ------------------------------------------------------------------------
    // Packet buffer
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        BUFFER_EMPTY,
        BUFFER_DECODE,
        BUFFER_VALID
    } buffer_state_t;

    buffer_state_t buffer_state;
    logic [2:0]    decode_block;
    logic          packet_done;
    logic          buffer_free;
    logic [23:0]   header_raw;
    logic [55:0]   sub_raw [4];
    logic [7:0]    syndrome [5];

    assign packet_done  = char_used && char_index == 5'd31;
    assign buffer_free  = buffer_state == BUFFER_EMPTY || (buffer_state == BUFFER_VALID && packet_release);
    assign packet_valid = buffer_state == BUFFER_VALID;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state <= BUFFER_EMPTY;
            decode_block <= 3'd0;
            overflow     <= 1'b0;
        end else begin
            overflow <= packet_done && !buffer_free;
            case (buffer_state)
                BUFFER_EMPTY: begin
                    if (packet_done) begin
                        buffer_state <= BUFFER_DECODE;
                        decode_block <= 3'd0;
                    end
                end
                BUFFER_DECODE: begin
                    decode_block <= decode_block + 3'd1;
                    if (decode_block == 3'd4) begin
                        buffer_state <= BUFFER_VALID;
                    end
                end
                default: begin
                    if (packet_release) begin
                        buffer_state <= packet_done ? BUFFER_DECODE : BUFFER_EMPTY;
                        decode_block <= 3'd0;
                    end
                end
            endcase
        end
    end

    logic capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (packet_done && buffer_free),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        header_raw  <= header_word[23:0];
        syndrome[0] <= header_ecc_next ^ header_word[31:24];
        for (int n = 0; n < 4; n++) begin
            sub_raw[n]    <= sub_word[n][55:0];
            syndrome[n+1] <= sub_ecc_next[n] ^ sub_word[n][63:56];
        end
    end

    // ------------------------------------------------------------------------
    // Syndrome decode
    // ------------------------------------------------------------------------

    // One block a cycle, header first, through one shared table
    logic [7:0] decode_syndrome;
    logic       table_hit;
    logic [5:0] table_position;
    logic       decode_hit;
    logic       decode_active;

    assign decode_active = buffer_state == BUFFER_DECODE;

    always_comb begin
        case (decode_block)
            3'd0:    decode_syndrome = syndrome[0];
            3'd1:    decode_syndrome = syndrome[1];
            3'd2:    decode_syndrome = syndrome[2];
            3'd3:    decode_syndrome = syndrome[3];
            default: decode_syndrome = syndrome[4];
        endcase
    end

    always_comb begin
        table_hit      = 1'b0;
        table_position = 6'd0;
        for (int position = 0; position < 64; position++) begin
            if (decode_syndrome == SYNDROMES[8*position +: 8]) begin
                table_hit      = 1'b1;
                table_position = position[5:0];
            end
        end
    end

    assign decode_hit = table_hit && (decode_block != 3'd0 || table_position[5]);

    logic       error_flip [5];
    logic       error_bad [5];
    logic [5:0] error_position [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_inc     <= 1'b0;
            uncorrectable_inc <= 1'b0;
            for (int b = 0; b < 5; b++) begin
                error_flip[b]     <= 1'b0;
                error_bad[b]      <= 1'b0;
                error_position[b] <= 6'd0;
            end
        end else begin
            corrected_inc     <= decode_active && decode_syndrome != 8'h00 && decode_hit;
            uncorrectable_inc <= decode_active && decode_syndrome != 8'h00 && !decode_hit;
            if (decode_active) begin
                error_flip[decode_block]     <= decode_syndrome != 8'h00 && decode_hit;
                error_bad[decode_block]      <= decode_syndrome != 8'h00 && !decode_hit;
                error_position[decode_block] <= decode_block == 3'd0 ? {1'b0, table_position[4:0]} : table_position;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Corrected outputs
    // ------------------------------------------------------------------------

    // The header is corrected into a register in the last decode cycle, so
    // the depacketizer's decisions start from a flop.
    logic [23:0] header_mask;
    logic [55:0] sub_mask;
    logic [2:0]  sub_block;

    assign header_mask = error_flip[0] ? 24'd1 << error_position[0] : 24'd0;
    assign header_ok   = !error_bad[0];

    logic header_clk;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      ((decode_active && decode_block == 3'd4) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            header <= 24'd0;
        end else begin
            header <= header_raw ^ header_mask;
        end
    end

    assign sub_block = {1'b0, sub_select} + 3'd1;
    assign sub_mask  = error_flip[sub_block] ? 56'd1 << error_position[sub_block] : 56'd0;
    assign sub_data  = sub_raw[sub_select] ^ sub_mask;
    assign sub_ok    = !error_bad[sub_block];

endmodule
