// ============================================================================
// dds_sram_256x128.sv : 256 x 128 single-port SRAM wrapper
// ============================================================================

module dds_sram_256x128 (
    input  logic         clock,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // The macro registers address and data at the rising edge, so read_data
    // follows one edge later and holds the old word of a written address.
    fakeram_256x128 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clock),
        .ce_in   (enable)
    );

endmodule
