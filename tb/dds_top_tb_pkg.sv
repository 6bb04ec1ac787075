// ============================================================================
// dds_top_tb_pkg.sv : reference arithmetic of the top testbench
// ============================================================================

package dds_top_tb_pkg;

    localparam int CHANNELS = 4;
    localparam int LANES    = 8;

    // --------------------------------------------------------------------
    // Profile and channel state
    // --------------------------------------------------------------------
    typedef struct packed {
        logic [15:0] pow;
        logic [31:0] modulus;
        logic [31:0] numerator;
        logic [47:0] ftw;
    } profile_t;

    typedef struct packed {
        logic [47:0] phase;
        logic [31:0] residue;
        logic [47:0] increment;
        logic [LANES-1:0][47:0] offset;
        logic [31:0] modulus;
        logic [2:0]  quotient;
        logic [31:0] remainder;
        logic        fraction_on;
        int          load_age;
        logic        run;
        logic        fraction_error;
    } channel_t;

    function automatic void channel_clear(output channel_t channel);
        channel.phase          = '0;
        channel.residue        = '0;
        channel.increment      = '0;
        for (int k = 0; k < LANES; k++) channel.offset[k] = '0;
        channel.modulus        = '0;
        channel.quotient       = '0;
        channel.remainder      = '0;
        channel.fraction_on    = 0;
        channel.load_age       = 1000;
        channel.run            = 0;
        channel.fraction_error = 0;
    endfunction

    function automatic bit fraction_enabled(profile_t profile);
        return profile.modulus != 0 && profile.numerator < profile.modulus;
    endfunction

    function automatic bit fraction_faulty(profile_t profile);
        return profile.modulus != 0 && profile.numerator >= profile.modulus;
    endfunction

    // --------------------------------------------------------------------
    // One core at_edge of the accumulator
    // --------------------------------------------------------------------
    // The update uses the run flag held before the at_edge. At a load at_edge the
    // running accumulator still takes its old increment (phase-continuous
    // hop) unless the load clears the phase.
    function automatic channel_t channel_edge(channel_t channel, bit load, profile_t profile,
                                              bit phase_reset, bit run_next, bit load_holds_phase);
        /* verilator no_inline_task */
        logic [47:0] phase_next;
        logic [31:0] residue_next;
        logic [32:0] sum;
        logic [34:0] scaled;
        bit          wrap;
        bit          fraction_live;

        fraction_live = channel.fraction_on && channel.load_age >= 2;
        phase_next    = channel.phase;
        residue_next  = channel.residue;
        if (channel.run) begin
            wrap = 0;
            if (fraction_live) begin
                sum  = {1'b0, channel.residue} + {1'b0, channel.remainder};
                wrap = sum >= {1'b0, channel.modulus};
                residue_next = wrap ? 32'(sum - {1'b0, channel.modulus}) : sum[31:0];
                phase_next   = channel.phase + channel.increment + 48'(channel.quotient) + 48'(wrap);
            end else begin
                phase_next = channel.phase + channel.increment;
            end
        end

        if (load) begin
            channel.increment = 48'(profile.ftw * 48'd8);
            for (int k = 0; k < LANES; k++)
                channel.offset[k] = 48'(profile.ftw * 48'(k)) + {profile.pow, 32'd0};
            channel.modulus     = profile.modulus;
            channel.fraction_on = fraction_enabled(profile);
            if (channel.fraction_on) begin
                scaled            = 35'(profile.numerator) * 35'd8;
                channel.quotient  = 3'(scaled / 35'(profile.modulus));
                channel.remainder = 32'(scaled % 35'(profile.modulus));
            end else begin
                channel.quotient  = '0;
                channel.remainder = '0;
            end
            if (fraction_faulty(profile)) channel.fraction_error = 1;
            channel.load_age = 0;
            residue_next     = '0;
            if (phase_reset)           phase_next = '0;
            else if (load_holds_phase) phase_next = channel.phase;
        end else if (channel.load_age < 1000) begin
            channel.load_age++;
        end

        channel.phase   = phase_next;
        channel.residue = residue_next;
        channel.run     = run_next;
        return channel;
    endfunction

    // --------------------------------------------------------------------
    // Quadrant fold and Horner evaluation
    // --------------------------------------------------------------------
    function automatic void fold(logic [47:0] phi, bit cosine, output bit negate,
                                 output logic [6:0] segment, output logic [15:0] offset);
        /* verilator no_inline_task */
        logic [1:0]  quadrant;
        logic [22:0] position;
        quadrant = phi[47:46] + (cosine ? 2'd1 : 2'd0);
        position = phi[45:23];
        if (quadrant[0]) position = ~position;
        segment = position[22:16];
        offset  = position[15:0];
        negate  = quadrant[1];
    endfunction

    function automatic logic [14:0] magnitude(logic [63:0] word, logic [15:0] x);
        /* verilator no_inline_task */
        longint c0, c1, c2, c3;
        longint high, middle, s1, s2, value, rounded;
        c0     = longint'({45'd0, word[18:0]});
        c1     = longint'(signed'(word[39:19]));
        c2     = longint'(signed'(word[53:40]));
        c3     = longint'(signed'(word[63:54]));
        high   = longint'({48'd0, x[15:8]});
        middle = longint'({48'd0, x[15:4]});
        s1     = c2 + ((c3 * high) >>> 12);
        s2     = c1 + ((s1 * middle) >>> 12);
        value  = (c0 <<< 23) + s2 * longint'({48'd0, x});
        rounded = (value + (64'sd1 <<< 26)) >>> 27;
        if (rounded < 0)     rounded = 0;
        if (rounded > 32767) rounded = 32767;
        return 15'(rounded);
    endfunction

    function automatic logic [15:0] signed_sample(logic [14:0] size, bit negate);
        return negate ? 16'(-$signed({1'b0, size})) : {1'b0, size};
    endfunction

    function automatic logic [6:0] sine_segment(logic [47:0] phi, bit cosine);
        bit          negate;
        logic [6:0]  segment;
        logic [15:0] x;
        fold(phi, cosine, negate, segment, x);
        return segment;
    endfunction

    // Lane bits [15:0] hold the cosine and [31:16] the sine.
    function automatic logic [31:0] pair_sample(logic [47:0] phi, logic [63:0] sine_word, logic [63:0] cosine_word);
        /* verilator no_inline_task */
        bit          negate_sin, negate_cos;
        logic [6:0]  segment_sin, segment_cos;
        logic [15:0] x_sin, x_cos;
        fold(phi, 1'b0, negate_sin, segment_sin, x_sin);
        fold(phi, 1'b1, negate_cos, segment_cos, x_cos);
        return {signed_sample(magnitude(sine_word, x_sin), negate_sin),
                signed_sample(magnitude(cosine_word, x_cos), negate_cos)};
    endfunction

    // --------------------------------------------------------------------
    // Simple generator, independent of the simulator's seeding
    // --------------------------------------------------------------------
    class Random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0) state = 1;
        endfunction

        function longint unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function int below(int limit);
            longint unsigned bound = limit;
            return int'(next() % bound);
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction
    endclass

endpackage
