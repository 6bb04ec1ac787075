// ============================================================================
// dds_prefix_adder.sv : Kogge-Stone carry-lookahead adder
// ============================================================================

module dds_prefix_adder #(
    parameter int WIDTH      = 32,
    parameter int OUTPUT_LSB = 0
) (
    input  logic [WIDTH-1:0]          augend,
    input  logic [WIDTH-1:0]          addend,
    input  logic                      carry_in,
    output logic [WIDTH-1:OUTPUT_LSB] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:OUTPUT_LSB] carry;
    logic [WIDTH-1:0] group_generate  [LEVELS+1];
    logic [WIDTH-1:0] group_propagate [LEVELS+1];

    // bit terms, carry in folded into bit 0
    assign half_sum = augend ^ addend;
    assign group_propagate[0] = half_sum;
    assign group_generate[0][0] = (augend[0] & addend[0]) | (half_sum[0] & carry_in);

    for (genvar position = 1; position < WIDTH; position++) begin : g_bit_generate
        assign group_generate[0][position] = augend[position] & addend[position];
    end

    // prefix tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;
        for (genvar position = 0; position < WIDTH; position++) begin : g_position
            if (position >= SPAN) begin : g_merge
                assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position-SPAN]);
                assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
            end else begin : g_pass
                assign group_generate[level+1][position] = group_generate[level][position];
                assign group_propagate[level+1][position] = group_propagate[level][position];
            end
        end
    end

    // sum bits
    if (OUTPUT_LSB > 0) begin : g_carry_upper
        assign carry = group_generate[LEVELS][WIDTH-2:OUTPUT_LSB-1];
    end else begin : g_carry_all
        assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
    end
    assign sum = half_sum[WIDTH-1:OUTPUT_LSB] ^ carry[WIDTH-1:OUTPUT_LSB];

endmodule
