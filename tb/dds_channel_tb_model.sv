// ============================================================================
// dds_channel_tb_model.sv : cycle model of one channel
// ============================================================================

package dds_channel_tb_model;

    localparam int LANES     = 8;
    localparam int AMPLITUDE = 32767;

    typedef struct packed {
        logic [47:0] ftw;
        logic [31:0] num;
        logic [31:0] modulus;
        logic [15:0] pow;
    } profile_t;

    typedef struct packed {
        logic        rst_n;
        logic        load;
        logic        phase_reset;
        profile_t    profile;
        logic        coef_we;
        logic [6:0]  coef_addr;
        logic [63:0] coef_data;
        logic        run;
    } pins_t;

    // ------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------

    function automatic longint horner_sum(logic [63:0] word, logic [15:0] x);
        longint c0;
        longint c1;
        longint c2;
        longint c3;
        longint s1;
        longint s2;

        c0 = longint'(word[18:0]);
        c1 = longint'($signed(word[39:19]));
        c2 = longint'($signed(word[53:40]));
        c3 = longint'($signed(word[63:54]));

        s1 = c2 + ((c3 * longint'(x[15:8])) >>> 12);
        s2 = c1 + ((s1 * longint'(x[15:4])) >>> 12);
        return (c0 <<< 23) + s2 * longint'(x);
    endfunction

    function automatic int horner(logic [63:0] word, logic [15:0] x);
        longint rounded;

        rounded = (horner_sum(word, x) + (longint'(1) <<< 26)) >>> 27;
        if (rounded < 0) begin
            rounded = 0;
        end
        if (rounded > AMPLITUDE) begin
            rounded = AMPLITUDE;
        end
        return int'(rounded);
    endfunction

    // ------------------------------------------------------------------------
    // Channel model, stepped once per core_clk edge
    // ------------------------------------------------------------------------

    class channel_model;

        logic [63:0] words [128];
        logic [63:0] sine_words [128];

        // input registers (E0)
        pins_t       registered;

        // coefficient write on its way to the lane columns (E1)
        logic        write_enable;
        logic [6:0]  write_addr;
        logic [63:0] write_data;

        // accumulator (E1)
        logic [47:0] phase;
        logic [31:0] residue;
        logic [47:0] increment;
        logic [47:0] offset [LANES];
        logic [31:0] modulus;
        logic [2:0]  quotient;
        logic [31:0] step_residue;
        logic        fraction_on;
        int          load_age;
        logic        run;
        logic        fraction_error;

        // lane pipeline: phases up to the SRAM read, samples after it
        logic [47:0]  lane_phase [4][LANES];
        logic [255:0] samples [8];
        logic [11:0]  valid;

        // true once a reset has acted, so the outputs are defined
        bit          known;
        bit          rough;
        real         worst_error;

        function new(logic [63:0] sine_table [128]);
            known            = 0;
            worst_error      = 0.0;
            registered       = '0;
            registered.rst_n = 1;
            write_enable   = 0;
            write_addr     = '0;
            write_data     = '0;
            phase          = '0;
            residue        = '0;
            increment      = '0;
            modulus        = '0;
            quotient       = '0;
            step_residue   = '0;
            fraction_on    = 0;
            load_age       = 3;
            run            = 0;
            fraction_error = 0;
            valid          = '0;
            foreach (words[segment]) begin
                words[segment]      = '0;
                sine_words[segment] = sine_table[segment];
            end
            foreach (offset[lane]) begin
                offset[lane] = '0;
            end
            foreach (samples[stage]) begin
                samples[stage] = '0;
            end
            foreach (lane_phase[stage, lane]) begin
                lane_phase[stage][lane] = '0;
            end
        endfunction

        // sine of the quadrant and offset, with the mirror and the sign rule
        function logic [15:0] folded_sample(logic [1:0] quadrant, logic [22:0] offset_bits);
            logic [22:0] mirrored;
            int          magnitude;

            mirrored  = quadrant[0] ? ~offset_bits : offset_bits;
            if (words[mirrored[22:16]] != sine_words[mirrored[22:16]]) begin
                rough = 1;
            end
            magnitude = horner(words[mirrored[22:16]], mirrored[15:0]);
            return quadrant[1] ? 16'(-magnitude) : 16'(magnitude);
        endfunction

        function logic [31:0] lane_pair(logic [47:0] phi);
            logic [1:0] quadrant_cosine;

            quadrant_cosine = phi[47:46] + 2'd1;
            return {folded_sample(phi[47:46], phi[45:23]), folded_sample(quadrant_cosine, phi[45:23])};
        endfunction

        function real sine_error(logic [47:0] phi, logic [15:0] sine, logic [15:0] cosine);
            real angle;
            real sine_miss;
            real cosine_miss;

            angle       = 2.0 * 3.14159265358979323846 * real'(phi) / 281474976710656.0;
            sine_miss   = real'($signed(sine)) - real'(AMPLITUDE) * $sin(angle);
            cosine_miss = real'($signed(cosine)) - real'(AMPLITUDE) * $cos(angle);
            if (sine_miss < 0.0) begin
                sine_miss = -sine_miss;
            end
            if (cosine_miss < 0.0) begin
                cosine_miss = -cosine_miss;
            end
            return sine_miss > cosine_miss ? sine_miss : cosine_miss;
        endfunction

        function logic [255:0] read_lanes(logic [47:0] phases [LANES]);
            logic [255:0] bus;
            logic [31:0]  pair;
            real          miss;

            for (int lane = 0; lane < LANES; lane++) begin
                rough = 0;
                pair  = lane_pair(phases[lane]);
                bus[32*lane +: 32] = pair;
                if (!rough) begin
                    miss = sine_error(phases[lane], pair[31:16], pair[15:0]);
                    if (miss > worst_error) begin
                        worst_error = miss;
                    end
                end
            end
            return bus;
        endfunction

        function void clock_edge(pins_t pins);
            logic [255:0] fresh;
            logic         wrap;
            logic         use_fraction;
            logic [47:0]  next_phase;
            logic [31:0]  next_residue;
            longint       scaled;

            // SRAM read (E5) sees the table before this edge's write
            fresh = read_lanes(lane_phase[3]);
            for (int stage = 7; stage > 0; stage--) begin
                samples[stage] = samples[stage - 1];
            end
            samples[0] = fresh;
            for (int stage = 3; stage > 0; stage--) begin
                lane_phase[stage] = lane_phase[stage - 1];
            end

            // coefficient write (E2)
            if (write_enable) begin
                words[write_addr] = write_data;
            end
            write_enable = registered.coef_we;
            write_addr   = registered.coef_addr;
            write_data   = registered.coef_data;

            // accumulator, offsets and run flag (E1)
            if (!registered.rst_n) begin
                phase          = '0;
                residue        = '0;
                increment      = '0;
                modulus        = '0;
                quotient       = '0;
                step_residue   = '0;
                fraction_on    = 0;
                load_age       = 3;
                run            = 0;
                fraction_error = 0;
                valid          = '0;
                foreach (offset[lane]) begin
                    offset[lane] = '0;
                end
                known = 1;
            end else begin
                use_fraction = fraction_on && load_age >= 2;
                next_phase   = phase;
                next_residue = residue;
                if (run) begin
                    wrap         = use_fraction && (longint'(residue) + longint'(step_residue) >= longint'(modulus));
                    next_phase   = phase + increment + (use_fraction ? 48'(quotient) : 48'd0) + 48'(wrap);
                    next_residue = use_fraction ? residue + step_residue - (wrap ? modulus : 32'd0) : residue;
                end

                if (registered.load) begin
                    phase     = registered.phase_reset ? 48'd0 : next_phase;
                    residue   = '0;
                    increment = {registered.profile.ftw[44:0], 3'b000};
                    for (int lane = 0; lane < LANES; lane++) begin
                        offset[lane] = 48'(lane) * registered.profile.ftw + {registered.profile.pow, 32'd0};
                    end
                    modulus     = registered.profile.modulus;
                    fraction_on = registered.profile.modulus != 0 && registered.profile.num < registered.profile.modulus;
                    if (fraction_on) begin
                        scaled       = longint'(registered.profile.num) * 8;
                        quotient     = 3'(scaled / longint'(registered.profile.modulus));
                        step_residue = 32'(scaled % longint'(registered.profile.modulus));
                    end else begin
                        quotient     = '0;
                        step_residue = '0;
                    end
                    if (registered.profile.modulus != 0 && registered.profile.num >= registered.profile.modulus) begin
                        fraction_error = 1;
                    end
                    load_age = 0;
                end else begin
                    phase   = next_phase;
                    residue = next_residue;
                    if (load_age < 3) begin
                        load_age++;
                    end
                end

                run   = registered.run;
                valid = {valid[10:0], registered.run};
            end

            for (int lane = 0; lane < LANES; lane++) begin
                lane_phase[0][lane] = phase + offset[lane];
            end

            registered = pins;
        endfunction

        function logic [255:0] expected_data();
            return valid[11] ? samples[7] : 256'd0;
        endfunction

        function logic expected_valid();
            return valid[11];
        endfunction

    endclass

endpackage
