    // Steps of the line skew by one and two cycles each way while both pairs are deskewed, from
    // the 28 cycles that pair at every lock, in the conditions of the skew run's last phases.
    // After each step the pair either stays deskewed or pairs again, and then every promise of a
    // deskewed pair holds: the pin bound, equal SKP units on common sets, no range error and no
    // wrong word. The slip cuts a symbol on the line, so words are compared only once the
    // windows have closed
    int skew_steps [8] = '{-1, 1, -2, 2, -1, 1, -2, 2};

    task automatic skew_step_phase(input bit rate_10g, input string reason);
        int  lead;
        real skew;
        lead = int'(SKEW_EXTREME_CYCLES * credit_per_cycle(rate_10g));
        src_lead_bits = '{0, lead, lead, 0};
        link_up(1, 0, rate_10g, 1, 1);
        clear_observations();
        clear_pair_figures();
        run_sampling_fills(4.0 * skp_interval_ns());
        check_deskew(0, SKEW_EXTREME_CYCLES);
        check_deskew(3, SKEW_EXTREME_CYCLES);
        check_range_counters(reason);
        skew = SKEW_EXTREME_CYCLES;

        foreach (skew_steps[s]) begin
            string step;
            int    slip;
            int    failures;
            failures = fail_count;
            step = $sformatf("a step of %0d cycles from %0.0f to %0.0f cycles in %s", skew_steps[s], skew,
                             skew + skew_steps[s], reason);
            slip = int'((skew + skew_steps[s]) * credit_per_cycle(rate_10g)) - int'(skew * credit_per_cycle(rate_10g));
            skew += skew_steps[s];
            src_slip[1] = slip;
            src_slip[2] = slip;
            open_windows_from(4'b1111, step);
            wait_windows(step);

            // the steady pair, with every check of the sinks strict
            clear_pair_figures();
            run_sampling_fills(4.0 * skp_interval_ns());
            check_deskew(0, skew, {step, ": "});
            check_deskew(3, skew, {step, ": "});
            check_range_counters(step);
            check_parity_counters();
            report_pair_figures(step);
            if (fail_count != failures)
                note($sformatf("%s: %0d failed checks, %s; %s", step, fail_count - failures, pair_last[0], pair_last[1]));
        end
    endtask

    task automatic test_skew_step();
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, 18, 96);
        start_run();
        skew_step_phase(0, "5 GT/s with SKP sets 18 symbols apart");
    endtask

    task automatic test_skew_step_10g();
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 1;
        start_run();
        skew_step_phase(1, "10 GT/s with SKP blocks back to back");
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 0;
    endtask

    // A band restart of the running rx lane 0 in the few cycles between rx lane 1's first write
    // after a receive reset and FILL showing it. Both events are timed from FILL reads. Rx lane 0
    // runs 5,600 ppm fast, so its fill gains a word every 589 ns while the pair is held, and the
    // word that takes it from 16 to 17 starts the restart. Once FILL shows 16, the host pair is
    // held at 0 ppm, rx lane 1 is released just after its next SKP block, and the pair runs fast
    // again so that rx lane 0's next word is due a given number of cycles before rx lane 1's
    // first fill. Both lanes change rate together, so that their line skew stays. The first
    // trial measures the fill time from the release. The gap bound is unchanged
    localparam int RACE_TRIALS = 13;

    // FILL read back to back from the release until rx lane 1 shows a word, for 1.5 us at most
    task automatic first_fill(input real released, output real seen);
        seen = -1.0;
        while ($realtime < released + 1500.0 && seen < 0.0 && !stop_request) begin
            logic [31:0] data;
            reg_read(ADDR_FILL, data);
            if (data[12:8] != 5'd0)
                seen = $realtime;
        end
    endtask

    task automatic wait_fill0(input int level);
        logic [31:0] data;
        int          previous;
        previous = 32;
        forever begin
            reg_read(ADDR_FILL, data);
            if (int'(data[4:0]) == level && previous < level)
                return;
            previous = int'(data[4:0]);
            if (stop_request)
                return;
        end
    endtask

    // restart_race's return to the fast rate at a set time. A process of its own rather than a
    // fork in the task, because a fork there keeps the simulator's model of this module apart
    // and its build then takes the better part of an hour.
    real race_fast_at = -1.0;
    real race_fast_period;

    initial forever begin
        wait (race_fast_at >= 0.0);
        #(race_fast_at - $realtime > 0.0 ? race_fast_at - $realtime : 0.0);
        rx_period_ns[0:1] = '{race_fast_period, race_fast_period};
        race_fast_at = -1.0;
    end

    task automatic test_restart_race();
        int  lead;
        real word_ns;
        real fill_delay;
        real fast_period;
        lead = int'(RESET_SKEW_CYCLES_10G * credit_per_cycle(1));
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 1;
        src_lead_bits = '{0, lead, lead, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        check_deskew(0, RESET_SKEW_CYCLES_10G);
        word_ns = 4.0 * tx_period_ns * 33.0 / 32.0 / 5600.0e-6;
        fast_period = rx_period_ns[0];
        fill_delay = -1.0;

        for (int t = 0; t < RACE_TRIALS && !stop_request; t++) begin
            string reason;
            real   seen;
            real   released;
            real   due;
            real   filled;
            int    lead_cycles;
            lead_cycles = 2 * t - 4;
            reason = t == 0 ? "rx_rst_n1, first fill timed" :
                     $sformatf("rx_rst_n1, rx lane 0 due at 17 words %0d cycles before rx lane 1's first fill", lead_cycles);
            @(posedge rx_clk[1]);
            #(0.5 * rx_period_ns[1]);
            rx_rst_n[1] = 1'b0;
            pair_outage_start(0, reason);
            #(1000.0);

            // rx lane 0 held at 16 words until its last word is due
            wait_fill0(16);
            seen = $realtime;
            if (t != 0)
                rx_period_ns[0:1] = '{tx_period_ns, tx_period_ns};
            while (src_index[1] % skp_blocks[1] != 1 && !stop_request)
                #(0.8);
            @(posedge rx_clk[1]);
            #(0.5 * rx_period_ns[1]);
            rx_rst_n[1] = 1'b1;
            released = $realtime;
            if (t != 0) begin
                due = released + fill_delay - lead_cycles * 4.0 * tx_period_ns;
                race_fast_period = fast_period;
                race_fast_at = due - word_ns;
            end

            first_fill(released, filled);
            rx_period_ns[0:1] = '{fast_period, fast_period};
            if (filled < 0.0)
                fail($sformatf("%s: FILL shows no word of rx lane 1 in 1500 ns after the release", reason));
            else if (t == 0)
                fill_delay = filled - released;
            note($sformatf("%s: FILL shows rx lane 1's first word %0.1f ns after the release", reason, filled - released));
            pair_outage_end(0, released, reason);
            wait_windows(reason);
            pair_outage_close(0);
            check_deskew(0, RESET_SKEW_CYCLES_10G, {reason, ": "});
        end
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 0;
    endtask
