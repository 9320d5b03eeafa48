// ============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic meta;
    logic release_n;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta      <= 1'b0;
            release_n <= 1'b0;
        end else begin
            meta      <= 1'b1;
            release_n <= meta;
        end
    end

    // In test mode the domain takes the reset request directly, which is
    // then the rst_n pin alone, so scan can control every reset. A single
    // mux cell keeps the reset net free of gate-built hazards.
    sg13g2_mux2_1 u_test_bypass (
        .A0 (release_n),
        .A1 (arst_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
