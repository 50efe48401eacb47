    // A step of one word (four D10.2 data symbols) on one lane of the 5 GT/s host pair while both
    // lanes delete SKP sets jointly. The pair must stop within two SKP intervals of the step
    // reaching the lines, and the step moves the pins by one word only up to that stop. The
    // latency adds the receive path, the elastic wait at the top of the band (17 words of 2.5
    // cycles), the exit of the second set's markers from the lines and a LINK_STATUS read
    localparam int  STEP_SYMBOLS = 4;
    localparam real STEP_LATENCY_NS = 3.2 * (5.0 + 17.0 * 2.5 + 32.0) + 40.0;

    longint pin_judged [SETS];
    real    pin_worst;
    longint pin_worst_key;
    real    pin_worst_at;

    function automatic void clear_pin_skew();
        for (int s = 0; s < SETS; s++)
            pin_judged[s] = -1;
        pin_worst = 0.0;
        pin_worst_key = -1;
        pin_worst_at = 0.0;
    endfunction

    // common units of the two transmit lanes that left both pins after a time, each judged once.
    // Returns the key of a unit beyond the pin bound that left after the deadline, or -1
    function automatic longint scan_pin_skew(input int tx_lane, input real since, input real deadline,
                                             output real skew_seen, output real left_at);
        longint late;
        int     partner;
        partner = tx_lane ^ 1;
        late = -1;
        for (int s = 0; s < SETS; s++) begin
            real skew;
            real later;
            if (set_key[tx_lane][s] != set_key[partner][s] || pin_judged[s] == set_key[tx_lane][s])
                continue;
            if (set_time[tx_lane][s] < since || set_time[partner][s] < since)
                continue;
            if (set_length[tx_lane][s] != set_length[partner][s])
                continue;
            pin_judged[s] = set_key[tx_lane][s];
            skew = set_time[tx_lane][s] - set_time[partner][s];
            if (skew < 0.0)
                skew = -skew;
            later = set_time[tx_lane][s] > set_time[partner][s] ? set_time[tx_lane][s] : set_time[partner][s];
            if (skew > pin_worst) begin
                pin_worst = skew;
                pin_worst_key = set_key[tx_lane][s];
                pin_worst_at = later;
            end
            if (skew > pair_skew_bound_ns + 0.001 && later > deadline && late < 0) begin
                late = set_key[tx_lane][s];
                skew_seen = skew;
                left_at = later;
            end
        end
        return late;
    endfunction

    task automatic deleting_step(input int lane, input int phase, input string reason);
        logic [31:0] status;
        logic [31:0] fill;
        int          tx_lane;
        real         stepped;
        real         deadline;
        real         stopped_at;
        real         skew;
        real         left_at;
        longint      late;
        bit          reported;
        bit          late_stop;
        int          deleted [2];
        real         settle;
        tx_lane = tx_lane_of(0) & ~1;
        reg_read(ADDR_LINK_STATUS, status);
        if (!status[5]) begin
            fail($sformatf("%s: LINK_STATUS %08h, the host pair not deskewed before the step", reason, status));
            return;
        end

        // the pair at the edge of its band, deleting sets jointly
        deleted[0] = snk_deleted[tx_lane];
        deleted[1] = snk_deleted[tx_lane + 1];
        settle = $realtime + 10.0 * skp_interval_ns();
        while ((snk_deleted[tx_lane] - deleted[0] < 2 || snk_deleted[tx_lane + 1] - deleted[1] < 2) &&
               $realtime < settle && !stop_request)
            #(20.0);
        if (snk_deleted[tx_lane] - deleted[0] < 2 || snk_deleted[tx_lane + 1] - deleted[1] < 2)
            fail($sformatf("%s: tx lanes %0d and %0d deleted %0d and %0d SKP sets in 10 SKP intervals before the step, expected 2 or more on each",
                           reason, tx_lane, tx_lane + 1, snk_deleted[tx_lane] - deleted[0],
                           snk_deleted[tx_lane + 1] - deleted[1]));
        reg_read(ADDR_FILL, fill);

        // four symbols of filler at a symbol boundary among data symbols
        while (src_index[lane] % skp_symbols[lane] != phase && !stop_request)
            @(posedge rx_clk[lane]);
        clear_pin_skew();
        src_slip[lane] = 10 * STEP_SYMBOLS;
        open_windows_from(4'b0011, reason);
        while (src_slip[lane] != 0 && !stop_request)
            @(posedge rx_clk[lane]);
        stepped = $realtime;
        deadline = stepped + 2.0 * skp_interval_ns() + STEP_LATENCY_NS;

        // LINK_STATUS back to back until the pair stops, or three SKP intervals past the deadline
        stopped_at = -1.0;
        reported = 0;
        late_stop = 0;
        while (stopped_at < 0.0 && $realtime < deadline + 3.0 * skp_interval_ns() && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, status);
            if (!status[5])
                stopped_at = $realtime;
            else if ($realtime > deadline && !late_stop) begin
                fail($sformatf("%s: LINK_STATUS %08h, the host pair still deskewed %0.2f ns after the step, bound %0.2f ns (two SKP intervals of %0.1f ns and %0.1f ns latency)",
                               reason, status, $realtime - stepped, deadline - stepped, skp_interval_ns(), STEP_LATENCY_NS));
                late_stop = 1;
            end
            late = scan_pin_skew(tx_lane, stepped, deadline, skew, left_at);
            if (late >= 0 && !reported) begin
                fail($sformatf("%s: unit %0d leaves tx lanes %0d and %0d %0.1f ns (%0.1f tx_clk) apart at %0.1f ns, %0.1f ns after the step and past the stop bound, pin bound %0.1f ns (%0.0f tx_clk) for a deskewed pair",
                               reason, late, tx_lane, tx_lane + 1, skew, skew / tx_period_ns, left_at, left_at - stepped,
                               pair_skew_bound_ns, pair_skew_bound_ns / tx_period_ns));
                reported = 1;
            end
        end
        note($sformatf("%s: FILL %08h before the step, pair stopped %0.1f ns after it (bound %0.1f ns), pins up to %0.1f ns (%0.1f tx_clk) apart at unit %0d, %0.1f ns after the step",
                       reason, fill, stopped_at < 0.0 ? -1.0 : stopped_at - stepped, deadline - stepped, pin_worst,
                       pin_worst / tx_period_ns, pin_worst_key, pin_worst_at - stepped));

        // a pair that never stops is restarted by a receive reset of the stepped lane, so that
        // the next step starts from a load
        if (stopped_at < 0.0) begin
            short_receive_reset(lane, {reason, ", rx_rst_n after the missed stop"});
            return;
        end
        wait_windows(reason);
    endtask

    // Rx lanes 0 and 1 at 3,900 ppm delete about two of every three sets, at 5,600 ppm nearly
    // every one. The steps alternate between the lanes, so the skew returns to 3 cycles, and
    // land at several places of the SKP interval
    int  deleting_phases [4] = '{40, 130, 220, 310};
    real deleting_offsets [4] = '{3900.0, 3900.0, 5600.0, 5600.0};

    // the sign-off simulator takes a function call inside an assignment pattern as 0, so clock
    // periods and leads are computed first and assigned one by one
    task automatic test_deleting_step();
        int lead;
        lead = 3 * credit_per_cycle(0);
        set_offsets(deleting_offsets[0], 0.0);
        set_schedule(40, 340, 0, 96);
        src_lead_bits = '{0, lead, 0, 0};
        start_run();
        link_up(1, 0, 0, 1, 1);
        check_deskew(0, 3.0);
        foreach (deleting_phases[t]) begin
            int  lane;
            real period;
            lane = 1 - t % 2;
            period = period_for_ppm(deleting_offsets[t]);
            rx_period_ns[0] = period;
            rx_period_ns[1] = period;
            deleting_step(lane, deleting_phases[t],
                          $sformatf("rx lane %0d one word later at symbol %0d of the SKP interval, %0.0f ppm", lane,
                                    deleting_phases[t], deleting_offsets[t]));
        end
        check_parity_counters();
    endtask

    // A SKP block of one lane of the host pair at 10 GT/s loses its marker while the pair is
    // deskewed, at several line skews and at offsets of both signs within 4,000 ppm, each trial
    // from training. These are the checks of lost_marker, with SKP actions of either kind
    // counted, so that a slow partner's insertions serve as a fast partner's deletions do
    int  lost_skews [3] = '{3, 20, 11};
    real lost_offsets [3] = '{4000.0, -4000.0, 2000.0};

    task automatic lost_marker_trial(input int lane, input string reason);
        longint      hit;
        longint      first;
        int          compared;
        int          actions_before;
        int          actions;
        int          host_tx;
        int          differed;
        bit          dropped;
        logic [31:0] status;
        host_tx = tx_lane_of(0);
        hit = (src_index[lane] / skp_blocks[lane] + 2) * skp_blocks[lane];
        src_hit_set[lane] = hit;
        pair_reset_start[0] = -1.0;
        unequal_from[0] = hit;
        unequal_to[0] = hit + (LOST_MARKER_QUEUED_SETS + 1) * skp_blocks[lane];
        compared = units_compared[host_tx / 2];
        differed = unequal_seen[0];
        actions_before = snk_inserted[host_tx] + snk_deleted[host_tx];
        units_reported = '{0, 0};
        units_check = 1;
        dropped = 0;
        first = hit / skp_blocks[lane];
        while (src_index[lane] / skp_blocks[lane] < first + LOST_MARKER_SETS && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, status);
            if (!status[5] && !dropped) begin
                fail($sformatf("%s: LINK_STATUS %08h, the host pair left the deskewed state after one lost marker", reason,
                               status));
                dropped = 1;
            end
            #(200.0);
        end
        units_check = 0;
        src_hit_set[lane] = -1;
        unequal_to[0] = 0;

        actions = snk_inserted[host_tx] + snk_deleted[host_tx] - actions_before;
        note($sformatf("%s: SKP block %0d lost its marker, %0d of the next %0d common SKP sets differ, %0d common SKP sets compared after them, %0d SKP actions on tx lane %0d, %s",
                       reason, hit, unequal_seen[0] - differed, LOST_MARKER_QUEUED_SETS,
                       units_compared[host_tx / 2] - compared, actions, host_tx, pair_last[host_tx / 2]));
        if (unequal_seen[0] - differed > LOST_MARKER_UNEQUAL)
            fail($sformatf("%s: %0d of the %0d common SKP sets after the error differ, bound %0d", reason,
                           unequal_seen[0] - differed, LOST_MARKER_QUEUED_SETS, LOST_MARKER_UNEQUAL));
        if (units_compared[host_tx / 2] - compared < LOST_MARKER_SETS - LOST_MARKER_QUEUED_SETS - 2)
            fail($sformatf("%s: only %0d common SKP sets compared in %0d SKP intervals, expected %0d or more", reason,
                           units_compared[host_tx / 2] - compared, LOST_MARKER_SETS,
                           LOST_MARKER_SETS - LOST_MARKER_QUEUED_SETS - 2));
        if (actions < LOST_MARKER_SETS / 4)
            fail($sformatf("%s: only %0d SKP actions on tx lane %0d in %0d SKP intervals, expected %0d or more", reason,
                           actions, host_tx, LOST_MARKER_SETS, LOST_MARKER_SETS / 4));
    endtask

    task automatic test_lost_marker_skews();
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++) begin
            skp_n_random[l] = 0;
            skp_n_edges[l] = 0;
            skp_gap_blocks[l] = 0;
        end
        start_run();
        foreach (lost_skews[t]) begin
            int  lane;
            int  skew;
            real ppm;
            lane = t % 2;
            skew = lost_skews[t];
            ppm = lost_offsets[t];
            set_offsets(ppm, 0.0);
            src_lead_bits = '{0, 0, 0, 0};
            src_lead_bits[lane] = skew * credit_per_cycle(1);
            if (t != 0)
                transmit_reset($sformatf("lost marker trial %0d", t));
            link_up(1, 0, 1, 1, 1);
            run_for(4.0 * skp_interval_ns());
            lost_marker_trial(lane, $sformatf("rx lane %0d, %0d cycles later than rx lane %0d, %0.0f ppm", lane, skew,
                                              1 - lane, ppm));
        end
        check_parity_counters();
    endtask

    // Scheduled SKP blocks of rx lane 2 at 10 GT/s get a bad header while both pairs are
    // deskewed, so that each such set arrives as a data block and the lane numbers its sets one
    // more behind rx lane 3. Every set is followed by a deferred set one to three blocks later,
    // at distances that may differ between the two lanes of a pair, so the lane's next set after
    // a loss is a deferred one. Of the three common sets after each loss at most two may carry
    // different SKP counts, and every later common set must carry equal counts on both transmit
    // lanes. The connector partner runs 3,370 ppm slow, so the pair inserts at about every
    // other set. Each trial loses three markers, 10 to 12 SKP intervals apart
    localparam int DEFERRED_TRIALS = 6;
    localparam int DEFERRED_LOSSES = 3;
    localparam int DEFERRED_SETS = 8;
    localparam int DEFERRED_LATER_SETS = 10;
    int deferred_gap2 [DEFERRED_TRIALS] = '{2, 1, 3, 1, 3, 2};
    int deferred_gap3 [DEFERRED_TRIALS] = '{2, 1, 3, 3, 1, 1};
    int deferred_later [DEFERRED_TRIALS] = '{3, 2, 3, 2, 3, 2};
    int deferred_skews [DEFERRED_TRIALS] = '{20, 14, 5, 20, 11, 2};

    // the partner's sets in order, each set followed by its deferred set
    function automatic longint next_common_key(input longint key);
        if (key % skp_blocks[2] == 0)
            return key + 1;
        return key - 1 + skp_blocks[2];
    endfunction

    // Up to two of the first window common sets after the loss may differ. lose_deferred puts
    // the bad header on the deferred set of a group instead of the scheduled one
    task automatic deferred_loss(input string reason, input int window, input bit lose_deferred, output int actions);
        int          tx [2];
        longint      hit;
        longint      lost;
        longint      key;
        string       differing;
        int          common;
        int          differed;
        int          later_differed;
        int          missing;
        int          actions_before;
        bit          dropped;
        logic [31:0] status;
        logic [31:0] errors [2];
        tx[0] = tx_lane_of(2);
        tx[1] = tx_lane_of(3);
        reg_write(ADDR_ERRORS + 12'(4 * 2), 32'h0, 4'h0);
        reg_write(ADDR_ERRORS + 12'(4 * 3), 32'h0, 4'h0);

        // the loss, at a set two to four SKP intervals ahead
        hit = (src_index[2] / skp_blocks[2] + 2 + longint'(next_random() % 3)) * skp_blocks[2];
        lost = hit;
        if (lose_deferred) begin
            hit += skp_gap_blocks[2];
            lost++;
        end
        key = lost;
        for (int i = 0; i < window; i++)
            key = next_common_key(key);
        src_hit_header[2] = 1;
        src_hit_sets[2] = 1;
        src_hit_set[2] = hit;
        pair_reset_start[1] = -1.0;
        unequal_from[1] = lost;
        unequal_to[1] = key + 1;
        units_reported = '{0, 0};
        units_check = 1;
        actions_before = snk_inserted[tx[0]] + snk_deleted[tx[0]];

        // common sets judged in the partner's order as both sinks record them
        key = next_common_key(lost);
        differing = "";
        common = 0;
        differed = 0;
        later_differed = 0;
        missing = 0;
        dropped = 0;
        while (src_index[2] < hit + DEFERRED_SETS * skp_blocks[2] && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, status);
            if (status[6:5] != 2'b11 && !dropped) begin
                fail($sformatf("%s: LINK_STATUS %08h, a pair left the deskewed state after one lost marker", reason, status));
                dropped = 1;
            end
            forever begin
                int slot;
                int words [2];
                slot = int'(key % SETS);
                if (set_key[tx[0]][slot] != key || set_key[tx[1]][slot] != key) begin
                    if (src_index[2] < key + 2 * skp_blocks[2])
                        break;
                    missing++;
                end else begin
                    common++;
                    words[0] = set_length[tx[0]][slot];
                    words[1] = set_length[tx[1]][slot];
                    if (words[0] != words[1])
                        differing = $sformatf("%s %0d", differing, common);
                    if (words[0] != words[1] && common <= window) begin
                        differed++;
                    end else if (words[0] != words[1]) begin
                        if (later_differed == 0)
                            fail($sformatf("%s: common SKP set %0d, number %0d after the loss at block %0d, leaves tx lanes %0d and %0d with %0d and %0d SKP words, only the first %0d may differ",
                                           reason, key, common, hit, tx[0], tx[1], words[0], words[1], window));
                        later_differed++;
                    end
                end
                key = next_common_key(key);
            end
            run_sampling_fills(200.0);
        end
        units_check = 0;
        src_hit_set[2] = -1;
        src_hit_header[2] = 0;
        unequal_to[1] = 0;

        // one error word from the bad header, and nothing else counted
        reg_read(ADDR_ERRORS + 12'(4 * 2), errors[0]);
        reg_read(ADDR_ERRORS + 12'(4 * 3), errors[1]);
        if (errors[0][23:0] != 24'd1 || errors[1][23:0] != 24'd0)
            fail($sformatf("%s: ERRORS2 %08h and ERRORS3 %08h, expected one error word on rx lane 2 and no parity error",
                           reason, errors[0], errors[1]));

        actions = snk_inserted[tx[0]] + snk_deleted[tx[0]] - actions_before;
        note($sformatf("%s: SKP block %0d arrived as a data block, %0d of the first %0d common SKP sets after it differ, %0d later ones compared and %0d of them differ, %0d not common, %0d SKP actions on tx lane %0d, range errors %0d and %0d, differing common sets:%s",
                       reason, hit, differed, window, common - window, later_differed, missing, actions, tx[0],
                       errors[0][31:24], errors[1][31:24], differing == "" ? " none" : differing));
        if (differed > LOST_MARKER_UNEQUAL)
            fail($sformatf("%s: %0d of the first %0d common SKP sets after the loss at block %0d differ, bound %0d", reason,
                           differed, window, hit, LOST_MARKER_UNEQUAL));
        if (common - window < DEFERRED_LATER_SETS)
            fail($sformatf("%s: only %0d common SKP sets compared after the first %0d, expected %0d or more", reason,
                           common - window, window, DEFERRED_LATER_SETS));
    endtask

    // each trial from training. +deferred_trial=N runs trial N alone. With third set each trial
    // also loses three deferred sets after its three scheduled ones, and the third common set
    // after every loss must carry equal counts as well
    task automatic test_lost_marker_deferred(input bit third);
        int only;
        int losses;
        bit trained;
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++) begin
            skp_n_random[l] = 0;
            skp_n_edges[l] = 0;
        end
        set_offsets(392.0, -3370.0);
        deferred_common = 1;
        only = plusarg_int("deferred_trial", -1);
        losses = third ? 2 * DEFERRED_LOSSES : DEFERRED_LOSSES;
        trained = 0;
        start_run();
        for (int t = 0; t < DEFERRED_TRIALS; t++) begin
            int    later;
            int    lead;
            int    actions;
            int    loss_actions;
            string reason;
            if (only >= 0 && t != only)
                continue;
            later = deferred_later[t];
            skp_gap_blocks[0] = deferred_gap3[t];
            skp_gap_blocks[1] = deferred_gap2[t];
            skp_gap_blocks[2] = deferred_gap2[t];
            skp_gap_blocks[3] = deferred_gap3[t];
            src_lead_bits = '{0, 0, 0, 0};
            lead = 7 * credit_per_cycle(1);
            src_lead_bits[1] = lead;
            lead = deferred_skews[t] * credit_per_cycle(1);
            src_lead_bits[later] = lead;
            reason = $sformatf("trial %0d, deferred sets %0d and %0d blocks behind on rx lanes 2 and 3, rx lane %0d %0d cycles later",
                               t, deferred_gap2[t], deferred_gap3[t], later, deferred_skews[t]);
            if (trained)
                transmit_reset(reason);
            trained = 1;
            // each trial has the watchdog of a test
            test_deadline = $realtime + watchdog_ns;
            link_up(1, 0, 1, 1, 1);
            check_deskew(5 - later, real'(deferred_skews[t]), {reason, ": "});
            run_sampling_fills(2.0 * skp_interval_ns());
            actions = 0;
            for (int loss = 0; loss < losses; loss++) begin
                if (!third)
                    deferred_loss(reason, LOST_MARKER_QUEUED_SETS, 0, loss_actions);
                else if (loss < DEFERRED_LOSSES)
                    deferred_loss({reason, ", scheduled set lost"}, LOST_MARKER_UNEQUAL, 0, loss_actions);
                else
                    deferred_loss({reason, ", deferred set lost"}, LOST_MARKER_UNEQUAL, 1, loss_actions);
                actions += loss_actions;
            end
            if (actions < losses * DEFERRED_SETS / 4)
                fail($sformatf("%s: only %0d SKP actions on the connector pair in %0d SKP intervals, expected %0d or more",
                               reason, actions, losses * DEFERRED_SETS, losses * DEFERRED_SETS / 4));
        end
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 0;
        deferred_common = 0;
        check_parity_counters();
    endtask

    // SKP ordered sets sent in groups back to back at 5 GT/s, both pairs fast. A pair may delete
    // every set of a group, so a lane can read nothing for as many cycles in a row as the group
    // holds sets, while each gearbox must still send a raw word in every cycle. The groups hold
    // two sets, or two to five in the long run, and the later lanes lag by 7 and 16 cycles. In
    // the long run the connector pair runs at the low end of the offsets, 2,000 ppm
    localparam int  GROUP_SKEWS [2] = '{7, 16};
    localparam int  GROUP_LATER [2] = '{1, 2};
    localparam real GROUP_RUN_NS [2] = '{200000.0, 100000.0};
    localparam real GROUP_TAIL_NS = 2000.0;

    task automatic test_skp_groups_5g(input bit long_groups);
        real         ppm [2];
        real         length_ns;
        real         stop;
        real         started;
        real         failed_at;
        int          failures_before;
        int          deletions_before [4];
        int          groups_before [4];
        int          no_errors [4];
        bit          reported [2];
        string       reason;
        ppm[0] = plusarg_ns("host_ppm", 5600.0);
        ppm[1] = plusarg_ns("connector_ppm", long_groups ? 2000.0 : 5600.0);
        length_ns = plusarg_ns("groups_ns", GROUP_RUN_NS[long_groups]);
        set_offsets(ppm[0], ppm[1]);
        set_schedule(40, 340, 0, 100);
        for (int l = 0; l < 4; l++) begin
            skp_group_low[l] = 2;
            skp_group_high[l] = long_groups ? 5 : 2;
            com_scattered[l] = 1;
            com_before_group[l] = !long_groups;
        end
        src_lead_bits = '{0, 0, 0, 0};
        for (int pair = 0; pair < 2; pair++) begin
            int lead;
            lead = GROUP_SKEWS[pair] * credit_per_cycle(0);
            src_lead_bits[GROUP_LATER[pair]] = lead;
        end
        reason = $sformatf("SKP sets in groups of %s at %0.0f and %0.0f ppm", long_groups ? "2 to 5" : "2", ppm[0], ppm[1]);

        // +groups_seed=N draws the groups, COM places and data from N and from the start of the
        // streams, so that a run later in a list of runs carries the same case as alone at +seed=N
        if ($value$plusargs("groups_seed=%d", run_seed)) begin
            draws_from_start = 1;
            note($sformatf("%s: groups, COM places and data drawn from seed %0d", reason, run_seed));
        end
        failures_before = fail_count;
        start_run();
        link_up(1, 0, 0, 1, 1);
        for (int pair = 0; pair < 2; pair++)
            check_deskew(GROUP_LATER[pair] ^ 1, real'(GROUP_SKEWS[pair]), {reason, ": "});

        // every symbol and every raw word slot strictly checked by the sinks, FILL and LINK_STATUS
        // read every 200 ns. A failing run ends shortly after its first failure
        test_deadline = $realtime + length_ns + watchdog_ns;
        clear_observations();
        clear_pair_figures();
        for (int j = 0; j < 4; j++) begin
            deletions_before[j] = snk_deleted[j];
            groups_before[j] = snk_group_deletions[j];
        end
        reported = '{0, 0};
        failed_at = -1.0;
        started = $realtime;
        stop = started + length_ns;
        while ($realtime < stop && !stop_request) begin
            logic [31:0] fill;
            logic [31:0] status;
            reg_read(ADDR_FILL, fill);
            reg_read(ADDR_LINK_STATUS, status);
            for (int pair = 0; pair < 2; pair++) begin
                int difference;
                if (!status[5 + pair] && !reported[pair]) begin
                    fail($sformatf("%s: LINK_STATUS %08h, pair of rx lanes %0d and %0d no longer deskewed %0.1f ns into the run",
                                   reason, status, 2 * pair, 2 * pair + 1, $realtime - started));
                    reported[pair] = 1;
                end
                difference = int'(fill[16 * pair +: 5]) - int'(fill[16 * pair + 8 +: 5]);
                if (difference < 0)
                    difference = -difference;
                if (!pair_following(pair))
                    continue;
                if (difference > pair_worst_fill[pair])
                    pair_worst_fill[pair] = difference;
                if (difference > fill_difference_bound())
                    fail($sformatf("FILL %08h: rx lanes %0d and %0d differ by %0d words, bound %0d after the load", fill,
                                   2 * pair, 2 * pair + 1, difference, fill_difference_bound()));
            end
            if (fail_count != failures_before && failed_at < 0.0) begin
                failed_at = $realtime;
                stop = $realtime + GROUP_TAIL_NS;
            end
            #(200.0);
        end
        if (failed_at >= 0.0)
            note($sformatf("%s: steady run stopped %0.1f ns in, %0.1f ns after a failed check was seen", reason,
                           $realtime - started, GROUP_TAIL_NS));
        length_ns = $realtime - started;

        // Deletions at the rate of each pair's offset. The sets between a command's read and its
        // target do not act, so no count of groups that lose two or more sets is promised. One such
        // group on each lane shows that the run reached its case
        for (int j = 0; j < 4; j++) begin
            int deleted;
            int grouped;
            int minimum;
            deleted = snk_deleted[j] - deletions_before[j];
            grouped = snk_group_deletions[j] - groups_before[j];
            minimum = int'(length_ns * ppm[snk_source[j] / 2] * 1.0e-6 / 4.0 * 0.7) - 6;
            note($sformatf("%s: tx lane %0d from rx lane %0d, %0d SKP deletions, %0d groups with two or more sets deleted",
                           reason, j, snk_source[j], deleted, grouped));
            if (failed_at >= 0.0)
                continue;
            if (deleted < minimum)
                fail($sformatf("%s: tx lane %0d shows %0d SKP deletions, expected at least %0d", reason, j, deleted,
                               minimum));
            if (grouped == 0)
                fail($sformatf("%s: tx lane %0d shows no group with two or more sets deleted, so the run missed its case",
                               reason, j));
        end
        report_pair_figures(reason);
        no_errors = '{0, 0, 0, 0};
        check_error_counters(no_errors);
        check_range_counters(reason);
        check_link_status(STATE_U0);
        if (failed_at < 0.0) begin
            check_skp_counter(0, 2);
            check_skp_counter(3, 2);
        end

        for (int l = 0; l < 4; l++) begin
            skp_group_low[l] = 1;
            skp_group_high[l] = 1;
            com_scattered[l] = 0;
            com_before_group[l] = 0;
        end
        src_lead_bits = '{0, 0, 0, 0};
        run_seed = seed;
        draws_from_start = 0;
    endtask

    // Stops of the 5 GT/s host pair while both pairs are deskewed. Rx lane 0's PHY shows
    // electrical idle at a symbol of the SKP interval that moves from stop to stop, and its line
    // comes back 400 ns later at rx lane 1's next symbol. Between the stops one lane of the pair
    // gets one word (four data symbols) more on its line, alternately, which stops the pair as
    // well. Transmit lanes 2 and 3 end a stream at each stop, and the sinks check every such end
    // at the pins. SKP sets come in groups of two, so each stream opens on two sets and its
    // gearbox starts a cycle later than behind a single set, which leaves more than six raw
    // words in the store after every word of four symbols
    localparam int  STOP_TRIALS = 6;
    localparam real STOP_IDLE_NS = 400.0;
    int stop_phases [STOP_TRIALS] = '{23, 131, 250, 77, 190, 305};

    task automatic idle_stop(input int lane, input int phase, input string reason);
        int  partner;
        real released;
        partner = lane ^ 1;
        while (src_index[lane] % skp_symbols[lane] != phase && !stop_request)
            @(posedge rx_clk[lane]);
        src_mode[lane] = MODE_IDLE;
        pair_outage_start(lane / 2, reason);
        #(STOP_IDLE_NS);
        src_start[lane] = src_index[partner] + 1;
        src_mode[lane] = MODE_DATA;
        released = $realtime;
        pair_outage_end(lane / 2, released, reason);
        wait_windows(reason);
        pair_outage_close(lane / 2);
    endtask

    task automatic word_step(input int lane, input int phase, input string reason);
        logic [31:0] status;
        real         stepped;
        real         deadline;
        while (src_index[lane] % skp_symbols[lane] != phase && !stop_request)
            @(posedge rx_clk[lane]);
        src_slip[lane] = 10 * STEP_SYMBOLS;
        open_windows_from(pair_of(lane), reason);
        while (src_slip[lane] != 0 && !stop_request)
            @(posedge rx_clk[lane]);
        stepped = $realtime;
        deadline = stepped + 2.0 * skp_interval_ns() + STEP_LATENCY_NS;
        reg_read(ADDR_LINK_STATUS, status);
        while (status[5 + lane / 2] && $realtime < deadline && !stop_request)
            reg_read(ADDR_LINK_STATUS, status);
        if (status[5 + lane / 2])
            fail($sformatf("%s: LINK_STATUS %08h, the pair still deskewed %0.1f ns after the step, bound %0.1f ns", reason,
                           status, $realtime - stepped, deadline - stepped));
        wait_windows(reason);
    endtask

    task automatic test_pair_stops_5g();
        int lead;
        set_offsets(2000.0, -2000.0);
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++) begin
            skp_group_low[l] = 2;
            skp_group_high[l] = 2;
        end
        lead = int'(3.0 * credit_per_cycle(0));
        src_lead_bits = '{0, lead, lead, 0};
        start_run();
        link_up(1, 0, 0, 1, 1);
        run_sampling_fills(4.0 * skp_interval_ns());
        foreach (stop_phases[t]) begin
            string reason;
            reason = $sformatf("rx lane 0 in electrical idle from symbol %0d of its SKP interval", stop_phases[t]);
            idle_stop(0, stop_phases[t], reason);
            run_sampling_fills(2.0 * skp_interval_ns());
            reason = $sformatf("a step of one word on rx lane %0d at symbol %0d of its SKP interval", t % 2,
                               deleting_phases[t % 4]);
            word_step(t % 2, deleting_phases[t % 4], reason);
            run_sampling_fills(2.0 * skp_interval_ns());
            if (stop_request)
                break;
        end
        check_parity_counters();
        for (int l = 0; l < 4; l++) begin
            skp_group_low[l] = 1;
            skp_group_high[l] = 1;
        end
        src_lead_bits = '{0, 0, 0, 0};
    endtask
