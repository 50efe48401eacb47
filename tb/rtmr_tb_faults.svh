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
