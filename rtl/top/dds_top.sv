// ============================================================================
// dds_top.sv : Dunefield-DDS top level
// ============================================================================

module dds_top (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         hop_strobe,
    input  logic [7:0]   hop_profile,
    input  logic         hop_phase_reset,
    output logic         hop_ack,
    input  logic         fabric_clk,
    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [255:0] mix0_data,
    output logic         mix0_valid,
    output logic [255:0] mix1_data,
    output logic         mix1_valid,
    output logic [255:0] mix2_data,
    output logic         mix2_valid,
    output logic [255:0] mix3_data,
    output logic         mix3_valid,
    input  logic         scan_en,
    input  logic [71:0]  scan_in,
    output logic [71:0]  scan_out
);

    logic              command_request;
    logic [1:0]        command_type;
    logic [9:0]        command_address;
    logic [127:0]      command_data;
    logic              command_ack;
    logic              command_error;
    logic              reset_n_stage1;
    logic              top_reset_n;
    logic              core_ready;
    logic              hop_read;
    logic [7:0]        read_index;
    logic              read_phase_reset;
    logic              hop_overrun;
    logic [3:0]        run_word;
    logic [3:0]        run_stage1;
    logic              coef_write_stage1;
    logic [6:0]        coef_address;
    logic [63:0]       coef_data;
    logic [3:0]        profile_request;
    logic [7:0]        profile_index;
    logic [127:0]      profile_data;
    logic [3:0]        channel_reset_n;
    logic [3:0]        channel_run;
    logic [3:0]        channel_coef_we;
    logic [3:0][6:0]   channel_coef_addr;
    logic [3:0][63:0]  channel_coef_data;
    logic [3:0]        channel_load;
    logic [3:0]        channel_phase_reset;
    logic [3:0][127:0] channel_profile;
    logic [3:0]        fraction_error;
    logic [3:0][255:0] sample_data;
    logic [3:0]        sample_valid;
    logic [3:0][255:0] mix_data;
    logic [3:0]        mix_valid;

    // ------------------------------------------------------------------------
    // Fabric domain
    // ------------------------------------------------------------------------

    dds_ahb_slave u_ahb (
        .clock           (fabric_clk),
        .hresetn         (ahb_hresetn),
        .scan_en         (scan_en),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hsize           (ahb_hsize),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hrdata          (ahb_hrdata),
        .hreadyout       (ahb_hreadyout),
        .hresp           (ahb_hresp),
        .command_request (command_request),
        .command_type    (command_type),
        .command_address (command_address),
        .command_data    (command_data),
        .command_ack     (command_ack),
        .command_error   (command_error),
        .core_rst_n      (core_rst_n),
        .core_ready      (core_ready),
        .fraction_error  (fraction_error),
        .hop_overrun     (hop_overrun),
        .run_word        (run_word)
    );

    // ------------------------------------------------------------------------
    // Core control
    // ------------------------------------------------------------------------

    dds_core_reset u_core_reset (
        .clock          (core_clk),
        .core_rst_n     (core_rst_n),
        .reset_n_stage1 (reset_n_stage1),
        .top_reset_n    (top_reset_n),
        .core_ready     (core_ready)
    );

    dds_command u_command (
        .clock             (core_clk),
        .reset_n           (top_reset_n),
        .scan_en           (scan_en),
        .hresetn           (ahb_hresetn),
        .command_request   (command_request),
        .command_type      (command_type),
        .command_address   (command_address),
        .command_data      (command_data),
        .command_ack       (command_ack),
        .command_error     (command_error),
        .hop_read          (hop_read),
        .run_word          (run_word),
        .run_stage1        (run_stage1),
        .coef_write_stage1 (coef_write_stage1),
        .coef_address      (coef_address),
        .coef_data         (coef_data),
        .profile_request   (profile_request),
        .profile_index     (profile_index),
        .profile_data      (profile_data)
    );

    dds_hop u_hop (
        .clock            (core_clk),
        .reset_n          (top_reset_n),
        .core_ready       (core_ready),
        .hop_strobe       (hop_strobe),
        .hop_profile      (hop_profile),
        .hop_phase_reset  (hop_phase_reset),
        .hop_read         (hop_read),
        .read_index       (read_index),
        .read_phase_reset (read_phase_reset),
        .hop_ack          (hop_ack),
        .overrun          (hop_overrun)
    );

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    dds_slice u_slice0 (
        .clock               (core_clk),
        .reset_n_stage1      (reset_n_stage1),
        .run_stage1          (run_stage1[0]),
        .coef_write_stage1   (coef_write_stage1),
        .coef_address        (coef_address),
        .coef_data           (coef_data),
        .hop_read            (hop_read),
        .read_index          (read_index),
        .read_phase_reset    (read_phase_reset),
        .profile_request     (profile_request[0]),
        .profile_index       (profile_index),
        .profile_data        (profile_data),
        .sample_data         (sample_data[0]),
        .sample_valid        (sample_valid[0]),
        .channel_reset_n     (channel_reset_n[0]),
        .channel_run         (channel_run[0]),
        .channel_coef_we     (channel_coef_we[0]),
        .channel_coef_addr   (channel_coef_addr[0]),
        .channel_coef_data   (channel_coef_data[0]),
        .channel_load        (channel_load[0]),
        .channel_phase_reset (channel_phase_reset[0]),
        .channel_profile     (channel_profile[0]),
        .mix_data            (mix_data[0]),
        .mix_valid           (mix_valid[0])
    );

    dds_channel u_channel0 (
        .core_clk           (core_clk),
        .rst_n              (channel_reset_n[0]),
        .prof_load          (channel_load[0]),
        .prof_phase_reset   (channel_phase_reset[0]),
        .prof_ftw           (channel_profile[0][47:0]),
        .prof_num           (channel_profile[0][79:48]),
        .prof_mod           (channel_profile[0][111:80]),
        .prof_pow           (channel_profile[0][127:112]),
        .coef_we            (channel_coef_we[0]),
        .coef_addr          (channel_coef_addr[0]),
        .coef_data          (channel_coef_data[0]),
        .ctl_run            (channel_run[0]),
        .sts_fraction_error (fraction_error[0]),
        .smp_data           (sample_data[0]),
        .smp_valid          (sample_valid[0]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[23:8]),
        .scan_out           (scan_out[23:8])
    );

    dds_slice u_slice1 (
        .clock               (core_clk),
        .reset_n_stage1      (reset_n_stage1),
        .run_stage1          (run_stage1[1]),
        .coef_write_stage1   (coef_write_stage1),
        .coef_address        (coef_address),
        .coef_data           (coef_data),
        .hop_read            (hop_read),
        .read_index          (read_index),
        .read_phase_reset    (read_phase_reset),
        .profile_request     (profile_request[1]),
        .profile_index       (profile_index),
        .profile_data        (profile_data),
        .sample_data         (sample_data[1]),
        .sample_valid        (sample_valid[1]),
        .channel_reset_n     (channel_reset_n[1]),
        .channel_run         (channel_run[1]),
        .channel_coef_we     (channel_coef_we[1]),
        .channel_coef_addr   (channel_coef_addr[1]),
        .channel_coef_data   (channel_coef_data[1]),
        .channel_load        (channel_load[1]),
        .channel_phase_reset (channel_phase_reset[1]),
        .channel_profile     (channel_profile[1]),
        .mix_data            (mix_data[1]),
        .mix_valid           (mix_valid[1])
    );

    dds_channel u_channel1 (
        .core_clk           (core_clk),
        .rst_n              (channel_reset_n[1]),
        .prof_load          (channel_load[1]),
        .prof_phase_reset   (channel_phase_reset[1]),
        .prof_ftw           (channel_profile[1][47:0]),
        .prof_num           (channel_profile[1][79:48]),
        .prof_mod           (channel_profile[1][111:80]),
        .prof_pow           (channel_profile[1][127:112]),
        .coef_we            (channel_coef_we[1]),
        .coef_addr          (channel_coef_addr[1]),
        .coef_data          (channel_coef_data[1]),
        .ctl_run            (channel_run[1]),
        .sts_fraction_error (fraction_error[1]),
        .smp_data           (sample_data[1]),
        .smp_valid          (sample_valid[1]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[39:24]),
        .scan_out           (scan_out[39:24])
    );

    dds_slice u_slice2 (
        .clock               (core_clk),
        .reset_n_stage1      (reset_n_stage1),
        .run_stage1          (run_stage1[2]),
        .coef_write_stage1   (coef_write_stage1),
        .coef_address        (coef_address),
        .coef_data           (coef_data),
        .hop_read            (hop_read),
        .read_index          (read_index),
        .read_phase_reset    (read_phase_reset),
        .profile_request     (profile_request[2]),
        .profile_index       (profile_index),
        .profile_data        (profile_data),
        .sample_data         (sample_data[2]),
        .sample_valid        (sample_valid[2]),
        .channel_reset_n     (channel_reset_n[2]),
        .channel_run         (channel_run[2]),
        .channel_coef_we     (channel_coef_we[2]),
        .channel_coef_addr   (channel_coef_addr[2]),
        .channel_coef_data   (channel_coef_data[2]),
        .channel_load        (channel_load[2]),
        .channel_phase_reset (channel_phase_reset[2]),
        .channel_profile     (channel_profile[2]),
        .mix_data            (mix_data[2]),
        .mix_valid           (mix_valid[2])
    );

    dds_channel u_channel2 (
        .core_clk           (core_clk),
        .rst_n              (channel_reset_n[2]),
        .prof_load          (channel_load[2]),
        .prof_phase_reset   (channel_phase_reset[2]),
        .prof_ftw           (channel_profile[2][47:0]),
        .prof_num           (channel_profile[2][79:48]),
        .prof_mod           (channel_profile[2][111:80]),
        .prof_pow           (channel_profile[2][127:112]),
        .coef_we            (channel_coef_we[2]),
        .coef_addr          (channel_coef_addr[2]),
        .coef_data          (channel_coef_data[2]),
        .ctl_run            (channel_run[2]),
        .sts_fraction_error (fraction_error[2]),
        .smp_data           (sample_data[2]),
        .smp_valid          (sample_valid[2]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[55:40]),
        .scan_out           (scan_out[55:40])
    );

    dds_slice u_slice3 (
        .clock               (core_clk),
        .reset_n_stage1      (reset_n_stage1),
        .run_stage1          (run_stage1[3]),
        .coef_write_stage1   (coef_write_stage1),
        .coef_address        (coef_address),
        .coef_data           (coef_data),
        .hop_read            (hop_read),
        .read_index          (read_index),
        .read_phase_reset    (read_phase_reset),
        .profile_request     (profile_request[3]),
        .profile_index       (profile_index),
        .profile_data        (profile_data),
        .sample_data         (sample_data[3]),
        .sample_valid        (sample_valid[3]),
        .channel_reset_n     (channel_reset_n[3]),
        .channel_run         (channel_run[3]),
        .channel_coef_we     (channel_coef_we[3]),
        .channel_coef_addr   (channel_coef_addr[3]),
        .channel_coef_data   (channel_coef_data[3]),
        .channel_load        (channel_load[3]),
        .channel_phase_reset (channel_phase_reset[3]),
        .channel_profile     (channel_profile[3]),
        .mix_data            (mix_data[3]),
        .mix_valid           (mix_valid[3])
    );

    dds_channel u_channel3 (
        .core_clk           (core_clk),
        .rst_n              (channel_reset_n[3]),
        .prof_load          (channel_load[3]),
        .prof_phase_reset   (channel_phase_reset[3]),
        .prof_ftw           (channel_profile[3][47:0]),
        .prof_num           (channel_profile[3][79:48]),
        .prof_mod           (channel_profile[3][111:80]),
        .prof_pow           (channel_profile[3][127:112]),
        .coef_we            (channel_coef_we[3]),
        .coef_addr          (channel_coef_addr[3]),
        .coef_data          (channel_coef_data[3]),
        .ctl_run            (channel_run[3]),
        .sts_fraction_error (fraction_error[3]),
        .smp_data           (sample_data[3]),
        .smp_valid          (sample_valid[3]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[71:56]),
        .scan_out           (scan_out[71:56])
    );

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign mix0_data = mix_data[0];
    assign mix0_valid = mix_valid[0];
    assign mix1_data = mix_data[1];
    assign mix1_valid = mix_valid[1];
    assign mix2_data = mix_data[2];
    assign mix2_valid = mix_valid[2];
    assign mix3_data = mix_data[3];
    assign mix3_valid = mix_valid[3];

    // The top's own chains are stitched in layout.
    assign scan_out[7:0] = '0;

endmodule
