// ============================================================================
// spi_slave.sv
// Oversampled SPI mode 0 register port
// ============================================================================

module spi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        reg_rd,
    output logic        reg_rd_done,
    output logic        reg_wr,
    output logic [6:0]  reg_addr,
    output logic [31:0] wr_data,
    input  logic [31:0] rd_data
);

    // ------------------------------------------------------------------------
    // Input synchronizers
    // ------------------------------------------------------------------------

    logic sck;
    logic cs_n;
    logic mosi;
    logic sck_last;

    // The synchronizers reset to the idle levels (chip select high, SCK low),
    // so a chip select that falls as rst_n rises is still seen as the start
    // of a transaction. A transaction that rst_n cuts after its first SCK
    // edge cannot reach its 40th bit afterwards, so its tail has no effect.
    sync_cell #(
        .WIDTH       (3),
        .RESET_VALUE (3'b010)
    ) u_pin_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({spi_sck, spi_cs_n, spi_mosi}),
        .q     ({sck, cs_n, mosi})
    );

    logic selected;
    logic sck_rise;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sck_last <= 1'b0;
        end else begin
            sck_last <= sck;
        end
    end

    assign selected = !cs_n;
    assign sck_rise = sck && !sck_last;

    // ------------------------------------------------------------------------
    // Transaction
    // ------------------------------------------------------------------------

    // 8 header bits {RW, A[6:0]} then 32 data bits, MSB first
    logic [5:0]  bit_count;
    logic        take;
    logic [6:0]  header_shift;
    logic [30:0] data_shift;
    logic        is_read;

    assign take = selected && sck_rise && bit_count < 6'd40;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count    <= 6'd0;
            header_shift <= 7'd0;
            is_read      <= 1'b0;
        end else if (!selected) begin
            bit_count <= 6'd0;
            is_read   <= 1'b0;
        end else if (take) begin
            bit_count <= bit_count + 6'd1;
            if (bit_count < 6'd8) begin
                header_shift <= {header_shift[5:0], mosi};
            end
            if (bit_count == 6'd7) begin
                is_read <= header_shift[6];
            end
        end
    end

    logic data_clk;

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      ((selected && take && bit_count >= 6'd8) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_shift <= 31'd0;
        end else begin
            data_shift <= {data_shift[29:0], mosi};
        end
    end

    // The read is issued as the eighth header bit is taken, before it has
    // reached header_shift, to leave MISO its time to the next SCK edge.
    assign reg_addr    = bit_count == 6'd7 ? {header_shift[5:0], mosi} : header_shift;
    assign reg_rd      = take && bit_count == 6'd7 && header_shift[6];
    assign reg_wr      = take && bit_count == 6'd39 && !is_read;
    assign reg_rd_done = take && bit_count == 6'd39 && is_read;
    assign wr_data     = {data_shift, mosi};

    // ------------------------------------------------------------------------
    // MISO
    // ------------------------------------------------------------------------

    // D31 is loaded from the register file's read value in the cycle of the
    // read, so that it reaches the pin as soon after its SCK edge as every
    // later bit does after its own.
    logic [31:0] miso_shift;
    logic        miso_clk;

    clock_gate u_miso_gate (
        .clk         (clk),
        .enable      ((!selected || reg_rd || (take && is_read)) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (miso_clk)
    );

    always_ff @(posedge miso_clk or negedge rst_n) begin
        if (!rst_n) begin
            miso_shift <= 32'd0;
        end else if (!selected) begin
            miso_shift <= 32'd0;
        end else if (reg_rd) begin
            miso_shift <= rd_data;
        end else begin
            miso_shift <= {miso_shift[30:0], 1'b0};
        end
    end

    assign spi_miso = miso_shift[31];

endmodule
