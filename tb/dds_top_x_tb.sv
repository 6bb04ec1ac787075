// ============================================================================
// dds_top_x_tb.sv : unknown-output check of a top netlist
// ============================================================================

`timescale 1ns/1ps

module dds_top_x_tb;

    localparam real CORE_PERIOD   = 0.909;
    localparam real FABRIC_PERIOD = 4.0;
    localparam int  CORE_RESET_CYCLES   = 160;
    localparam int  FABRIC_RESET_CYCLES = 8;
    localparam int  STALL_LIMIT   = 64;

    // register offsets
    localparam logic [15:0] ID       = 16'h0000;
    localparam logic [15:0] CTRL     = 16'h0004;
    localparam logic [15:0] STATUS   = 16'h0008;
    localparam logic [15:0] COEF_LO  = 16'h0010;
    localparam logic [15:0] COEF_HI  = 16'h0014;
    localparam logic [15:0] COEF_CMD = 16'h0018;
    localparam logic [15:0] PROF_W0  = 16'h0020;
    localparam logic [15:0] PROF_CMD = 16'h0030;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic           core_clk        = 1'b0;
    logic           core_rst_n      = 1'b1;
    logic           hop_strobe      = 1'b0;
    logic [7:0]     hop_profile     = '0;
    logic           hop_phase_reset = 1'b0;
    logic           fabric_clk      = 1'b0;
    logic           ahb_hresetn     = 1'b1;
    logic           ahb_hsel        = 1'b0;
    logic [15:0]    ahb_haddr       = '0;
    logic [1:0]     ahb_htrans      = 2'b00;
    logic           ahb_hwrite      = 1'b0;
    logic [2:0]     ahb_hsize       = 3'd2;
    logic [31:0]    ahb_hwdata      = '0;
    logic           scan_en         = 1'b0;
    logic [71:0]    scan_in         = '0;
    wire            hop_ack;
    wire  [31:0]    ahb_hrdata;
    wire            ahb_hreadyout;
    wire            ahb_hresp;
    wire            ahb_hready;
    wire  [255:0]   mix0_data, mix1_data, mix2_data, mix3_data;
    wire            mix0_valid, mix1_valid, mix2_valid, mix3_valid;
    wire  [71:0]    scan_out;

    // The slave is alone on the bus, so it drives its own ready.
    assign ahb_hready = ahb_hreadyout;

    dds_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .hop_strobe      (hop_strobe),
        .hop_profile     (hop_profile),
        .hop_phase_reset (hop_phase_reset),
        .hop_ack         (hop_ack),
        .fabric_clk      (fabric_clk),
        .ahb_hresetn     (ahb_hresetn),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .mix0_data       (mix0_data),
        .mix0_valid      (mix0_valid),
        .mix1_data       (mix1_data),
        .mix1_valid      (mix1_valid),
        .mix2_data       (mix2_data),
        .mix2_valid      (mix2_valid),
        .mix3_data       (mix3_data),
        .mix3_valid      (mix3_valid),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    initial forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

    // ------------------------------------------------------------------------
    // Output watch
    // ------------------------------------------------------------------------

    // In functional mode scan_out is the last flop of each chain, a data
    // value, so it is only reported here and judged by the shift check.
    localparam int CONTROLS = 7;
    // names padded to one width for the report
    localparam string CONTROL_NAME [CONTROLS] = '{
        "hop_ack      ", "mix0_valid   ", "mix1_valid   ", "mix2_valid   ", "mix3_valid   ",
        "ahb_hreadyout", "ahb_hresp    "};
    localparam string CONTROL_CLOCK [CONTROLS] = '{
        "core", "core", "core", "core", "core", "fabric", "fabric"};

    bit core_judging;
    bit fabric_judging;
    int core_cycles;
    int fabric_cycles;
    int unknown_cycles [CONTROLS];
    int first_unknown [CONTROLS];
    int last_unknown [CONTROLS];
    int judged [CONTROLS];
    logic [71:0] scan_out_unknown_bits = '0;
    int mix_data_unknown_cycles;
    int read_data_unknown_cycles;
    int valid_cycles;
    int acks;

    function automatic void note(int output_index, bit unknown, int cycle);
        judged[output_index]++;
        if (unknown) begin
            if (unknown_cycles[output_index] == 0) first_unknown[output_index] = cycle;
            last_unknown[output_index] = cycle;
            unknown_cycles[output_index]++;
        end
    endfunction

    // Outputs are sampled half a cycle after each edge of their clock.
    always @(negedge core_clk) begin
        if (core_judging) begin
            note(0, $isunknown(hop_ack), core_cycles);
            note(1, $isunknown(mix0_valid), core_cycles);
            note(2, $isunknown(mix1_valid), core_cycles);
            note(3, $isunknown(mix2_valid), core_cycles);
            note(4, $isunknown(mix3_valid), core_cycles);
            for (int chain = 0; chain < 72; chain++) begin
                if ($isunknown(scan_out[chain])) scan_out_unknown_bits[chain] = 1'b1;
            end
            if ($isunknown({mix0_data, mix1_data, mix2_data, mix3_data})) mix_data_unknown_cycles++;
            if ({mix0_valid, mix1_valid, mix2_valid, mix3_valid} === 4'hF) valid_cycles++;
            if (hop_ack === 1'b1) acks++;
            core_cycles++;
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_judging) begin
            note(5, $isunknown(ahb_hreadyout), fabric_cycles);
            note(6, $isunknown(ahb_hresp), fabric_cycles);
            if ($isunknown(ahb_hrdata)) read_data_unknown_cycles++;
            fabric_cycles++;
        end
    end

    // ------------------------------------------------------------------------
    // Bus master
    // ------------------------------------------------------------------------

    int stalls;
    int errors;

    // Inputs change at falling edges, and ready is read 1 ns later, after the
    // netlist has settled.
    task automatic wait_ready();
        int waited = 0;
        #1;
        while (ahb_hready !== 1'b1 && waited < STALL_LIMIT) begin
            @(negedge fabric_clk);
            #1;
            waited++;
        end
        if (waited == STALL_LIMIT) stalls++;
    endtask

    // Once the bus has stalled, later transfers are skipped.
    task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
        read_data = 'x;
        if (stalls) return;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr  = address;
        wait_ready();
        @(negedge fabric_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
        wait_ready();
        read_data = ahb_hrdata;
        if (ahb_hresp === 1'b1) errors++;
        @(negedge fabric_clk);
    endtask

    task automatic ahb_write(logic [15:0] address, logic [31:0] data);
        logic [31:0] ignored;
        ahb_transfer(1'b1, address, data, ignored);
    endtask

    task automatic core_cycles_wait(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0]  status;
        logic [127:0] profile;
        int           failed;
        int           polls;
        bit           never_ready;

        // start from X with both clocks running
        repeat (4) @(negedge fabric_clk);

        // Both resets fall within one core cycle, and each rises after its own
        // minimum.
        fork
            begin
                ahb_hresetn = 1'b0;
                repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
                @(negedge fabric_clk);
                ahb_hresetn = 1'b1;
                @(posedge fabric_clk);
                fabric_judging = 1'b1;
            end
            begin
                @(negedge core_clk);
                core_rst_n = 1'b0;
                repeat (CORE_RESET_CYCLES) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
                @(posedge core_clk);
                core_judging = 1'b1;
            end
        join
        @(negedge fabric_clk);

        // wait for the core-reset window to close
        do begin
            ahb_transfer(1'b0, STATUS, '0, status);
            polls++;
        end while (status[5] !== 1'b1 && polls < 64);
        never_ready = status[5] !== 1'b1;
        ahb_transfer(1'b0, ID, '0, status);

        // one table word in every segment
        ahb_write(COEF_LO, 32'h0040_2000);
        ahb_write(COEF_HI, 32'h0100_0000);
        for (int segment = 0; segment < 128; segment++) begin
            ahb_write(COEF_CMD, 32'(segment));
        end

        // profile 0 of every channel: fraction 1/3, quarter-turn offset
        profile = {16'h4000, 32'd3, 32'd1, 48'h0123_4567_89AB};
        for (int word = 0; word < 4; word++) begin
            ahb_write(PROF_W0 + 16'(4 * word), profile[32 * word +: 32]);
        end
        for (int channel = 0; channel < 4; channel++) begin
            ahb_write(PROF_CMD, {22'd0, 2'(channel), 8'd0});
        end

        // run, hop to profile 0, stop
        ahb_write(CTRL, 32'hF);
        core_cycles_wait(20);
        hop_profile     = 8'd0;
        hop_phase_reset = 1'b1;
        hop_strobe      = 1'b1;
        core_cycles_wait(1);
        hop_strobe      = 1'b0;
        hop_phase_reset = 1'b0;
        core_cycles_wait(40);
        @(negedge fabric_clk);
        ahb_write(CTRL, 32'h0);
        core_cycles_wait(40);
        @(negedge fabric_clk);
        ahb_transfer(1'b0, STATUS, '0, status);
        core_cycles_wait(8);

        // verdict
        $display("x check: %0d core and %0d fabric cycles judged after reset", core_cycles, fabric_cycles);
        $display("x check: all four mixC_valid high in %0d cycles, %0d hop_ack, %0d ERROR responses, %0d stalls, STATUS %h at the end",
                 valid_cycles, acks, errors, stalls, status);
        for (int output_index = 0; output_index < CONTROLS; output_index++) begin
            if (unknown_cycles[output_index] == 0) begin
                $display("x check: %s  known in every %s cycle", CONTROL_NAME[output_index], CONTROL_CLOCK[output_index]);
            end else begin
                failed++;
                $display("x check: %s  FAIL: unknown in %0d of %0d %s cycles, cycles %0d to %0d after reset",
                         CONTROL_NAME[output_index], unknown_cycles[output_index], judged[output_index],
                         CONTROL_CLOCK[output_index], first_unknown[output_index], last_unknown[output_index]);
            end
        end
        if (scan_out_unknown_bits != 0) begin
            $display("x check: scan_out bits unknown in some cycle: %h (data in functional mode, not judged)", scan_out_unknown_bits);
        end
        $display("x check: mixC_data      unknown in %0d core cycles (data, not judged)", mix_data_unknown_cycles);
        $display("x check: ahb_hrdata     unknown in %0d fabric cycles (data, not judged)", read_data_unknown_cycles);
        if (never_ready) begin
            failed++;
            $display("x check: FAIL: STATUS did not show the core ready in %0d reads", polls);
        end
        if (stalls) begin
            failed++;
            $display("x check: FAIL: %0d transfers stalled for %0d fabric cycles", stalls, STALL_LIMIT);
        end
        if (failed) begin
            $error("x check: %0d control outputs unknown after reset, or the sequence stopped", failed);
        end else begin
            $display("x check: PASS");
        end
        $finish;
    end

endmodule
