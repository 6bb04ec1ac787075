// ============================================================================
// phase_accumulator_hold.sv : original phase accumulator against its mutant
// ============================================================================

// The two modules differ only in division_ready, which the mutant raises
// in every cycle after one with the reset released and no load. Where it
// is high and the original's is low, the mutant takes the division result
// and the original keeps its quotient, so the two are shown to be equal
// there. Every register of the two modules then stays equal from reset.
module phase_accumulator_hold (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        load,
    input  logic        phase_reset,
    input  logic [47:0] ftw,
    input  logic [31:0] numerator,
    input  logic [31:0] modulus,
    input  logic [15:0] pow,
    input  logic        run_request
);

    logic [47:0]      phase;
    logic [7:0][47:0] lane_offset;
    logic             running;
    logic             rejected;
    logic [47:0]      gate_phase;
    logic [7:0][47:0] gate_offset;
    logic             gate_running;
    logic             gate_rejected;
    logic             started;

    dds_phase_accumulator gold (
        .clock, .reset_n, .scan_en (1'b0), .load, .phase_reset, .ftw, .numerator, .modulus, .pow, .run_request,
        .phase, .lane_offset, .running, .fraction_rejected (rejected)
    );

    dds_phase_accumulator_mutant gate (
        .clock, .reset_n, .scan_en (1'b0), .load, .phase_reset, .ftw, .numerator, .modulus, .pow, .run_request,
        .phase (gate_phase), .lane_offset (gate_offset), .running (gate_running), .fraction_rejected (gate_rejected)
    );

    clock_toggles u_toggles (
        .clock, .reset_n, .started
    );

    always_comb begin
        if (started && gate.division_ready && !gold.division_ready) begin
            assert (gold.quotient == {gold.partial_quotient, gold.last_quotient});
            assert (gold.remainder == gold.last_remainder);
        end
    end

endmodule

(* blackbox *)
module clock_toggles (
    input  logic clock,
    input  logic reset_n,
    output logic started
);
endmodule
