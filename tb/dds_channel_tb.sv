// ============================================================================
// dds_channel_tb.sv : self-checking testbench of the channel partition
// ============================================================================

`timescale 1ns/1ps

module dds_channel_tb;

    import dds_channel_tb_model::*;

    localparam string  TABLE_FILE      = "tests/cases/sine_table.hex";
    localparam string  CARRY_FILE      = "tests/cases/carry_edges.txt";
    localparam longint WATCHDOG_CYCLES = 40000;
    localparam int     DRAIN_CYCLES    = 16;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic                     core_clk;
    logic                     rst_n;
    logic                     prof_load;
    logic                     prof_phase_reset;
    logic [47:0]              prof_ftw;
    logic [31:0]              prof_num;
    logic [31:0]              prof_mod;
    logic [15:0]              prof_pow;
    logic                     coef_we;
    logic [6:0]               coef_addr;
    logic [63:0]              coef_data;
    logic                     ctl_run;
    logic                     sts_fraction_error;
    logic [LANES*32-1:0]      smp_data;
    logic                     smp_valid;
    logic                     scan_en;
    logic [15:0]              scan_in;
    logic [15:0]              scan_out;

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

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    channel_model model;
    logic [63:0]  sine_table [128];
    logic [63:0]  random_table [128];
    real          period_ns;
    string        test;
    int unsigned  seed;
    longint       cycle;
    longint       first_valid_cycle;
    longint       valid_cycles;
    longint       pairs;
    int           stopped_cycles;
    int           probes;

    // ------------------------------------------------------------------------
    // Clock and watchdog
    // ------------------------------------------------------------------------

    initial begin
        real high_ns;

        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(period_ns - high_ns) core_clk = 1'b1;
            #(high_ns) core_clk = 1'b0;
        end
    end

    initial begin
        #1;
        #(period_ns * real'(WATCHDOG_CYCLES));
        fail($sformatf("watchdog expired after %0d cycles", cycle));
    end

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    task automatic fail(string message);
        $display("cycle %0d: %s", cycle, message);
        $display("BENCH FAIL");
        $error("BENCH FAIL: %s", message);
        $finish;
    endtask

    function automatic pins_t pins_now();
        pins_t pins;

        pins.rst_n           = rst_n;
        pins.load            = prof_load;
        pins.phase_reset     = prof_phase_reset;
        pins.profile.ftw     = prof_ftw;
        pins.profile.num     = prof_num;
        pins.profile.modulus = prof_mod;
        pins.profile.pow     = prof_pow;
        pins.coef_we         = coef_we;
        pins.coef_addr       = coef_addr;
        pins.coef_data       = coef_data;
        pins.run             = ctl_run;
        return pins;
    endfunction

    task automatic check_outputs();
        logic [255:0] expected;
        logic         wrong;

        if (!model.known) begin
            return;
        end

        expected = model.expected_data();
        wrong    = 0;
        if (smp_valid !== model.expected_valid()) begin
            $display("cycle %0d: smp_valid expected %0b got %0b", cycle, model.expected_valid(), smp_valid);
            wrong = 1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (smp_data[32*lane +: 16] !== expected[32*lane +: 16]) begin
                $display("cycle %0d lane %0d: cosine expected %0d (%h) got %0d (%h)", cycle, lane,
                         $signed(expected[32*lane +: 16]), expected[32*lane +: 16],
                         $signed(smp_data[32*lane +: 16]), smp_data[32*lane +: 16]);
                wrong = 1;
            end
            if (smp_data[32*lane+16 +: 16] !== expected[32*lane+16 +: 16]) begin
                $display("cycle %0d lane %0d: sine expected %0d (%h) got %0d (%h)", cycle, lane,
                         $signed(expected[32*lane+16 +: 16]), expected[32*lane+16 +: 16],
                         $signed(smp_data[32*lane+16 +: 16]), smp_data[32*lane+16 +: 16]);
                wrong = 1;
            end
        end
        if (sts_fraction_error !== model.fraction_error) begin
            $display("cycle %0d: sts_fraction_error expected %0b got %0b", cycle, model.fraction_error, sts_fraction_error);
            wrong = 1;
        end
        if (scan_out !== 16'd0) begin
            $display("cycle %0d: scan_out expected 0000 got %h", cycle, scan_out);
            wrong = 1;
        end
        if (wrong) begin
            fail($sformatf("output mismatch in test %s", test));
        end

        if (smp_valid) begin
            if (first_valid_cycle < 0) begin
                first_valid_cycle = cycle;
            end
            valid_cycles++;
            pairs += LANES;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus primitives
    // ------------------------------------------------------------------------

    function automatic logic [47:0] random48();
        return {$urandom, $urandom};
    endfunction

    function automatic logic [63:0] random64();
        return {$urandom, $urandom};
    endfunction

    // inputs that are not enabled carry noise
    task automatic scramble_idle_inputs();
        prof_load        = 1'b0;
        prof_phase_reset = 1'($urandom);
        prof_ftw         = random48();
        prof_num         = $urandom;
        prof_mod         = $urandom;
        prof_pow         = 16'($urandom);
        coef_we          = 1'b0;
        coef_addr        = 7'($urandom);
        coef_data        = random64();
        scan_in          = 16'($urandom);
    endtask

    // one core cycle: the inputs set before the call are registered at its edge
    task automatic step();
        @(negedge core_clk);
        cycle++;
        if (ctl_run) begin
            stopped_cycles = 0;
        end else begin
            stopped_cycles++;
        end
        model.clock_edge(pins_now());
        check_outputs();
        scramble_idle_inputs();
    endtask

    task automatic idle(int count);
        repeat (count) begin
            step();
        end
    endtask

    task automatic drive_profile(profile_t profile, bit phase_reset);
        prof_load        = 1'b1;
        prof_phase_reset = phase_reset;
        prof_ftw         = profile.ftw;
        prof_num         = profile.num;
        prof_mod         = profile.modulus;
        prof_pow         = profile.pow;
    endtask

    task automatic hop(profile_t profile, bit phase_reset);
        drive_profile(profile, phase_reset);
        step();
    endtask

    task automatic reset_pulse(int length);
        rst_n = 1'b0;
        idle(length);
        rst_n = 1'b1;
    endtask

    // Table writes wait until the pipeline has drained, as the top level
    // enforces, because a lane SRAM has one port.
    task automatic drain();
        ctl_run = 1'b0;
        while (stopped_cycles < DRAIN_CYCLES) begin
            step();
        end
    endtask

    task automatic write_word(logic [6:0] addr, logic [63:0] data);
        if (ctl_run || stopped_cycles < DRAIN_CYCLES) begin
            fail("bench wrote the table while the channel was not drained");
        end
        coef_we   = 1'b1;
        coef_addr = addr;
        coef_data = data;
        step();
    endtask

    task automatic write_table(logic [63:0] words [128]);
        drain();
        for (int segment = 0; segment < 128; segment++) begin
            write_word(7'(segment), words[segment]);
        end
    endtask

    task automatic use_sine_table();
        write_table(sine_table);
    endtask

    task automatic use_random_table();
        foreach (random_table[segment]) begin
            random_table[segment] = random64();
        end
        write_table(random_table);
    endtask

    // ------------------------------------------------------------------------
    // Profiles
    // ------------------------------------------------------------------------

    function automatic logic [31:0] random_width32();
        return $urandom >> $urandom_range(31, 0);
    endfunction

    // FTW = a * 2^45 + f moves the phase by only 8 * f a cycle, with the
    // lanes in different octants.
    function automatic logic [47:0] slow_ftw(int drift);
        return {3'($urandom), 45'd0} + 48'(drift);
    endfunction

    function automatic logic [47:0] random_ftw();
        case ($urandom_range(5, 0))
            0:       return 48'd0;
            1:       return slow_ftw($urandom_range(8, 0) - 4);
            2:       return 48'd1 << $urandom_range(47, 0);
            3:       return random48() >> $urandom_range(47, 20);
            default: return random48();
        endcase
    endfunction

    function automatic profile_t fraction_profile(logic [47:0] ftw, logic [31:0] num, logic [31:0] modulus);
        profile_t profile;

        profile.ftw     = ftw;
        profile.num     = num;
        profile.modulus = modulus;
        profile.pow     = 16'($urandom);
        return profile;
    endfunction

    // a valid fraction, or none, with the operands at random widths
    function automatic profile_t random_profile();
        logic [31:0] modulus;
        logic [31:0] num;

        case ($urandom_range(7, 0))
            0: begin
                modulus = 32'd0;
                num     = $urandom;
            end
            1: begin
                modulus = 32'd3000000000;
                num     = 32'd2999999999;
            end
            2: begin
                modulus = 32'hffffffff;
                num     = 32'hfffffffe;
            end
            3: begin
                modulus = 32'd2;
                num     = 32'd1;
            end
            default: begin
                modulus = random_width32();
                if (modulus == 0) begin
                    modulus = 1;
                end
                num = $urandom_range(modulus - 1, 0);
            end
        endcase
        return fraction_profile(random_ftw(), num, modulus);
    endfunction

    function automatic profile_t error_profile();
        logic [31:0] modulus;
        logic [31:0] num;

        modulus = random_width32();
        if (modulus == 0) begin
            modulus = 1;
        end
        case ($urandom_range(2, 0))
            0:       num = modulus;
            1:       num = 32'hffffffff;
            default: num = $urandom_range(32'hffffffff, modulus);
        endcase
        return fraction_profile(random_ftw(), num, modulus);
    endfunction

    // ------------------------------------------------------------------------
    // Boundary probes
    // ------------------------------------------------------------------------

    // The samples depend on PHI[47:23] alone, so a small phase error only
    // shows when a lane crosses into another segment. A probe places the
    // phase just before a segment boundary and lets a slow profile carry
    // every lane across it, which exposes an error of one unit of 2^-48 turn
    // in the fraction, the residue or the increment. It needs a rough
    // (random) table, because neighbouring sine segments agree at the seam.

    task automatic place_phase(logic [47:0] target);
        profile_t placement;

        ctl_run = 1'b0;
        idle(2);
        placement.ftw     = target >> 3;
        placement.num     = $urandom;
        placement.modulus = 32'd0;
        placement.pow     = 16'($urandom);
        hop(placement, 1'b1);
        ctl_run = 1'b1;
        step();
        ctl_run = 1'b0;
        idle(3);
        if (model.phase !== {target[47:3], 3'b000}) begin
            fail("bench could not place the phase for a probe");
        end
    endtask

    function automatic real drift_rate(profile_t profile);
        real rate;

        rate = real'($signed(profile.ftw[44:0])) * 8.0;
        if (profile.modulus != 0 && profile.num < profile.modulus) begin
            rate += 8.0 * real'(profile.num) / real'(profile.modulus);
        end
        return rate;
    endfunction

    // The profile is either loaded while stopped or hopped to from a frozen
    // profile while running. Interruptions stop the channel on the way.
    task automatic probe(profile_t profile, bit hop_while_running, bit interruptions);
        logic [47:0] boundary;
        logic [47:0] target;
        real         rate;
        int          approach;
        profile_t    frozen;

        rate     = drift_rate(profile);
        approach = $urandom_range(48, 16);
        boundary = {9'($urandom), 39'd0};
        target   = boundary - {profile.pow, 32'd0} - 48'($rtoi(rate * real'(approach)));
        place_phase(target);

        if (hop_while_running) begin
            frozen.ftw     = {3'($urandom), 45'd0};
            frozen.num     = $urandom;
            frozen.modulus = 32'd0;
            frozen.pow     = 16'($urandom);
            hop(frozen, 1'b0);
            ctl_run = 1'b1;
            idle($urandom_range(14, 1));
            hop(profile, 1'b0);
        end else begin
            hop(profile, 1'b0);
            idle($urandom_range(6, 3));
            ctl_run = 1'b1;
        end

        for (int count = 0; count < 2 * approach + 24; count++) begin
            if (interruptions && $urandom_range(7, 0) == 0) begin
                ctl_run = ~ctl_run;
            end else begin
                ctl_run = 1'b1;
            end
            step();
        end
        probes++;
    endtask

    function automatic profile_t probe_profile(logic [31:0] num, logic [31:0] modulus);
        return fraction_profile(slow_ftw($urandom_range(3, 0) - 1), num, modulus);
    endfunction

    function automatic profile_t random_probe_profile();
        profile_t profile;

        profile     = random_profile();
        profile.ftw = slow_ftw($urandom_range(3, 0) - 1);
        if (drift_rate(profile) < 0.05 && drift_rate(profile) > -0.05) begin
            profile.ftw = slow_ftw(1);
        end
        return profile;
    endfunction

    // ------------------------------------------------------------------------
    // Rounding edges
    // ------------------------------------------------------------------------

    // An error in a low product bit reaches the sample only when the floor
    // that follows it sits on an edge, which random coefficients almost never
    // give. edge_word builds a word whose three floors at offset x all lie
    // just below their next integer (up) or on or just above one (down), so
    // that any small error of that sign changes the sample.

    function automatic int edge_distance(longint value, bit up);
        longint remainder;

        remainder = value & 64'd4095;
        return up ? int'(64'd4096 - remainder) : int'(remainder);
    endfunction

    task automatic edge_word(input logic [15:0] x, input bit up, output logic [63:0] word);
        longint xh;
        longint xm;
        longint xx;
        longint c3;
        longint c2;
        longint c1;
        longint c0;
        longint s1;
        longint s2;
        longint n;
        longint delta;
        longint odd;
        longint modulus;
        longint inverse;
        longint level;
        int     shift;
        int     nearest;
        int     distance;
        int     count;

        xh = longint'(x[15:8]);
        xm = longint'(x[15:4]);
        xx = longint'(x);

        // C3 * XH next to a multiple of 4096
        nearest = 4097;
        c3      = longint'($urandom_range(1023, 0)) - 512;
        count   = 0;
        for (longint value = -512; value < 512; value++) begin
            distance = edge_distance(value * xh, up);
            if (value == 0) begin
                continue;
            end
            if (distance <= 24) begin
                count++;
                if ($urandom_range(count - 1, 0) == 0) begin
                    c3 = value;
                end
            end else if (count == 0 && distance < nearest) begin
                nearest = distance;
                c3      = value;
            end
        end

        // S1 * XM next to a multiple of 4096
        nearest = 4097;
        s1      = 1;
        for (int attempt = 0; attempt < 1500 && nearest > 8; attempt++) begin
            longint value;

            value    = longint'($urandom_range(16200, 0)) - 8100;
            distance = edge_distance(value * xm, up);
            if (value != 0 && distance < nearest) begin
                nearest = distance;
                s1      = value;
            end
        end
        c2 = s1 - ((c3 * xh) >>> 12);

        // S2 * X a few units from a multiple of 2^23, which C0 then moves onto
        // the rounding edge: S2 = delta / X modulo 2^(23 - shift)
        odd   = xx;
        shift = 0;
        while (odd % 2 == 0) begin
            odd = odd / 2;
            shift++;
        end
        modulus = longint'(1) <<< (23 - shift);
        inverse = odd;
        repeat (5) begin
            inverse = (inverse * ((2 - ((odd * inverse) & (modulus - 1))) & (modulus - 1))) & (modulus - 1);
        end
        s2    = 0;
        delta = 0;
        for (int step = 1; s2 == 0; step++) begin
            longint lowest;

            delta  = up ? -(longint'(step) <<< shift) : (longint'(step - 1) <<< shift);
            lowest = ((delta >>> shift) * inverse) & (modulus - 1);
            lowest = lowest - modulus * ((lowest + (longint'(1) <<< 19)) / modulus);
            if (lowest <= (longint'(1) <<< 19)) begin
                s2 = lowest + modulus * longint'($urandom_range(32'(((longint'(1) <<< 19) - lowest) / modulus), 0));
            end
        end
        n  = (s2 * xx - delta) >>> 23;
        c1 = s2 - ((s1 * xm) >>> 12);

        level = (n + 8 + 15) / 16;
        if (level < 1) begin
            level = 1;
        end
        level = level + longint'($urandom_range(32'((n + 8 + 524287) / 16 - level), 0));
        if (level > 32766) begin
            level = 32766;
        end
        c0 = 16 * level - 8 - n;

        word = {10'(c3), 14'(c2), 21'(c1), 19'(c0)};
        if (c2 < -8192 || c2 > 8191 || c1 < -1048576 || c1 > 1048575 || c0 < 0 || c0 > 524287 ||
            horner_sum(word, x) + (longint'(1) <<< 26) - (level <<< 27) != delta) begin
            fail($sformatf("bench built a wrong edge word for x %0d", x));
        end
    endtask

    // ------------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------------

    task automatic start_channel(profile_t profile, bit phase_reset);
        drive_profile(profile, phase_reset);
        ctl_run = 1'b1;
        step();
    endtask

    // random hops, starts and stops
    task automatic traffic(int length, bit stops, bit errors);
        int remaining;

        remaining = length;
        while (remaining > 0) begin
            int gap;

            gap = $urandom_range(60, 1);
            if (gap > remaining) begin
                gap = remaining;
            end
            idle(gap);
            remaining -= gap;
            case ($urandom_range(9, 0))
                0, 1, 2: hop(random_profile(), 1'b0);
                3:       hop(random_profile(), 1'b1);
                4:       if (errors) hop(error_profile(), 1'($urandom));
                5:       if (stops) ctl_run = ~ctl_run;
                6: begin
                    if (stops) begin
                        ctl_run = 1'b0;
                        idle($urandom_range(3, 1));
                        ctl_run = 1'b1;
                    end
                end
                7: begin
                    hop(random_profile(), 1'($urandom));
                    hop(random_profile(), 1'($urandom));
                end
                default: ;
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Sustained running with hops. Throughput counts from the first valid
    // sample, so that the pipeline fill is not taken for a stall.
    task automatic test_workload();
        longint span;

        use_sine_table();
        start_channel(random_profile(), 1'b1);
        for (int count = 0; count < 60; count++) begin
            idle($urandom_range(120, 20));
            case ($urandom_range(5, 0))
                0:       hop(random_profile(), 1'b1);
                1: begin
                    hop(random_profile(), 1'b0);
                    hop(random_profile(), 1'b0);
                end
                default: hop(random_profile(), 1'b0);
            endcase
        end
        idle(40);

        span = cycle - first_valid_cycle + 1;
        if (first_valid_cycle < 0 || span <= 0) begin
            fail("workload produced no valid sample");
        end
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE pairs_per_cycle %0.4f", real'(pairs) / real'(span));
        $display("FIGURE pairs_per_lane_cycle %0.4f", real'(pairs) / real'(span * LANES));
        if (pairs != span * LANES) begin
            fail($sformatf("workload lost samples: %0d pairs in %0d cycles", pairs, span));
        end
    endtask

    task automatic test_fraction_q7();
        profile_t profile;

        use_sine_table();
        profile = fraction_profile(random48(), 32'd2999999999, 32'd3000000000);
        start_channel(profile, 1'b1);
        idle(600);
        for (int count = 0; count < 4; count++) begin
            profile.ftw = random_ftw();
            profile.pow = 16'($urandom);
            hop(profile, 1'($urandom));
            idle($urandom_range(300, 50));
        end

        use_random_table();
        for (int count = 0; count < 12; count++) begin
            probe(probe_profile(32'd2999999999, 32'd3000000000), 1'(count % 2), 1'b0);
        end
    endtask

    task automatic test_residue_shrink();
        profile_t before_hop;
        profile_t after_hop;

        use_sine_table();
        before_hop = fraction_profile(random48(), 32'd2999999999, 32'd3000000000);
        after_hop = fraction_profile(random48(), 32'd1, 32'd2);
        start_channel(before_hop, 1'b1);
        idle(500);
        hop(after_hop, 1'b0);
        idle(300);
        for (int count = 0; count < 6; count++) begin
            before_hop.ftw = random_ftw();
            after_hop.ftw = random_ftw();
            hop(before_hop, 1'b0);
            idle($urandom_range(200, 20));
            hop(after_hop, 1'b0);
            idle($urandom_range(100, 20));
        end

        // The before_hop residue builds up with the phase almost still
        // (FTW = a * 2^45 - 1 cancels the quotient of seven), then the hop to
        // (1, 2) must start from a cleared residue or the phase gains a unit
        // in every cycle.
        use_random_table();
        for (int count = 0; count < 10; count++) begin
            logic [47:0] boundary;
            int          approach;

            before_hop     = fraction_profile(slow_ftw(-1), 32'd2999999999, 32'd3000000000);
            after_hop     = fraction_profile(slow_ftw($urandom_range(1, 0) - 1), 32'd1, 32'd2);
            approach  = $urandom_range(40, 12);
            boundary  = {9'($urandom), 39'd0};
            place_phase(boundary - {after_hop.pow, 32'd0} - 48'($rtoi(drift_rate(after_hop) * real'(approach))) + 48'd24);
            hop(before_hop, 1'b0);
            ctl_run = 1'b1;
            idle($urandom_range(60, 8));
            hop(after_hop, 1'b0);
            idle(2 * approach + 24);
            probes++;
        end
    endtask

    task automatic test_fraction_error();
        profile_t profile;

        use_sine_table();

        // no fraction, no flag
        profile = fraction_profile(random48(), 32'hffffffff, 32'd0);
        start_channel(profile, 1'b1);
        idle(40);
        hop(fraction_profile(random48(), 32'd5, 32'd7), 1'b0);
        idle(40);

        // N = M sets the flag and runs without the fraction
        hop(fraction_profile(random48(), 32'd7, 32'd7), 1'b0);
        idle(60);
        hop(fraction_profile(random48(), 32'd1, 32'd3), 1'b0);
        idle(30);
        hop(fraction_profile(random48(), 32'd0, 32'd0), 1'b1);
        idle(30);

        // only rst_n clears the flag
        reset_pulse(1);
        idle(20);
        start_channel(fraction_profile(random48(), 32'd12345, 32'd0), 1'b0);
        idle(30);
        ctl_run = 1'b0;
        idle(5);
        hop(error_profile(), 1'b0);
        idle(20);
        ctl_run = 1'b1;
        idle(40);
        for (int count = 0; count < 6; count++) begin
            reset_pulse(1);
            start_channel(count % 2 ? error_profile() : random_profile(), 1'($urandom));
            idle($urandom_range(40, 5));
            hop(random_profile(), 1'b0);
            idle($urandom_range(40, 5));
            hop(error_profile(), 1'b0);
            idle($urandom_range(30, 5));
        end

        // a disabled fraction must add nothing to the phase
        use_random_table();
        for (int count = 0; count < 10; count++) begin
            profile     = count % 3 == 0 ? fraction_profile(48'd0, $urandom, 32'd0) : error_profile();
            profile.ftw = slow_ftw(count % 2 ? 1 : -1);
            probe(profile, 1'($urandom), 1'b0);
        end
    endtask

    task automatic test_phase_reset();
        profile_t profile;

        use_sine_table();
        for (int count = 0; count < 8; count++) begin
            profile = random_profile();
            hop(profile, 1'b1);
            idle($urandom_range(4, 0));
            ctl_run = 1'b1;
            idle($urandom_range(80, 20));
            hop(random_profile(), 1'b1);
            idle($urandom_range(40, 5));
            hop(random_profile(), 1'b0);
            idle($urandom_range(40, 5));
            hop(random_profile(), 1'b1);
            hop(random_profile(), 1'b1);
            idle($urandom_range(40, 13));
            ctl_run = 1'b0;
            idle($urandom_range(20, 1));
            hop(random_profile(), 1'b1);
            idle($urandom_range(20, 1));
        end

        use_random_table();
        for (int count = 0; count < 6; count++) begin
            probe(random_probe_profile(), 1'b1, 1'b0);
        end
    endtask

    task automatic test_start_stop();
        use_sine_table();
        hop(random_profile(), 1'b1);
        for (int count = 0; count < 80; count++) begin
            ctl_run = 1'b1;
            idle($urandom_range(count % 4 == 0 ? 3 : 50, 1));
            ctl_run = 1'b0;
            idle($urandom_range(count % 3 == 0 ? 2 : 30, 1));
            if ($urandom_range(3, 0) == 0) begin
                hop(random_profile(), 1'($urandom));
            end
        end
        ctl_run = 1'b1;
        idle(20);
        for (int count = 0; count < 40; count++) begin
            ctl_run = 1'($urandom);
            if ($urandom_range(5, 0) == 0) begin
                hop(random_profile(), 1'b0);
            end else begin
                step();
            end
        end

        use_random_table();
        for (int count = 0; count < 10; count++) begin
            probe(random_probe_profile(), 1'($urandom), 1'b1);
        end
    endtask

    // rst_n for one cycle in each state, then a load and a start in the
    // first cycle after it
    task automatic test_reset_mid_traffic();
        use_sine_table();
        for (int count = 0; count < 24; count++) begin
            start_channel(count % 3 == 0 ? error_profile() : random_profile(), 1'($urandom));
            idle($urandom_range(30, 1));
            hop(random_profile(), 1'b0);
            case (count % 6)
                0: idle($urandom_range(40, 1));
                1: begin
                    ctl_run = 1'b0;
                    idle($urandom_range(20, 1));
                end
                2: hop(random_profile(), 1'($urandom));
                3: begin
                    ctl_run = 1'b0;
                    idle($urandom_range(20, 14));
                    ctl_run = 1'b1;
                    idle($urandom_range(12, 0));
                end
                4: hop(error_profile(), 1'b0);
                default: begin
                    ctl_run = 1'b0;
                    step();
                    ctl_run = 1'b1;
                end
            endcase

            // the reset cycle itself carries noise and sometimes a load
            rst_n = 1'b0;
            if ($urandom_range(1, 0) == 0) begin
                drive_profile(error_profile(), 1'($urandom));
            end
            step();
            rst_n = 1'b1;

            case ($urandom_range(3, 0))
                0: start_channel(random_profile(), 1'($urandom));
                1: begin
                    ctl_run = 1'b1;
                    step();
                end
                2: begin
                    hop(random_profile(), 1'($urandom));
                    idle($urandom_range(5, 0));
                    ctl_run = 1'b1;
                end
                default: begin
                    ctl_run = 1'b0;
                    idle($urandom_range(20, 1));
                    start_channel(random_profile(), 1'b0);
                end
            endcase
            idle($urandom_range(40, 14));
        end

        // a longer reset while running
        reset_pulse($urandom_range(6, 2));
        ctl_run = 1'b1;
        idle(30);
        ctl_run = 1'b0;
        idle(20);
    endtask

    task automatic test_random_table();
        logic [63:0] corners [8];

        use_random_table();
        start_channel(random_profile(), 1'b1);
        traffic(1500, 1'b1, 1'b0);

        // extreme words: clamps at both ends, largest and smallest fields
        corners[0] = 64'h0000000000000000;
        corners[1] = 64'hffffffffffffffff;
        corners[2] = {10'h1ff, 14'h1fff, 21'h0fffff, 19'h7ffff};
        corners[3] = {10'h200, 14'h2000, 21'h100000, 19'h00000};
        corners[4] = {10'h200, 14'h2000, 21'h0fffff, 19'h7ffff};
        corners[5] = {10'h1ff, 14'h1fff, 21'h100000, 19'h7ffff};
        corners[6] = {10'h200, 14'h1fff, 21'h100000, 19'h40000};
        corners[7] = {10'h1ff, 14'h2000, 21'h000001, 19'h00001};
        for (int segment = 0; segment < 128; segment++) begin
            random_table[segment] = $urandom_range(2, 0) == 0 ? random64() : corners[$urandom_range(7, 0)];
        end
        write_table(random_table);
        start_channel(random_profile(), 1'b1);
        traffic(800, 1'b1, 1'b0);

        for (int count = 0; count < 6; count++) begin
            probe(random_probe_profile(), 1'($urandom), 1'b0);
        end
    endtask

    task automatic test_back_to_back_loads();
        profile_t frozen;

        use_sine_table();
        start_channel(random_profile(), 1'b1);
        idle(20);
        for (int count = 0; count < 30; count++) begin
            int burst;

            burst = $urandom_range(6, 2);
            case (count % 4)
                0: repeat (burst) hop(random_profile(), 1'($urandom_range(3, 0) == 0));
                1: repeat (burst) begin
                    hop(random_profile(), 1'b0);
                    step();
                end
                2: begin
                    ctl_run = 1'b0;
                    idle($urandom_range(3, 0));
                    repeat (burst) hop(random_profile(), 1'($urandom));
                    idle($urandom_range(3, 0));
                    repeat (burst) begin
                        hop(random_profile(), 1'b0);
                        step();
                    end
                    ctl_run = 1'b1;
                end
                default: begin
                    ctl_run = 1'b0;
                    drive_profile(random_profile(), 1'b0);
                    step();
                    ctl_run = 1'b1;
                    drive_profile(random_profile(), 1'($urandom));
                    step();
                    drive_profile(random_profile(), 1'b0);
                    step();
                end
            endcase
            idle($urandom_range(30, 1));
        end

        // every load restarts the fraction set-up
        use_random_table();
        for (int count = 0; count < 10; count++) begin
            logic [47:0] boundary;
            profile_t    first;
            profile_t    second;
            int          approach;

            first    = random_probe_profile();
            second   = random_probe_profile();
            approach = $urandom_range(40, 12);
            boundary = {9'($urandom), 39'd0};
            place_phase(boundary - {second.pow, 32'd0} - 48'($rtoi(drift_rate(second) * real'(approach))));
            frozen.ftw     = {3'($urandom), 45'd0};
            frozen.num     = $urandom;
            frozen.modulus = 32'd0;
            frozen.pow     = 16'($urandom);
            hop(frozen, 1'b0);
            ctl_run = 1'b1;
            idle($urandom_range(4, 1));
            hop(first, 1'b0);
            if (count % 2) begin
                step();
            end
            hop(second, 1'b0);
            idle(2 * approach + 24);
            probes++;
        end
    endtask

    // table rewrites while stopped, with a start right after the last write
    task automatic test_table_write();
        profile_t sweep;

        use_sine_table();
        sweep = fraction_profile(48'h0010_0000_0011, 32'd3, 32'd11);
        start_channel(sweep, 1'b1);
        idle(520);

        for (int count = 0; count < 6; count++) begin
            drain();
            for (int segment = 0; segment < 128; segment++) begin
                random_table[segment] = sine_table[segment];
            end
            repeat ($urandom_range(40, 4)) begin
                logic [6:0]  addr;
                logic [63:0] data;

                addr = 7'($urandom);
                data = random64();
                random_table[addr] = data;
                write_word(addr, data);
                if ($urandom_range(3, 0) == 0) begin
                    write_word(addr, ~data);
                    random_table[addr] = ~data;
                end
                if ($urandom_range(3, 0) == 0) begin
                    step();
                end
            end
            ctl_run = 1'b1;
            sweep.ftw = {3'($urandom), 45'd0} + 48'h0010_0000_0011 + 48'($urandom_range(255, 0));
            hop(sweep, 1'($urandom));
            idle(530);
        end

        use_sine_table();
        ctl_run = 1'b1;
        idle(520);
    endtask

    // The lane phases P + j * FTW (j = 8n + k) read one segment after the
    // other, each at its own offset. The segment that phase j reads without
    // the mirror gets a word on a rounding edge at that offset, so every
    // lane has one evaluator sensitized in each cycle of a sweep.
    task automatic test_horner_edges();
        logic [47:0] target;
        logic [47:0] phi;
        logic [22:0] below;
        bit          planned [128];
        profile_t    sweep;

        for (int count = 0; count < 60; count++) begin
            case ($urandom_range(2, 0))
                0:       below = 23'h7ffff8;
                1:       below = 23'd0;
                default: below = {20'($urandom), 3'b000};
            endcase
            target        = {25'($urandom), below};
            sweep.ftw     = {9'($urandom) | 9'd1, 16'($urandom), 23'd0};
            sweep.num     = $urandom;
            sweep.modulus = 32'd0;
            sweep.pow     = 16'($urandom);

            foreach (planned[segment]) begin
                planned[segment]      = 0;
                random_table[segment] = random64();
            end
            for (int j = 0; j < 128; j++) begin
                phi = target + 48'(j) * sweep.ftw + {sweep.pow, 32'd0};
                if (!planned[phi[45:39]]) begin
                    planned[phi[45:39]] = 1;
                    edge_word(phi[38:23], 1'($urandom), random_table[phi[45:39]]);
                end
            end
            write_table(random_table);
            place_phase(target);

            hop(sweep, 1'b0);
            ctl_run = 1'b1;
            idle(16);
            ctl_run = 1'b0;
        end
    endtask

    // A dropped carry in a carry-save tree of the evaluator shows only where
    // every floor after that tree lies less than the carry's weight above an
    // integer. Each case of the carry edge file sets one carry with the other
    // two terms of its full adder clear and puts the floors on such edges
    // (model/gen_carry_edges.py derives them for all six trees). In the value
    // tree, for example, the C0 row is zero below column 23, so a carry out
    // of column 15 needs both bits of the S2 * X pair and moves the sample
    // only when V lies less than 2^16 above a rounding edge. The case
    // X = 3755h with C3 = -372, C2 = -8187, C1 = -173523 and C0 = 205440 has
    // S1 = -8192, S2 = -175293, both pair bits set in that column and V 2623
    // above the edge of 12822.
    //
    // The lanes share one phase (FTW = 0), whose low bits hold X[8:0] of a
    // group of cases. POW then selects the segment and X[15:9], and the
    // quadrant, which passes each case to the sine (0) and the cosine (1).
    task automatic test_carry_edges();
        logic [79:0] cases [$];
        logic [15:0] x;
        logic [63:0] word;
        string       line;
        int          fd;
        int          first;
        int          last;
        profile_t    present;

        // case file
        fd = $fopen(CARRY_FILE, "r");
        if (fd == 0) begin
            fail({"cannot open ", CARRY_FILE});
        end
        while ($fgets(line, fd) > 0) begin
            if (line.len() < 2 || line.substr(0, 1) == "//") begin
                continue;
            end
            if ($sscanf(line, "%h %h", x, word) != 2) begin
                fail({"bad line in ", CARRY_FILE, ": ", line});
            end
            cases.push_back({x, word});
        end
        $fclose(fd);
        if (cases.size() == 0) begin
            fail({"no cases in ", CARRY_FILE});
        end

        // groups of at most 64 cases with the same X[8:0]
        first = 0;
        while (first < cases.size()) begin
            last = first;
            while (last < cases.size() && last - first < 64 && cases[last][72:64] == cases[first][72:64]) begin
                last++;
            end

            // Every segment is written, so that no read of an unwritten
            // word depends on the SRAMs' state before the run.
            drain();
            for (int segment = 0; segment < 128; segment++) begin
                write_word(7'(segment), segment < last - first ? cases[first + segment][63:0] : 64'd0);
            end
            place_phase({16'd0, cases[first][72:64], 23'd0});

            present.ftw     = 48'd0;
            present.num     = $urandom;
            present.modulus = 32'd0;
            present.pow     = {2'd0, 7'd0, cases[first][79:73]};
            hop(present, 1'b0);
            ctl_run = 1'b1;
            for (int index = first; index < last; index++) begin
                for (int quadrant = 0; quadrant < 2; quadrant++) begin
                    present.pow = {2'(quadrant), 7'(index - first), cases[index][79:73]};
                    hop(present, 1'b0);
                end
            end
            idle(16);
            first = last;
        end
        ctl_run = 1'b0;
    endtask

    task automatic test_random();
        use_sine_table();
        start_channel(random_profile(), 1'b1);
        for (int count = 0; count < 12; count++) begin
            traffic($urandom_range(400, 100), 1'b1, 1'b1);
            case (count % 4)
                0: reset_pulse($urandom_range(3, 1));
                1: begin
                    use_random_table();
                    repeat (2) begin
                        probe(random_probe_profile(), 1'($urandom), 1'($urandom));
                    end
                    ctl_run = 1'b1;
                end
                2: begin
                    use_sine_table();
                    ctl_run = 1'b1;
                end
                default: ;
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        int fd;

        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (int index = 0; index < test.len(); index++) begin
            seed = seed * 31 + int'(test[index]);
        end
        void'($urandom(seed));

        fd = $fopen(TABLE_FILE, "r");
        if (fd == 0) begin
            fail({"cannot open ", TABLE_FILE});
        end
        $fclose(fd);
        $readmemh(TABLE_FILE, sine_table);

        model             = new(sine_table);
        cycle             = 0;
        first_valid_cycle = -1;
        valid_cycles      = 0;
        pairs             = 0;
        stopped_cycles    = 0;
        probes            = 0;
        rst_n             = 1'b0;
        ctl_run           = 1'b0;
        scan_en           = 1'b0;
        scramble_idle_inputs();

        $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
        idle(3);
        rst_n = 1'b1;

        case (test)
            "workload":           test_workload();
            "fraction_q7":        test_fraction_q7();
            "residue_shrink":     test_residue_shrink();
            "fraction_error":     test_fraction_error();
            "phase_reset":        test_phase_reset();
            "start_stop":         test_start_stop();
            "reset_mid_traffic":  test_reset_mid_traffic();
            "random_table":       test_random_table();
            "back_to_back_loads": test_back_to_back_loads();
            "table_write":        test_table_write();
            "horner_edges": begin
                test_carry_edges();
                test_horner_edges();
            end
            "random":             test_random();
            default:              fail({"unknown test ", test});
        endcase

        ctl_run = 1'b0;
        idle(16);
        if (model.worst_error >= 0.6) begin
            fail($sformatf("sine table error %0.3f LSB, above the 0.6 LSB bound", model.worst_error));
        end
        $display("test %s: %0d cycles, %0d valid, %0d probes, worst sine error %0.3f LSB",
                 test, cycle, valid_cycles, probes, model.worst_error);
        $display("BENCH PASS");
        $finish;
    end

endmodule
