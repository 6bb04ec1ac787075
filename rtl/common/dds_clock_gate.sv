// ============================================================================
// dds_clock_gate.sv : clock gate with test enable
// ============================================================================

module dds_clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    // The kit cell is placed by hand so that gate-level simulation and the
    // layout see the same latch-based gate.
    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule
