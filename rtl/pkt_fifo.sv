// ============================================================================
// pkt_fifo.sv
// Asynchronous character FIFO, packet clock to core clock
// ============================================================================

module pkt_fifo (
    input  logic       wr_clk,
    input  logic       wr_rst_n,
    input  logic       wr_en,
    input  logic [9:0] wr_data,
    output logic       wr_full,
    input  logic       wr_partial_toggle,
    input  logic       rd_clk,
    input  logic       rd_rst_n,
    output logic       rd_valid,
    output logic [9:0] rd_data,
    input  logic       rd_pop,
    output logic       rd_partial
);

    logic [9:0] storage [8];

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_synced;

    assign write_binary_next = write_binary + 4'd1;
    assign wr_full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (wr_en && !wr_full) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_en && !wr_full) begin
            storage[write_binary[2:0]] <= wr_data;
        end
    end

    logic [3:0] read_gray;

    sync_cell #(.WIDTH(4)) u_read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic [3:0] write_gray_synced;

    sync_cell #(.WIDTH(4)) u_write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign rd_valid         = read_gray != write_gray_synced;
    assign rd_data          = storage[read_binary[2:0]];
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (rd_pop && rd_valid) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Partial packet events
    // ------------------------------------------------------------------------

    logic partial_synced;
    logic partial_seen;

    sync_cell #(.WIDTH(1)) u_partial_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_partial_toggle),
        .q     (partial_synced)
    );

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            partial_seen <= 1'b0;
        end else begin
            partial_seen <= partial_synced;
        end
    end

    assign rd_partial = partial_synced ^ partial_seen;

endmodule
