// ============================================================================
// fakeram7_128x64.sv : simulation model of the 128 x 64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [128];
    logic        any_word;

    // An unknown enable or address that may come with a write can hit any
    // word, so the whole array is made unknown. Two-state simulators never
    // see this case.
    assign any_word = $isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)));

    // read before write
    always_ff @(posedge clk) begin
        if (any_word) begin
            if (we_in !== 1'b0) begin
                for (int word = 0; word < 128; word++) begin
                    memory[word] <= 'x;
                end
            end
            rd_out <= 'x;
        end else if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
