// ============================================================================
// dds_channel.sv : DDS channel partition
// ============================================================================

module dds_channel #(
    parameter int LANES = 8
) (
    input  logic                  core_clk,
    input  logic                  rst_n,
    input  logic                  prof_load,
    input  logic                  prof_phase_reset,
    input  logic [47:0]           prof_ftw,
    input  logic [31:0]           prof_num,
    input  logic [31:0]           prof_mod,
    input  logic [15:0]           prof_pow,
    input  logic                  coef_we,
    input  logic [6:0]            coef_addr,
    input  logic [63:0]           coef_data,
    input  logic                  ctl_run,
    output logic                  sts_fraction_error,
    output logic [LANES*32-1:0]   smp_data,
    output logic                  smp_valid,
    input  logic                  scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]           scan_out
);

    // ------------------------------------------------------------------------
    // Input registers (E0)
    // ------------------------------------------------------------------------

    logic        reset_n_e0;
    logic        load_e0;
    logic        phase_reset_e0;
    logic [47:0] ftw_e0;
    logic [31:0] numerator_e0;
    logic [31:0] modulus_e0;
    logic [15:0] pow_e0;
    logic        write_enable_e0;
    logic [6:0]  write_address_e0;
    logic [63:0] write_data_e0;
    logic        run_e0;

    // Control inputs are cleared by the pin itself, the rest of the partition
    // by its registered copy.
    always_ff @(posedge core_clk) begin
        reset_n_e0 <= rst_n;
        load_e0 <= rst_n && prof_load;
        write_enable_e0 <= rst_n && coef_we;
        run_e0 <= rst_n && ctl_run;
    end

    always_ff @(posedge core_clk) begin
        phase_reset_e0 <= prof_phase_reset;
        ftw_e0 <= prof_ftw;
        numerator_e0 <= prof_num;
        modulus_e0 <= prof_mod;
        pow_e0 <= prof_pow;
        write_address_e0 <= coef_addr;
        write_data_e0 <= coef_data;
    end

    // ------------------------------------------------------------------------
    // Accumulator (E1) and lane phases (E2)
    // ------------------------------------------------------------------------

    logic [47:0]            phase_e1;
    logic [LANES-1:0][47:0] lane_offset_e1;
    logic                   running_e1;
    logic                   fraction_rejected;
    logic [LANES-1:0][24:0] lane_phase_e2;
    logic                   lane_valid_e2;

    dds_phase_accumulator #(
        .LANES (LANES)
    ) u_accumulator (
        .clock             (core_clk),
        .reset_n           (reset_n_e0),
        .scan_en           (scan_en),
        .load              (load_e0),
        .phase_reset       (phase_reset_e0),
        .ftw               (ftw_e0),
        .numerator         (numerator_e0),
        .modulus           (modulus_e0),
        .pow               (pow_e0),
        .run_request       (run_e0),
        .phase             (phase_e1),
        .lane_offset       (lane_offset_e1),
        .running           (running_e1),
        .fraction_rejected (fraction_rejected)
    );

    dds_lane_phase #(
        .LANES (LANES)
    ) u_lane_phase (
        .clock       (core_clk),
        .reset_n     (reset_n_e0),
        .phase       (phase_e1),
        .lane_offset (lane_offset_e1),
        .running     (running_e1),
        .lane_phase  (lane_phase_e2),
        .lane_valid  (lane_valid_e2)
    );

    // ------------------------------------------------------------------------
    // Lanes (E3 to E12)
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        dds_lane u_lane (
            .clock         (core_clk),
            .reset_n       (reset_n_e0),
            .scan_en       (scan_en),
            .phase         (lane_phase_e2[lane]),
            .phase_valid   (lane_valid_e2),
            .write_enable  (write_enable_e0),
            .write_address (write_address_e0),
            .write_data    (write_data_e0),
            .sample        (smp_data[32*lane +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Valid and status outputs
    // ------------------------------------------------------------------------

    logic [8:0] valid_pipe;

    // valid (E3 to E12), beside the pin
    always_ff @(posedge core_clk) begin
        if (!reset_n_e0) begin
            valid_pipe <= '0;
            smp_valid <= 1'b0;
            sts_fraction_error <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[7:0], lane_valid_e2};
            smp_valid <= valid_pipe[8];
            sts_fraction_error <= sts_fraction_error || fraction_rejected;
        end
    end

    // Scan chains are stitched in layout.
    assign scan_out = '0;

endmodule
