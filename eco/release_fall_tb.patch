--- a/tb/dds_top_tb.sv
+++ b/tb/dds_top_tb.sv
@@ -2384,9 +2384,163 @@
         $display("fabric reset stop at the outputs after at most %0d core cycles (bound %0d)", fabric_stop_max, STOP_BOUND);
         $display("profile writes cut by the reset: %0d entries held the new word, %0d the old one", resolved_new, resolved_old);
         $display("table writes cut by the reset: %0d entries held the new word, %0d the old one", table_new_seen, table_old_seen);
+        release_fall_rounds();
         set_run(4'h0);
     endtask
 
+    // ------------------------------------------------------------------------
+    // release_fall: the pin falls again right after a fabric release
+    // ------------------------------------------------------------------------
+    // The first transfer after a release is a command, and the pin falls again
+    // before the next fabric edge, at several phases. The request rises at
+    // the second edge after the release, so the command must complete in the
+    // core with its full data. With +release_clear the command is also a CTRL
+    // write with bit 4 set, whose clear must act.
+    int release_fall_completed = 0;
+
+    task automatic release_fall_rounds();
+        int kinds = $test$plusargs("release_clear") ? 4 : 3;
+        int round = 0;
+        if (!$test$plusargs("release_fall")) return;
+        for (int phase = 0; phase < 5; phase++)
+            for (int kind = 0; kind < kinds; kind++) begin
+                release_fall_round(kind, round, 0.05 + (fabric_period - 0.1) * real'(phase) / 4.0);
+                round++;
+            end
+        $display("release fall: %0d commands cut by a second fall after their release, %0d completed",
+                 round, release_fall_completed);
+    endtask
+
+    // kind 0 a profile write, 1 a table write with every channel stopped, 2 a
+    // run word, 3 an overrun clear
+    task automatic release_fall_round(int kind, int round, real delay);
+        int          c = round % CHANNELS;
+        logic [7:0]  target;
+        int          segment;
+        bit          known;
+        longint      first_release, at_edge;
+        int          id = -1;
+        logic [15:0] address;
+        logic [31:0] data;
+        logic [31:0] value;
+        string       what;
+
+        // old state
+        do begin
+            target = 8'(rng.range(100, 198));
+            known = 0;
+            foreach (known_indices[i]) if (known_indices[i] == target) known = 1;
+        end while (known);
+        do segment = int'(rng.below(128)); while (table_word[segment] == '0);
+        case (kind)
+            0: begin
+                for (int k = 0; k < CHANNELS; k++) post_profile(k, target, random_profile(1));
+                address = ADDR_PROF_CMD;
+                data = {22'd0, 2'(c), target};
+                what = $sformatf("PROF_CMD to profile %0d of channel %0d", target, c);
+            end
+            1: begin
+                set_run(4'h0);
+                address = ADDR_COEF_CMD;
+                data = {25'd0, 7'(segment)};
+                what = $sformatf("COEF_CMD to table entry %0d", segment);
+            end
+            2: begin
+                address = ADDR_CTRL;
+                data = {28'd0, 4'(rng.range(1, 15))};
+                what = $sformatf("CTRL write of run bits %h", data[3:0]);
+            end
+            default: begin
+                after_edge();
+                hop_at(core_cycle + 3, any_index(), 1'b0);
+                hop_at(core_cycle + 4, any_index(), 1'b0);
+                wait_core(HOP_LATENCY + 6);
+                wait_fabric(6);
+                check_status_bits(32'h10, 32'h10, "release fall: overrun flag set");
+                address = ADDR_CTRL;
+                data = 32'h10;
+                what = "CTRL write with bit 4 set";
+            end
+        endcase
+        ahb_idle();
+        background(1, 3, 12);
+        wait_core(40);
+
+        // first reset, with the command queued for the first edge after it
+        fork
+            begin
+                wait (ahb_hresetn === 1'b0);
+                @(posedge fabric_clk);
+                id = ahb_post(1'b1, address, data);
+            end
+        join_none
+        @(posedge fabric_clk);
+        #(1.0);
+        fabric_reset_now(FABRIC_RESET_MIN);
+        first_release = release_fabric_edge;
+
+        // second fall within the command's data phase
+        @(posedge fabric_clk);
+        #(delay);
+        fabric_reset_now(FABRIC_RESET_MIN);
+        ahb_idle();
+        background(0);
+        what = $sformatf("release fall %0d: %s, taken at the first edge after a release and cut %.2f ns later",
+                         round, what, delay);
+        if (id < 0 || ahb_result[id].start_fabric != first_release + 1) begin
+            fail($sformatf("%s: address phase sampled at fabric edge %0d, expected %0d", what,
+                           id < 0 ? -1 : ahb_result[id].start_fabric, first_release + 1));
+            return;
+        end
+
+        // outcome
+        case (kind)
+            0: begin
+                set_run(4'hF);
+                wait_core(40);
+                hop_soon(target, 1'b1, 1'b0, at_edge);
+                wait_core(HOP_LATENCY + 4);
+                if (profile_aborted[c][target] || profile_value[c][target] != profile_of('0, '0, '0, '0))
+                    fail($sformatf("%s: the hop loaded the old profile", what));
+                else
+                    release_fall_completed++;
+                hop_soon(8'd0, 1'b0, 1'b0, at_edge);
+                wait_core(HOP_LATENCY + 4);
+            end
+            1: begin
+                set_run(4'hF);
+                wait_core(40);
+                hop_soon(8'd99, 1'b0, 1'b0, at_edge);
+                wait_core(HOP_LATENCY + 70);
+                if (table_doubt >= 0 || table_word[segment] != '0)
+                    fail($sformatf("%s: the entry kept its old word", what));
+                else
+                    release_fall_completed++;
+                hop_soon(8'd0, 1'b0, 1'b0, at_edge);
+                wait_core(HOP_LATENCY + 4);
+                set_run(4'h0);
+                wait_core(40);
+                write_table_entry(segment, sine_table[segment]);
+                ahb_idle();
+            end
+            2: begin
+                wait_fabric(4);
+                check_status_bits(32'hF00, 32'h0, $sformatf("%s: run bits", what));
+                ahb_read(ADDR_CTRL, value);
+                if (value[3:0] != 4'h0) fail($sformatf("%s: CTRL reads %h after the release", what, value));
+                else release_fall_completed++;
+            end
+            default: begin
+                wait_fabric(6);
+                read_status(value);
+                if (value[4]) fail($sformatf("%s: the overrun flag stayed set", what));
+                else release_fall_completed++;
+            end
+        endcase
+        set_run(4'hF);
+        wait_core(40);
+    endtask
+
     // The reset falls one core cycle later in each round, from the address
     // phase of a command to past the acknowledge's return, and the command
     // turns with the round: a profile write, a table write with the channels
