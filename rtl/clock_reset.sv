// ============================================================================
// clock_reset.sv
// Test clock muxes and per-domain reset synchronizers
// ============================================================================

module clock_reset (
    input  logic clk_core,
    input  logic pkt_clk,
    input  logic aud_clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic ctrl_pkt_reset,
    input  logic ctrl_out_reset,
    input  logic frame_running,
    input  logic frame_complete,
    output logic clk_pkt,
    output logic clk_aud,
    output logic rst_core_n,
    output logic rst_rx_n,
    output logic rst_pkt_n,
    output logic rst_aud_n,
    output logic rst_aud_chip_n,
    output logic out_reset_core
);

    // ------------------------------------------------------------------------
    // Test clock muxes
    // ------------------------------------------------------------------------

    clock_mux u_pkt_clock_mux (
        .a   (pkt_clk),
        .b   (clk_core),
        .sel (test_mode),
        .y   (clk_pkt)
    );

    clock_mux u_aud_clock_mux (
        .a   (aud_clk),
        .b   (clk_core),
        .sel (test_mode),
        .y   (clk_aud)
    );

    // ------------------------------------------------------------------------
    // Reset requests
    // ------------------------------------------------------------------------

    // Register-driven resets are gated off in test mode so that a value
    // shifted through CONTROL never resets a domain.
    logic pkt_reset_request_n;
    logic out_reset_request_n;

    assign pkt_reset_request_n = rst_n & ~(ctrl_pkt_reset & ~test_mode);
    assign out_reset_request_n = rst_n & ~(out_reset_core & ~test_mode);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_n)
    );

    reset_sync u_rx_reset_sync (
        .clk       (clk_core),
        .arst_n    (pkt_reset_request_n),
        .test_mode (test_mode),
        .rst_out_n (rst_rx_n)
    );

    reset_sync u_pkt_reset_sync (
        .clk       (clk_pkt),
        .arst_n    (pkt_reset_request_n),
        .test_mode (test_mode),
        .rst_out_n (rst_pkt_n)
    );

    reset_sync u_aud_reset_sync (
        .clk       (clk_aud),
        .arst_n    (out_reset_request_n),
        .test_mode (test_mode),
        .rst_out_n (rst_aud_n)
    );

    // The frame-ready crossing must keep its level through an output-path
    // reset, so it takes rst_n alone.
    reset_sync u_aud_chip_reset_sync (
        .clk       (clk_aud),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_aud_chip_n)
    );

    // ------------------------------------------------------------------------
    // Output-path reset level in the core
    // ------------------------------------------------------------------------

    // The output path is held from the cycle after CONTROL.OUT_RESET is set
    // until it is cleared, no frame runs and SETTLE_CYCLES have passed since
    // the last frame completed. The frame-ready level then reaches the audio
    // domain (3 audio clock periods, 14.0 core cycles) before the audio
    // domain is released, so the serializers start on the half completed
    // last, and the first tick after the release starts a frame in the other
    // half. While the level is 1 no tick is taken, so no frame starts.
    localparam logic [4:0] SETTLE_CYCLES = 5'd16;

    logic [4:0] settle;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            settle <= SETTLE_CYCLES;
        end else if (frame_complete) begin
            settle <= '0;
        end else if (settle != SETTLE_CYCLES) begin
            settle <= settle + 5'd1;
        end
    end

    // Reads 1 during rst_n and in the first core cycle after it, while the
    // audio domain is still held.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            out_reset_core <= 1'b1;
        end else if (ctrl_out_reset && !test_mode) begin
            out_reset_core <= 1'b1;
        end else if (!frame_running && !frame_complete && settle == SETTLE_CYCLES) begin
            out_reset_core <= 1'b0;
        end
    end

endmodule
