// ============================================================================
// dds_slice.sv : spine registers and profile SRAM of one channel
// ============================================================================

module dds_slice (
    input  logic         clock,
    input  logic         reset_n_stage1,
    input  logic         run_stage1,
    input  logic         coef_write_stage1,
    input  logic [6:0]   coef_address,
    input  logic [63:0]  coef_data,
    input  logic         hop_read,
    input  logic [7:0]   read_index,
    input  logic         read_phase_reset,
    input  logic         profile_request,
    input  logic [7:0]   profile_index,
    input  logic [127:0] profile_data,
    input  logic [255:0] sample_data,
    input  logic         sample_valid,
    output logic         channel_reset_n,
    output logic         channel_run,
    output logic         channel_coef_we,
    output logic [6:0]   channel_coef_addr,
    output logic [63:0]  channel_coef_data,
    output logic         channel_load,
    output logic         channel_phase_reset,
    output logic [127:0] channel_profile,
    output logic [255:0] mix_data,
    output logic         mix_valid
);

    logic       profile_write;
    logic       ram_enable;
    logic       ram_write;
    logic [7:0] ram_address;
    logic       phase_reset_stage2;

    // ------------------------------------------------------------------------
    // Spine stage 2
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        channel_reset_n <= reset_n_stage1;
        channel_run <= run_stage1;
        channel_coef_we <= coef_write_stage1;
        channel_coef_addr <= coef_address;
        channel_coef_data <= coef_data;
    end

    // SRAM port (H+2): a hop read wins over a write
    assign profile_write = profile_request && !hop_read;

    // The address select is this channel's own write, so that synthesis
    // cannot share one multiplexer among the slices across the spine.
    always_ff @(posedge clock) begin
        ram_enable <= hop_read || profile_request;
        ram_write <= profile_write;
        phase_reset_stage2 <= read_phase_reset;
        if (profile_write) begin
            ram_address <= profile_index;
        end else begin
            ram_address <= read_index;
        end
    end

    // ------------------------------------------------------------------------
    // Profile SRAM (H+3)
    // ------------------------------------------------------------------------

    dds_sram_256x128 u_profile (
        .clock        (clock),
        .enable       (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (profile_data),
        .read_data    (channel_profile)
    );

    // load flags beside the read word
    always_ff @(posedge clock) begin
        channel_load <= ram_enable && !ram_write;
        channel_phase_reset <= ram_enable && !ram_write && phase_reset_stage2;
    end

    // ------------------------------------------------------------------------
    // Output alignment
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        mix_data <= sample_data;
        mix_valid <= sample_valid;
    end

endmodule
