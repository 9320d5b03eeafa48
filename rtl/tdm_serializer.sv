// ============================================================================
// tdm_serializer.sv
// One TDM8 or I2S data line
// ============================================================================

module tdm_serializer #(
    parameter logic [1:0] INDEX = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bit_en,
    input  logic        mode_i2s,
    input  logic [7:0]  frame_bit,
    output logic [4:0]  rd_addr,
    input  logic [23:0] rd_data,
    output logic        sd
);

    // Line j carries channels 8j to 8j+7 in TDM8, 2j and 2j+1 in I2S
    assign rd_addr = mode_i2s ? {2'b00, INDEX, frame_bit[5]} : {INDEX, frame_bit[7:5]};

    // A slot loads its sample at the MSB and shifts zeros in behind it, so
    // bits 24 to 31 of the slot leave as 0.
    logic [22:0] shift;
    logic        slot_start;
    logic        shift_clk;

    assign slot_start = frame_bit[4:0] == 5'd0;

    // The pin register stays on the ungated clock, so the gate adds no delay
    // to the data at the port.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sd <= 1'b0;
        end else if (bit_en) begin
            sd <= slot_start ? rd_data[23] : shift[22];
        end
    end

    // Clock gates also open while the reset is asserted, so that a simulator
    // applies the reset values behind them even when the reset starts low.
    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (bit_en || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 23'd0;
        end else if (slot_start) begin
            shift <= rd_data[22:0];
        end else begin
            shift <= {shift[21:0], 1'b0};
        end
    end

endmodule
