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

    // --------------------------------------------------------------------
    // Probe words
    // --------------------------------------------------------------------
    // V + 2^26 before the final shift, scale 2^27.
    function automatic longint horner_sum(logic [63:0] word, logic [15:0] x);
        longint c0, c1, c2, c3, s1, s2;
        c0 = longint'({45'd0, word[18:0]});
        c1 = longint'(signed'(word[39:19]));
        c2 = longint'(signed'(word[53:40]));
        c3 = longint'(signed'(word[63:54]));
        s1 = c2 + ((c3 * longint'({48'd0, x[15:8]})) >>> 12);
        s2 = c1 + ((s1 * longint'({48'd0, x[15:4]})) >>> 12);
        return (c0 <<< 23) + s2 * longint'({48'd0, x}) + (64'sd1 <<< 26);
    endfunction

    function automatic int edge_distance(longint value, bit up);
        longint remainder = value & 64'd4095;
        return up ? int'(64'd4096 - remainder) : int'(remainder);
    endfunction

    // A low product bit reaches the sample only when each floor after it
    // lies on an edge. The word puts all three floors at offset x just below
    // their next integer (up) or on or just above one (down), so that a small
    // error of that sign moves the sample by one.
    function automatic logic [63:0] edge_word(logic [15:0] x, bit up, Random rng);
        longint xh = longint'({48'd0, x[15:8]});
        longint xm = longint'({48'd0, x[15:4]});
        longint xx = longint'({48'd0, x});
        longint c3, c2, c1, c0, s1, s2, n, delta, odd, modulus, inverse, level;
        int     shift, nearest, distance, count;
        logic [63:0] word;

        if (x == '0) return {rng.next()};

        // C3 * XH next to a multiple of 4096
        nearest = 4097;
        c3      = longint'(rng.below(1024)) - 512;
        count   = 0;
        for (longint value = -512; value < 512; value++) begin
            if (value == 0) continue;
            distance = edge_distance(value * xh, up);
            if (distance <= 24) begin
                count++;
                if (rng.below(count) == 0) c3 = value;
            end else if (count == 0 && distance < nearest) begin
                nearest = distance;
                c3      = value;
            end
        end

        // S1 * XM next to a multiple of 4096
        nearest = 4097;
        s1      = 1;
        for (int attempt = 0; attempt < 1500 && nearest > 8; attempt++) begin
            longint value = longint'(rng.below(16201)) - 8100;
            distance = edge_distance(value * xm, up);
            if (value != 0 && distance < nearest) begin
                nearest = distance;
                s1      = value;
            end
        end
        c2 = s1 - ((c3 * xh) >>> 12);

        // S2 * X a few units from a multiple of 2^23, which C0 then moves
        // onto the rounding edge: S2 = delta / X modulo 2^(23 - shift)
        odd   = xx;
        shift = 0;
        while (odd % 2 == 0) begin
            odd = odd / 2;
            shift++;
        end
        modulus = 64'sd1 <<< (23 - shift);
        inverse = odd;
        repeat (5) inverse = (inverse * ((2 - ((odd * inverse) & (modulus - 1))) & (modulus - 1))) & (modulus - 1);
        s2    = 0;
        delta = 0;
        for (int step = 1; s2 == 0; step++) begin
            longint lowest;
            delta  = up ? -(longint'(step) <<< shift) : (longint'(step - 1) <<< shift);
            lowest = ((delta >>> shift) * inverse) & (modulus - 1);
            lowest = lowest - modulus * ((lowest + (64'sd1 <<< 19)) / modulus);
            if (lowest <= (64'sd1 <<< 19))
                s2 = lowest + modulus * longint'(rng.below(int'(((64'sd1 <<< 19) - lowest) / modulus) + 1));
        end
        n  = (s2 * xx - delta) >>> 23;
        c1 = s2 - ((s1 * xm) >>> 12);

        level = (n + 8 + 15) / 16;
        if (level < 1) level = 1;
        level = level + longint'(rng.below(int'((n + 8 + 524287) / 16 - level) + 1));
        if (level > 32766) level = 32766;
        c0 = 16 * level - 8 - n;
        word = {10'(c3), 14'(c2), 21'(c1), 19'(c0)};
        return word;
    endfunction

    // Pair left by a carry-save tree of the RTL's grouping: full adders on
    // each group of three rows, the rest passed on, the top carry dropped.
    function automatic void carry_save(longint rows [$], int width, output longint sum, output longint carry);
        longint mask = (64'sd1 <<< width) - 1;
        longint next [$];
        int     groups;
        while (rows.size() > 2) begin
            next.delete();
            groups = rows.size() / 3;
            for (int group = 0; group < groups; group++) begin
                longint first = rows[3 * group], second = rows[3 * group + 1], third = rows[3 * group + 2];
                next.push_back(first ^ second ^ third);
                next.push_back((((first & second) | (first & third) | (second & third)) <<< 1) & mask);
            end
            for (int row = 3 * groups; row < rows.size(); row++) next.push_back(rows[row]);
            rows = next;
        end
        sum   = rows[0];
        carry = rows.size() > 1 ? rows[1] : 0;
    endfunction

    // The two words that the final adder of V receives: C0 * 2^23, the last
    // product's pair (22 by 16 bits, Baugh-Wooley rows, kept from bit 7) and
    // the constant, reduced once more.
    function automatic void value_pair(logic [63:0] word, logic [15:0] x, output longint augend, output longint addend);
        longint      c1, c2, c3, s1, s2, product_sum, product_carry;
        longint      rows [$];
        logic [21:0] multiplicand;
        c1 = longint'(signed'(word[39:19]));
        c2 = longint'(signed'(word[53:40]));
        c3 = longint'(signed'(word[63:54]));
        s1 = c2 + ((c3 * longint'({48'd0, x[15:8]})) >>> 12);
        s2 = c1 + ((s1 * longint'({48'd0, x[15:4]})) >>> 12);
        multiplicand = 22'(s2);
        for (int row = 0; row < 16; row++) begin
            logic [21:0] partial = {~(multiplicand[21] & x[row]), multiplicand[20:0] & {21{x[row]}}};
            rows.push_back((longint'({42'd0, partial}) <<< row) & ((64'sd1 <<< 38) - 1));
        end
        carry_save(rows, 38, product_sum, product_carry);
        rows.delete();
        rows.push_back(longint'({45'd0, word[18:0]}) <<< 23);
        rows.push_back(product_sum & ((64'sd1 <<< 37) - 128));
        rows.push_back(product_carry & ((64'sd1 <<< 38) - 128));
        rows.push_back(((64'sd1 <<< 21) - (64'sd1 <<< 37) + (64'sd1 <<< 26)) & ((64'sd1 <<< 44) - 1));
        carry_save(rows, 44, augend, addend);
    endfunction

    // The final adder forms each carry on its own. A word whose pair
    // generates a carry in bits 6 to 21 and propagates it through bits 22
    // to 37 makes the adder take the carry across a 16-bit group, and its
    // sample is a multiple of 2048.
    function automatic logic [63:0] carry_word(logic [15:0] x, Random rng, output bit found);
        logic [63:0] word;
        longint      low, c0, augend, addend;
        found = 0;
        for (int attempt = 0; attempt < 2000; attempt++) begin
            word = {10'(rng.next()), 14'(rng.next()), 21'(rng.below(4096)) - 21'd2048, 19'd0};
            low  = horner_sum(word, x);
            if (low[22]) continue;
            c0 = longint'(rng.range(1, 14)) * 32768 - (low >>> 23);
            if (c0 < 0 || c0 > 524287) continue;
            word[18:0] = 19'(c0);
            value_pair(word, x, augend, addend);
            if ((((augend >> 6) & 64'hFFFF) + ((addend >> 6) & 64'hFFFF)) >= 64'h1_0000
                && (((augend ^ addend) >> 22) & 64'hFFFF) == 64'hFFFF) begin
                found = 1;
                return word;
            end
        end
        return word;
    endfunction

endpackage
