// ============================================================================
// clock_inv.sv
// Clock inverter cell wrapper
// ============================================================================

module clock_inv (
    input  logic a,
    output logic y
);

    sg13g2_inv_1 u_cell (
        .A (a),
        .Y (y)
    );

endmodule
