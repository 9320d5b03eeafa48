// ============================================================================
// frame_buffer.sv
// Two-half output frame store between core and audio
// ============================================================================

module frame_buffer #(
    parameter int LANES = 4
) (
    // Core side
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,
    input  logic [LANES-1:0]       wr_en,
    input  logic [LANES-1:0][4:0]  wr_entry,
    input  logic [LANES-1:0][23:0] wr_data,
    input  logic                   frame_complete,

    // Audio side
    input  logic                   aud_clk,
    input  logic                   aud_rst_n,
    input  logic                   aud_chip_rst_n,
    input  logic                   frame_next,
    input  logic [3:0][4:0]        rd_addr,
    output logic [3:0][23:0]       rd_data
);

    // ------------------------------------------------------------------------
    // Core side: write half and frame-ready toggle
    // ------------------------------------------------------------------------

    logic write_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_half <= 1'b0;
        end else begin
            if (frame_complete) begin
                write_half <= !write_half;
            end
        end
    end

    // Each entry is written once a frame, so its clock is gated rather than its
    // flip-flops given an enable. Channel c is computed by lane c mod LANES,
    // which leaves one write port per entry and no data multiplexer.
    logic [1:0][31:0][23:0] store;

    for (genvar h = 0; h < 2; h++) begin : g_half
        for (genvar e = 0; e < 32; e++) begin : g_entry
            logic write;
            logic entry_clk;

            assign write = wr_en[e % LANES]
                        && (wr_entry[e % LANES] == 5'(e))
                        && (write_half == 1'(h));

            // Clock gates also open while the reset is asserted, so that a simulator
            // applies the reset values behind them even when the reset starts low.
            clock_gate u_gate (
                .clk         (clk),
                .enable      (write || !rst_n),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            logic [23:0] value;

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= wr_data[e % LANES];
                end
            end

            assign store[h][e] = value;
        end
    end

    // ------------------------------------------------------------------------
    // Audio side: half of the last completed frame
    // ------------------------------------------------------------------------

    // write_half toggles once per completed frame, so after the synchronizer
    // the last completed half is its complement. The synchronizer and the
    // read half take rst_n alone, and the read half follows the synchronizer
    // on every clock while the output path is held. Frame 0 after an
    // output-path reset then reads the half completed most recently, while
    // the core writes the other one.
    logic ready_level;
    logic read_half;
    logic held;

    sync_cell #(
        .WIDTH (1)
    ) u_ready_sync (
        .clk   (aud_clk),
        .rst_n (aud_chip_rst_n),
        .d     (write_half),
        .q     (ready_level)
    );

    always_ff @(posedge aud_clk or negedge aud_rst_n) begin
        if (!aud_rst_n) begin
            held <= 1'b1;
        end else begin
            held <= 1'b0;
        end
    end

    always_ff @(posedge aud_clk or negedge aud_chip_rst_n) begin
        if (!aud_chip_rst_n) begin
            read_half <= 1'b1;
        end else begin
            if (held || frame_next) begin
                read_half <= !ready_level;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // Port j serves TDM8 entries 8j to 8j+7 and the I2S pair 2j, 2j+1
    logic [31:0][23:0] shown;

    assign shown = store[read_half];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            if (rd_addr[j][4:3] == 2'(j)) begin
                rd_data[j] = shown[8 * j + 32'(rd_addr[j][2:0])];
            end else begin
                rd_data[j] = shown[2 * j + 32'(rd_addr[j][0])];
            end
        end
    end

endmodule
