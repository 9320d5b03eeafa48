// ============================================================================
// sram_bank.sv
// 512x64 SRAM with pin registers and BIST port
// ============================================================================

module sram_bank #(
    parameter int DATA_BITS = 64
) (
    input  logic                 clk,
    input  logic                 rst_n,

    // Functional port
    input  logic                 rd_en,
    input  logic                 wr_en,
    input  logic [8:0]           addr,
    input  logic [DATA_BITS-1:0] wr_data,
    input  logic [1:0]           wr_half,
    input  logic                 bist_hold,

    // BIST port
    input  logic                 bist_en,
    input  logic                 bist_men,
    input  logic                 bist_wen,
    input  logic                 bist_ren,
    input  logic [8:0]           bist_addr,
    input  logic [15:0]          bist_seed,
    input  logic                 bist_pattern,
    input  logic                 bist_invert,

    output logic [63:0]          rd_data,
    output logic                 bist_mismatch
);

    // ------------------------------------------------------------------------
    // Input registers beside the pins
    // ------------------------------------------------------------------------

    logic                 men_q;
    logic                 wen_q;
    logic                 ren_q;
    logic [8:0]           addr_q;
    logic [DATA_BITS-1:0] data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q  <= 1'b0;
            wen_q  <= 1'b0;
            ren_q  <= 1'b0;
            addr_q <= '0;
            data_q <= '0;
        end else begin
            men_q  <= (rd_en || wr_en) && !bist_hold;
            wen_q  <= wr_en && !bist_hold;
            ren_q  <= rd_en && !bist_hold;
            addr_q <= addr;
            data_q <= wr_data;
        end
    end

    // Every group of eight mask pins has its own copy of the half select, so
    // that no register drives more than eight macro pins. Synthesis must not
    // join the equal copies.
    (* keep *) logic [7:0] half_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_q <= '0;
        end else begin
            half_q <= {{4{wr_half[1]}}, {4{wr_half[0]}}};
        end
    end

    logic        bist_en_q;
    logic        bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [8:0]  bist_addr_q;
    logic [15:0] bist_seed_q;
    logic        bist_pattern_q;
    logic        bist_invert_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q      <= 1'b0;
            bist_men_q     <= 1'b0;
            bist_wen_q     <= 1'b0;
            bist_ren_q     <= 1'b0;
            bist_addr_q    <= '0;
            bist_seed_q    <= '0;
            bist_pattern_q <= 1'b0;
            bist_invert_q  <= 1'b0;
        end else begin
            bist_en_q      <= bist_en;
            bist_men_q     <= bist_men;
            bist_wen_q     <= bist_wen;
            bist_ren_q     <= bist_ren;
            bist_addr_q    <= bist_addr;
            bist_seed_q    <= bist_seed;
            bist_pattern_q <= bist_pattern;
            bist_invert_q  <= bist_invert;
        end
    end

    // ------------------------------------------------------------------------
    // Pin values
    // ------------------------------------------------------------------------

    logic [63:0] din;
    logic [63:0] mask;
    logic [63:0] bist_word;
    logic [63:0] bist_din;

    // A 32-bit word is a history sample, placed in both halves and written
    // to one of them by the mask. Wider words fill the bank from bit 0.
    if (DATA_BITS == 32) begin : g_sample
        assign din = {data_q, data_q};
    end else begin : g_word
        assign din = 64'(data_q);
    end

    always_comb begin
        for (int g = 0; g < 8; g++) begin
            mask[8*g +: 8] = {8{half_q[g]}};
        end
    end

    // March data word, expanded after the registers from its 16-bit seed
    assign bist_word = {bist_seed_q,
                        ~bist_seed_q,
                        bist_seed_q[7:0],
                        bist_seed_q[15:8],
                        bist_seed_q ^ 16'h5A5A};
    assign bist_din  = (bist_pattern_q ? bist_word : 64'd0) ^ {64{bist_invert_q}};

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    logic [63:0] dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_men_q),
        .A_BIST_WEN  (bist_wen_q),
        .A_BIST_REN  (bist_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Read-data register
    // ------------------------------------------------------------------------

    // Loaded in every cycle straight from the macro pins. The macro holds its
    // output between reads, so a word stays here until the next read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= '0;
        end else begin
            rd_data <= dout;
        end
    end

    // ------------------------------------------------------------------------
    // BIST compare beside the macro
    // ------------------------------------------------------------------------

    // The expected word follows the read through the macro access and the
    // read-data register, and is formed here from its seed.
    logic [1:0]       check_valid;
    logic [1:0][15:0] check_seed;
    logic [1:0]       check_pattern;
    logic [1:0]       check_invert;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid   <= '0;
            check_seed    <= '0;
            check_pattern <= '0;
            check_invert  <= '0;
        end else begin
            check_valid   <= {check_valid[0], bist_ren_q};
            check_seed    <= {check_seed[0], bist_seed_q};
            check_pattern <= {check_pattern[0], bist_pattern_q};
            check_invert  <= {check_invert[0], bist_invert_q};
        end
    end

    logic [63:0] check_word;
    logic [63:0] expected;

    assign check_word = {check_seed[1],
                         ~check_seed[1],
                         check_seed[1][7:0],
                         check_seed[1][15:8],
                         check_seed[1] ^ 16'h5A5A};
    assign expected   = (check_pattern[1] ? check_word : 64'd0) ^ {64{check_invert[1]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mismatch <= 1'b0;
        end else begin
            bist_mismatch <= check_valid[1] && (rd_data != expected);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    read_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
        !(rd_en && wr_en));
    /* verilator lint_on SYNCASYNCNET */

endmodule
