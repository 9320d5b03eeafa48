// ============================================================================
// tdm_serializer.sv
// One TDM8 or I2S data line
// ============================================================================

module tdm_serializer #(
    parameter logic [1:0] INDEX = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sd    <= 1'b0;
            shift <= 23'd0;
        end else if (bit_en) begin
            if (frame_bit[4:0] == 5'd0) begin
                sd    <= rd_data[23];
                shift <= rd_data[22:0];
            end else begin
                sd    <= shift[22];
                shift <= {shift[21:0], 1'b0};
            end
        end
    end

endmodule
