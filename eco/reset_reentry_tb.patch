--- a/tb/dds_top_tb.sv
+++ b/tb/dds_top_tb.sv
@@ -42,8 +42,11 @@
     localparam int  READY_EDGE      = 5;
     localparam int  FABRIC_SWEEP    = 36;
     localparam int  OUTPUTS_ZERO_EDGE = 4;
+    localparam int  TAIL_AFTER_RISE   = 15;
+    localparam int  TAIL_AFTER_FALL   = 18;
     localparam int  ACK_CLEAR_LOW   = 2;
     localparam int  ACK_CLEAR_HIGH  = 3;
+    localparam int  CONTEXT_LINES   = 3;
     localparam longint NEVER        = 64'sd1 << 60;
 
     localparam int WINDOW_CLOSED    = 0;
@@ -127,9 +130,13 @@
     bit     load_holds_phase = 0;
     bit     random_table   = 0;
     bit     verbose        = 0;
+    bit     with_reentry   = 0;
     Random  rng;
 
     int     errors         = 0;
+    int     error_limit    = 12;
+    string  fail_context   = "";
+    int     context_errors = 0;
 
     longint core_cycle     = 0;
     longint fabric_cycle   = 0;
@@ -142,6 +149,7 @@
         load_holds_phase = $test$plusargs("load_holds_phase");
         random_table     = $test$plusargs("random_table");
         verbose          = $test$plusargs("verbose");
+        with_reentry     = $test$plusargs("reentry");
         rng = new(longint'(seed) * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name[0]));
     end
 
@@ -172,10 +180,18 @@
     // ========================================================================
     // Reporting
     // ========================================================================
-    function automatic void fail(input string message);
+    // Under a context, such as one point of a sweep, only its first few
+    // errors are printed, so that one fault does not bury the others. A
+    // verdict on the whole context is always printed.
+    function automatic void fail(input string message, input bit verdict = 0);
         errors++;
-        $display("ERROR at %0t ps, core cycle %0d, fabric cycle %0d: %s", $time, core_cycle, fabric_cycle, message);
-        if (errors >= 12) begin
+        if (fail_context != "") begin
+            context_errors++;
+            message = {fail_context, ": ", message};
+        end
+        if (fail_context == "" || context_errors <= CONTEXT_LINES || verdict)
+            $display("ERROR at %0t ps, core cycle %0d, fabric cycle %0d: %s", $time, core_cycle, fabric_cycle, message);
+        if (errors >= error_limit) begin
             $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
             $finish;
         end
@@ -243,11 +259,23 @@
     bit      assert_race        = 0;
     longint  command_end_fabric = -100;
 
+    // ERROR windows of earlier core resets, kept while a transfer of theirs
+    // may still be judged
+    typedef struct {
+        longint  opened;
+        bit      open_race;
+        realtime ready_at;
+        longint  closed;
+        bit      close_race;
+    } window_t;
+    window_t earlier_windows [$];
+
     // The internal reset is low after core edge t when the pin was
-    // registered low at edges t - 2 and t - 130.
+    // registered low at every edge from t - 130 to t - 2.
     typedef struct {
-        longint fall;
-        longint rise;
+        longint     fall;
+        longint     rise;
+        logic [3:0] word_before;
     } internal_t;
     bit        pin_history [256];
     bit        internal_low = 0;
@@ -391,6 +419,11 @@
     longint pair_last  [CHANNELS];
     longint pair_count [CHANNELS];
 
+    // ports seen by the reset sweep
+    bit      reentry_watch = 0;
+    longint  ack_launches [$];
+    longint  live_last     = -1;
+
     // ========================================================================
     // Sample computation
     // ========================================================================
@@ -446,6 +479,7 @@
         snapshot_hops(core_cycle);
         if (outputs_checked) check_outputs(core_cycle);
         if (outputs_checked && scan_out !== '0) fail($sformatf("scan_out = %h in functional mode", scan_out));
+        if (reentry_watch) watch_ports(core_cycle - 1);
         drive_hop(core_cycle);
     end
 
@@ -477,12 +511,16 @@
 
         pin_history[n % 256] = core_rst_n;
         if (n >= 130) begin
-            bit low = !pin_history[(n - 2) % 256] && !pin_history[(n - 130) % 256];
+            bit low = 1;
+            for (int back = 2; back <= 130; back++) if (pin_history[(n - back) % 256]) low = 0;
             if (low && !internal_low) begin
                 internal_t period;
-                period.fall = n;
-                period.rise = NEVER;
+                period.fall        = n;
+                period.rise        = NEVER;
+                period.word_before = '0;
                 internal_resets.push_back(period);
+                // clears a run word that a command applied after the fall
+                for (int b = 8; b < 12; b++) status_set(b, 0, n + 2 + status_lag());
             end
             if (!low && internal_low && internal_resets.size()) internal_resets[$].rise = n;
             internal_low = low;
@@ -505,8 +543,13 @@
         if (hop_strobe !== 1'b1) return;
         maybe = 0;
         // Core ready falls two edges after the pin is registered low, so a
-        // strobe at the third edge is dropped.
+        // strobe at the third edge is dropped. A reset that follows the last
+        // release within five edges finds core ready still low.
         if (!core_rst_n) begin
+            if (reset_release_edge >= 0 && n < reset_release_edge + FIRST_HOP_AFTER) begin
+                hops_ignored++;
+                return;
+            end
             if (n - reset_assert_edge <= 1 || (n - reset_assert_edge == 2 && !assert_race)) maybe = 0;
             else if (n - reset_assert_edge <= 3 && assert_race) maybe = 1;
             else begin
@@ -592,6 +635,8 @@
         bit          reset_span;
         bit          all_zero;
         bit          ack_expected;
+        bit          tail;
+        logic [3:0]  tail_word;
         logic [3:0]  valid_next;
 
         all_zero = seen_valid == '0 && hop_ack == 1'b0;
@@ -610,10 +655,28 @@
         end
         zero_latched = reset_span;
 
+        // An internal reset of 1 to 3 cycles ends before the cleared run
+        // word reaches the partitions, which then run for 4 cycles less its
+        // length from their cleared state. Those samples leave the south
+        // edge from the release + 15 to the assertion + 18.
+        tail      = 0;
+        tail_word = '0;
+        foreach (internal_resets[i]) begin
+            if (launch == internal_resets[i].fall + OUTPUTS_ZERO_EDGE - 2) internal_resets[i].word_before = run_current;
+            if (launch >= internal_resets[i].rise + TAIL_AFTER_RISE && launch <= internal_resets[i].fall + TAIL_AFTER_FALL) begin
+                tail      = 1;
+                tail_word = internal_resets[i].word_before;
+            end
+        end
+
         // run word from the valid bits
         if (zero_latched) begin
             valid_next = '0;
             run_current = '0;
+        end else if (tail) begin
+            if (seen_valid !== tail_word)
+                fail($sformatf("mixC_valid = %b, expected %b from the run word before a short core reset", seen_valid, tail_word));
+            valid_next = tail_word;
         end else begin
             if (seen_valid != run_current) begin
                 int match = -1;
@@ -1055,14 +1118,33 @@
             ready_fabric_edge = fabric_cycle;
             ready_race        = $realtime == ready_rise_at;
         end
+        foreach (earlier_windows[i])
+            if (earlier_windows[i].closed < 0 && $realtime >= earlier_windows[i].ready_at) begin
+                earlier_windows[i].closed     = fabric_cycle;
+                earlier_windows[i].close_race = $realtime == earlier_windows[i].ready_at;
+            end
         ahb_edge();
     end
 
+    // A reset that falls before core ready of the last one has risen finds
+    // the window still open, and it stays open from the last fall.
     always @(negedge core_rst_n) begin
         core_fell_at      = $realtime;
-        fall_race         = fabric_edge_at == $realtime;
-        fall_fabric_edge  = fall_race ? fabric_cycle : -1;
         assert_race       = core_edge_at == $realtime;
+        if (ready_rise_at >= 0.0 || reset_release_edge < 0) begin
+            if (ready_rise_at >= 0.0) begin
+                window_t window;
+                window.opened     = fall_fabric_edge;
+                window.open_race  = fall_race;
+                window.ready_at   = ready_rise_at;
+                window.closed     = ready_fabric_edge;
+                window.close_race = ready_race;
+                earlier_windows.push_back(window);
+                if (earlier_windows.size() > 4) void'(earlier_windows.pop_front());
+            end
+            fall_race        = fabric_edge_at == $realtime;
+            fall_fabric_edge = fall_race ? fabric_cycle : -1;
+        end
         ready_rise_at     = -1.0;
         ready_fabric_edge = -1;
         ready_race        = 0;
@@ -1269,15 +1351,27 @@
     // closed again two edges past the first fabric edge after core ready
     // rises. A pin change in the time step of an edge may be taken at either
     // edge, so the boundary then moves by one.
-    function automatic int window_before(longint sample);
-        int opened;
-        if (fall_fabric_edge < 0 || sample < fall_fabric_edge + 2) return WINDOW_CLOSED;
-        opened = sample == fall_fabric_edge + 2 && fall_race ? WINDOW_UNCERTAIN : WINDOW_OPEN;
-        if (ready_fabric_edge < 0 || sample < ready_fabric_edge + 2) return opened;
-        if (sample == ready_fabric_edge + 2 && ready_race) return WINDOW_UNCERTAIN;
+    function automatic int window_of(longint opened, bit open_race, longint closed, bit close_race, longint sample);
+        int state;
+        if (opened < 0 || sample < opened + 2) return WINDOW_CLOSED;
+        state = sample == opened + 2 && open_race ? WINDOW_UNCERTAIN : WINDOW_OPEN;
+        if (closed < 0 || sample < closed + 2) return state;
+        if (sample == closed + 2 && close_race) return WINDOW_UNCERTAIN;
         return WINDOW_CLOSED;
     endfunction
 
+    // An earlier reset's window still open at the sample keeps it open.
+    function automatic int window_before(longint sample);
+        int state = window_of(fall_fabric_edge, fall_race, ready_fabric_edge, ready_race, sample);
+        foreach (earlier_windows[i]) begin
+            int earlier = window_of(earlier_windows[i].opened, earlier_windows[i].open_race,
+                                    earlier_windows[i].closed, earlier_windows[i].close_race, sample);
+            if (earlier == WINDOW_OPEN) state = WINDOW_OPEN;
+            else if (earlier == WINDOW_UNCERTAIN && state == WINDOW_CLOSED) state = WINDOW_UNCERTAIN;
+        end
+        return state;
+    endfunction
+
     // A read is judged at its address phase. A write is judged there and
     // again where its request would rise, which waits for the acknowledge of
     // the previous command to fall.
@@ -1477,7 +1571,10 @@
             return;
         end
         run_request_deadline(run_id, finish + STOP_BOUND);
-        for (int b = 8; b < 12; b++) status_limit(b, finish + status_lag());
+        // After a core reset that fell during the command, STATUS may show
+        // the old or the new run word until the reset has cleared it.
+        if (reset_assert_edge < ahb_result[request.id].start_core)
+            for (int b = 8; b < 12; b++) status_limit(b, finish + status_lag());
         run_software = request.data[3:0];
         if (!core_rst_n && core_cycle < ctrl_other_until) ctrl_other = request.data[3:0];
         else ctrl_value = request.data[3:0];
@@ -1772,6 +1869,7 @@
             "ahb_protocol":       test_ahb_protocol();
             "reset_minimum":      test_reset_minimum();
             "horner_probe":       test_horner_probe();
+            "reset_reentry":      test_reset_reentry();
             default:              fail($sformatf("unknown test %s", test_name));
         endcase
     endtask
@@ -2381,8 +2479,16 @@
         end
         close_core_resets(122);
         close_core_resets(100);
+        short_core_reset(129);
+        short_core_reset(130, 4'b0110);
+        short_core_reset(131);
+        short_core_reset(132);
+        short_core_reset(159);
         $display("table writes cut by a fabric reset: %0d entries held the new word, %0d the old one", table_new_seen, table_old_seen);
         set_run(4'h0);
+
+        // re-entry sweep in the same run
+        if (with_reentry) reentry_sweeps();
     endtask
 
     task automatic set_sticky_flags();
@@ -2490,9 +2596,9 @@
     endtask
 
     // A core reset that follows the last release within 128 core cycles
-    // meets pin samples of the last reset in the drain's delay line, so the
-    // internal reset falls at once, for 128 cycles less the high time, and
-    // again after the drain. The channels run again before it.
+    // still drains in full, so its internal reset falls at its own A + 130
+    // and not before. The channels run again before it and run on through
+    // the drain.
     task automatic close_core_resets(int high_cycles);
         longint release_edge;
         set_run(4'hF);
@@ -2518,6 +2624,59 @@
         background(0);
     endtask
 
+    // A reset of 129 to 159 low edges asserts the internal reset from A + 130
+    // to E + 2 only, for its low edges less 128 cycles, which can be fewer
+    // than the stages of a partition's pipes. Such a pulse is given no
+    // transfer in flight, because only the minimum low time lets those
+    // settle. Background hops stop before it, so that the samples after the
+    // restart show the profile of the strobe at E + 6.
+    task automatic short_core_reset(int low_edges, logic [3:0] word = 4'hF);
+        longint assert_edge;
+        longint zero_edge;
+        longint last_live;
+
+        // channels running after a long high time
+        set_sticky_flags();
+        set_run(word);
+        background(1, 2, 10);
+        while (core_cycle < reset_release_edge + DRAIN_CYCLES + 2) @(posedge core_clk);
+        wait_core(STOP_BOUND + 8);
+        ahb_idle();
+
+        // pulse, strobes at A + 2, E + 5 and E + 6
+        after_edge();
+        assert_edge    = core_cycle + 2;
+        zero_edge      = assert_edge + DRAIN_CYCLES + 2 + OUTPUTS_ZERO_EDGE;
+        last_live      = zero_edge - 1;
+        if (low_edges < DRAIN_CYCLES + 4 && word != '0)
+            last_live = assert_edge + DRAIN_CYCLES + 2 + TAIL_AFTER_FALL;
+        hop_background = 0;
+        hop_at(assert_edge + 2, any_index(), 1'b0);
+        hop_at(assert_edge + low_edges + READY_EDGE, any_index(), 1'b0);
+        hop_at(assert_edge + low_edges + FIRST_HOP_AFTER, any_index(), 1'b1);
+        live_last     = -1;
+        reentry_watch = 1;
+        core_reset_pulse(low_edges);
+        if (reset_assert_edge != assert_edge)
+            fail($sformatf("bench: pulse registered low at core edge %0d, expected %0d", reset_assert_edge, assert_edge));
+
+        // stopped until the run bits are set again
+        wait_core_ready();
+        check_status_bits(32'h0000_0F1F, 32'h0, $sformatf("flags and run bits after a core reset of %0d low edges", low_edges));
+        while (core_cycle < assert_edge + low_edges + FIRST_HOP_AFTER + HOP_LATENCY + 8) @(posedge core_clk);
+        reentry_watch = 0;
+        if (internal_resets[$].fall != assert_edge + DRAIN_CYCLES + 2 || internal_resets[$].rise != assert_edge + low_edges + 2)
+            fail($sformatf("bench: internal reset of a %0d-edge pulse modelled from A + %0d to A + %0d", low_edges,
+                           internal_resets[$].fall - assert_edge, internal_resets[$].rise - assert_edge));
+        if (live_last != last_live)
+            fail($sformatf("core reset of %0d low edges: outputs last nonzero at A + %0d, expected A + %0d",
+                           low_edges, live_last - assert_edge, last_live - assert_edge));
+
+        // restart on the profile loaded at E + 6
+        set_run(4'hF);
+        wait_core(40);
+    endtask
+
     // Even rounds assert both resets together, odd rounds release them
     // within a fabric cycle of each other.
     task automatic both_resets_minimum(int round);
@@ -2599,6 +2758,350 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // reset_reentry: two core resets H core cycles apart, H from 1 to 130
+    // ------------------------------------------------------------------------
+    // The resets form a chain at the minimum low time, so that each one is
+    // the second reset of one point and the first of the next. Every release
+    // starts a train of transfers in its first fabric cycle: STATUS reads, a
+    // run word, reads and a profile write that is sampled just after the
+    // next fall. Strobes come at E + 5 and E + 6 of the first reset and at
+    // A + 2 and A + 3 of the second. The sweep is repeated with the first
+    // fabric edge after each release at three points of the fabric cycle.
+    localparam int REENTRY_HIGH_MAX = 130;
+    localparam int REENTRY_PHASES   = 3;
+    localparam int REENTRY_SETTLED  = 140;
+    // The last train is waited for in fabric edges after the fall, because
+    // it runs on the bus. A command write is taken only if its address phase
+    // ended before the fall, and it holds the bus for at most COMMAND_WAITS
+    // cycles, so it ends by the 17th edge. Behind it are at most the profile
+    // command and four reads, alternately of STATUS and CTRL, which the open
+    // ERROR window answers in 2 + 1 + 2 + 1 + 2 edges, and the bus is idle
+    // one edge later. The next point then still has room for its staging
+    // writes and fabric alignment before its release at 0.833 ns.
+    localparam int TRAIN_DEADLINE   = COMMAND_WAITS + 1 + 8 + 1;
+
+    typedef struct {
+        int     number;
+        int     high;
+        int     phase;
+        longint release_edge;
+        longint assert_edge;
+        int     control_id;
+        bit     measured;
+    } reentry_t;
+
+    typedef struct {
+        int number;
+        int id;
+        bit status;
+    } train_t;
+
+    int       point_count   = 0;
+    bit       train_running = 0;
+    train_t   train [$];
+    reentry_t last_point;
+    bit       have_last     = 0;
+    int       context_phase = 0;
+    int       context_high  = 0;
+    bit       closed_at   [REENTRY_PHASES][REENTRY_HIGH_MAX + 1];
+    bit       run_at      [REENTRY_PHASES][REENTRY_HIGH_MAX + 1];
+    bit       measured_at [REENTRY_PHASES][REENTRY_HIGH_MAX + 1];
+    bit       failed_at   [REENTRY_PHASES][REENTRY_HIGH_MAX + 1];
+
+    task automatic test_reset_reentry();
+        load_table();
+        define_profiles(8, 0);
+        start_channels(known_indices[0]);
+        reentry_sweeps();
+    endtask
+
+    task automatic reentry_sweeps();
+        // The sweep runs to its end on a faulty design, so that every
+        // failing H is listed.
+        error_limit = 1000000;
+        foreach (closed_at[phase, high]) begin
+            closed_at[phase][high]   = 0;
+            run_at[phase][high]      = 0;
+            measured_at[phase][high] = 0;
+            failed_at[phase][high]   = 0;
+        end
+        reentry_watch = 1;
+        for (int phase = 0; phase < REENTRY_PHASES; phase++) reentry_sweep(phase);
+        reentry_watch = 0;
+        for (int phase = 0; phase < REENTRY_PHASES; phase++)
+            if (errors > 0) $display("phase %0d: errors at H %s", phase, high_ranges(failed_at[phase]));
+    endtask
+
+    function automatic void watch_ports(longint launch);
+        bit live = seen_valid != '0;
+        for (int c = 0; c < CHANNELS; c++) if (seen_data[c] != '0) live = 1;
+        if (hop_ack === 1'b1) ack_launches.push_back(launch);
+        if (live) live_last = launch;
+        while (ack_launches.size() > 16) void'(ack_launches.pop_front());
+    endfunction
+
+    // Errors from one release to the next are charged to its point.
+    function automatic void reentry_context(int phase, int high, string name);
+        if (fail_context != "" && context_errors > CONTEXT_LINES)
+            $display("%s: %0d errors in all", fail_context, context_errors);
+        if (fail_context != "" && context_errors > 0 && context_high > 0) failed_at[context_phase][context_high] = 1;
+        fail_context   = name;
+        context_errors = 0;
+        context_phase  = phase;
+        context_high   = high;
+    endfunction
+
+    function automatic string high_ranges(bit marks [REENTRY_HIGH_MAX + 1]);
+        string text  = "";
+        int    first = -1;
+        for (int high = 1; high <= REENTRY_HIGH_MAX + 1; high++) begin
+            bit on = high <= REENTRY_HIGH_MAX && marks[high];
+            if (on && first < 0) first = high;
+            if (!on && first >= 0) begin
+                if (text != "") text = {text, ", "};
+                if (first == high - 1) text = {text, $sformatf("%0d", first)};
+                else text = {text, $sformatf("%0d to %0d", first, high - 1)};
+                first = -1;
+            end
+        end
+        return text == "" ? "none" : text;
+    endfunction
+
+    function automatic string edges_after(longint edges [$], longint origin);
+        string text = "";
+        foreach (edges[i]) begin
+            longint offset = edges[i] - origin;
+            text = {text, i == 0 ? " " : ", ", offset < 0 ? $sformatf("A - %0d", -offset) : $sformatf("A + %0d", offset)};
+        end
+        return text == "" ? " none" : text;
+    endfunction
+
+    // The task and the bench's edge counter wake on the same clock edge in
+    // either order, so the count is read once the edge has settled.
+    task automatic after_core_edge(longint edge_number);
+        while (core_cycle < edge_number) begin
+            @(posedge core_clk);
+            #(0.05);
+        end
+    endtask
+
+    // Stretches one fabric cycle so that a later fabric edge falls at the
+    // given time. The clock takes the stretch at its next rising edge.
+    task automatic align_fabric(realtime edge_at);
+        realtime rise, gap;
+        @(negedge fabric_clk);
+        #(0.01);
+        rise = $realtime - 0.01 + fabric_period / 2.0;
+        gap  = edge_at - rise - fabric_period;
+        fabric_stretch = gap - fabric_period * $floor(gap / fabric_period);
+    endtask
+
+    task automatic reentry_sweep(int phase);
+        longint  assert_edge;
+        longint  at_edge;
+        realtime offset = fabric_period * real'(2 * phase + 1) / real'(2 * REENTRY_PHASES);
+
+        // first reset of the chain, with the channels running
+        set_run(4'hF);
+        wait_core(40);
+        after_edge();
+        assert_edge     = core_cycle + 1;
+        core_rst_n      = 1'b0;
+        core_release_at = $realtime + real'(CORE_RESET_MIN) * core_period;
+        for (int high = 1; high <= REENTRY_HIGH_MAX; high++) reentry_point(high, phase, offset, assert_edge);
+
+        // last release
+        after_core_edge(assert_edge + REENTRY_SETTLED);
+        reentry_judge(last_point);
+        have_last = 0;
+        after_core_edge(assert_edge + CORE_RESET_MIN - 1);
+        core_rst_n = 1'b1;
+        reentry_context(phase, 0, $sformatf("phase %0d, profile check", phase));
+
+        // every profile entry that the sweep wrote, with the channels running
+        wait (!train_running);
+        wait_core(FIRST_HOP_AFTER + 4);
+        wait_core_ready();
+        set_run(4'hF);
+        wait_core(30);
+        foreach (known_indices[i]) begin
+            hop_soon(known_indices[i], 1'b1, 1'b1, at_edge);
+            wait_core(HOP_LATENCY + 4);
+        end
+        reentry_context(phase, 0, "");
+        $display("phase %0d, first fabric edge %0.3f ns after each release: window closed for H %s; run word taken for H %s; hop latency measured for H %s",
+                 phase, offset, high_ranges(closed_at[phase]), high_ranges(run_at[phase]), high_ranges(measured_at[phase]));
+    endtask
+
+    // One point: the first reset is low from assert_edge on, and the call
+    // returns once the second has fallen, with assert_edge moved to it. The
+    // pins keep their edges even when the bus of a faulty design stalls.
+    task automatic reentry_point(int high, int phase, realtime offset, inout longint assert_edge);
+        longint       release_edge = assert_edge + CORE_RESET_MIN;
+        longint       next_assert  = release_edge + high;
+        realtime      release_at   = core_release_at;
+        int           count        = known_indices.size();
+        logic [7:0]   target       = known_indices[point_count % count];
+        logic [7:0]   previous     = known_indices[(point_count + count - 1) % count];
+        logic [127:0] bits         = random_profile(rng.below(2));
+        reentry_t     point;
+        longint       fall_fabric  = fabric_cycle;
+
+        point.number     = point_count;
+        point.high       = high;
+        point.phase      = phase;
+        point.control_id = -1;
+        point_count++;
+
+        // the last train ends once the window is open again
+        while (train_running && fabric_cycle < fall_fabric + TRAIN_DEADLINE) @(posedge fabric_clk);
+        if (train_running) begin
+            fail($sformatf("transfers still in flight %0d fabric cycles after the fall, so the next point has none", TRAIN_DEADLINE), 1);
+        end else begin
+            // staging words of the profile write, taken inside the window
+            ahb_idle();
+            void'(ahb_post(1'b1, ADDR_PROF_W0, bits[31:0]));
+            void'(ahb_post(1'b1, ADDR_PROF_W1, bits[63:32]));
+            void'(ahb_post(1'b1, ADDR_PROF_W2, bits[95:64]));
+            void'(ahb_post(1'b1, ADDR_PROF_W3, bits[127:96]));
+            ahb_idle();
+            align_fabric(release_at + offset);
+
+            // train
+            repeat (4) train_push(point.number, release_post(1'b0, ADDR_STATUS, '0), 1'b1);
+            point.control_id = release_post(1'b1, ADDR_CTRL, {28'(rng.next()), 4'hF});
+            train_push(point.number, point.control_id, 1'b0);
+            train_running = 1;
+            fork
+                reentry_train(point.number, release_at, offset, release_at + real'(high) * core_period,
+                              {22'(rng.next()), 2'(point.number % CHANNELS), target});
+            join_none
+        end
+
+        // strobes
+        hop_at(release_edge + READY_EDGE, previous, 1'b0);
+        if (high != 5) hop_at(release_edge + FIRST_HOP_AFTER, previous, rng.below(2) == 1);
+        hop_at(next_assert + 2, previous, rng.below(2) == 1);
+        hop_at(next_assert + 3, previous, 1'b0);
+
+        // the last point, once its outputs have settled
+        after_core_edge(assert_edge + REENTRY_SETTLED);
+        if (have_last) reentry_judge(last_point);
+
+        // release, high time and the next fall
+        after_core_edge(release_edge - 1);
+        core_rst_n = 1'b1;
+        reentry_context(phase, high, $sformatf("H %0d, phase %0d", high, phase));
+        after_core_edge(next_assert - 1);
+        if (reset_release_edge != release_edge)
+            fail($sformatf("bench: release registered at core edge %0d, expected %0d", reset_release_edge, release_edge));
+        point.measured = seen_valid == 4'hF;
+        if (point.measured) hop_at(next_assert + 2, previous, 1'b1, 1'b1);
+        core_rst_n      = 1'b0;
+        core_release_at = $realtime + real'(CORE_RESET_MIN) * core_period;
+
+        point.release_edge = release_edge;
+        point.assert_edge  = next_assert;
+        last_point  = point;
+        have_last   = 1;
+        assert_edge = next_assert;
+    endtask
+
+    function automatic void train_push(int number, int id, bit status);
+        train_t transfer;
+        transfer.number = number;
+        transfer.id     = id;
+        transfer.status = status;
+        train.push_back(transfer);
+    endfunction
+
+    // Reads follow the train back to back until the profile write is due
+    // one fabric cycle after the fall, and three more follow that.
+    task automatic reentry_train(int number, realtime release_at, realtime offset, realtime fall_at,
+                                 logic [31:0] command);
+        int reads = 0;
+        int after = 0;
+        bit sent  = 0;
+        wait (core_rst_n === 1'b1);
+        @(posedge fabric_clk);
+        if ($realtime - release_at - offset > 0.003 || $realtime - release_at - offset < -0.003)
+            fail($sformatf("bench: first fabric edge %0.3f ns after the release, expected %0.3f", $realtime - release_at, offset));
+        while (after < 3) begin
+            #(0.01);
+            if (ahb_queue.size() == 0) begin
+                if (!sent && $realtime + 2.0 * fabric_period > fall_at + 1.0) begin
+                    train_push(number, ahb_post(1'b1, ADDR_PROF_CMD, command), 1'b0);
+                    sent = 1;
+                end else begin
+                    if (reads % 2 == 0) train_push(number, ahb_post(1'b0, ADDR_STATUS, '0), 1'b1);
+                    else train_push(number, ahb_post(1'b0, ADDR_CTRL, '0), 1'b0);
+                    reads++;
+                    if (sent) after++;
+                end
+            end
+            @(posedge fabric_clk);
+        end
+        ahb_idle();
+        train_running = 0;
+    endtask
+
+    // Outcome of one point at the ports, by the rules for the high time H
+    task automatic reentry_judge(reentry_t point);
+        int      high   = point.high;
+        longint  first  = point.release_edge;
+        longint  second = point.assert_edge;
+        longint  zero   = second + DRAIN_CYCLES + 2 + OUTPUTS_ZERO_EDGE;
+        longint  expected [$];
+        longint  seen [$];
+        result_t control;
+        bit      closed = 0;
+        bit      taken  = 0;
+        bit      done   = 1;
+
+        // hop_ack of the strobes at E + 6 and A + 2 once core ready has risen
+        if (high >= 6) expected.push_back(first + FIRST_HOP_AFTER + HOP_LATENCY - 1);
+        if (high >= 4) expected.push_back(second + 2 + HOP_LATENCY - 1);
+        foreach (ack_launches[i])
+            if (ack_launches[i] > first && ack_launches[i] <= second + REENTRY_SETTLED) seen.push_back(ack_launches[i]);
+        if (edges_after(seen, second) != edges_after(expected, second))
+            fail($sformatf("hop_ack launched at%s, expected at%s", edges_after(seen, second), edges_after(expected, second)), 1);
+
+        // ERROR window between the resets
+        if (point.control_id < 0) return;
+        foreach (train[i]) begin
+            result_t result = ahb_result[train[i].id];
+            if (train[i].number != point.number) continue;
+            if (!result.done) done = 0;
+            else if (train[i].status && !result.error && result.read_data[5]) closed = 1;
+            else if (!train[i].status && !result.error) taken = 1;
+        end
+        while (train.size() && train[0].number <= point.number) void'(train.pop_front());
+        if (!done) begin
+            fail($sformatf("transfers still in flight at A + %0d", REENTRY_SETTLED), 1);
+            return;
+        end
+        if (high <= 5 && closed) fail("STATUS showed core ready between the resets", 1);
+        if (high <= 5 && taken) fail("a command register took a transfer between the resets", 1);
+        if (high >= 11 && !closed) fail("STATUS never showed core ready between the resets", 1);
+        if (taken && !closed) fail("a command register took a transfer, but STATUS never showed core ready", 1);
+
+        // run word: the channels run until A + 134, or never start
+        control = ahb_result[point.control_id];
+        if (!control.error && control.end_core + STOP_BOUND < second + DRAIN_CYCLES) begin
+            if (live_last <= first)
+                fail($sformatf("outputs stayed zero after the run word was taken, expected them live until A + %0d", zero - 1 - second), 1);
+            else if (live_last != zero - 1)
+                fail($sformatf("outputs last nonzero at A + %0d, expected zero from A + %0d", live_last - second, zero - second), 1);
+        end else if (control.error && live_last > first) begin
+            fail($sformatf("outputs nonzero at E + %0d of the first reset after the run word got ERROR", live_last - first), 1);
+        end
+
+        closed_at[point.phase][high]   = closed;
+        run_at[point.phase][high]      = !control.error;
+        measured_at[point.phase][high] = point.measured;
+    endtask
+
+    // ------------------------------------------------------------------------
     // table_write_running: table writes refused while any channel runs
     // ------------------------------------------------------------------------
     task automatic test_table_write_running();
@@ -2881,10 +3384,12 @@
     endtask
 
     initial begin
+        realtime limit;
         #1;
+        limit = test_name == "reset_reentry" ? 120us : with_reentry ? 150us : 80us;
         fork
             begin
-                #(80us);
+                #(limit);
                 fail("watchdog: the test did not finish");
                 $display("BENCH FAIL: watchdog in test %s", test_name);
                 $finish;
