// ============================================================================
// dds_core_reset.sv : core reset synchronizer, drain and distribution
// ============================================================================

module dds_core_reset (
    input  logic clock,
    input  logic core_rst_n,
    output logic reset_n_stage1,
    output logic top_reset_n,
    output logic core_ready
);

    logic         release_sync;
    logic [127:0] drain_line;
    logic         reset_n_stage2;

    dds_sync2 u_sync (
        .clock    (clock),
        .data_in  (core_rst_n),
        .data_out (release_sync)
    );

    // ------------------------------------------------------------------------
    // Drain and internal reset
    // ------------------------------------------------------------------------

    // The drain is a delay line of the synchronized pin rather than a counter.
    // A counter depends on its own state, which never leaves X in a four-state
    // netlist simulation from power-up, while the line fills with the pin's
    // value.
    always_ff @(posedge clock) begin
        drain_line <= {drain_line[126:0], release_sync};
    end

    // asserted after 128 low cycles, released with the pin
    always_ff @(posedge clock) begin
        reset_n_stage1 <= release_sync || drain_line[127];
    end

    // ------------------------------------------------------------------------
    // Distribution
    // ------------------------------------------------------------------------

    // The partitions take their reset from a second stage in each slice and
    // register it once more, so the top's own logic uses a third stage.
    always_ff @(posedge clock) begin
        reset_n_stage2 <= reset_n_stage1;
        top_reset_n <= reset_n_stage2;
    end

    // ready: out of reset and not draining
    always_ff @(posedge clock) begin
        if (!top_reset_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= release_sync;
        end
    end

endmodule
