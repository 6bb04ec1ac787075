// ============================================================================
// dds_lane_phase.sv : per-lane phase sums
// ============================================================================

module dds_lane_phase #(
    parameter int LANES = 8
) (
    input  logic                   clock,
    input  logic                   reset_n,
    input  logic [47:0]            phase,
    input  logic [LANES-1:0][47:0] lane_offset,
    input  logic                   running,
    output logic [LANES-1:0][24:0] lane_phase,
    output logic                   lane_valid
);

    // P + OFF[k], upper 25 bits kept (E2)
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [47:23] phase_sum;

        dds_prefix_adder #(
            .WIDTH      (48),
            .OUTPUT_LSB (23)
        ) u_adder (
            .augend   (phase),
            .addend   (lane_offset[lane]),
            .carry_in (1'b0),
            .sum      (phase_sum)
        );

        always_ff @(posedge clock) begin
            lane_phase[lane] <= phase_sum;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= running;
        end
    end

endmodule
