// ============================================================================
// dds_horner.sv : cubic Horner evaluator, six stages
// ============================================================================

module dds_horner (
    input  logic        clock,
    input  logic [63:0] coefficients,
    input  logic [7:0]  x_high,
    input  logic [11:0] x_middle,
    input  logic [15:0] x_full,
    output logic [14:0] magnitude
);

    // Each product leaves its first stage as a carry-save pair biased by
    // 2^(w-1) - 2^(n-1) (w product bits, n multiplicand bits), and the
    // second stage adds the pair, the coefficient and the negated bias.
    localparam logic [26:0] S1_CONSTANT = 27'((1 << 9) - (1 << 17));
    localparam logic [33:0] S2_CONSTANT = 34'((64'sd1 << 14) - (64'sd1 << 26));
    localparam logic [43:0] V_CONSTANT  = 44'((64'sd1 << 21) - (64'sd1 << 37) + (64'sd1 << 26));

    // ------------------------------------------------------------------------
    // Coefficient fields (SRAM output, E5 cycle)
    // ------------------------------------------------------------------------

    logic [18:0] c0;
    logic [20:0] c1;
    logic [13:0] c2;
    logic [9:0]  c3;

    assign c0 = coefficients[18:0];
    assign c1 = coefficients[39:19];
    assign c2 = coefficients[53:40];
    assign c3 = coefficients[63:54];

    // ------------------------------------------------------------------------
    // S1 = C2 + ((C3 * XH) >> 12)
    // ------------------------------------------------------------------------

    logic [17:0]          c3_sum_e6;
    logic [17:0]          c3_carry_e6;
    logic [13:0]          c2_e6;
    logic [20:0]          c1_e6;
    logic [18:0]          c0_e6;
    logic [3:0][26:0]     s1_rows;
    logic [26:0]          s1_sum;
    logic [26:0]          s1_carry;
    logic [26:12]         s1;
    logic [14:0]          s1_e7;
    logic [20:0]          c1_e7;
    logic [18:0]          c0_e7;

    // product (E6)
    dds_carry_save_multiplier #(
        .MULTIPLICAND_WIDTH (10),
        .MULTIPLIER_WIDTH   (8)
    ) u_c3_product (
        .clock        (clock),
        .multiplicand (c3),
        .multiplier   (x_high),
        .sum          (c3_sum_e6),
        .carry        (c3_carry_e6)
    );

    always_ff @(posedge clock) begin
        c2_e6 <= c2;
        c1_e6 <= c1;
        c0_e6 <= c0;
    end

    // sum with C2 (E7)
    assign s1_rows[0] = {c2_e6[13], c2_e6, 12'd0};
    assign s1_rows[1] = 27'(c3_sum_e6);
    assign s1_rows[2] = 27'(c3_carry_e6);
    assign s1_rows[3] = S1_CONSTANT;

    dds_carry_save_tree #(
        .ROWS  (4),
        .WIDTH (27)
    ) u_s1_tree (
        .rows  (s1_rows),
        .sum   (s1_sum),
        .carry (s1_carry)
    );

    dds_prefix_adder #(
        .WIDTH      (27),
        .OUTPUT_LSB (12)
    ) u_s1_adder (
        .augend   (s1_sum),
        .addend   (s1_carry),
        .carry_in (1'b0),
        .sum      (s1)
    );

    always_ff @(posedge clock) begin
        s1_e7 <= s1;
        c1_e7 <= c1_e6;
        c0_e7 <= c0_e6;
    end

    // ------------------------------------------------------------------------
    // S2 = C1 + ((S1 * XM) >> 12)
    // ------------------------------------------------------------------------

    logic [26:0]          s1_sum_e8;
    logic [26:0]          s1_carry_e8;
    logic [20:0]          c1_e8;
    logic [18:0]          c0_e8;
    logic [3:0][33:0]     s2_rows;
    logic [33:0]          s2_sum;
    logic [33:0]          s2_carry;
    logic [33:12]         s2;
    logic [21:0]          s2_e9;
    logic [18:0]          c0_e9;
    logic [15:0]          x_e9;

    // product (E8)
    dds_carry_save_multiplier #(
        .MULTIPLICAND_WIDTH (15),
        .MULTIPLIER_WIDTH   (12)
    ) u_s1_product (
        .clock        (clock),
        .multiplicand (s1_e7),
        .multiplier   (x_middle),
        .sum          (s1_sum_e8),
        .carry        (s1_carry_e8)
    );

    always_ff @(posedge clock) begin
        c1_e8 <= c1_e7;
        c0_e8 <= c0_e7;
    end

    // sum with C1 (E9)
    assign s2_rows[0] = {c1_e8[20], c1_e8, 12'd0};
    assign s2_rows[1] = 34'(s1_sum_e8);
    assign s2_rows[2] = 34'(s1_carry_e8);
    assign s2_rows[3] = S2_CONSTANT;

    dds_carry_save_tree #(
        .ROWS  (4),
        .WIDTH (34)
    ) u_s2_tree (
        .rows  (s2_rows),
        .sum   (s2_sum),
        .carry (s2_carry)
    );

    dds_prefix_adder #(
        .WIDTH      (34),
        .OUTPUT_LSB (12)
    ) u_s2_adder (
        .augend   (s2_sum),
        .addend   (s2_carry),
        .carry_in (1'b0),
        .sum      (s2)
    );

    // Each evaluator keeps its own copy of X to halve the fanout into the
    // last product.
    always_ff @(posedge clock) begin
        s2_e9 <= s2;
        c0_e9 <= c0_e8;
        x_e9 <= x_full;
    end

    // ------------------------------------------------------------------------
    // V = C0 * 2^23 + S2 * X, rounded and clamped
    // ------------------------------------------------------------------------

    logic [37:0]          s2_sum_e10;
    logic [37:0]          s2_carry_e10;
    logic [18:0]          c0_e10;
    logic [3:0][43:0]     value_rows;
    logic [43:0]          value_sum;
    logic [43:0]          value_carry;
    logic [43:27]         value_scaled;

    // product (E10)
    dds_carry_save_multiplier #(
        .MULTIPLICAND_WIDTH (22),
        .MULTIPLIER_WIDTH   (16)
    ) u_s2_product (
        .clock        (clock),
        .multiplicand (s2_e9),
        .multiplier   (x_e9),
        .sum          (s2_sum_e10),
        .carry        (s2_carry_e10)
    );

    always_ff @(posedge clock) begin
        c0_e10 <= c0_e9;
    end

    // sum with C0 and the rounding constant 2^26 (E11)
    assign value_rows[0] = {2'd0, c0_e10, 23'd0};
    assign value_rows[1] = 44'(s2_sum_e10);
    assign value_rows[2] = 44'(s2_carry_e10);
    assign value_rows[3] = V_CONSTANT;

    dds_carry_save_tree #(
        .ROWS  (4),
        .WIDTH (44)
    ) u_value_tree (
        .rows  (value_rows),
        .sum   (value_sum),
        .carry (value_carry)
    );

    dds_prefix_adder #(
        .WIDTH      (44),
        .OUTPUT_LSB (27)
    ) u_value_adder (
        .augend   (value_sum),
        .addend   (value_carry),
        .carry_in (1'b0),
        .sum      (value_scaled)
    );

    always_ff @(posedge clock) begin
        if (value_scaled[43]) begin
            magnitude <= '0;
        end else if (value_scaled[42]) begin
            magnitude <= '1;
        end else begin
            magnitude <= value_scaled[41:27];
        end
    end

endmodule
