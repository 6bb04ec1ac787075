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

    logic       release_sync;
    logic [6:0] drain_count;
    logic       reset_n_stage2;

    dds_sync2 u_sync (
        .clock    (clock),
        .data_in  (core_rst_n),
        .data_out (release_sync)
    );

    // ------------------------------------------------------------------------
    // Drain and internal reset
    // ------------------------------------------------------------------------

    // drain count, 128 cycles
    always_ff @(posedge clock) begin
        if (!reset_n_stage1) begin
            drain_count <= '0;
        end else if (!release_sync || drain_count != '0) begin
            drain_count <= drain_count + 7'd1;
        end
    end

    // A drain that has started always ends in reset, even if the pin rises
    // again early. The condition is written so that an unknown start state
    // falls into reset in four-state simulation.
    always_ff @(posedge clock) begin
        if (reset_n_stage1 && drain_count != 7'd127) begin
            reset_n_stage1 <= 1'b1;
        end else begin
            reset_n_stage1 <= !reset_n_stage1 && release_sync;
        end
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
