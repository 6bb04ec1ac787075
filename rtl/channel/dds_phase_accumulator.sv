// ============================================================================
// dds_phase_accumulator.sv : profile load and phase accumulator
// ============================================================================

module dds_phase_accumulator #(
    parameter int LANES = 8
) (
    input  logic                   clock,
    input  logic                   reset_n,
    input  logic                   scan_en,
    input  logic                   load,
    input  logic                   phase_reset,
    input  logic [47:0]            ftw,
    input  logic [31:0]            numerator,
    input  logic [31:0]            modulus,
    input  logic [15:0]            pow,
    input  logic                   run_request,
    output logic [47:0]            phase,
    output logic [LANES-1:0][47:0] lane_offset,
    output logic                   running,
    output logic                   fraction_rejected
);

    localparam int LANE_BITS   = $clog2(LANES);
    localparam int FIRST_STEPS = LANE_BITS - LANE_BITS / 2;
    localparam int LAST_STEPS  = LANE_BITS / 2;

    // ------------------------------------------------------------------------
    // Profile registers (E1)
    // ------------------------------------------------------------------------

    function automatic int trailing_zeros(int value);
        trailing_zeros = 0;
        for (int position = 30; position >= 0; position--) begin
            if (((value >> position) & 1) == 1) begin
                trailing_zeros = position;
            end
        end
    endfunction

    logic                  fraction_enable;
    logic                  profile_clock;
    logic [47-LANE_BITS:0] increment;
    logic [31:0]           fraction_numerator;
    logic [31:0]           fraction_modulus;

    // fraction check
    assign fraction_enable = (modulus != '0) && (numerator < modulus);
    assign fraction_rejected = load && (modulus != '0) && !(numerator < modulus);

    dds_clock_gate u_profile_gate (
        .clock       (clock),
        .enable      (load || !reset_n),
        .test_enable (scan_en),
        .gated_clock (profile_clock)
    );

    // A disabled fraction keeps an all-ones modulus and a zero numerator, so
    // the division yields zero and the wrap bit stays low without a gate in
    // the loop.
    always_ff @(posedge profile_clock) begin
        if (!reset_n) begin
            increment <= '0;
            fraction_numerator <= '0;
            fraction_modulus <= '1;
        end else begin
            increment <= ftw[47-LANE_BITS:0];
            fraction_numerator <= fraction_enable ? numerator : '0;
            fraction_modulus <= fraction_enable ? modulus : '1;
        end
    end

    // Lane offsets OFF[k] = k * FTW + POW * 2^32. The upper 16 bits of every
    // lane have a register. Below bit 32, OFF[k] repeats bits already held:
    // an even k = m * 2^z takes the bits of lane m shifted by z, and an odd k
    // shares its lowest T bits with lane k - 2^T (T = floor(log2 k)), so only
    // odd lanes from 3 up store bits 31 to T.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
        localparam int ZEROS  = trailing_zeros(lane);
        localparam int TOP    = $clog2(lane + 1) - 1;
        localparam bit STORED = (lane % 2 == 1) && (lane > 1);
        localparam int LSB    = STORED ? TOP : 32;

        logic [15:0]   upper_register;
        logic [47:LSB] offset_next;

        // one row for each set bit of k, and POW
        if (lane == 0) begin : g_phase_offset
            assign offset_next = pow;
        end else begin : g_sum
            logic [LANE_BITS:0][47:0] rows;
            logic [47:0]              sum;
            logic [47:0]              carry;

            for (genvar bit_index = 0; bit_index < LANE_BITS; bit_index++) begin : g_row
                if (((lane >> bit_index) & 1) == 1) begin : g_term
                    assign rows[bit_index] = ftw << bit_index;
                end else begin : g_zero
                    assign rows[bit_index] = '0;
                end
            end
            assign rows[LANE_BITS] = {pow, 32'd0};

            dds_carry_save_tree #(
                .ROWS  (LANE_BITS + 1),
                .WIDTH (48)
            ) u_tree (
                .rows  (rows),
                .sum   (sum),
                .carry (carry)
            );

            dds_prefix_adder #(
                .WIDTH      (48),
                .OUTPUT_LSB (LSB)
            ) u_adder (
                .augend   (sum),
                .addend   (carry),
                .carry_in (1'b0),
                .sum      (offset_next)
            );
        end

        always_ff @(posedge profile_clock) begin
            if (!reset_n) begin
                upper_register <= '0;
            end else begin
                upper_register <= offset_next[47:32];
            end
        end

        if (lane == 0) begin : g_lower_zero
            assign lane_offset[lane] = {upper_register, 32'd0};
        end else if (lane == 1) begin : g_lower_increment
            assign lane_offset[lane] = {upper_register, increment[31:0]};
        end else if (ZEROS > 0) begin : g_lower_shifted
            assign lane_offset[lane] = {upper_register, 32'(lane_offset[lane>>ZEROS][31:0] << ZEROS)};
        end else begin : g_lower_register
            logic [31:TOP] lower_register;

            always_ff @(posedge profile_clock) begin
                if (!reset_n) begin
                    lower_register <= '0;
                end else begin
                    lower_register <= offset_next[31:TOP];
                end
            end

            assign lane_offset[lane] = {upper_register, lower_register, lane_offset[lane-(1<<TOP)][TOP-1:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Fraction set-up (E2, E3)
    // ------------------------------------------------------------------------

    logic [FIRST_STEPS-1:0] first_quotient;
    logic [31:0]            first_remainder;
    logic [31:0]            partial_remainder;
    logic [FIRST_STEPS-1:0] partial_quotient;
    logic [LAST_STEPS-1:0]  last_quotient;
    logic [31:0]            last_remainder;
    logic                   division_pending;
    logic                   division_ready;
    logic [LANE_BITS-1:0]   quotient;
    logic [31:0]            remainder;

    // steps before the first register
    dds_restoring_division #(
        .STEPS (FIRST_STEPS)
    ) u_first_steps (
        .remainder_in  (fraction_numerator),
        .modulus       (fraction_modulus),
        .quotient      (first_quotient),
        .remainder_out (first_remainder)
    );

    always_ff @(posedge clock) begin
        partial_remainder <= first_remainder;
        partial_quotient <= first_quotient;
    end

    // steps before the loop registers
    dds_restoring_division #(
        .STEPS (LAST_STEPS)
    ) u_last_steps (
        .remainder_in  (partial_remainder),
        .modulus       (fraction_modulus),
        .quotient      (last_quotient),
        .remainder_out (last_remainder)
    );

    // A later load discards a division in flight.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            division_pending <= 1'b0;
            division_ready <= 1'b0;
        end else begin
            division_pending <= load;
            division_ready <= division_pending && !load;
        end
    end

    // Q and S stay zero for the first two updates after a load.
    always_ff @(posedge clock) begin
        if (!reset_n || load) begin
            quotient <= '0;
            remainder <= '0;
        end else if (division_ready) begin
            quotient <= {partial_quotient, last_quotient};
            remainder <= last_remainder;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator loop (E1)
    // ------------------------------------------------------------------------

    logic [31:0] residue;
    logic [31:0] residue_carry;
    logic [31:0] residue_sum;
    logic [32:0] residue_difference;
    logic        wrap;
    logic [47:0] phase_sum;
    logic [47:0] phase_sum_wrap;

    // R + S
    dds_prefix_adder #(
        .WIDTH (32)
    ) u_residue_sum (
        .augend   (residue),
        .addend   (remainder),
        .carry_in (1'b0),
        .sum      (residue_sum)
    );

    // R + S - M through one carry-save row. R and S are below M, so the
    // difference fits 33 bits and its top bit is the sign.
    assign residue_carry = (residue & remainder) | (residue & ~fraction_modulus) | (remainder & ~fraction_modulus);

    dds_prefix_adder #(
        .WIDTH (33)
    ) u_residue_difference (
        .augend   ({1'b1, residue ^ remainder ^ ~fraction_modulus}),
        .addend   ({residue_carry, 1'b0}),
        .carry_in (1'b1),
        .sum      (residue_difference)
    );

    assign wrap = !residue_difference[32];

    // P + INC + Q, with and without the wrap
    dds_prefix_adder #(
        .WIDTH (48)
    ) u_phase_sum (
        .augend   (phase),
        .addend   ({increment, quotient}),
        .carry_in (1'b0),
        .sum      (phase_sum)
    );

    dds_prefix_adder #(
        .WIDTH (48)
    ) u_phase_sum_wrap (
        .augend   (phase),
        .addend   ({increment, quotient}),
        .carry_in (1'b1),
        .sum      (phase_sum_wrap)
    );

    // A load still takes the update of the running profile, then clears R.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            phase <= '0;
            residue <= '0;
            running <= 1'b0;
        end else begin
            if (load && phase_reset) begin
                phase <= '0;
            end else if (running) begin
                phase <= wrap ? phase_sum_wrap : phase_sum;
            end
            if (load) begin
                residue <= '0;
            end else if (running) begin
                residue <= wrap ? residue_difference[31:0] : residue_sum;
            end
            running <= run_request;
        end
    end

endmodule
