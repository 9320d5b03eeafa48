// ============================================================================
// coef_loader.sv
// Prototype points to coefficient words with differences
// ============================================================================

module coef_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        coef_wr,
    input  logic [10:0] coef_index,
    input  logic [17:0] coef_point,

    output logic        wr_en,
    output logic [1:0]  wr_bank,
    output logic [8:0]  wr_addr,
    output logic [36:0] wr_data
);

    logic [17:0] previous;
    logic        tail_pending;

    logic [18:0] difference;

    assign difference = {coef_point[17], coef_point} - {previous[17], previous};

    // Word j-1 gets its difference when point j arrives. The last point has
    // no successor, so word 2047 follows in the next cycle with a zero one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_pending <= 1'b0;
            wr_en        <= 1'b0;
        end else begin
            tail_pending <= coef_wr && (coef_index == 11'd2047);
            wr_en        <= coef_wr ? (coef_index != 11'd0) : tail_pending;
        end
    end

    logic point_clk;
    logic word_clk;

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_point_gate (
        .clk         (clk),
        .enable      (coef_wr || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (point_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((coef_wr || tail_pending) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge point_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= '0;
        end else begin
            previous <= coef_point;
        end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_bank <= '0;
            wr_addr <= '0;
            wr_data <= '0;
        end else if (coef_wr) begin
            {wr_bank, wr_addr} <= coef_index - 11'd1;
            wr_data            <= {difference, previous};
        end else begin
            {wr_bank, wr_addr} <= 11'd2047;
            wr_data            <= {19'd0, previous};
        end
    end

endmodule
