Release 1.2's testbench change, on top of release 1.1's (the AXI4-Lite driver starts an access strictly after its
call, the skew run's long receive reset is released off lane 2's sampling edge, the runs joint_flush, load_stream,
relearn_fill, return_fill, fill_gap, lane_resets_x2, pair_restart and lane_map_x2): the short_resets run for the
third known limitation, a check that CTRL.x2 changes only while the tracker is disabled, DESKEW checked through
the drain after a load (the difference of the two delays, neither growing, the later lane at 0 within the drain's
bound), load_stream's running lane unchanged at the load and drained afterwards, two loads in the deskew run that
leave both delays about 16 cycles above the skew to drain, joint_flush's deferred sets
judged only where both lanes carried them, ordered sets with SKP symbols in their bodies in the ppm runs, rx lane
1 as the earlier lane of the host pair in ppm_x2, the pair's return to the deskewed state within its bound after a
short receive reset, and in lane_map_x2 two lone marker exits that must leave the connector pair deskewed and
range errors counted with the pair out of range.

diff -ruN a/tb/rtmr_tb.sv b/tb/rtmr_tb.sv
--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -248,13 +248,31 @@
         return RESTART_NS + PAIRING_INTERVAL_NS + 7.0 * skp_interval_ns();
     endfunction
 
-    // registers
+    // registers. CTRL.x2 may change only while the tracker is disabled, which the bench knows from
+    // a reset, or from a state read after a write that cleared CTRL.enable
+    logic [31:0] ctrl_written = '0;
+    bit          tracker_disabled = 1;
+
+    always @(negedge tx_rst_n) begin
+        ctrl_written = '0;
+        tracker_disabled = 1;
+    end
+
     task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
         logic [1:0] response;
+        if (address == ADDR_CTRL && strobe[0] && data[CTRL_X2] != ctrl_written[CTRL_X2] &&
+            (!tracker_disabled || ctrl_written[CTRL_ENABLE]))
+            fail($sformatf("CTRL.x2 written from %b to %b while the tracker is not known to be disabled",
+                           ctrl_written[CTRL_X2], data[CTRL_X2]));
         u_axi.write(address, data, strobe, response);
         if (!u_axi.aborted && response !== expected)
             fail($sformatf("write %03h: response %b, expected %b", address, response, expected));
+        if (!u_axi.aborted && address == ADDR_CTRL && strobe[0] && response === RESP_OKAY) begin
+            ctrl_written[7:0] = data[7:0];
+            if (data[CTRL_ENABLE])
+                tracker_disabled = 0;
+        end
     endtask
 
     task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
@@ -279,6 +297,8 @@
         logic [31:0] data;
         reg_read(ADDR_LINK_STATUS, data);
         state = int'(data[2:0]);
+        if (state == STATE_DISABLED && !ctrl_written[CTRL_ENABLE])
+            tracker_disabled = 1;
     endtask
 
     task automatic wait_state(input int target, input real timeout_ns, input string context_name);
@@ -764,29 +784,110 @@
         end
     endtask
 
-    // the delay d of the earlier lane is the skew at the pins, give or take the difference in
-    // elastic wait between the lanes, which FILL gives in words
-    task automatic check_deskew(input int lane, input real skew_cycles);
+    // SKP sets that lane l has sent since a source index, deferred sets included
+    function automatic int sets_since(input int l, input longint first);
+        longint period;
+        int     per_period;
+        period = link_rate_10g ? skp_blocks[l] : skp_symbols[l];
+        per_period = (link_rate_10g ? skp_gap_blocks[l] : skp_gap[l]) != 0 ? 2 : 1;
+        return int'((src_index[l] / period - first / period) * per_period);
+    endfunction
+
+    // SKP deletions of their own that each lane of a pair has counted
+    task automatic own_deletions(input int pair, output int deleted [2]);
+        logic [31:0] data;
+        for (int l = 0; l < 2; l++) begin
+            reg_read(ADDR_SKP + 12'(4 * (2 * pair + l)), data);
+            deleted[l] = int'(data[31:16]);
+        end
+    endtask
+
+    // 10 GT/s blocks with n = 1 that lane l has sent since a block index, which offer no unit
+    function automatic int short_blocks_since(input int l, input longint first);
+        int count;
+        count = 0;
+        if (!link_rate_10g)
+            return 0;
+        for (longint b = first; b <= src_index[l]; b++)
+            if (h10_index[l][int'(b % H10)] == b && h10_kind[l][int'(b % H10)] == KIND_SKP && h10_n[l][int'(b % H10)] == 1)
+                count++;
+        return count;
+    endfunction
+
+    // The delay common to both lanes of a pair drains one cycle a step, both lanes at the same
+    // set, until the smaller delay is 0. A drain of m steps starts at the third set after the load
+    // and takes m sets at 10 GT/s and m - ceil(m/5) at 5 GT/s, leaving out sets on which a lane
+    // deleted a SKP unit of its own. Meanwhile the difference of the two delays is the skew, give
+    // or take one while the lanes take a step up to two cycles apart, and neither delay grows.
+    // The skew is known give or take the difference in elastic wait, which FILL gives in words
+    task automatic check_deskew(input int lane, input real skew_cycles, input string reason = "");
         logic [31:0] fill;
         logic [31:0] data;
         int          delay;
+        int          later;
+        int          first_delays [2];
+        int          previous [2];
         int          partner;
+        int          steps;
+        int          allowed;
+        int          deleted_before [2];
+        int          deleted [2];
+        int          blocked;
+        longint      first_index;
         real         word_cycles;
         real         margin;
+        bit          reported;
         partner = lane ^ 1;
         word_cycles = real'(src_word_bits[lane]) / real'(src_words[lane]) / credit_per_cycle(link_rate_10g);
-        reg_read(ADDR_FILL, fill);
-        reg_read(ADDR_DESKEW, data);
-        delay = int'(data[8 * lane +: 5]);
-        margin = (real'(fill[8 * partner +: 5]) - real'(fill[8 * lane +: 5])) * word_cycles;
-        if (margin < 0.0)
-            margin = -margin;
-        if (delay < skew_cycles - 3.0 - margin || delay > skew_cycles + 3.0 + margin)
-            fail($sformatf("DESKEW lane %0d delay %0d, expected %0.1f within %0.1f cycles (FILL %08h)", lane,
-                           delay, skew_cycles, 3.0 + margin, fill));
-        if (data[8 * partner +: 5] != 0)
-            fail($sformatf("DESKEW lane %0d delay %0d, expected 0 on the later lane", partner, data[8 * partner +: 5]));
-        note($sformatf("DESKEW %08h, FILL %08h, lane %0d skew %0.1f cycles", data, fill, lane, skew_cycles));
+        own_deletions(lane / 2, deleted_before);
+        first_index = src_index[lane];
+        reported = 0;
+        for (int k = 0; ; k++) begin
+            reg_read(ADDR_FILL, fill);
+            reg_read(ADDR_DESKEW, data);
+            delay = int'(data[8 * lane +: 5]);
+            later = int'(data[8 * partner +: 5]);
+            margin = (real'(fill[8 * partner +: 5]) - real'(fill[8 * lane +: 5])) * word_cycles;
+            if (margin < 0.0)
+                margin = -margin;
+            if (k == 0) begin
+                first_delays = '{delay, later};
+                previous = first_delays;
+                steps = delay < later ? delay : later;
+                if (steps != 0)
+                    note($sformatf("%sDESKEW %08h: %0d steps to drain", reason, data, steps));
+            end
+            if (!reported && (delay - later < skew_cycles - 4.0 - margin || delay - later > skew_cycles + 4.0 + margin)) begin
+                fail($sformatf("%sDESKEW lanes %0d and %0d at %0d and %0d cycles, expected %0.1f apart within %0.1f cycles (FILL %08h)",
+                               reason, lane, partner, delay, later, skew_cycles, 4.0 + margin, fill));
+                reported = 1;
+            end
+            if (!reported && (delay > previous[0] || later > previous[1])) begin
+                fail($sformatf("%sDESKEW %08h: a delay of lanes %0d and %0d grew while the pair drained (%0d and %0d before)",
+                               reason, data, lane, partner, previous[0], previous[1]));
+                reported = 1;
+            end
+            previous = '{delay, later};
+            if (delay == 0 || later == 0 || stop_request)
+                break;
+            // the lanes delete their own units jointly while the pair is deskewed
+            own_deletions(lane / 2, deleted);
+            blocked = deleted[0] - deleted_before[0] > deleted[1] - deleted_before[1] ?
+                      deleted[0] - deleted_before[0] : deleted[1] - deleted_before[1];
+            allowed = 3 + (link_rate_10g ? steps : steps - (steps + 4) / 5) + blocked +
+                      short_blocks_since(lane, first_index);
+            if (sets_since(lane, first_index) > allowed) begin
+                fail($sformatf("%sDESKEW %08h: lanes %0d and %0d still at %0d and %0d cycles %0d SKP sets after %0d and %0d, drain bound %0d sets",
+                               reason, data, lane, partner, delay, later, sets_since(lane, first_index), first_delays[0],
+                               first_delays[1], allowed));
+                break;
+            end
+            #(20.0);
+        end
+        if (!reported && (delay - later < skew_cycles - 3.0 - margin || delay - later > skew_cycles + 3.0 + margin))
+            fail($sformatf("%sDESKEW lane %0d delay %0d after the drain, expected %0.1f within %0.1f cycles (FILL %08h)",
+                           reason, lane, delay, skew_cycles, 3.0 + margin, fill));
+        note($sformatf("%sDESKEW %08h, FILL %08h, lane %0d skew %0.1f cycles", reason, data, fill, lane, skew_cycles));
     endtask
 
     // tests
@@ -825,6 +926,9 @@
             "ppm_x1":         test_ppm(0);
             "ppm_x2":         test_ppm(1);
             "skew":           test_skew();
+            "joint_flush":    test_joint_flush();
+            "load_stream":    test_load_stream();
+            "relearn_fill":   test_relearn_fill();
             "resets":         test_resets();
             "u3":             test_low_power();
             "deskew":         test_deskew();
@@ -833,6 +937,12 @@
             "warm_reset":     test_warm_reset();
             "polling_glitch": test_polling_glitch();
             "elastic_counts": test_elastic_counts();
+            "return_fill":    test_return_fill();
+            "fill_gap":       test_fill_gap();
+            "pair_restart":   test_pair_restart();
+            "lane_map_x2":    test_lane_map_x2();
+            "lane_resets_x2": test_lane_resets_x2();
+            "short_resets":   test_short_resets();
             default:          fail($sformatf("unknown test %s", name));
         endcase
     endtask
diff -ruN a/tb/rtmr_tb_axi.sv b/tb/rtmr_tb_axi.sv
--- a/tb/rtmr_tb_axi.sv
+++ b/tb/rtmr_tb_axi.sv
@@ -167,12 +167,27 @@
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
 
@@ -187,7 +202,6 @@
         bit  b_wait;
         bit  r_wait;
         acquire();
-        @(drive);
         b_start = b_count;
         r_start = r_count;
         b_wait = do_write;
@@ -229,6 +243,7 @@
         read_data = last_rdata;
         read_response = last_rresp;
         now_serving++;
+        released_at = $realtime;
     endtask
 
     task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
diff -ruN a/tb/rtmr_tb_pkg.sv b/tb/rtmr_tb_pkg.sv
--- a/tb/rtmr_tb_pkg.sv
+++ b/tb/rtmr_tb_pkg.sv
@@ -77,6 +77,9 @@
     longint      src_word_bits[4] = '{0, 0, 0, 0};
     longint      src_index    [4] = '{0, 0, 0, 0};
     bit          src_alternating[4] = '{0, 0, 0, 0};
+    bit          src_com_skp  [4] = '{0, 0, 0, 0};
+    // one SKP block of a lane, at this block index, carries three SKP words more
+    longint      src_longer_set[4] = '{-1, -1, -1, -1};
 
     // schedules, shared by the two lanes of a pair
     int          skp_blocks   [4] = '{40, 40, 40, 40};
diff -ruN a/tb/rtmr_tb_review.svh b/tb/rtmr_tb_review.svh
--- a/tb/rtmr_tb_review.svh
+++ b/tb/rtmr_tb_review.svh
@@ -0,0 +1,302 @@
+    // A returning lane starts at half fill and its partner stands at most 5 words away, which is
+    // what the deskew range across a receive reset assumes. So in x2 every fill of a running or
+    // refilled lane must stay within 5 words of half fill
+    bit  fill_live [4] = '{0, 0, 0, 0};
+    bit  fill_band_on = 1;
+    real fill_spacing_ns = 200.0;
+    int  fill_lowest [4];
+    int  fill_highest [4];
+
+    task automatic clear_fill_extremes();
+        for (int l = 0; l < 4; l++) begin
+            fill_lowest[l] = 2 * HALF_FILL;
+            fill_highest[l] = 0;
+        end
+    endtask
+
+    // a lane is judged from the first sample at half fill after its receive reset
+    task automatic watch_fills(input real length_ns, input string reason);
+        real stop;
+        stop = $realtime + length_ns;
+        while ($realtime < stop && !stop_request) begin
+            logic [31:0] data;
+            reg_read(ADDR_FILL, data);
+            for (int l = 0; l < 4; l++) begin
+                int fill;
+                fill = int'(data[8 * l +: 5]);
+                if (!rx_rst_n[l] || src_mode[l] != MODE_DATA)
+                    fill_live[l] = 0;
+                else if (fill >= HALF_FILL)
+                    fill_live[l] = 1;
+                if (!fill_live[l] || !fill_band_on)
+                    continue;
+                if (fill < fill_lowest[l])
+                    fill_lowest[l] = fill;
+                if (fill > fill_highest[l])
+                    fill_highest[l] = fill;
+                if (fill < HALF_FILL - RETURN_FILL_OFFSET || fill > HALF_FILL + RETURN_FILL_OFFSET)
+                    fail($sformatf("%s: FILL %08h, rx lane %0d at %0d words, expected %0d to %0d", reason, data, l,
+                                   fill, HALF_FILL - RETURN_FILL_OFFSET, HALF_FILL + RETURN_FILL_OFFSET));
+            end
+            for (int pair = 0; pair < 2; pair++) begin
+                int difference;
+                if (!fill_live[2 * pair] || !fill_live[2 * pair + 1] || !fill_band_on)
+                    continue;
+                difference = int'(data[16 * pair +: 5]) - int'(data[16 * pair + 8 +: 5]);
+                if (difference < 0)
+                    difference = -difference;
+                if (difference > pair_fill_bound[pair])
+                    fail($sformatf("%s: FILL %08h, rx lanes %0d and %0d differ by %0d words, bound %0d", reason, data,
+                                   2 * pair, 2 * pair + 1, difference, pair_fill_bound[pair]));
+            end
+            #(fill_spacing_ns);
+        end
+    endtask
+
+    task automatic report_fill_extremes(input string reason);
+        for (int l = 0; l < 4; l++)
+            note($sformatf("%s: rx lane %0d FILL between %0d and %0d words", reason, l, fill_lowest[l], fill_highest[l]));
+    endtask
+
+    // wait until the running lane of a pair stands at or beyond a fill, so that the reset of its
+    // partner restarts the pair with the largest difference
+    task automatic wait_fill(input int lane, input int target, input bit above, input string reason);
+        real deadline;
+        int  fill;
+        logic [31:0] data;
+        deadline = $realtime + 20.0 * skp_interval_ns();
+        forever begin
+            reg_read(ADDR_FILL, data);
+            fill = int'(data[8 * lane +: 5]);
+            if (above ? fill >= target : fill <= target)
+                break;
+            if ($realtime > deadline || stop_request) begin
+                note($sformatf("%s: rx lane %0d did not reach %0d words, reset at %0d", reason, lane, target, fill));
+                break;
+            end
+            #(20.0);
+        end
+    endtask
+
+    // receive resets of any length on one lane of each pair together. The running lanes stay
+    // checked against the model and their fills are watched throughout
+    task automatic paired_receive_reset(input logic [3:0] lanes, input real length_ns, input string reason);
+        @(posedge tx_clk);
+        for (int l = 0; l < 4; l++)
+            if (lanes[l]) begin
+                rx_rst_n[l] = 1'b0;
+                fill_live[l] = 0;
+                pair_fill_bound[l / 2] = FILL_BOUND_RETURNED;
+            end
+        for (int j = 0; j < 4; j++)
+            if (snk_active[j] && snk_source[j] >= 0 && lanes[snk_source[j]])
+                open_window(j, length_ns + recovery_ns(), reason);
+        watch_fills(length_ns, reason);
+        for (int l = 0; l < 4; l++)
+            if (lanes[l])
+                rx_rst_n[l] = 1'b1;
+        reg_expect(ADDR_ID, ID_VALUE);
+
+        // the running partner is held from the first returning word until the pair loads
+        for (int l = 0; l < 4; l++)
+            if (lanes[l])
+                open_windows_from(pair_of(l), reason);
+        watch_fills(recovery_ns(), reason);
+        wait_windows(reason);
+        watch_fills(6.0 * skp_interval_ns(), reason);
+    endtask
+
+    // SR-1: one lane of a pair reset for about 300 ns and for about 20 us at 10 GT/s, SKP blocks at
+    // the nominal 40-block interval, at both offset signs. Rx lane 1 is reset in the host pair
+    // and rx lane 2, its mirror, in the connector pair
+    task automatic return_fill_phase(input real host_ppm, input string reason);
+        string where;
+        set_offsets(host_ppm, -host_ppm);
+        set_schedule(40, 340, 0, 96);
+        link_up(1, 0, 1, 1, 1);
+        clear_fill_extremes();
+        for (int l = 0; l < 4; l++)
+            fill_live[l] = 1;
+        watch_fills(4.0 * skp_interval_ns(), reason);
+
+        where = $sformatf("%s, rx lanes 1 and 2 reset for 300 ns", reason);
+        paired_receive_reset(4'b0110, 300.0, where);
+        where = $sformatf("%s, rx lanes 1 and 2 reset for 20 us", reason);
+        paired_receive_reset(4'b0110, plusarg_ns("long_reset_ns", 20000.0), where);
+        check_parity_counters();
+        report_fill_extremes(reason);
+    endtask
+
+    task automatic test_return_fill();
+        start_run();
+        return_fill_phase(5600.0, "10 GT/s, host +5,600 ppm");
+        transmit_reset("the mirror offsets");
+        return_fill_phase(-5600.0, "10 GT/s, host -5,600 ppm");
+    endtask
+
+    // SR-2: the partner of the reset lane stands near the top (or bottom) of the joint band when
+    // the reset comes, so the returning lane loads at half fill about 5 words away. Both lanes must
+    // stay within 5 words of half fill afterwards
+    task automatic fill_gap_phase(input real host_ppm, input string reason);
+        string where;
+        set_offsets(host_ppm, host_ppm);
+        set_schedule(40, 340, 0, 96);
+        link_up(1, 0, 1, 1, 1);
+        clear_fill_extremes();
+        for (int l = 0; l < 4; l++)
+            fill_live[l] = 1;
+        for (int pair = 0; pair < 2; pair++) begin
+            int running;
+            running = pair == 0 ? 0 : 3;
+            watch_fills(2.0 * skp_interval_ns(), reason);
+            wait_fill(running, host_ppm > 0.0 ? HALF_FILL + 3 : HALF_FILL - 3, host_ppm > 0.0, reason);
+            where = $sformatf("%s, rx lane %0d reset with rx lane %0d %s half fill", reason, running ^ 1, running,
+                              host_ppm > 0.0 ? "above" : "below");
+            paired_receive_reset(4'(1 << (running ^ 1)), rx_reset_ns(running ^ 1), where);
+        end
+        check_parity_counters();
+        report_fill_extremes(reason);
+    endtask
+
+    task automatic test_fill_gap();
+        start_run();
+        fill_gap_phase(5600.0, "10 GT/s, +5,600 ppm");
+        transmit_reset("the mirror offsets");
+        fill_gap_phase(-5600.0, "10 GT/s, -5,600 ppm");
+    endtask
+
+    // a pair measures again as soon as a lane's words stop for seven cycles, so LINK_STATUS must
+    // show it not deskewed shortly after a receive reset of either lane
+    task automatic expect_pair_measuring(input int lane, input string reason);
+        logic [31:0] data;
+        bit          measuring;
+        real         deadline;
+        measuring = 0;
+        deadline = $realtime + 300.0;
+        while (!measuring && $realtime < deadline && !stop_request) begin
+            reg_read(ADDR_LINK_STATUS, data);
+            measuring = !data[5 + lane / 2];
+        end
+        if (!measuring)
+            fail($sformatf("%s: LINK_STATUS %08h still shows the pair of rx lane %0d deskewed 300 ns after its words stopped",
+                           reason, data, lane));
+    endtask
+
+    // At the nominal SKP interval a pair whose lane returns from a short receive reset is deskewed
+    // again within the restart allowance, the pairing interval and three SKP intervals
+    task automatic expect_pair_deskewed(input int lane, input real released, input string reason);
+        logic [31:0] data;
+        real         deadline;
+        deadline = released + RESTART_NS + PAIRING_INTERVAL_NS + 3.0 * skp_interval_ns();
+        reg_read(ADDR_LINK_STATUS, data);
+        while (!data[5 + lane / 2] && $realtime < deadline && !stop_request)
+            reg_read(ADDR_LINK_STATUS, data);
+        if (!data[5 + lane / 2])
+            fail($sformatf("%s: LINK_STATUS %08h, the pair of rx lane %0d not deskewed %0.1f ns after the release",
+                           reason, data, lane, $realtime - released));
+        else
+            note($sformatf("%s: pair deskewed %0.1f ns after the release", reason, $realtime - released));
+    endtask
+
+    task automatic short_receive_reset(input int lane, input string reason);
+        real released;
+        @(posedge rx_clk[lane]);
+        rx_rst_n[lane] = 1'b0;
+        pair_fill_bound[lane / 2] = FILL_BOUND_RETURNED;
+        open_windows_from(pair_of(lane), reason);
+        #(rx_reset_ns(lane));
+        rx_rst_n[lane] = 1'b1;
+        released = $realtime;
+        expect_pair_measuring(lane, reason);
+        expect_pair_deskewed(lane, released, reason);
+        wait_windows(reason);
+    endtask
+
+    // rx lane 3 reset alone in x2, then rx lane 2 held in reset while rx lane 3 runs fast, so that
+    // rx lane 3 alone needs SKP deletions
+    task automatic test_pair_restart();
+        int  deleted_before;
+        int  running_tx;
+        real length_ns;
+        set_offsets(-5600.0, 5600.0);
+        set_schedule(40, 340, 0, 96);
+        start_run();
+        link_up(1, 0, 1, 1, 1);
+        short_receive_reset(3, "rx_rst_n3 alone in x2");
+
+        // the fill band after a return is the subject of return_fill, so only the lone actions
+        // are judged here
+        fill_band_on = 0;
+
+        running_tx = -1;
+        for (int j = 0; j < 4; j++)
+            if (snk_active[j] && snk_source[j] == 3)
+                running_tx = j;
+        deleted_before = snk_deleted[running_tx];
+        clear_fill_extremes();
+        fill_live = '{0, 0, 0, 1};
+        length_ns = 8.0 * skp_interval_ns();
+        paired_receive_reset(4'b0100, length_ns, "rx lane 2 in reset while rx lane 3 runs fast");
+        if (snk_deleted[running_tx] == deleted_before)
+            fail($sformatf("rx lane 3 took no SKP deletion on its own while rx lane 2 was in reset for %0.0f ns", length_ns));
+        report_fill_extremes("rx lane 2 in reset while rx lane 3 runs fast");
+        fill_band_on = 1;
+        check_parity_counters();
+    endtask
+
+    // each lane reset alone, one after the other, in x2 at 10 GT/s with nominal SKP spacing
+    task automatic test_lane_resets_x2();
+        set_offsets(-5600.0, 5600.0);
+        set_schedule(40, 340, 0, 96);
+        start_run();
+        link_up(1, 0, 1, 1, 1);
+        clear_fill_extremes();
+        fill_live = '{1, 1, 1, 1};
+        for (int l = 0; l < 4; l++) begin
+            short_receive_reset(l, $sformatf("rx_rst_n%0d alone in x2", l));
+            watch_fills(4.0 * skp_interval_ns(), $sformatf("rx_rst_n%0d alone in x2", l));
+        end
+        report_fill_extremes("each lane reset alone in x2");
+    endtask
+
+    // x2 through LANE_MAP, each pair looped back to its own side with its lanes crossed
+    task automatic test_lane_map_x2();
+        set_offsets(2000.0, -2000.0);
+        set_schedule(40, 340, 0, 96);
+        for (int l = 0; l < 4; l++)
+            skp_n_random[l] = 0;
+        start_run();
+        link_up(1, 0, 1, 1, 1, 1, 32'h00000FB1);
+        run_for(4.0 * skp_interval_ns());
+        check_link_status(STATE_U0);
+        check_parity_counters();
+        lone_exits();
+        range_errors();
+    endtask
+
+    // At 5 GT/s short receive resets about 15 us apart took the running lane over the band, where
+    // it stayed. FILL is read back to back here, one access after the other
+    task automatic test_short_resets();
+        int lead;
+        set_offsets(5600.0, -5600.0);
+        set_schedule(40, 340, 0, 96);
+        lead = int'(3.0 * credit_per_cycle(0));
+        src_lead_bits = '{0, lead, lead, 0};
+        start_run();
+        link_up(1, 0, 0, 1, 1);
+        clear_fill_extremes();
+        fill_live = '{1, 1, 1, 1};
+        fill_spacing_ns = 0.0;
+        watch_fills(2.0 * skp_interval_ns(), "5 GT/s before the short resets");
+        for (int r = 1; r <= plusarg_int("short_resets", 3) && !stop_request; r++) begin
+            real   start;
+            string where;
+            start = $realtime;
+            where = $sformatf("5 GT/s, short receive reset %0d of rx lanes 1 and 2", r);
+            paired_receive_reset(4'b0110, 300.0, where);
+            watch_fills(start + 15000.0 - $realtime, where);
+        end
+        fill_spacing_ns = 200.0;
+        report_fill_extremes("5 GT/s, short receive resets 15 us apart");
+        check_parity_counters();
+    endtask
diff -ruN a/tb/rtmr_tb_source.sv b/tb/rtmr_tb_source.sv
--- a/tb/rtmr_tb_source.sv
+++ b/tb/rtmr_tb_source.sv
@@ -95,6 +95,8 @@
         // blocks at both ends of the range, where an insertion or a deletion must lapse
         if (skp_n_edges[LANE])
             skp_n = (index / skp_blocks[LANE]) % 3 == 2 ? 1 : SKP_N_MAX;
+        if (index == src_longer_set[LANE])
+            skp_n += 3;
         payload = '0;
         bits = '0;
 
@@ -203,6 +205,13 @@
             k = 1;
         end else if (kind == KIND_COM_BODY) begin
             value = com_index[8 * (index - com_index - 1) +: 8];
+            // every second ordered set may carry two SKP symbols in its body, which stay in the
+            // set's word and never count as a SKP set
+            if (src_com_skp[LANE] && com_index % (2 * com_symbols[LANE]) >= com_symbols[LANE] &&
+                index - com_index < 3) begin
+                value = K_SKP;
+                k = 1;
+            end
         end else if (kind == KIND_SKP || kind == KIND_SKP_2ND) begin
             value = K_SKP;
             k = 1;
diff -ruN a/tb/rtmr_tb_tests.svh b/tb/rtmr_tb_tests.svh
--- a/tb/rtmr_tb_tests.svh
+++ b/tb/rtmr_tb_tests.svh
@@ -1,3 +1,5 @@
+`include "rtmr_tb_review.svh"
+
     // run for a time, cut short once the run has failed
     task automatic run_for(input real length_ns);
         real stop;
@@ -15,6 +17,15 @@
         return default_ns;
     endfunction
 
+    function automatic int plusarg_int(input string name, input int default_value);
+        int value;
+        string format;
+        format = {name, "=%d"};
+        if ($value$plusargs(format, value))
+            return value;
+        return default_value;
+    endfunction
+
     task automatic set_offsets(input real host_ppm, input real connector_ppm);
         for (int l = 0; l < 4; l++) begin
             real ppm;
@@ -311,8 +322,9 @@
         set_offsets(5600.0, -5600.0);
         set_schedule(40, 340, 0, 96);
         if (x2) begin
-            src_lead_bits = '{0, 40, 60, 0};
+            src_lead_bits = '{400, 0, 60, 0};
         end
+        src_com_skp = '{1, 1, 1, 1};
         start_run();
         link_up(x2, !x2, 0, 1, 1);
         clear_observations();
@@ -328,6 +340,7 @@
         check_skp_counter(x2 ? 2 : 3, 2);
         check_parity_counters();
         check_link_status(STATE_U0);
+        src_com_skp = '{0, 0, 0, 0};
         if (x2)
             return;
 
@@ -506,7 +519,10 @@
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
@@ -557,6 +573,205 @@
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
+    // action from a joint command, which the partner must take as well. A set that the partner
+    // did not carry may hold a joint command that the reset flushed from the partner's queue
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
+            if (set_key[partner_tx][slot] != key || set_length[partner_tx][slot] == set_length[running_tx][slot])
+                continue;
+            fail($sformatf("%s: rx lane %0d took a SKP %s alone on set %0d, 18 symbols behind a set that both lanes carried, which only a joint command reaches",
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
+    // The running lane's stream while its partner returns and the pair loads. The running lane
+    // keeps its delay at the load and loses it afterwards only to the drain, and at least one
+    // trial must leave the pair a delay to drain
+    task automatic test_load_stream();
+        int drained;
+        drained = 0;
+        close_sets_setup();
+        foreach (trial_reset_phases[t]) begin
+            string       reason;
+            logic [31:0] deskew_before;
+            logic [31:0] deskew_loaded;
+            logic [31:0] status;
+            int          failures;
+            bit          measured;
+            real         deadline;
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
+
+            // DESKEW up to the load, which LINK_STATUS shows as the pair deskewed again
+            measured = 0;
+            deadline = $realtime + recovery_ns();
+            forever begin
+                reg_read(ADDR_LINK_STATUS, status);
+                reg_read(ADDR_DESKEW, deskew_loaded);
+                if (deskew_loaded[4:0] != deskew_before[4:0]) begin
+                    fail($sformatf("%s: running rx lane 0 changed from %0d to %0d cycles at the load (DESKEW %08h)",
+                                   reason, deskew_before[4:0], deskew_loaded[4:0], deskew_loaded));
+                    break;
+                end
+                if (!status[5])
+                    measured = 1;
+                if ((measured && status[5]) || $realtime > deadline || stop_request)
+                    break;
+                #(20.0);
+            end
+            note($sformatf("%s: DESKEW %08h before, %08h at the load", reason, deskew_before, deskew_loaded));
+            if (deskew_loaded[4:0] != 0 && deskew_loaded[12:8] != 0)
+                drained++;
+            check_deskew(0, RESET_SKEW_CYCLES_5G, {reason, ": "});
+            wait_windows(reason);
+            if (fail_count != failures) begin
+                fail($sformatf("%s: the stream of running rx lane 0 broke or its delay left the rule when the pair loaded delay %0d with %0d",
+                               reason, deskew_loaded[12:8], deskew_loaded[4:0]));
+                return;
+            end
+            run_for(4.0 * skp_interval_ns());
+        end
+        if (drained == 0)
+            fail("no trial left the pair a delay to drain after the load");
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
@@ -598,7 +813,7 @@
             fork
                 u_axi.write(ADDR_LANE_MAP, 32'h00000321, 4'hF, response);
                 begin
-                    repeat (cycle) @(u_axi.drive);
+                    repeat (cycle) u_axi.next_cycle();
                     #(random_fraction() * div2_ns());
                     tx_rst_n = 1'b0;
                     stop_traffic();
@@ -731,6 +946,98 @@
         check_parity_counters();
     endtask
 
+    // The connector pair is put 40 cycles further apart, out of range, so that it measures again
+    // and finds no partner. Every candidate of either lane then counts a range error, two a set,
+    // until rx lane 2 takes the same 40 cycles and the pair pairs again
+    task automatic range_errors();
+        logic [31:0] data;
+        longint      first;
+        int          sets;
+        int          counted;
+        real         deadline;
+        src_slip[3] = 40 * 32;
+        for (int j = 0; j < 4; j++)
+            if (snk_active[j] && snk_source[j] >= 2)
+                open_window(j, 30.0 * skp_interval_ns(), "the connector pair out of range");
+        deadline = $realtime + 10.0 * skp_interval_ns();
+        reg_read(ADDR_LINK_STATUS, data);
+        while (data[6] && $realtime < deadline && !stop_request) begin
+            #(20.0);
+            reg_read(ADDR_LINK_STATUS, data);
+        end
+        if (data[6])
+            fail($sformatf("LINK_STATUS %08h still shows the connector pair deskewed 40 cycles out of range", data));
+        // rx lane 3 relocks after the slip, so counting starts three sets later. Sets are counted
+        // at rx lane 2's source, in 10 GT/s blocks
+        first = src_index[2] / skp_blocks[2];
+        while (src_index[2] / skp_blocks[2] < first + 3 && !stop_request)
+            #(20.0);
+        reg_write(ADDR_ERRORS + 12'h8, 32'h0);
+        first = src_index[2] / skp_blocks[2];
+        while (src_index[2] / skp_blocks[2] < first + 6 && !stop_request)
+            #(20.0);
+        reg_read(ADDR_ERRORS + 12'h8, data);
+        sets = int'(src_index[2] / skp_blocks[2] - first);
+        counted = int'(data[31:24]);
+        note($sformatf("connector pair out of range: %0d range errors over %0d SKP sets", counted, sets));
+        if (counted < 2 * sets - 2 || counted > 2 * sets + 2)
+            fail($sformatf("ERRORS2 counts %0d range errors over %0d SKP sets with the connector pair out of range, expected two a set",
+                           counted, sets));
+        src_slip[2] = 40 * 32;
+        wait_windows("the connector pair back in range");
+    endtask
+
+    // One SKP set of rx lane 2 and the next one of rx lane 3 carry three SKP words more, so the
+    // markers of the set between leave the delay lines three cycles apart, one lone exit on
+    // each lane, and the skew is then as before. Fewer than four lone exits must leave the
+    // connector pair deskewed
+    task automatic lone_exits();
+        longint      set;
+        longint      last;
+        logic [31:0] data;
+        bit          dropped;
+        set = ((src_index[2] > src_index[3] ? src_index[2] : src_index[3]) / skp_blocks[2] + 2) * skp_blocks[2];
+        src_longer_set[2] = set;
+        src_longer_set[3] = set + skp_blocks[3];
+        for (int j = 0; j < 4; j++)
+            if (snk_active[j] && snk_source[j] >= 2)
+                open_window(j, recovery_ns() + 3.0 * skp_interval_ns(), "two lone marker exits in the connector pair");
+        last = set + 3 * skp_blocks[2];
+        dropped = 0;
+        while ((src_index[2] < last || src_index[3] < last) && !stop_request) begin
+            reg_read(ADDR_LINK_STATUS, data);
+            if (!data[6] && !dropped) begin
+                fail($sformatf("LINK_STATUS %08h: the connector pair left the deskewed state after two lone marker exits",
+                               data));
+                dropped = 1;
+            end
+        end
+        src_longer_set = '{-1, -1, -1, -1};
+        wait_windows("two lone marker exits in the connector pair");
+    endtask
+
+    // Rx lane 1 moves 16 cycles later, so that rx lane 0 carries the skew and 16 cycles more, and
+    // it then returns from a receive reset at its old place. The pair loads with both delays about
+    // 16 cycles above the skew and drains them while both streams run
+    task automatic drain_trial(input int trial, input real skew_cycles);
+        string reason;
+        reason = $sformatf("rx lane 1 back 16 cycles earlier from a receive reset, trial %0d", trial);
+        src_slip[1] = 16 * 32;
+        open_windows_from(4'b0011, "rx lane 1 16 cycles later");
+        wait_windows("rx lane 1 16 cycles later");
+        check_deskew(0, skew_cycles + 16.0);
+        @(posedge rx_clk[1]);
+        #(0.5 * rx_period_ns[1]);
+        rx_rst_n[1] = 1'b0;
+        pair_fill_bound[0] = FILL_BOUND_RETURNED;
+        open_windows_from(4'b0011, reason);
+        src_slip[1] = -16 * 32;
+        #(rx_reset_ns(1));
+        rx_rst_n[1] = 1'b1;
+        wait_windows(reason);
+        check_deskew(0, skew_cycles, {reason, ": "});
+    endtask
+
     // deskew with delay changes and a receive reset in x2 traffic
     task automatic test_deskew();
         set_offsets(2000.0, -2000.0);
@@ -761,6 +1068,8 @@
         receive_reset(0, 0.5);
         wait_windows("rx_rst_n0 in x2");
         check_deskew(0, (96.0 + 157.0) / 32.0);
+        for (int t = 0; t < 2; t++)
+            drain_trial(t, (96.0 + 157.0) / 32.0);
         check_parity_counters();
 
         // the same at 5 GT/s, 16 raw bits in every cycle
@@ -970,9 +1279,10 @@
     endtask
 
     // CTRL.allow_10g with partners that choose their rate from the LBPM that reaches them
+    // CTRL.x2 stays as it is until the tracker is disabled
     task automatic disable_link(input string reason);
         stop_traffic();
-        reg_write(ADDR_CTRL, 32'h0);
+        reg_write(ADDR_CTRL, 32'(link_x2 << CTRL_X2));
         wait_state(STATE_DISABLED, 2000.0, reason);
         #(100.0);
         expect_tx_idle = 1;
@@ -995,11 +1305,19 @@
         run_for(2000.0);
         check_link_status(STATE_U0);
 
-        // allow_10g set, x1 flipped, a connector partner that offers 5 GT/s only
+        // allow_10g set, x1 flipped, a connector partner that offers 5 GT/s only. CTRL.x2 is
+        // cleared in the write that sets CTRL.enable
         disable_link("CTRL.enable cleared for a 5 GT/s partner");
         link_up(0, 1, 1, 1, 0);
         run_for(2000.0);
         check_link_status(STATE_U0);
+
+        // back to x2, with CTRL.x2 set in a write of its own while the tracker is disabled
+        disable_link("CTRL.enable cleared for the return to x2");
+        reg_write(ADDR_CTRL, 32'(1 << CTRL_X2));
+        link_up(1, 0, 1, 1, 1);
+        run_for(2000.0);
+        check_link_status(STATE_U0);
         check_parity_counters();
     endtask
 
