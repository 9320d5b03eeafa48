// ============================================================================
// clock_mux.sv
// Clock multiplexer cell wrapper
// ============================================================================

module clock_mux (
    input  logic a,
    input  logic b,
    input  logic sel,
    output logic y
);

    sg13g2_mux2_1 u_cell (
        .A0 (a),
        .A1 (b),
        .S  (sel),
        .X  (y)
    );

endmodule
