Release 1.1's testbench change: the AXI4-Lite driver starts an access strictly after its call, the skew run's long
receive reset is released off lane 2's sampling edge, and the runs joint_flush, load_stream and relearn_fill.

diff --git a/tb/rtmr_tb.sv b/tb/rtmr_tb.sv
index eff64de..b63ab95 100644
--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -825,6 +825,9 @@ module rtmr_tb;
             "ppm_x1":         test_ppm(0);
             "ppm_x2":         test_ppm(1);
             "skew":           test_skew();
+            "joint_flush":    test_joint_flush();
+            "load_stream":    test_load_stream();
+            "relearn_fill":   test_relearn_fill();
             "resets":         test_resets();
             "u3":             test_low_power();
             "deskew":         test_deskew();
diff --git a/tb/rtmr_tb_axi.sv b/tb/rtmr_tb_axi.sv
index 85c477c..4153845 100644
--- a/tb/rtmr_tb_axi.sv
+++ b/tb/rtmr_tb_axi.sv
@@ -167,12 +167,27 @@ module rtmr_tb_axi (
     // callers are served in the order in which they ask
     int          next_ticket = 0;
     int          now_serving = 0;
+    real         released_at = -1.0;
 
+    // A caller that wakes from a delay of whole fabric cycles meets the drive event in one time
+    // step, and simulators order the two differently. An access therefore starts at the first
+    // event strictly after its call and after the end of the access before it
     task automatic acquire();
-        int ticket;
+        int  ticket;
+        real called;
         ticket = next_ticket;
         next_ticket++;
-        while (now_serving != ticket)
+        called = $realtime;
+        while (now_serving != ticket || $realtime <= called || $realtime <= released_at)
+            @(drive);
+    endtask
+
+    // the first fabric cycle strictly after the call
+    task automatic next_cycle();
+        real called;
+        called = $realtime;
+        @(drive);
+        while ($realtime <= called)
             @(drive);
     endtask
 
@@ -187,7 +202,6 @@ module rtmr_tb_axi (
         bit  b_wait;
         bit  r_wait;
         acquire();
-        @(drive);
         b_start = b_count;
         r_start = r_count;
         b_wait = do_write;
@@ -229,6 +243,7 @@ module rtmr_tb_axi (
         read_data = last_rdata;
         read_response = last_rresp;
         now_serving++;
+        released_at = $realtime;
     endtask
 
     task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
diff --git a/tb/rtmr_tb_tests.svh b/tb/rtmr_tb_tests.svh
index e627ad1..a2c44cf 100644
--- a/tb/rtmr_tb_tests.svh
+++ b/tb/rtmr_tb_tests.svh
@@ -506,7 +506,10 @@
             end
             #(200.0);
         end
+        // released half a cycle after the edge, never in the time step of the edge that the
+        // lane's reset synchronizer samples
         @(posedge rx_clk[2]);
+        #(0.5 * rx_period_ns[2]);
         rx_rst_n[1] = 1'b1;
         rx_rst_n[2] = 1'b1;
         reg_expect(ADDR_ID, ID_VALUE);
@@ -557,6 +560,182 @@
             skp_gap_blocks[l] = 0;
     endtask
 
+    // A short receive reset of rx lane 1 in the 5 GT/s conditions of the skew run, in which a
+    // joint command may be waiting in both lanes' queues: the offsets at their extremes, a
+    // deferred set 18 symbols behind every set and the pair at the skew that it accepts across
+    // a receive reset. Each trial starts from training, so that the fills stand where joint
+    // commands left them, and the reset lands at a given symbol of rx lane 1's SKP interval
+    localparam int SET_GAP_SYMBOLS = 18;
+    localparam real RETURN_SETTLE_NS = 3000.0;
+
+    // symbols of the interval after the deferred set, where a command for the next group waits
+    int trial_reset_phases [4] = '{90, 100, 60, 120};
+
+    task automatic close_sets_setup();
+        int lead;
+        set_offsets(5600.0, -5600.0);
+        set_schedule(40, 340, SET_GAP_SYMBOLS, 96);
+        lead = int'(RESET_SKEW_CYCLES_5G * credit_per_cycle(0));
+        src_lead_bits = '{0, lead, lead, 0};
+        start_run();
+    endtask
+
+    task automatic close_sets_trial(input int trial, input int phase);
+        if (trial != 0)
+            transmit_reset($sformatf("trial %0d of the receive reset at 5 GT/s", trial));
+        link_up(1, 0, 0, 1, 1);
+        run_sampling_fills(RETURN_SETTLE_NS);
+        while (src_index[1] % skp_symbols[1] != phase && !stop_request)
+            #(1.0);
+    endtask
+
+    function automatic int tx_lane_of(input int rx_lane);
+        for (int j = 0; j < 4; j++)
+            if (snk_active[j] && snk_source[j] == rx_lane)
+                return j;
+        return -1;
+    endfunction
+
+    // A lone command is decided 32 cycles after the lane's last marker and names its next set,
+    // so a set 18 symbols (11.25 cycles) behind a set that the lane carried can only take a SKP
+    // action from a joint command, which the partner must take as well
+    task automatic check_deferred_sets(input int running, input longint first_key, input longint last_key,
+                                       input string reason);
+        int running_tx;
+        int partner_tx;
+        running_tx = tx_lane_of(running);
+        partner_tx = tx_lane_of(running ^ 1);
+        for (longint key = first_key - first_key % skp_symbols[running] + SET_GAP_SYMBOLS; key <= last_key;
+             key += skp_symbols[running]) begin
+            int slot;
+            int leading;
+            slot = int'(key % SETS);
+            leading = int'((key - SET_GAP_SYMBOLS) % SETS);
+            if (set_key[running_tx][slot] != key || set_length[running_tx][slot] == 1)
+                continue;
+            if (set_key[running_tx][leading] != key - SET_GAP_SYMBOLS || set_length[running_tx][leading] != 1)
+                continue;
+            if (set_key[partner_tx][slot] == key && set_length[partner_tx][slot] == set_length[running_tx][slot])
+                continue;
+            fail($sformatf("%s: rx lane %0d took a SKP %s alone on set %0d, 18 symbols behind a set that it carried, which only a joint command reaches",
+                           reason, running, set_length[running_tx][slot] == 0 ? "deletion" : "insertion", key));
+        end
+    endtask
+
+    // a joint command in flight when one lane's receive reset flushes its queue
+    task automatic test_joint_flush();
+        close_sets_setup();
+        foreach (trial_reset_phases[t]) begin
+            string  reason;
+            longint first_key;
+            int     failures;
+            close_sets_trial(t, trial_reset_phases[t]);
+            reason = $sformatf("rx_rst_n1 at symbol %0d of the SKP interval", trial_reset_phases[t]);
+            failures = fail_count;
+            first_key = src_index[0] - skp_symbols[0];
+            receive_reset(1, 0.5);
+            wait_windows(reason);
+            if (fail_count != failures)
+                fail($sformatf("%s: rx lanes 0 and 1 did not pair again on one SKP set within %0.1f ns at the pins (%s)",
+                               reason, pair_skew_bound_ns, pair_last[tx_lane_of(0) / 2]));
+            check_deferred_sets(0, first_key, src_index[0] - skp_symbols[0], reason);
+            if (fail_count != failures)
+                return;
+            note($sformatf("%s: paired again, %s", reason, pair_last[tx_lane_of(0) / 2]));
+        end
+    endtask
+
+    // the running lane's stream while its partner returns and the pair loads new delays
+    task automatic test_load_stream();
+        int changed;
+        changed = 0;
+        close_sets_setup();
+        foreach (trial_reset_phases[t]) begin
+            string       reason;
+            logic [31:0] deskew_before;
+            logic [31:0] deskew_after;
+            int          failures;
+            close_sets_trial(t, trial_reset_phases[t]);
+            reason = $sformatf("rx_rst_n1 at symbol %0d of the SKP interval", trial_reset_phases[t]);
+            failures = fail_count;
+            reg_read(ADDR_DESKEW, deskew_before);
+
+            // only the returning lane's transmit lane may pause, the running one stays checked
+            @(posedge rx_clk[1]);
+            #(0.5 * rx_period_ns[1]);
+            rx_rst_n[1] = 1'b0;
+            pair_fill_bound[0] = FILL_BOUND_RETURNED;
+            open_window(tx_lane_of(1), recovery_ns(), reason);
+            #(rx_reset_ns(1));
+            rx_rst_n[1] = 1'b1;
+            wait_windows(reason);
+
+            reg_read(ADDR_DESKEW, deskew_after);
+            if (deskew_after[4:0] != deskew_before[4:0])
+                changed++;
+            note($sformatf("%s: DESKEW %08h before, %08h after", reason, deskew_before, deskew_after));
+            if (fail_count != failures) begin
+                fail($sformatf("%s: the stream of running rx lane 0 broke when the pair loaded delay %0d over %0d",
+                               reason, deskew_after[4:0], deskew_before[4:0]));
+                return;
+            end
+            run_for(4.0 * skp_interval_ns());
+        end
+        if (changed == 0)
+            fail("no trial changed the running lane's delay at the load");
+    endtask
+
+    // The running lanes' fills while their pairs return from short receive resets, pair again
+    // and relearn their offsets. The earlier lane of each pair is reset, so that the running
+    // lane keeps its delay of 0 at the load and its stream stays whole
+    task automatic test_relearn_fill();
+        int running [2];
+        int lowest [2];
+        int highest [2];
+        running = '{1, 2};
+        lowest = '{2 * HALF_FILL, 2 * HALF_FILL};
+        highest = '{0, 0};
+        close_sets_setup();
+        close_sets_trial(0, trial_reset_phases[0]);
+        for (int r = 0; r < 6 && !stop_request; r++) begin
+            string reason;
+            real   start;
+            int    failures;
+            reason = $sformatf("short receive reset %0d of rx lanes 0 and 3", r);
+            failures = fail_count;
+            fork
+                receive_reset(0, 0.5);
+                receive_reset(3, 0.25);
+            join
+
+            // sampled until both pairs follow again, and for two SKP intervals at least
+            start = $realtime;
+            while ((any_window_open() || $realtime < start + 2.0 * skp_interval_ns()) &&
+                   $realtime < start + recovery_ns() && !stop_request) begin
+                logic [31:0] fill;
+                reg_read(ADDR_FILL, fill);
+                for (int p = 0; p < 2; p++) begin
+                    int value;
+                    value = int'(fill[8 * running[p] +: 5]);
+                    if (value < lowest[p])
+                        lowest[p] = value;
+                    if (value > highest[p])
+                        highest[p] = value;
+                    if (value < HALF_FILL - RETURN_FILL_OFFSET || value > HALF_FILL + RETURN_FILL_OFFSET)
+                        fail($sformatf("%s: FILL %08h, running rx lane %0d at %0d words, expected %0d to %0d", reason,
+                                       fill, running[p], value, HALF_FILL - RETURN_FILL_OFFSET,
+                                       HALF_FILL + RETURN_FILL_OFFSET));
+                end
+                #(200.0);
+            end
+            wait_windows(reason);
+            if (fail_count != failures)
+                return;
+        end
+        for (int p = 0; p < 2; p++)
+            note($sformatf("running rx lane %0d between %0d and %0d words", running[p], lowest[p], highest[p]));
+    endtask
+
     // each reset alone, repeated resets across the buffer's reset handshake, and all together
     task automatic test_resets();
         bit   rate_10g;
@@ -598,7 +777,7 @@
             fork
                 u_axi.write(ADDR_LANE_MAP, 32'h00000321, 4'hF, response);
                 begin
-                    repeat (cycle) @(u_axi.drive);
+                    repeat (cycle) u_axi.next_cycle();
                     #(random_fraction() * div2_ns());
                     tx_rst_n = 1'b0;
                     stop_traffic();
