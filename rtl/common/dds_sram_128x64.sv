// ============================================================================
// dds_sram_128x64.sv : 128 x 64 single-port SRAM wrapper
// ============================================================================

module dds_sram_128x64 (
    input  logic        clock,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // The macro registers address and data at the rising edge, so read_data
    // follows one edge later and holds the old word of a written address.
    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clock),
        .ce_in   (enable)
    );

endmodule
