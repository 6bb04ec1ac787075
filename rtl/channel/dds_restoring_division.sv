// ============================================================================
// dds_restoring_division.sv : restoring division steps, two at a time
// ============================================================================

module dds_restoring_division #(
    parameter int STEPS = 2
) (
    input  logic [31:0]      remainder_in,
    input  logic [31:0]      modulus,
    output logic [STEPS-1:0] quotient,
    output logic [31:0]      remainder_out
);

    // Each step doubles the remainder and subtracts the modulus where it
    // fits. The remainder in is below the modulus, and so is the one out.
    if (STEPS == 1) begin : g_single
        logic [32:0] difference;

        // 2R - M
        dds_prefix_adder #(
            .WIDTH (33)
        ) u_difference (
            .augend   ({remainder_in, 1'b0}),
            .addend   ({1'b1, ~modulus}),
            .carry_in (1'b1),
            .sum      (difference)
        );

        assign quotient = !difference[32];
        assign remainder_out = difference[32] ? {remainder_in[30:0], 1'b0} : difference[31:0];
    end else begin : g_double
        logic [32:0] first_difference;
        logic [32:0] second_if_low;
        logic [32:0] second_if_high;
        logic [32:0] quadruple;
        logic [32:0] double_inverted;
        logic [32:0] single_inverted;
        logic [32:0] partial_sum;
        logic [32:0] partial_carry;
        logic        first_quotient;
        logic        second_quotient;
        logic [31:0] second_remainder;

        // The second step is formed for both outcomes of the first, so that
        // the subtractions run side by side. Either candidate lies within
        // one modulus of zero, so 33 bits hold it with its sign.
        dds_prefix_adder #(
            .WIDTH (33)
        ) u_first (
            .augend   ({remainder_in, 1'b0}),
            .addend   ({1'b1, ~modulus}),
            .carry_in (1'b1),
            .sum      (first_difference)
        );

        // 4R - M, taken when the first step does not subtract
        assign quadruple = {remainder_in[30:0], 2'b00};

        dds_prefix_adder #(
            .WIDTH (33)
        ) u_second_if_low (
            .augend   (quadruple),
            .addend   ({1'b1, ~modulus}),
            .carry_in (1'b1),
            .sum      (second_if_low)
        );

        // 4R - 3M, taken when it does, as 4R + ~2M + ~M + 2
        assign double_inverted = {~modulus, 1'b1};
        assign single_inverted = {1'b1, ~modulus};
        assign partial_sum = quadruple ^ double_inverted ^ single_inverted;
        assign partial_carry = {(quadruple[31:0] & double_inverted[31:0]) | (quadruple[31:0] & single_inverted[31:0]) | (double_inverted[31:0] & single_inverted[31:0]), 1'b1};

        dds_prefix_adder #(
            .WIDTH (33)
        ) u_second_if_high (
            .augend   (partial_sum),
            .addend   (partial_carry),
            .carry_in (1'b1),
            .sum      (second_if_high)
        );

        assign first_quotient = !first_difference[32];
        assign second_quotient = first_quotient ? !second_if_high[32] : !second_if_low[32];

        always_comb begin
            if (first_quotient) begin
                second_remainder = second_if_high[32] ? 32'({first_difference[31:0], 1'b0}) : second_if_high[31:0];
            end else begin
                second_remainder = second_if_low[32] ? quadruple[31:0] : second_if_low[31:0];
            end
        end

        if (STEPS == 2) begin : g_last
            assign quotient = {first_quotient, second_quotient};
            assign remainder_out = second_remainder;
        end else begin : g_more
            dds_restoring_division #(
                .STEPS (STEPS - 2)
            ) u_next (
                .remainder_in  (second_remainder),
                .modulus       (modulus),
                .quotient      (quotient[STEPS-3:0]),
                .remainder_out (remainder_out)
            );

            assign quotient[STEPS-1:STEPS-2] = {first_quotient, second_quotient};
        end
    end

endmodule
