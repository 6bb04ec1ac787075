// ============================================================================
// dds_channel_x_tb.sv : unknown-output check of a channel netlist
// ============================================================================

`timescale 1ns/1ps

module dds_channel_x_tb;

    localparam real CORE_PERIOD = 0.909;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic           core_clk         = 1'b0;
    logic           rst_n            = 1'b1;
    logic           prof_load        = 1'b0;
    logic           prof_phase_reset = 1'b0;
    logic [47:0]    prof_ftw         = '0;
    logic [31:0]    prof_num         = '0;
    logic [31:0]    prof_mod         = '0;
    logic [15:0]    prof_pow         = '0;
    logic           coef_we          = 1'b0;
    logic [6:0]     coef_addr        = '0;
    logic [63:0]    coef_data        = '0;
    logic           ctl_run          = 1'b0;
    logic           scan_en          = 1'b0;
    logic [15:0]    scan_in          = '0;
    wire            sts_fraction_error;
    wire  [255:0]   smp_data;
    wire            smp_valid;
    wire  [15:0]    scan_out;

    dds_channel dut (
        .core_clk           (core_clk),
        .rst_n              (rst_n),
        .prof_load          (prof_load),
        .prof_phase_reset   (prof_phase_reset),
        .prof_ftw           (prof_ftw),
        .prof_num           (prof_num),
        .prof_mod           (prof_mod),
        .prof_pow           (prof_pow),
        .coef_we            (coef_we),
        .coef_addr          (coef_addr),
        .coef_data          (coef_data),
        .ctl_run            (ctl_run),
        .sts_fraction_error (sts_fraction_error),
        .smp_data           (smp_data),
        .smp_valid          (smp_valid),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Output watch
    // ------------------------------------------------------------------------

    // In functional mode scan_out is the last flop of each chain, a data
    // value, so it is only reported here and judged by the shift check.
    localparam int CONTROLS = 2;
    // names padded to one width for the report
    localparam string CONTROL_NAME [CONTROLS] = '{"smp_valid         ", "sts_fraction_error"};

    bit judging;
    int judged_cycles;
    int unknown_cycles [CONTROLS];
    int first_unknown [CONTROLS];
    int last_unknown [CONTROLS];
    int data_unknown_cycles;
    logic [15:0] scan_out_unknown_bits = '0;
    int valid_cycles;

    // Outputs are sampled half a cycle after each edge.
    always @(negedge core_clk) begin
        if (judging) begin
            logic [CONTROLS-1:0] unknown;
            unknown = {$isunknown(sts_fraction_error), $isunknown(smp_valid)};
            for (int output_index = 0; output_index < CONTROLS; output_index++) begin
                if (unknown[output_index]) begin
                    if (unknown_cycles[output_index] == 0) first_unknown[output_index] = judged_cycles;
                    last_unknown[output_index] = judged_cycles;
                    unknown_cycles[output_index]++;
                end
            end
            for (int chain = 0; chain < 16; chain++) begin
                if ($isunknown(scan_out[chain])) scan_out_unknown_bits[chain] = 1'b1;
            end
            if ($isunknown(smp_data)) data_unknown_cycles++;
            if (smp_valid === 1'b1) valid_cycles++;
            judged_cycles++;
        end
    end

    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic load_profile(logic [47:0] ftw, logic [31:0] numerator, logic [31:0] modulus, logic [15:0] pow);
        prof_ftw         = ftw;
        prof_num         = numerator;
        prof_mod         = modulus;
        prof_pow         = pow;
        prof_load        = 1'b1;
        prof_phase_reset = 1'b1;
        cycles(1);
        prof_load        = 1'b0;
        prof_phase_reset = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int failed;

        // start from X with the clock running
        cycles(4);

        // Reset for exactly one edge (E0), which acts at the next (E1).
        rst_n = 1'b0;
        cycles(1);
        rst_n = 1'b1;
        @(posedge core_clk);
        judging = 1'b1;
        cycles(1);

        // Table words are written so that running samples are known.
        for (int segment = 0; segment < 128; segment++) begin
            coef_we   = 1'b1;
            coef_addr = 7'(segment);
            coef_data = {32'h0100_0000 + 32'(segment), 32'h0040_2000 - 32'(segment)};
            cycles(1);
        end
        coef_we = 1'b0;

        // idle, then run with a fraction
        cycles(8);
        load_profile(48'h0123_4567_89AB, 32'd1, 32'd3, 16'h4000);
        ctl_run = 1'b1;
        cycles(40);

        // a load with N >= M sets the sticky flag
        load_profile(48'h0000_1000_0000, 32'd5, 32'd3, 16'h0000);
        cycles(20);
        ctl_run = 1'b0;
        cycles(24);

        // verdict
        $display("x check: %0d core cycles judged after reset, smp_valid high in %0d, sts_fraction_error %b at the end",
                 judged_cycles, valid_cycles, sts_fraction_error);
        for (int output_index = 0; output_index < CONTROLS; output_index++) begin
            if (unknown_cycles[output_index] == 0) begin
                $display("x check: %s  known in every cycle", CONTROL_NAME[output_index]);
            end else begin
                failed++;
                $display("x check: %s  FAIL: unknown in %0d cycles, cycles %0d to %0d after reset",
                         CONTROL_NAME[output_index], unknown_cycles[output_index], first_unknown[output_index],
                         last_unknown[output_index]);
            end
        end
        if (scan_out_unknown_bits != 0) begin
            $display("x check: scan_out bits unknown in some cycle: %b (data in functional mode, not judged)", scan_out_unknown_bits);
        end
        $display("x check: smp_data            unknown in %0d cycles (data, not judged)", data_unknown_cycles);
        if (failed) begin
            $error("x check: %0d control outputs unknown after reset", failed);
        end else begin
            $display("x check: PASS");
        end
        $finish;
    end

endmodule
