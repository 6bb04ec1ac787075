// ============================================================================
// dds_carry_save_tree.sv : Wallace reduction of rows to two
// ============================================================================

module dds_carry_save_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 16
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // The carry out of the top bit is dropped, so sum + carry equals the
    // total modulo 2^WIDTH.
    if (ROWS == 1) begin : g_one
        assign sum = rows[0];
        assign carry = '0;
    end else if (ROWS == 2) begin : g_two
        assign sum = rows[0];
        assign carry = rows[1];
    end else begin : g_reduce
        localparam int GROUPS    = ROWS / 3;
        localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

        logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

        // full adders on each group of three
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;

            assign first = rows[3*group];
            assign second = rows[3*group+1];
            assign third = rows[3*group+2];
            assign next_rows[2*group] = first ^ second ^ third;
            assign next_rows[2*group+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
        end

        // rows left over
        for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
            assign next_rows[row-GROUPS] = rows[row];
        end

        dds_carry_save_tree #(
            .ROWS  (NEXT_ROWS),
            .WIDTH (WIDTH)
        ) u_next (
            .rows  (next_rows),
            .sum   (sum),
            .carry (carry)
        );
    end

endmodule
