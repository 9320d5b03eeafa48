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
    assign out_reset_request_n = rst_n & ~(ctrl_out_reset & ~test_mode);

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

    // Reads 1 during rst_n and in the first core cycle after it, while the
    // audio domain is still held.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            out_reset_core <= 1'b1;
        end else begin
            out_reset_core <= ctrl_out_reset & ~test_mode;
        end
    end

endmodule
