// ============================================================================
// bclk_out.sv
// Bit clock driver for the tdm_bclk pad
// ============================================================================

module bclk_out (
    input  logic clk_aud,
    input  logic bclk_div,
    input  logic bclk_direct,
    input  logic test_mode,
    output logic tdm_bclk
);

    logic clk_aud_inverted;
    logic bclk_selected;

    clock_inv u_aud_clock_inv (
        .a (clk_aud),
        .y (clk_aud_inverted)
    );

    // bclk_direct changes on the rising audio clock edge, where the
    // inverted clock and bclk_div are both low, so the switch is clean.
    clock_mux u_divide_mux (
        .a   (bclk_div),
        .b   (clk_aud_inverted),
        .sel (bclk_direct),
        .y   (bclk_selected)
    );

    clock_mux u_test_mux (
        .a   (bclk_selected),
        .b   (1'b0),
        .sel (test_mode),
        .y   (tdm_bclk)
    );

endmodule
