// ============================================================================
// coef_loader.sv
// Prototype points to coefficient words with differences
// ============================================================================

module coef_loader (
    input  logic        clk,
    input  logic        rst_n,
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
            previous     <= '0;
            tail_pending <= 1'b0;
            wr_en        <= 1'b0;
            wr_bank      <= '0;
            wr_addr      <= '0;
            wr_data      <= '0;
        end else begin
            tail_pending <= 1'b0;
            wr_en        <= 1'b0;
            if (coef_wr) begin
                previous           <= coef_point;
                tail_pending       <= (coef_index == 11'd2047);
                wr_en              <= (coef_index != 11'd0);
                {wr_bank, wr_addr} <= coef_index - 11'd1;
                wr_data            <= {difference, previous};
            end else if (tail_pending) begin
                wr_en              <= 1'b1;
                {wr_bank, wr_addr} <= 11'd2047;
                wr_data            <= {19'd0, previous};
            end
        end
    end

endmodule
