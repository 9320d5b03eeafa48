// ============================================================================
// seq_divider.sv
// Restoring divider, one quotient bit per cycle
// ============================================================================

module seq_divider #(
    parameter int DEN_BITS = 24,
    parameter int QUO_BITS = 17
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                start,
    input  logic [DEN_BITS-1:0] head,
    input  logic [QUO_BITS-1:0] tail,
    input  logic [DEN_BITS-1:0] divisor,
    output logic                done,
    output logic [QUO_BITS-1:0] quotient
);

    // The dividend is {head, tail}, and head must be below the divisor so
    // that the quotient fits QUO_BITS.
    localparam int COUNT_BITS = $clog2(QUO_BITS + 1);

    logic [DEN_BITS-1:0]   remainder;
    logic [QUO_BITS-1:0]   pending;
    logic [DEN_BITS-1:0]   divisor_q;
    logic [COUNT_BITS-1:0] count;
    logic                  running;

    logic [DEN_BITS:0]     shifted;
    logic [DEN_BITS:0]     trial;

    assign shifted = {remainder, pending[QUO_BITS-1]};
    assign trial   = shifted - {1'b0, divisor_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '0;
            pending   <= '0;
            divisor_q <= '0;
            quotient  <= '0;
            count     <= '0;
            running   <= 1'b0;
            done      <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                remainder <= head;
                pending   <= tail;
                divisor_q <= divisor;
                count     <= COUNT_BITS'(QUO_BITS);
                running   <= 1'b1;
            end else if (running) begin
                pending <= {pending[QUO_BITS-2:0], 1'b0};
                if (!trial[DEN_BITS]) begin
                    remainder <= trial[DEN_BITS-1:0];
                    quotient  <= {quotient[QUO_BITS-2:0], 1'b1};
                end else begin
                    remainder <= shifted[DEN_BITS-1:0];
                    quotient  <= {quotient[QUO_BITS-2:0], 1'b0};
                end
                count <= count - 1'b1;
                if (count == COUNT_BITS'(1)) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

endmodule
