// ============================================================================
// pkt_capture.sv
// Packet bus input registers and island framing
// ============================================================================

module pkt_capture (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pkt_island,
    input  logic [8:0] pkt_data,
    input  logic       fifo_full,
    output logic       fifo_write,
    output logic [9:0] fifo_char,
    output logic       partial_toggle
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // Placed at the west pads with nothing before them, because the bus
    // leaves only 3.5 ns for pad, register and clock tree. They sample in
    // reset too, so that an island already running at release is seen as
    // running and not as a new start.
    logic       island_in;
    logic [8:0] data_in;

    always_ff @(posedge clk) begin
        island_in <= pkt_island;
        data_in   <= pkt_data;
    end

    // ------------------------------------------------------------------------
    // Island framing
    // ------------------------------------------------------------------------

    // island_last resets to 1, so the first character after release counts
    // as a start only if pkt_island was low on the edge before it.
    logic       island_last;
    logic       accepting;
    logic [4:0] char_index;
    logic       island_start;
    logic       take;
    logic       dropped;
    logic       cut_short;

    assign island_start = island_in & ~island_last;
    assign take         = island_in & (island_start | accepting);
    assign dropped      = take & fifo_full;
    assign cut_short    = ~island_in & accepting & (char_index != 5'd0);

    assign fifo_write = take & ~fifo_full;
    assign fifo_char  = {island_start, data_in};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            island_last <= 1'b1;
            accepting   <= 1'b0;
            char_index  <= 5'd0;
        end else begin
            island_last <= island_in;
            if (fifo_write) begin
                accepting  <= 1'b1;
                char_index <= island_start ? 5'd1 : char_index + 5'd1;
            end else if (dropped || !island_in) begin
                accepting  <= 1'b0;
                char_index <= 5'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partial packet events
    // ------------------------------------------------------------------------

    // A packet cut by the island's end or by a full FIFO toggles the event
    // line. After a drop the rest of the island is refused, so one packet
    // gives one event and events stay two packet clocks apart.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_toggle <= 1'b0;
        end else if (dropped || cut_short) begin
            partial_toggle <= ~partial_toggle;
        end
    end

endmodule
