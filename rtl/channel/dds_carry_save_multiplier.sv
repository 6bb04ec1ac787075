// ============================================================================
// dds_carry_save_multiplier.sv : registered signed-by-unsigned product
// ============================================================================

module dds_carry_save_multiplier #(
    parameter int  MULTIPLICAND_WIDTH = 10,
    parameter int  MULTIPLIER_WIDTH   = 8,
    localparam int PRODUCT_WIDTH      = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH
) (
    input  logic                          clock,
    input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
    output logic [PRODUCT_WIDTH-1:0]      sum,
    output logic [PRODUCT_WIDTH-1:0]      carry
);

    // ------------------------------------------------------------------------
    // Register widths
    // ------------------------------------------------------------------------

    // Bits of the tree's outputs that can be nonzero, from the row grouping
    // of dds_carry_save_tree applied to masks.
    function automatic logic [2*PRODUCT_WIDTH-1:0] output_masks();
        logic [PRODUCT_WIDTH-1:0] masks [MULTIPLIER_WIDTH];
        logic [PRODUCT_WIDTH-1:0] next_masks [MULTIPLIER_WIDTH];
        int rows;
        int groups;

        for (int row = 0; row < MULTIPLIER_WIDTH; row++) begin
            masks[row] = PRODUCT_WIDTH'({MULTIPLICAND_WIDTH{1'b1}}) << row;
        end
        rows = MULTIPLIER_WIDTH;
        while (rows > 2) begin
            groups = rows / 3;
            for (int group = 0; group < groups; group++) begin
                next_masks[2*group] = masks[3*group] | masks[3*group+1] | masks[3*group+2];
                next_masks[2*group+1] = ((masks[3*group] & masks[3*group+1]) | (masks[3*group] & masks[3*group+2]) | (masks[3*group+1] & masks[3*group+2])) << 1;
            end
            for (int row = 3 * groups; row < rows; row++) begin
                next_masks[row-groups] = masks[row];
            end
            rows = 2 * groups + rows % 3;
            masks = next_masks;
        end
        return {masks[1], masks[0]};
    endfunction

    function automatic int lowest_one(logic [PRODUCT_WIDTH-1:0] mask);
        lowest_one = 0;
        for (int position = PRODUCT_WIDTH - 1; position >= 0; position--) begin
            if (mask[position]) begin
                lowest_one = position;
            end
        end
    endfunction

    function automatic int highest_one(logic [PRODUCT_WIDTH-1:0] mask);
        highest_one = 0;
        for (int position = 0; position < PRODUCT_WIDTH; position++) begin
            if (mask[position]) begin
                highest_one = position;
            end
        end
    endfunction

    localparam logic [2*PRODUCT_WIDTH-1:0] MASKS = output_masks();
    localparam int LOW       = lowest_one(MASKS[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH]);
    localparam int SUM_TOP   = highest_one(MASKS[PRODUCT_WIDTH-1:0]);
    localparam int CARRY_TOP = highest_one(MASKS[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH]);

    // ------------------------------------------------------------------------
    // Partial products and reduction
    // ------------------------------------------------------------------------

    localparam int TOP = MULTIPLICAND_WIDTH - 1;

    logic [MULTIPLIER_WIDTH-1:0][PRODUCT_WIDTH-1:0] rows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PRODUCT_WIDTH-1:0]                       tree_sum;
    logic [PRODUCT_WIDTH-1:0]                       tree_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [SUM_TOP:LOW]                             sum_register;
    logic [CARRY_TOP:LOW]                           carry_register;

    // The sign bit of each row is inverted (Baugh-Wooley), so every row is
    // positive and sum + carry is exactly the product plus
    // 2^(PRODUCT_WIDTH-1) - 2^(MULTIPLICAND_WIDTH-1). The reader removes
    // that bias in its own sum.
    for (genvar row = 0; row < MULTIPLIER_WIDTH; row++) begin : g_row
        logic [TOP:0] partial;

        assign partial = {~(multiplicand[TOP] & multiplier[row]), multiplicand[TOP-1:0] & {TOP{multiplier[row]}}};
        assign rows[row] = PRODUCT_WIDTH'(partial) << row;
    end

    dds_carry_save_tree #(
        .ROWS  (MULTIPLIER_WIDTH),
        .WIDTH (PRODUCT_WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // Columns below LOW never carry, so their sum bits are dropped here. The
    // pair then stands for the biased product with its low LOW bits cleared,
    // which no reader needs.
    always_ff @(posedge clock) begin
        sum_register <= tree_sum[SUM_TOP:LOW];
        carry_register <= tree_carry[CARRY_TOP:LOW];
    end

    assign sum = PRODUCT_WIDTH'({sum_register, LOW'(0)});
    assign carry = PRODUCT_WIDTH'({carry_register, LOW'(0)});

endmodule
