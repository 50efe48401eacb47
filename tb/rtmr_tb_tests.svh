`include "rtmr_tb_review.svh"
`include "rtmr_tb_random.svh"
`include "rtmr_tb_faults.svh"

    // run for a time, cut short once the run has failed
    task automatic run_for(input real length_ns);
        real stop;
        stop = $realtime + length_ns;
        while ($realtime < stop && !stop_request)
            #(100.0);
    endtask

    function automatic real plusarg_ns(input string name, input real default_ns);
        real value;
        string format;
        format = {name, "=%f"};
        if ($value$plusargs(format, value))
            return value;
        return default_ns;
    endfunction

    function automatic int plusarg_int(input string name, input int default_value);
        int value;
        string format;
        format = {name, "=%d"};
        if ($value$plusargs(format, value))
            return value;
        return default_value;
    endfunction

    task automatic set_offsets(input real host_ppm, input real connector_ppm);
        for (int l = 0; l < 4; l++) begin
            real ppm;
            ppm = l < 2 ? host_ppm : connector_ppm;
            rx_period_ns[l] = period_for_ppm(ppm);
            src_ppm_sign[l] = ppm > 0.0 ? 1 : ppm < 0.0 ? -1 : 0;
        end
    endtask

    task automatic set_schedule(input int blocks, input int symbols, input int gap, input int com);
        for (int l = 0; l < 4; l++) begin
            skp_blocks[l] = blocks;
            skp_symbols[l] = symbols;
            skp_gap[l] = gap;
            com_symbols[l] = com;
        end
    endtask

    task automatic transmit_reset(input string reason);
        @(posedge tx_clk);
        #(random_fraction() * tx_period_ns);
        tx_rst_n = 1'b0;
        stop_traffic();
        #(tx_reset_ns());
        release_resets(4'h0, 1'b1);
        expect_tx_idle = 1;
        // an access in the first fabric cycle after the reset, accepted once the register file runs
        reg_expect(ADDR_ID, ID_VALUE);
        reg_expect(ADDR_CTRL, 32'h0);
        wait_fabric_phase();
        note($sformatf("tx_rst_n pulse: %s", reason));
    endtask

    function automatic logic [3:0] pair_of(input int lane);
        return lane < 2 ? 4'b0011 : 4'b1100;
    endfunction

    // minimum length, so the release comes at the same phase of rx_clk as the assertion
    task automatic receive_reset(input int lane, input real release_fraction);
        @(posedge rx_clk[lane]);
        #(release_fraction * rx_period_ns[lane]);
        rx_rst_n[lane] = 1'b0;
        open_windows_from(link_x2 ? pair_of(lane) : 4'(1 << lane), $sformatf("rx_rst_n%0d", lane));
        #(rx_reset_ns(lane));
        rx_rst_n[lane] = 1'b1;
        reg_expect(ADDR_ID, ID_VALUE);
    endtask

    // every reset asserted at once and each released after its own minimum length
    task automatic all_resets(input string reason);
        @(posedge tx_clk);
        #(random_fraction() * tx_period_ns);
        tx_rst_n = 1'b0;
        rx_rst_n = 4'h0;
        stop_traffic();
        fork
            begin
                #(tx_reset_ns());
                tx_rst_n = 1'b1;
            end
            begin
                #(rx_reset_ns(0));
                rx_rst_n[0] = 1'b1;
            end
            begin
                #(rx_reset_ns(1));
                rx_rst_n[1] = 1'b1;
            end
            begin
                #(rx_reset_ns(2));
                rx_rst_n[2] = 1'b1;
            end
            begin
                #(rx_reset_ns(3));
                rx_rst_n[3] = 1'b1;
            end
        join
        expect_tx_idle = 1;
        reg_expect(ADDR_ID, ID_VALUE);
        wait_fabric_phase();
        note($sformatf("all resets at their minimum lengths: %s", reason));
    endtask

    // a receive reset while the PHY reports CDR lock on bits that hold no lock pattern
    // leaves the lane unlocked, because the reset clears the aligner's lock
    task automatic reset_without_pattern(input int lane);
        logic [3:0]  lanes;
        logic [31:0] data;
        lanes = link_x2 ? pair_of(lane) : 4'(1 << lane);
        open_windows_from(lanes, $sformatf("rx_rst_n%0d without a lock pattern", lane));
        for (int l = 0; l < 4; l++)
            if (lanes[l])
                src_mode[l] = MODE_FILLER;
        #(200.0);
        receive_reset(lane, 0.5);
        #(600.0);
        reg_read(ADDR_LINK_STATUS, data);
        if (data[8 + lane] || !data[16 + lane])
            fail($sformatf("LINK_STATUS %08h after rx_rst_n%0d with CDR lock and no lock pattern: lane %0d should read unlocked with CDR lock",
                           data, lane, lane));
        start_traffic(lanes, link_rate_10g);
        open_windows_from(lanes, $sformatf("rx_rst_n%0d without a lock pattern", lane));
        wait_windows($sformatf("rx_rst_n%0d without a lock pattern", lane));
    endtask

    // Every lane locks afresh at 5 GT/s with the line shifted by one more bit each time,
    // so that the first K28.5 ends at each place of the raw word in turn, in whichever
    // disparity the data before it leaves (negative in the first 32). A lock that starts from the wrong running
    // disparity turns the next unbalanced symbol into an error word, and so does a lock
    // on a part of a K28.5.
    task automatic lock_places(input int trials);
        logic [31:0] counted [4];
        logic [31:0] data;
        for (int trial = 0; trial < trials; trial++) begin
            open_windows_from(4'hF, $sformatf("lock %0d", trial));
            for (int l = 0; l < 4; l++)
                src_mode[l] = MODE_FILLER;
            #(200.0);
            for (int l = 0; l < 4; l++) begin
                receive_reset(l, real'((trial + l) % 8) / 8.0);
                src_lead_bits[l] = trial % 16 + 10 * (trial / 16);
                // balanced data before the first K28.5 of the first 32 streams leaves it at negative disparity
                src_alternating[l] = trial < 32;
            end
            #(200.0);
            for (int l = 0; l < 4; l++)
                reg_read(ADDR_ERRORS + 12'(4 * l), counted[l]);
            // every eighth lock is preceded by a K28.5 that lacks its last bit, which is no lock pattern
            if (trial % 8 == 7) begin
                for (int l = 0; l < 4; l++)
                    src_mode[l] = MODE_PART_COMMA;
                #(100.0);
            end
            start_traffic(4'hF, 1'b0);
            open_windows_from(4'hF, $sformatf("lock %0d with the line %0d bits later", trial, src_lead_bits[0]));
            wait_windows($sformatf("lock %0d with the line %0d bits later", trial, src_lead_bits[0]));
            #(400.0);
            for (int l = 0; l < 4; l++) begin
                reg_read(ADDR_ERRORS + 12'(4 * l), data);
                if (data[15:0] != counted[l][15:0])
                    fail($sformatf("lock %0d with the line %0d bits later: ERRORS%0d went from %0d to %0d error words",
                                   trial, src_lead_bits[l], l, counted[l][15:0], data[15:0]));
            end
        end
        src_lead_bits = '{0, 0, 0, 0};
        src_alternating = '{0, 0, 0, 0};
    endtask

    // 15 symbol errors in a row keep the lock, also where the PHY holds back its bytes for
    // three raw words in the middle of them, since no symbol is decoded there
    task automatic error_run_pause();
        logic [3:0] paused;
        for (int l = 0; l < 4; l++)
            while ((src_index[l] % skp_symbols[l]) < 20 || (src_index[l] % skp_symbols[l]) + 40 > skp_symbols[l] ||
                   (src_index[l] % skp_symbols[l] - 6) % com_symbols[l] < 5 ||
                   (src_index[l] % skp_symbols[l] - 6) % com_symbols[l] > 40)
                #(4.0);
        for (int l = 0; l < 4; l++) begin
            src_injected[l] = 0;
            src_inject_gap[l] = 1;
            src_inject[l] = 15;
        end
        paused = 4'h0;
        while (paused != 4'hF && !stop_request) begin
            for (int l = 0; l < 4; l++)
                if (!paused[l] && src_injected[l] >= 7) begin
                    src_pause[l] = 12;
                    paused[l] = 1'b1;
                end
            #(0.4);
        end
        run_for(2000.0);
        for (int l = 0; l < 4; l++)
            if (src_injected[l] != 15)
                fail($sformatf("rx lane %0d sent %0d of 15 symbol errors in a row", l, src_injected[l]));
        note("15 symbol errors in a row with a pause of the PHY among them");
    endtask

    task automatic test_lock_places();
        start_run();
        link_up(0, 0, 0, 1, 1);
        lock_places(plusarg_int("lock_trials", 48));
        error_run_pause();
    endtask

    // net SKP actions that a 5,600 ppm offset needs in a time, less a start up to six words off
    // the middle of the band
    function automatic int expected_events(input real length_ns);
        real unit_ns;
        int  minimum;
        unit_ns = link_rate_10g ? 3.2 : 4.0;
        minimum = int'(length_ns * 5600.0e-6 / unit_ns * 0.7) - 6;
        return minimum < 1 ? 1 : minimum;
    endfunction

    task automatic expect_events(input int tx_lane, input int minimum, input string reason);
        int source;
        source = snk_source[tx_lane];
        if (source < 0 || !snk_active[tx_lane])
            return;
        if (src_ppm_sign[source] > 0 && snk_deleted[tx_lane] - snk_inserted[tx_lane] < minimum)
            fail($sformatf("%s: tx lane %0d shows %0d SKP deletions and %0d insertions, expected at least %0d more deletions",
                           reason, tx_lane, snk_deleted[tx_lane], snk_inserted[tx_lane], minimum));
        if (src_ppm_sign[source] < 0 && snk_inserted[tx_lane] - snk_deleted[tx_lane] < minimum)
            fail($sformatf("%s: tx lane %0d shows %0d SKP insertions and %0d deletions, expected at least %0d more insertions",
                           reason, tx_lane, snk_inserted[tx_lane], snk_deleted[tx_lane], minimum));
        note($sformatf("tx lane %0d: %0d SKP insertions, %0d deletions", tx_lane, snk_inserted[tx_lane],
                       snk_deleted[tx_lane]));
    endtask

    task automatic check_parity_counters();
        logic [31:0] data;
        for (int i = 0; i < 4; i++) begin
            reg_read(ADDR_ERRORS + 12'(4 * i), data);
            if (data[23:16] != 0)
                fail($sformatf("ERRORS%0d counts %0d parity errors", i, data[23:16]));
        end
    endtask

    // workload, four lanes at 10 GT/s in x2 both ways
    task automatic test_workload();
        real slowest;
        int  no_errors [4];
        no_errors = '{0, 0, 0, 0};
        for (int l = 0; l < 4; l++)
            rx_period_ns[l] = 0.7955;
        start_run();
        link_up(1, 0, 1, 1, 1);
        clear_pair_figures();
        fork
            measure_throughput(plusarg_ns("window_ns", 4000.0), slowest);
            run_sampling_fills(plusarg_ns("window_ns", 4000.0));
        join
        if (slowest < 1.0e8)
            $display("FIGURE lane_bits_per_cycle %0d", int'($floor(slowest)));
        report_pair_figures("workload");
        check_skp_counter(0, 2);
        check_skp_counter(3, 2);
        check_error_counters(no_errors);
        check_link_status(STATE_U0);
    endtask

    // x1 latency from receive to transmit pins, less the elastic wait
    real worst_latency [2];

    task automatic latency_phase(input int shift);
        real fill_sum [4];
        int  reads;
        logic [31:0] data;
        if (shift != 0) begin
            for (int l = 0; l < 4; l++)
                if (data_lanes[l])
                    src_slip[l] = 1;
            open_windows_from(data_lanes, $sformatf("a shift to offset %0d", shift));
            wait_windows("the offset shift");
        end
        for (int l = 0; l < 4; l++)
            fill_sum[l] = 0.0;
        reads = 0;
        clear_latency();
        latency_on = 1;
        for (int r = 0; r < 8; r++) begin
            reg_read(ADDR_FILL, data);
            for (int l = 0; l < 4; l++)
                fill_sum[l] += data[8 * l +: 5];
            reads++;
            #(150.0);
        end
        latency_on = 0;

        // the elastic wait of a word is the fill ahead of it, read at the mean word cost. FILL is
        // the read side's view and leaves out words still behind the pointer synchronizer, so the
        // figure errs high by that lag
        for (int j = 0; j < 4; j++) begin
            int  source;
            real wait_cycles;
            real mean_cost;
            real worst;
            source = snk_source[j];
            if (!snk_active[j] || source < 0)
                continue;
            mean_cost = real'(src_word_bits[source]) / real'(src_words[source]);
            wait_cycles = fill_sum[source] / reads * mean_cost / credit_per_cycle(link_rate_10g);
            worst = 0.0;
            for (int c = 0; c < 32; c++) begin
                real cycles;
                if (latency_count[j][c] == 0)
                    continue;
                cycles = latency_sum[j][c] / latency_count[j][c] / (4.0 * tx_period_ns) - wait_cycles;
                if (cycles > worst)
                    worst = cycles;
            end
            note($sformatf("%s offset %0d, tx lane %0d: fill %0.2f words of %0.1f bits, latency %0.2f cycles beyond the elastic wait",
                           link_rate_10g ? "10 GT/s" : "5 GT/s", shift, j, fill_sum[source] / reads, mean_cost, worst));
            if (worst > worst_latency[link_rate_10g])
                worst_latency[link_rate_10g] = worst;
        end
    endtask

    // single-bit slips at 5 GT/s on a line of D10.2, which is still valid code one bit off, so
    // that only the COMs show a slip. COMs 400 bits apart end at one place of the raw word, and
    // the 16 slips move that place through all 16. Each slip follows a SKP set, so only a lock
    // loss at the second stray COM lets the stream return within the limit
    task automatic comma_slips();
        real worst;
        transmit_reset("single-bit slips between COMs");
        set_schedule(40, COMMA_SLIP_SET_SYMBOLS, 0, 40);
        for (int l = 0; l < 4; l++)
            src_alternating[l] = 1;
        link_up(0, 0, 0, 1, 1);
        worst = 0.0;
        for (int slip = 0; slip < 16; slip++) begin
            real slipped;
            real deadline;
            real recovery;
            while (src_index[0] % COMMA_SLIP_SET_SYMBOLS < 8 || src_index[0] % COMMA_SLIP_SET_SYMBOLS > 40)
                #(4.0);
            slipped = $realtime;
            src_slip[0] = 1;
            open_windows_from(4'b0001, $sformatf("single-bit slip %0d between COMs", slip));
            deadline = $realtime + 4000.0;
            while (!(snk_lost_at[2] > slipped && snk_synced_at[2] > snk_lost_at[2]) && $realtime < deadline)
                #(4.0);
            recovery = snk_synced_at[2] - slipped;
            if (snk_lost_at[2] <= slipped)
                fail($sformatf("single-bit slip %0d between COMs: tx lane 2 never left the stream", slip));
            else if (snk_synced_at[2] <= snk_lost_at[2] || recovery > COMMA_SLIP_RECOVERY_NS)
                fail($sformatf("single-bit slip %0d between COMs: tx lane 2 follows the stream again %0.1f ns after the slip, limit %0.1f ns",
                               slip, snk_synced_at[2] > snk_lost_at[2] ? recovery : $realtime - slipped,
                               COMMA_SLIP_RECOVERY_NS));
            else if (recovery > worst)
                worst = recovery;
            wait_windows($sformatf("single-bit slip %0d between COMs", slip));
        end
        note($sformatf("single-bit slips between COMs: the stream is followed again within %0.1f ns", worst));
        for (int l = 0; l < 4; l++)
            src_alternating[l] = 0;
    endtask

    task automatic test_latency();
        real figure;
        worst_latency = '{0.0, 0.0};
        for (int l = 0; l < 4; l++)
            rx_period_ns[l] = tx_period_ns;
        start_run();
        link_up(0, 0, 1, 1, 1);
        for (int shift = 0; shift < 4; shift++)
            latency_phase(shift);
        transmit_reset("rate change for the latency run");
        link_up(0, 0, 0, 1, 1);
        for (int shift = 0; shift < 2; shift++)
            latency_phase(shift);

        // single-bit slips at 5 GT/s, each one lost and locked again
        for (int slip = 0; slip < 16; slip++) begin
            for (int l = 0; l < 4; l++)
                if (data_lanes[l])
                    src_slip[l] = 1;
            open_windows_from(data_lanes, $sformatf("bit slip %0d at 5 GT/s", slip));
            wait_windows($sformatf("bit slip %0d at 5 GT/s", slip));
        end
        comma_slips();
        figure = worst_latency[0] > worst_latency[1] ? worst_latency[0] : worst_latency[1];
        note($sformatf("x1 latency %0.2f cycles at 10 GT/s, %0.2f cycles at 5 GT/s", worst_latency[1], worst_latency[0]));
        $display("FIGURE x1_latency_cycles %0d", int'($ceil(figure)));
    endtask

    // 5 GT/s at both offset extremes, SKP ordered sets one at a time
    task automatic test_ppm(input bit x2);
        real length_ns;
        int  minimum;
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, 0, 96);
        if (x2) begin
            src_lead_bits = '{400, 0, 60, 0};
        end
        src_com_skp = '{1, 1, 1, 1};
        start_run();
        link_up(x2, !x2, 0, 1, 1);
        clear_observations();
        clear_pair_figures();
        length_ns = plusarg_ns("steady_ns", 33000.0);
        run_sampling_fills(length_ns);
        if (x2)
            report_pair_figures("x2 offset");
        minimum = expected_events(length_ns);
        for (int j = 0; j < 4; j++)
            expect_events(j, minimum, "offset");
        check_skp_counter(0, 2);
        check_skp_counter(x2 ? 2 : 3, 2);
        check_parity_counters();
        check_link_status(STATE_U0);
        src_com_skp = '{0, 0, 0, 0};
        if (x2)
            return;

        // 10 GT/s with SKP blocks of n = 7 and n = 1, on which an insertion or a deletion
        // must lapse, in sets close enough that the buffer still keeps up
        transmit_reset("10 GT/s for the x1 offset run");
        set_schedule(10, 340, 0, 96);
        for (int l = 0; l < 4; l++)
            skp_n_edges[l] = 1;
        link_up(0, 1, 1, 1, 1);
        clear_observations();
        length_ns = plusarg_ns("steady_10g_ns", 8000.0);
        run_for(length_ns);
        minimum = expected_events(length_ns);
        for (int j = 0; j < 4; j++)
            expect_events(j, minimum, "offset at 10 GT/s");
        check_skp_counter(0, 3);
        check_skp_counter(3, 3);
        check_parity_counters();
        check_link_status(STATE_U0);
    endtask

    // pair figures in x2: the skew of common sets at the transmit pins, from the sinks, and the
    // fill difference of each pair, from FILL read every 200 ns
    task automatic clear_pair_figures();
        pair_worst_skew = '{0.0, 0.0};
        pair_worst_fill = '{0, 0};
    endtask

    task automatic run_sampling_fills(input real length_ns);
        real stop;
        stop = $realtime + length_ns;
        while ($realtime < stop && !stop_request) begin
            logic [31:0] fill;
            reg_read(ADDR_FILL, fill);
            for (int pair = 0; pair < 2; pair++) begin
                int difference;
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
            #(200.0);
        end
    endtask

    task automatic report_pair_figures(input string reason);
        real ui_ns;
        ui_ns = link_rate_10g ? 0.1 : 0.2;
        for (int pair = 0; pair < 2; pair++)
            note($sformatf("%s: tx lanes %0d and %0d leave the pins up to %0.1f ns apart (%0.0f UI, %0.1f tx_clk cycles), fills of rx lanes %0d and %0d differ by up to %0d words",
                           reason, 2 * pair, 2 * pair + 1, pair_worst_skew[pair], pair_worst_skew[pair] / ui_ns,
                           pair_worst_skew[pair] / tx_period_ns, 2 * pair, 2 * pair + 1, pair_worst_fill[pair]));
    endtask

    task automatic check_range_counters(input string reason);
        logic [31:0] data;
        for (int i = 0; i < 4; i++) begin
            reg_read(ADDR_ERRORS + 12'(4 * i), data);
            if (data[31:24] != 0)
                fail($sformatf("%s: ERRORS%0d counts %0d range errors with the skew in range", reason, i, data[31:24]));
        end
    endtask

    task automatic skew_phase(input bit rate_10g, input real skew_cycles, input real length_ns, input string reason,
                              input bit resets = 0);
        int lead;
        lead = int'(skew_cycles * credit_per_cycle(rate_10g));
        src_lead_bits = '{0, lead, lead, 0};
        link_up(1, 0, rate_10g, 1, 1);
        clear_observations();
        clear_pair_figures();
        run_sampling_fills(length_ns);
        for (int j = 0; j < 4; j++)
            expect_events(j, expected_events(length_ns), reason);
        check_deskew(0, skew_cycles);
        check_deskew(3, skew_cycles);
        check_range_counters(reason);
        check_parity_counters();

        // a reset of the later lane of each pair, so that the pair measures again, possibly
        // from a marker of the earlier lane. Markers of the other lane find no partner while the
        // reset lane is silent, so range errors are not checked from here on. The returning lane
        // refills to half fill while its partner may stand 5 words away, so the skew is first cut
        // to what a pair accepts across a receive reset
        if (resets) begin
            real reset_skew;
            int  slip;
            reset_skew = rate_10g ? RESET_SKEW_CYCLES_10G : RESET_SKEW_CYCLES_5G;
            slip = int'(reset_skew * credit_per_cycle(rate_10g)) - lead;
            src_slip[1] = slip;
            src_slip[2] = slip;
            open_windows_from(4'b1111, $sformatf("a skew of %0.0f cycles in %s", reset_skew, reason));
            wait_windows($sformatf("a skew of %0.0f cycles in %s", reset_skew, reason));
            check_deskew(0, reset_skew);
            check_deskew(3, reset_skew);
            receive_reset(1, 0.5);
            wait_windows($sformatf("rx_rst_n1 in %s", reason));
            receive_reset(2, 0.25);
            wait_windows($sformatf("rx_rst_n2 in %s", reason));
            long_receive_reset(reset_skew, reason);
            run_sampling_fills(length_ns / 2.0);
            check_deskew(0, reset_skew);
            check_deskew(3, reset_skew);
            check_parity_counters();
        end
        report_pair_figures(reason);
    endtask

    // Rx lanes 1 and 2 held in reset for longer than the offset takes to move a fill by 7 words
    // (4.1 us at 10 GT/s, 10 us at 5 GT/s), several SKP intervals. Both pairs are held, so their
    // transmit lanes pause and the running rx lanes 0 (fast) and 3 (slow) take no SKP action.
    // Their fills are kept within 5 words of half fill by restarts of the read sides, and each
    // pair must then pair again
    task automatic long_receive_reset(input real skew_cycles, input string reason);
        int          running [2];
        int          lowest [2];
        int          highest [2];
        real         length_ns;
        real         stop;
        real         released;
        string       where;
        logic [31:0] data;
        running = '{0, 3};
        length_ns = 7.0 * (link_rate_10g ? 33.0 / 32.0 : 2.5) * 4.0 * tx_period_ns / 5600.0e-6;
        where = $sformatf("rx_rst_n1 and rx_rst_n2 held %0.0f ns (%0.1f SKP intervals) in %s", length_ns,
                          length_ns / skp_interval_ns(), reason);
        for (int p = 0; p < 2; p++) begin
            reg_write(ADDR_ELASTIC + 12'(4 * running[p]), 32'h0, 4'h0);
            lowest[p] = 2 * HALF_FILL;
            highest[p] = 0;
        end

        @(posedge rx_clk[1]);
        rx_rst_n[1] = 1'b0;
        rx_rst_n[2] = 1'b0;
        pair_outage_start(0, where);
        pair_outage_start(1, where);
        stop = $realtime + length_ns;

        // SKP<i> of the running lanes from once the hold has taken effect
        #(200.0);
        clear_skp_counters(4'b1001);
        while ($realtime < stop && !stop_request) begin
            reg_read(ADDR_FILL, data);
            for (int p = 0; p < 2; p++) begin
                int fill;
                fill = int'(data[8 * running[p] +: 5]);
                if (fill < lowest[p])
                    lowest[p] = fill;
                if (fill > highest[p])
                    highest[p] = fill;
                if (fill < HALF_FILL - RETURN_FILL_OFFSET || fill > HALF_FILL + RETURN_FILL_OFFSET)
                    fail($sformatf("%s: FILL %08h, running rx lane %0d at %0d words, expected %0d to %0d", where, data,
                                   running[p], fill, HALF_FILL - RETURN_FILL_OFFSET, HALF_FILL + RETURN_FILL_OFFSET));
            end
            #(200.0);
        end
        expect_no_skp_action(4'b1001, where);

        // released half a cycle after the edge, never in the time step of the edge that the
        // lane's reset synchronizer samples
        @(posedge rx_clk[2]);
        #(0.5 * rx_period_ns[2]);
        rx_rst_n[1] = 1'b1;
        rx_rst_n[2] = 1'b1;
        released = $realtime;
        reg_expect(ADDR_ID, ID_VALUE);
        for (int p = 0; p < 2; p++) begin
            note($sformatf("%s: running rx lane %0d between %0d and %0d words", where, running[p], lowest[p], highest[p]));
            reg_expect(ADDR_ELASTIC + 12'(4 * running[p]), 32'h0);
        end

        pair_outage_end(0, released, where);
        pair_outage_end(1, released, where);
        wait_windows(where);
        pair_outage_close(0);
        pair_outage_close(1);
        check_deskew(0, skew_cycles);
        check_deskew(3, skew_cycles);
    endtask

    // x2 with near-maximum skew at both offsets and both rates, then SKP sets at their closest
    task automatic test_skew();
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, 20, 96);
        start_run();
        skew_phase(0, 25.0, 12000.0, "5 GT/s skew");

        transmit_reset("rate change for the skew run");
        set_schedule(40, 340, 0, 96);
        skew_phase(1, 27.0, 8000.0, "10 GT/s skew");

        // SKP sets at their closest, a deferred set 18 symbols behind each at 5 GT/s and SKP
        // blocks back to back at 10 GT/s
        transmit_reset("SKP sets close together at 5 GT/s");
        set_schedule(40, 340, 18, 96);
        skew_phase(0, SKEW_EXTREME_CYCLES, 6000.0, "5 GT/s skew with SKP sets 18 symbols apart", 1);

        transmit_reset("SKP blocks close together at 10 GT/s");
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 1;
        skew_phase(1, SKEW_EXTREME_CYCLES, 6000.0, "10 GT/s skew with SKP blocks back to back", 1);
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 0;
    endtask

    // A short receive reset of rx lane 1 in the 5 GT/s conditions of the skew run, in which a
    // joint command may be waiting in both lanes' queues: the offsets at their extremes, a
    // deferred set 18 symbols behind every set and the pair at the skew that it accepts across
    // a receive reset. Each trial starts from training, so that the fills stand where joint
    // commands left them, and the reset lands at a given symbol of rx lane 1's SKP interval
    localparam int SET_GAP_SYMBOLS = 18;
    localparam real RETURN_SETTLE_NS = 3000.0;

    // symbols of the interval after the deferred set, where a command for the next group waits
    int trial_reset_phases [4] = '{90, 100, 60, 120};

    task automatic close_sets_setup();
        int lead;
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, SET_GAP_SYMBOLS, 96);
        lead = int'(RESET_SKEW_CYCLES_5G * credit_per_cycle(0));
        src_lead_bits = '{0, lead, lead, 0};
        start_run();
    endtask

    task automatic close_sets_trial(input int trial, input int phase);
        if (trial != 0)
            transmit_reset($sformatf("trial %0d of the receive reset at 5 GT/s", trial));
        link_up(1, 0, 0, 1, 1);
        run_sampling_fills(RETURN_SETTLE_NS);
        while (src_index[1] % skp_symbols[1] != phase && !stop_request)
            #(1.0);
    endtask

    function automatic int tx_lane_of(input int rx_lane);
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] == rx_lane)
                return j;
        return -1;
    endfunction

    // A lone command is decided 32 cycles after the lane's last marker and names its next set,
    // so a set 18 symbols (11.25 cycles) behind a set that the lane carried can only take a SKP
    // action from a joint command, which the partner must take as well. A set that the partner
    // did not carry may hold a joint command that the reset flushed from the partner's queue
    task automatic check_deferred_sets(input int running, input longint first_key, input longint last_key,
                                       input string reason);
        int running_tx;
        int partner_tx;
        running_tx = tx_lane_of(running);
        partner_tx = tx_lane_of(running ^ 1);
        for (longint key = first_key - first_key % skp_symbols[running] + SET_GAP_SYMBOLS; key <= last_key;
             key += skp_symbols[running]) begin
            int slot;
            int leading;
            slot = int'(key % SETS);
            leading = int'((key - SET_GAP_SYMBOLS) % SETS);
            if (set_key[running_tx][slot] != key || set_length[running_tx][slot] == 1)
                continue;
            if (set_key[running_tx][leading] != key - SET_GAP_SYMBOLS || set_length[running_tx][leading] != 1)
                continue;
            if (set_key[partner_tx][slot] != key || set_length[partner_tx][slot] == set_length[running_tx][slot])
                continue;
            fail($sformatf("%s: rx lane %0d took a SKP %s alone on set %0d, 18 symbols behind a set that both lanes carried, which only a joint command reaches",
                           reason, running, set_length[running_tx][slot] == 0 ? "deletion" : "insertion", key));
        end
    endtask

    // a joint command in flight when one lane's receive reset flushes its queue
    task automatic test_joint_flush();
        close_sets_setup();
        foreach (trial_reset_phases[t]) begin
            string  reason;
            longint first_key;
            int     failures;
            close_sets_trial(t, trial_reset_phases[t]);
            reason = $sformatf("rx_rst_n1 at symbol %0d of the SKP interval", trial_reset_phases[t]);
            failures = fail_count;
            first_key = src_index[0] - skp_symbols[0];
            receive_reset(1, 0.5);
            wait_windows(reason);
            if (fail_count != failures)
                fail($sformatf("%s: rx lanes 0 and 1 did not pair again on one SKP set within %0.1f ns at the pins (%s)",
                               reason, pair_skew_bound_ns, pair_last[tx_lane_of(0) / 2]));
            check_deferred_sets(0, first_key, src_index[0] - skp_symbols[0], reason);
            if (fail_count != failures)
                return;
            note($sformatf("%s: paired again, %s", reason, pair_last[tx_lane_of(0) / 2]));
        end
    endtask

    // Short receive resets of the later rx lane 1, each from training. Both transmit lanes of
    // the host pair may pause from the reset until the pair loads again, as after training. The
    // last two trials bring rx lane 1's line back 13 symbols (8.1 cycles) earlier
    localparam int RETURN_SLIP_BITS = 130;

    task automatic test_load_stream();
        close_sets_setup();
        for (int t = 0; t < 6; t++) begin
            string       reason;
            logic [31:0] deskew_before;
            int          failures;
            int          slip;
            real         released;
            close_sets_trial(t, trial_reset_phases[t % 4]);
            slip = t < 4 ? 0 : -RETURN_SLIP_BITS;
            reason = $sformatf("rx_rst_n1 at symbol %0d of the SKP interval%s", trial_reset_phases[t % 4],
                               slip != 0 ? $sformatf(", line back %0d bits earlier", -slip) : "");
            failures = fail_count;
            reg_read(ADDR_DESKEW, deskew_before);

            @(posedge rx_clk[1]);
            #(0.5 * rx_period_ns[1]);
            rx_rst_n[1] = 1'b0;
            pair_outage_start(0, reason);
            src_slip[1] = slip;
            #(rx_reset_ns(1));
            rx_rst_n[1] = 1'b1;
            released = $realtime;

            pair_outage_end(0, released, reason);
            wait_windows(reason);
            pair_outage_close(0);
            note($sformatf("%s: DESKEW %08h before", reason, deskew_before));
            check_deskew(0, RESET_SKEW_CYCLES_5G + real'(slip) / credit_per_cycle(0), {reason, ": "});
            if (fail_count != failures)
                break;
            run_for(4.0 * skp_interval_ns());
        end
    endtask

    // The fills of rx lanes 1 and 2 while the earlier lane of each pair returns from short
    // receive resets and the pairs pair again and learn their offsets afresh
    task automatic test_relearn_fill();
        int running [2];
        int lowest [2];
        int highest [2];
        running = '{1, 2};
        lowest = '{2 * HALF_FILL, 2 * HALF_FILL};
        highest = '{0, 0};
        close_sets_setup();
        close_sets_trial(0, trial_reset_phases[0]);
        for (int r = 0; r < 6 && !stop_request; r++) begin
            string reason;
            real   start;
            int    failures;
            reason = $sformatf("short receive reset %0d of rx lanes 0 and 3", r);
            failures = fail_count;
            fork
                receive_reset(0, 0.5);
                receive_reset(3, 0.25);
            join

            // sampled until both pairs follow again, and for two SKP intervals at least
            start = $realtime;
            while ((any_window_open() || $realtime < start + 2.0 * skp_interval_ns()) &&
                   $realtime < start + recovery_ns() && !stop_request) begin
                logic [31:0] fill;
                reg_read(ADDR_FILL, fill);
                for (int p = 0; p < 2; p++) begin
                    int value;
                    value = int'(fill[8 * running[p] +: 5]);
                    if (value < lowest[p])
                        lowest[p] = value;
                    if (value > highest[p])
                        highest[p] = value;
                    if (value < HALF_FILL - RETURN_FILL_OFFSET || value > HALF_FILL + RETURN_FILL_OFFSET)
                        fail($sformatf("%s: FILL %08h, running rx lane %0d at %0d words, expected %0d to %0d", reason,
                                       fill, running[p], value, HALF_FILL - RETURN_FILL_OFFSET,
                                       HALF_FILL + RETURN_FILL_OFFSET));
                end
                #(200.0);
            end
            wait_windows(reason);
            if (fail_count != failures)
                return;
        end
        for (int p = 0; p < 2; p++)
            note($sformatf("running rx lane %0d between %0d and %0d words", running[p], lowest[p], highest[p]));
    endtask

    // each reset alone, repeated resets across the buffer's reset handshake, and all together
    task automatic test_resets();
        bit   rate_10g;
        bit   x2;
        int   lane;
        logic [1:0] response;
        rate_10g = seed % 2 == 1;
        x2 = seed % 2 == 1;
        set_offsets(5600.0, -5600.0);
        set_schedule(20, 120, 0, 40);
        start_run();
        link_up(x2, 0, rate_10g, 1, 1);

        for (int i = 0; i < 4; i++) begin
            receive_reset(i, real'((i + seed) % 8) / 8.0);
            wait_windows($sformatf("rx_rst_n%0d", i));
        end

        lane = x2 ? int'(seed % 4) : 0;
        for (int k = 0; k < 20; k++) begin
            @(posedge rx_clk[lane]);
            #(real'(k) / 8.0 * rx_period_ns[lane]);
            rx_rst_n[lane] = 1'b0;
            open_windows_from(link_x2 ? pair_of(lane) : 4'(1 << lane), "repeated receive resets");
            #(rx_reset_ns(lane));
            rx_rst_n[lane] = 1'b1;
            // the next reset lands k rx_clk_div4 cycles into the handshake that follows the release
            #(4.0 * k * rx_period_ns[lane]);
        end
        reg_expect(ADDR_ID, ID_VALUE);
        wait_windows("repeated receive resets");

        reset_without_pattern(0);

        // transmit reset inside an access, in each cycle of the transfer over the two seeds
        for (int cycle = int'(seed % 2); cycle < 5; cycle += 2) begin
            fork
                u_axi.write(ADDR_LANE_MAP, 32'h00000321, 4'hF, response);
                begin
                    repeat (cycle) u_axi.next_cycle();
                    #(random_fraction() * div2_ns());
                    tx_rst_n = 1'b0;
                    stop_traffic();
                end
            join
            #(tx_reset_ns());
            release_resets(4'h0, 1'b1);
            expect_tx_idle = 1;
            reg_expect(ADDR_LANE_MAP, 32'h0);
            wait_fabric_phase();
            note($sformatf("tx_rst_n in cycle %0d of a register write", cycle));
            link_up(x2, 0, rate_10g, 1, 1);
        end

        all_resets("in traffic");
        link_up(x2, 0, rate_10g, 1, 1);
        check_parity_counters();
    endtask

    // U3, U1 and U2 with a wake-up from each side and register traffic across the exit
    bit exit_done;

    task automatic fabric_traffic();
        logic [31:0] value;
        logic [31:0] data;
        int          count;
        count = 0;
        while (!exit_done && !stop_request) begin
            value = next_random() & 32'h0FF;
            reg_expect(ADDR_ID, ID_VALUE);
            reg_write(ADDR_LANE_MAP, value);
            reg_read(ADDR_LANE_MAP, data);
            if (data !== value)
                fail($sformatf("LANE_MAP reads %08h after writing %08h across a low-power exit", data, value));
            count++;
        end
        note($sformatf("%0d register round trips across the exit", count));
    endtask

    function automatic string side_name(input int side);
        if (side == 0)
            return "host";
        return "connector";
    endfunction

    task automatic low_power_cycle(input int command, input int wake_side, input int reset_lane = -1);
        logic [3:0] waking;
        logic [3:0] answering;
        int         seen_before [4];
        int         sent_before [4];
        real        burst_start;
        // the transmit lanes go idle as soon as the tracker acts, so their checks stop first
        for (int j = 0; j < 4; j++)
            snk_active[j] = 0;
        link_in_u0 = 0;
        reg_write(ADDR_LINK_CMD, 32'(command));
        wait_state(STATE_U0 + command, 2000.0, $sformatf("LINK_CMD %0d", command));
        note($sformatf("U%0d entered, wake-up from the %s side next", command, side_name(wake_side)));
        stop_traffic();
        #(300.0);
        for (int j = 0; j < 4; j++)
            if (!tx_ctrl[j][1] || tx_ctrl[j][0])
                fail($sformatf("tx lane %0d not in electrical idle in U%0d (ctrl %b)", j, command, tx_ctrl[j]));
        if (reset_lane >= 0) begin
            @(posedge rx_clk[reset_lane]);
            rx_rst_n[reset_lane] = 1'b0;
            #(rx_reset_ns(reset_lane));
            rx_rst_n[reset_lane] = 1'b1;
            reg_expect(ADDR_ID, ID_VALUE);
            #(200.0);
            note($sformatf("rx_rst_n%0d pulse in U%0d", reset_lane, command));
        end
        for (int j = 0; j < 4; j++) begin
            seen_before[j] = lfps_seen[j];
            sent_before[j] = lfps_sent[j];
        end
        waking = side_lanes(wake_side, link_x2, link_flip);
        answering = side_lanes(1 - wake_side, link_x2, link_flip);
        exit_done = 0;
        fork
            fabric_traffic();
            begin
                real deadline;
                bit  forwarded;
                for (int l = 0; l < 4; l++)
                    if (waking[l])
                        src_mode[l] = MODE_LFPS;
                burst_start = $realtime;
                deadline = $realtime + 1000.0;
                forwarded = 0;
                while (!forwarded && $realtime < deadline) begin
                    #(1.6);
                    for (int j = 0; j < 4; j++)
                        if (snk_source[j] >= 0 && waking[snk_source[j]] && tx_ctrl[j][2])
                            forwarded = 1;
                end
                if (!forwarded)
                    fail($sformatf("U%0d: wake-up LFPS not forwarded", command));
                for (int l = 0; l < 4; l++)
                    if (answering[l])
                        src_mode[l] = MODE_LFPS;
                #(150.0);
                for (int l = 0; l < 4; l++)
                    if (waking[l] || answering[l]) begin
                        lfps_sent_ns[l][lfps_sent[l] % 64] = waking[l] ? $realtime - burst_start : 150.0;
                        lfps_sent[l]++;
                    end
                start_traffic(data_lanes, link_rate_10g);
                set_sinks($sformatf("U%0d exit from the %s side", command, side_name(wake_side)), 1);
                note($sformatf("wake-up forwarded, traffic restarted after U%0d", command));
                wait_state(STATE_U0, 3000.0, $sformatf("U%0d exit", command));
                link_in_u0 = 1;
                wait_windows($sformatf("U%0d exit", command));
                exit_done = 1;
            end
        join
        check_forwarding(seen_before, sent_before, $sformatf("U%0d exit", command));
        check_link_status(STATE_U0);
    endtask

    task automatic test_low_power();
        set_offsets(5600.0, -5600.0);
        set_schedule(20, 120, 0, 40);
        start_run();
        link_up(1, 1, 1, 1, 1);
        low_power_cycle(3, 0);
        low_power_cycle(3, 1, 2);
        low_power_cycle(1, 1);
        low_power_cycle(2, 0);
        check_parity_counters();
    endtask

    // The connector pair is put 40 cycles further apart, out of range, so that it measures again
    // and finds no partner. Every candidate of either lane then counts a range error, two a set,
    // until rx lane 2 takes the same 40 cycles and the pair pairs again
    task automatic range_errors();
        logic [31:0] data;
        longint      first;
        int          sets;
        int          counted;
        real         deadline;
        src_slip[3] = 40 * 32;
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] >= 2)
                open_window(j, 30.0 * skp_interval_ns(), "the connector pair out of range");
        deadline = $realtime + 10.0 * skp_interval_ns();
        reg_read(ADDR_LINK_STATUS, data);
        while (data[6] && $realtime < deadline && !stop_request) begin
            #(20.0);
            reg_read(ADDR_LINK_STATUS, data);
        end
        if (data[6])
            fail($sformatf("LINK_STATUS %08h still shows the connector pair deskewed 40 cycles out of range", data));
        // rx lane 3 relocks after the slip, so counting starts three sets later. Sets are counted
        // at rx lane 2's source, in 10 GT/s blocks
        first = src_index[2] / skp_blocks[2];
        while (src_index[2] / skp_blocks[2] < first + 3 && !stop_request)
            #(20.0);
        reg_write(ADDR_ERRORS + 12'h8, 32'h0);
        first = src_index[2] / skp_blocks[2];
        while (src_index[2] / skp_blocks[2] < first + 6 && !stop_request)
            #(20.0);
        reg_read(ADDR_ERRORS + 12'h8, data);
        sets = int'(src_index[2] / skp_blocks[2] - first);
        counted = int'(data[31:24]);
        note($sformatf("connector pair out of range: %0d range errors over %0d SKP sets", counted, sets));
        if (counted < 2 * sets - 2 || counted > 2 * sets + 2)
            fail($sformatf("ERRORS2 counts %0d range errors over %0d SKP sets with the connector pair out of range, expected two a set",
                           counted, sets));
        src_slip[2] = 40 * 32;
        wait_windows("the connector pair back in range");
    endtask

    // One SKP set of rx lane 2 and the next one of rx lane 3 carry three SKP words more, so the
    // markers of the set between leave the delay lines three cycles apart, one lone exit on
    // each lane, and the skew is then as before. Fewer than four lone exits must leave the
    // connector pair deskewed
    task automatic lone_exits();
        longint      set;
        longint      last;
        logic [31:0] data;
        bit          dropped;
        set = ((src_index[2] > src_index[3] ? src_index[2] : src_index[3]) / skp_blocks[2] + 2) * skp_blocks[2];
        src_longer_set[2] = set;
        src_longer_set[3] = set + skp_blocks[3];
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] >= 2)
                open_window(j, recovery_ns() + 3.0 * skp_interval_ns(), "two lone marker exits in the connector pair");
        last = set + 3 * skp_blocks[2];
        dropped = 0;
        while ((src_index[2] < last || src_index[3] < last) && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, data);
            if (!data[6] && !dropped) begin
                fail($sformatf("LINK_STATUS %08h: the connector pair left the deskewed state after two lone marker exits",
                               data));
                dropped = 1;
            end
        end
        src_longer_set = '{-1, -1, -1, -1};
        wait_windows("two lone marker exits in the connector pair");
    endtask

    // Rx lane 1 moves 16 cycles later, so that rx lane 0 carries the skew and 16 cycles more, and
    // it then returns from a receive reset at its old place, where the pair loads again at the
    // old skew
    task automatic drain_trial(input int trial, input real skew_cycles);
        string reason;
        reason = $sformatf("rx lane 1 back 16 cycles earlier from a receive reset, trial %0d", trial);
        src_slip[1] = 16 * 32;
        open_windows_from(4'b0011, "rx lane 1 16 cycles later");
        wait_windows("rx lane 1 16 cycles later");
        check_deskew(0, skew_cycles + 16.0);
        @(posedge rx_clk[1]);
        #(0.5 * rx_period_ns[1]);
        rx_rst_n[1] = 1'b0;
        open_windows_from(4'b0011, reason);
        src_slip[1] = -16 * 32;
        #(rx_reset_ns(1));
        rx_rst_n[1] = 1'b1;
        wait_windows(reason);
        check_deskew(0, skew_cycles, {reason, ": "});
    endtask

    // deskew with delay changes and a receive reset in x2 traffic
    task automatic test_deskew();
        set_offsets(2000.0, -2000.0);
        set_schedule(24, 120, 0, 40);
        for (int l = 0; l < 4; l++)
            skp_n_random[l] = 1;
        src_lead_bits = '{0, 96, 160, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        check_deskew(0, 3.0);
        check_deskew(3, 5.0);

        src_slip[1] = 11 * 32 + 5;
        open_windows_from(4'b0011, "a longer delay on rx lane 1");
        wait_windows("a longer delay on rx lane 1");
        check_deskew(0, (96.0 + 357.0) / 32.0);

        src_slip[1] = -200;
        open_windows_from(4'b0011, "a shorter delay on rx lane 1");
        wait_windows("a shorter delay on rx lane 1");
        check_deskew(0, (96.0 + 157.0) / 32.0);

        src_slip[3] = 500;
        open_windows_from(4'b1100, "a longer delay on rx lane 3");
        wait_windows("a longer delay on rx lane 3");
        check_deskew(2, (500.0 - 160.0) / 32.0);

        receive_reset(0, 0.5);
        wait_windows("rx_rst_n0 in x2");
        check_deskew(0, (96.0 + 157.0) / 32.0);
        for (int t = 0; t < 2; t++)
            drain_trial(t, (96.0 + 157.0) / 32.0);
        check_parity_counters();

        // the same at 5 GT/s, 16 raw bits in every cycle
        transmit_reset("rate change for the deskew run");
        src_lead_bits = '{0, 48, 80, 0};
        link_up(1, 0, 0, 1, 1);
        check_deskew(0, 3.0);
        check_deskew(3, 5.0);

        src_slip[1] = 11 * 16 + 3;
        open_windows_from(4'b0011, "a longer delay on rx lane 1 at 5 GT/s");
        wait_windows("a longer delay on rx lane 1 at 5 GT/s");
        check_deskew(0, (48.0 + 179.0) / 16.0);

        src_slip[1] = -100;
        open_windows_from(4'b0011, "a shorter delay on rx lane 1 at 5 GT/s");
        wait_windows("a shorter delay on rx lane 1 at 5 GT/s");
        check_deskew(0, (48.0 + 79.0) / 16.0);

        src_slip[3] = 250;
        open_windows_from(4'b1100, "a longer delay on rx lane 3 at 5 GT/s");
        wait_windows("a longer delay on rx lane 3 at 5 GT/s");
        check_deskew(2, (250.0 - 80.0) / 16.0);

        receive_reset(1, 0.25);
        wait_windows("rx_rst_n1 in x2 at 5 GT/s");
        check_deskew(0, (48.0 + 79.0) / 16.0);
        check_parity_counters();
    endtask

    // registers, orientation, lane map, rate change and requests that meet
    task automatic clear_sweep();
        logic [31:0] data;
        real         generated;
        real         latency;
        real         write_time;
        real         delay;
        int          zeros;
        int          ones;
        reg_write(ADDR_ERRORS, 32'h0);
        src_inject[0] = 1;
        wait (src_injected[0] != 0);
        generated = $realtime;
        data = 0;
        while (data[15:0] == 0 && $realtime < generated + 2000.0)
            reg_read(ADDR_ERRORS, data);
        latency = $realtime - generated;
        if (data[15:0] != 1) begin
            fail($sformatf("ERRORS0 reads %0d after one error word", data[15:0]));
            return;
        end
        write_time = $realtime;
        reg_write(ADDR_ERRORS, 32'hFFFFFFFF, 4'h0);
        write_time = $realtime - write_time;
        reg_expect(ADDR_ERRORS, 32'h0);
        note($sformatf("an error word shows in ERRORS0 %0.1f ns after it is sent; a write takes %0.1f ns", latency, write_time));

        // sweep the clear across the increment of one error word in steps of one tx_clk_div2 cycle
        zeros = 0;
        ones = 0;
        for (int k = 0; k < 24; k++) begin
            int previous;
            previous = src_injected[0];
            src_inject[0] = 2;
            wait (src_injected[0] == previous + 2);
            #(latency + 30.0);
            src_inject[0] = 1;
            wait (src_injected[0] == previous + 3);
            delay = latency - write_time + (k - 16) * div2_ns();
            if (delay > 0.0)
                #(delay);
            reg_write(ADDR_ERRORS, 32'h0, 4'(k));
            #(latency + 30.0);
            reg_read(ADDR_ERRORS, data);
            if (data[15:0] > 1)
                fail($sformatf("ERRORS0 reads %0d after a clear that met an increment (step %0d)", data[15:0], k));
            else if (data[15:0] == 0)
                zeros++;
            else
                ones++;
        end
        note($sformatf("clear sweep: %0d steps lost the increment, %0d counted it", zeros, ones));
        if (zeros == 0 || ones == 0)
            fail("clear sweep did not cross the increment");
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [11:0] unmapped [5];
        int          injected [4];
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, 0, 96);
        start_run();

        // reset values
        reg_expect(ADDR_ID, ID_VALUE);
        reg_expect(ADDR_CTRL, 32'h0);
        reg_expect(ADDR_LANE_MAP, 32'h0);
        reg_expect(ADDR_LINK_CMD, 32'h0);
        reg_expect(ADDR_LINK_STATUS, STATE_DISABLED, 32'h7);
        for (int i = 0; i < 4; i++) begin
            reg_expect(ADDR_ERRORS + 12'(4 * i), 32'h0);
            reg_expect(ADDR_SKP + 12'(4 * i), 32'h0);
            reg_expect(ADDR_ELASTIC + 12'(4 * i), 32'h0);
        end

        // addresses that name no register
        unmapped = '{12'h01C, 12'h050, 12'h100, 12'hFFC, 12'h046};
        foreach (unmapped[i]) begin
            reg_read(unmapped[i], data, RESP_SLVERR);
            reg_write(unmapped[i], 32'hFFFFFFFF, 4'hF, RESP_SLVERR);
        end
        reg_expect(ADDR_CTRL, 32'h0);
        reg_expect(ADDR_LANE_MAP, 32'h0);

        // fields, strobes and reserved bits
        reg_write(ADDR_CTRL, 32'hFFFFFFFE);
        reg_expect(ADDR_CTRL, 32'h0000001E);
        reg_write(ADDR_CTRL, 32'h0, 4'b1110);
        reg_expect(ADDR_CTRL, 32'h0000001E);
        reg_write(ADDR_CTRL, 32'h0, 4'b0001);
        reg_expect(ADDR_CTRL, 32'h0);
        reg_write(ADDR_LANE_MAP, 32'hFFFFFFFF);
        reg_expect(ADDR_LANE_MAP, 32'h00000FFF);
        reg_write(ADDR_LANE_MAP, 32'h00000A5C, 4'b0001);
        reg_expect(ADDR_LANE_MAP, 32'h00000F5C);
        reg_write(ADDR_LANE_MAP, 32'h0, 4'b0010);
        reg_expect(ADDR_LANE_MAP, 32'h0000005C);

        // read-only registers keep their values
        u_axi.write(ADDR_ID, 32'h0, 4'hF, write_response);
        reg_expect(ADDR_ID, ID_VALUE);
        u_axi.write(ADDR_LINK_STATUS, 32'hFFFFFFFF, 4'hF, write_response);
        reg_expect(ADDR_LINK_STATUS, STATE_DISABLED, 32'h7);
        reg_write(ADDR_ELASTIC + 12'h00C, 32'hFFFFFFFF);
        reg_expect(ADDR_ELASTIC + 12'h00C, 32'h0);

        // a write and a read waiting together on one address, the write first
        u_axi.access(1, ADDR_LANE_MAP, 32'h00000321, 4'hF, 1, ADDR_LANE_MAP, write_response, data, read_response);
        if (data !== 32'h00000321 || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
            fail($sformatf("LANE_MAP read together with a write returned %08h", data));
        reg_write(ADDR_LANE_MAP, 32'h0);

        // LINK_CMD outside U0 changes nothing
        reg_write(ADDR_LINK_CMD, 32'h3);
        reg_expect(ADDR_LINK_CMD, 32'h0);
        reg_expect(ADDR_LINK_STATUS, STATE_DISABLED, 32'h7);

        link_up(1, 0, 1, 1, 1);
        reg_read(ADDR_FILL, data);
        for (int i = 0; i < 4; i++)
            if (data[8 * i +: 5] == 0 || data[8 * i +: 5] > 24)
                fail($sformatf("FILL lane %0d reads %0d in steady traffic", i, data[8 * i +: 5]));
        // both lanes of a pair stand at the margin, the earlier one up to 3 cycles above it
        reg_read(ADDR_DESKEW, data);
        for (int i = 0; i < 4; i++)
            if (data[8 * i +: 5] < deskew_margin() || data[8 * i +: 5] > deskew_margin() + 3)
                fail($sformatf("DESKEW lane %0d reads %0d with no skew, margin %0d cycles", i, data[8 * i +: 5], deskew_margin()));
        check_skp_counter(0, 3);
        check_skp_counter(2, 3);

        // rate change, the partners silent for the idle timeout and trained again at 5 GT/s
        stop_traffic();
        wait_state(STATE_POLLING, IDLE_TIMEOUT_CYCLES * div2_ns() + 3000.0, "idle timeout");
        link_up(1, 0, 1, 1, 0);

        // error words
        clear_observations();
        for (int i = 0; i < 4; i++)
            reg_write(ADDR_ERRORS + 12'(4 * i), 32'h0);
        src_inject_gap[0] = 100;
        src_inject[0] = 3;
        wait (src_inject[0] == 0);
        #(1000.0);
        injected = '{3, 0, 0, 0};
        check_error_counters(injected);
        if (snk_edb[2] != 3)
            fail($sformatf("tx lane 2 carried %0d EDB symbols for 3 code errors", snk_edb[2]));
        // the host side runs at the transmit rate during the sweep, so the fill and with it the
        // time from an error word to its count stay put
        for (int l = 0; l < 2; l++) begin
            rx_period_ns[l] = tx_period_ns;
            src_ppm_sign[l] = 0;
        end
        run_for(1000.0);
        src_inject_gap[0] = 4;
        clear_sweep();
        set_offsets(5600.0, -5600.0);

        // orientation change in traffic
        reg_write(ADDR_CTRL, 32'h0000000F);
        link_flip = 1;
        set_sinks("the orientation change");
        wait_windows("the orientation change");

        // own lane map, transmit lane 1 unused
        reg_write(ADDR_LANE_MAP, 32'h00000D12);
        reg_write(ADDR_CTRL, 32'h0000001F);
        link_map_sel = 1;
        link_lane_map = 32'h00000D12;
        set_sinks("the lane map change");
        wait_windows("the lane map change");
        run_for(1000.0);
        check_link_status(STATE_U0);
        check_parity_counters();
    endtask

    // CTRL.allow_10g with partners that choose their rate from the LBPM that reaches them
    // CTRL.x2 stays as it is until the tracker is disabled
    task automatic disable_link(input string reason);
        stop_traffic();
        reg_write(ADDR_CTRL, 32'(link_x2 << CTRL_X2));
        wait_state(STATE_DISABLED, 2000.0, reason);
        #(100.0);
        expect_tx_idle = 1;
        #(200.0);
    endtask

    task automatic test_allow_10g();
        set_offsets(2000.0, -2000.0);
        set_schedule(20, 120, 0, 40);
        start_run();

        // both partners offer 10 GT/s and allow_10g is clear
        link_up(1, 0, 0, 1, 1);
        run_for(2000.0);
        check_link_status(STATE_U0);

        // trained again through disabled with allow_10g set
        disable_link("CTRL.enable cleared for allow_10g set");
        link_up(1, 0, 1, 1, 1);
        run_for(2000.0);
        check_link_status(STATE_U0);

        // allow_10g set, x1 flipped, a connector partner that offers 5 GT/s only. CTRL.x2 is
        // cleared in the write that sets CTRL.enable
        disable_link("CTRL.enable cleared for a 5 GT/s partner");
        link_up(0, 1, 1, 1, 0);
        run_for(2000.0);
        check_link_status(STATE_U0);

        // back to x2, with CTRL.x2 set in a write of its own while the tracker is disabled
        disable_link("CTRL.enable cleared for the return to x2");
        reg_write(ADDR_CTRL, 32'(1 << CTRL_X2));
        link_up(1, 0, 1, 1, 1);
        run_for(2000.0);
        check_link_status(STATE_U0);
        check_parity_counters();
    endtask

    // polling bursts that a glitch filter must count or ignore
    task automatic polling_with_glitches(input logic [3:0] lanes, input int good, input int glitches);
        for (int b = 0; b < good; b++)
            lfps_burst(lanes, 24 * div2_ns(), 32 * div2_ns());
        for (int g = 0; g < glitches; g++)
            lfps_burst(lanes, (GLITCH_CYCLES - 1) * div2_ns(), 32 * div2_ns());
    endtask

    // receive clocks at the transmit rate, so that a burst of n cycles at the status pins is
    // exactly n tracker samples
    task automatic test_polling_glitch();
        logic [3:0] host;
        logic [3:0] connector;
        int         state;
        set_offsets(0.0, 0.0);
        set_schedule(20, 120, 0, 40);
        start_run();

        stop_traffic();
        link_x2 = 1;
        link_flip = 0;
        link_map_sel = 0;
        link_lane_map = '0;
        link_allow_10g = 1;
        host = side_lanes(0, 1, 0);
        connector = side_lanes(1, 1, 0);
        for (int j = 0; j < 4; j++)
            snk_source[j] = map_source(1, 0, 0, '0, j);
        expect_tx_idle = 0;
        reg_write(ADDR_CTRL, 32'(1 << CTRL_ENABLE) | 32'(1 << CTRL_X2) | 32'(1 << CTRL_ALLOW_10G));
        wait_state(STATE_POLLING, 2000.0, "enable");
        mark_training();

        // three bursts and two glitches of one cycle less than the minimum on each side
        fork
            polling_with_glitches(host, POLLING_BURSTS - 1, 2);
            polling_with_glitches(connector, POLLING_BURSTS - 1, 2);
        join
        #(20 * div2_ns());
        read_state(state);
        if (state != STATE_POLLING)
            fail($sformatf("tracker in state %0d after three polling bursts and two %0d-cycle glitches on each side, expected polling",
                           state, GLITCH_CYCLES - 1));

        // a burst of exactly the minimum is the fourth, and a glitch inside the LBPM message is no bit
        fork
            lfps_burst(host, GLITCH_CYCLES * div2_ns(), 32 * div2_ns());
            lfps_burst(connector, GLITCH_CYCLES * div2_ns(), 32 * div2_ns());
        join
        train(1, 1, 1, "polling with glitches", 1, GLITCH_CYCLES - 1);

        // a glitch in U0 is no warm reset
        open_windows_from(host, "a glitch in U0");
        lfps_burst(host, (GLITCH_CYCLES - 1) * div2_ns(), 0.0);
        start_traffic(host, link_rate_10g);
        #(40 * div2_ns());
        read_state(state);
        if (state != STATE_U0)
            fail($sformatf("tracker in state %0d after a %0d-cycle glitch in U0, expected U0", state, GLITCH_CYCLES - 1));
        wait_windows("a glitch in U0");
        check_link_status(STATE_U0);
        check_parity_counters();
    endtask

    // warm reset from one side, in U0 or in a low-power state. The far partner takes LFPS in U0,
    // or LFPS longer than a wake-up in U1 to U3, as a warm reset, and both partners then poll
    task automatic warm_reset(input int side, input int low_power);
        logic [3:0] sending;
        logic [3:0] answering;
        int         far_lane;
        int         far_seen_before [4];
        int         limit_cycles;
        real        length_ns;
        real        start;
        real        polling_at;
        bit         answered;
        string      where;
        where = low_power == 0 ? $sformatf("U0 at %0d GT/s", link_rate_10g ? 10 : 5) : $sformatf("U%0d", low_power);
        sending = side_lanes(side, link_x2, link_flip);
        answering = side_lanes(1 - side, link_x2, link_flip);
        far_lane = facing_lane(1 - side);
        length_ns = WARM_RESET_CYCLES * div2_ns();
        limit_cycles = low_power == 0 ? GLITCH_CYCLES : WARM_RESET_LOW_POWER_CYCLES;

        // the transmit lanes go idle as soon as the tracker acts, so their checks stop first
        for (int j = 0; j < 4; j++) begin
            snk_active[j] = 0;
            window_open[j] = 0;
        end
        link_in_u0 = 0;
        if (low_power != 0) begin
            reg_write(ADDR_LINK_CMD, 32'(low_power));
            wait_state(STATE_U0 + low_power, 2000.0, $sformatf("LINK_CMD %0d", low_power));
            stop_traffic();
            #(300.0);
        end
        for (int j = 0; j < 4; j++)
            far_seen_before[j] = lfps_seen[j];

        polling_at = -1.0;
        answered = 0;
        fork
            lfps_burst(sending, length_ns, 0.0);
            begin
                real deadline;
                deadline = $realtime + length_ns;
                while (!tx_ctrl[far_lane][2] && $realtime < deadline)
                    #(div2_ns());
                if (low_power != 0)
                    while (tx_ctrl[far_lane][2] && $realtime < deadline &&
                           $realtime - start < WARM_RESET_LOW_POWER_CYCLES * div2_ns())
                        #(div2_ns());
                answered = tx_ctrl[far_lane][2];
                for (int l = 0; l < 4; l++)
                    if (answering[l])
                        src_mode[l] = MODE_IDLE;
            end
            begin
                int  state;
                start = $realtime;
                state = -1;
                while (state != STATE_POLLING && $realtime < start + length_ns) begin
                    read_state(state);
                    if (state == STATE_POLLING)
                        polling_at = $realtime;
                end
            end
        join
        #(32 * div2_ns());

        if (polling_at < 0.0)
            fail($sformatf("warm reset from the %s side in %s: tracker never in polling during the burst", side_name(side), where));
        else if (polling_at - start < (limit_cycles - 2) * div2_ns() ||
                 polling_at - start > (limit_cycles + WARM_RESET_READ_CYCLES) * div2_ns())
            fail($sformatf("warm reset from the %s side in %s: polling read %0.1f ns after the burst started, expected after %0d cycles (%0.1f ns)",
                           side_name(side), where, polling_at - start, limit_cycles, limit_cycles * div2_ns()));
        if (!answered)
            fail($sformatf("warm reset from the %s side in %s: no LFPS reached the %s partner", side_name(side), where,
                           side_name(1 - side)));
        for (int j = 0; j < 4; j++) begin
            real shortest;
            real longest;
            if (snk_source[j] < 0 || !sending[snk_source[j]])
                continue;
            // in U0 the forwarded burst starts after the 16 samples that make a warm reset and the
            // move to polling, in U1 to U3 it follows the received one from its start
            longest = length_ns - (low_power == 0 ? GLITCH_CYCLES + 1 - 4 : -4) * div2_ns();
            shortest = length_ns - (low_power == 0 ? GLITCH_CYCLES + 1 + 4 : 4) * div2_ns();
            if (lfps_seen[j] - far_seen_before[j] != 1)
                fail($sformatf("warm reset from the %s side in %s: tx lane %0d forwarded %0d LFPS bursts, expected one",
                               side_name(side), where, j, lfps_seen[j] - far_seen_before[j]));
            else if (lfps_seen_ns[j][far_seen_before[j] % 64] < shortest || lfps_seen_ns[j][far_seen_before[j] % 64] > longest)
                fail($sformatf("warm reset from the %s side in %s: tx lane %0d forwarded %0.1f ns of a %0.1f ns burst, expected %0.1f to %0.1f ns",
                               side_name(side), where, j, lfps_seen_ns[j][far_seen_before[j] % 64], length_ns, shortest, longest));
            else
                note($sformatf("warm reset from the %s side in %s: polling read after %0.1f ns, tx lane %0d forwarded %0.1f ns of %0.1f ns",
                               side_name(side), where, polling_at - start, j, lfps_seen_ns[j][far_seen_before[j] % 64], length_ns));
        end

        train(link_allow_10g, 1, 1, $sformatf("a warm reset from the %s side in %s", side_name(side), where));
    endtask

    task automatic test_warm_reset();
        set_offsets(3000.0, -3000.0);
        set_schedule(20, 120, 0, 40);
        start_run();
        link_up(1, 0, 1, 1, 1);
        warm_reset(0, 0);
        warm_reset(1, 0);
        disable_link("CTRL.enable cleared for 5 GT/s");
        link_up(1, 0, 0, 1, 1);
        warm_reset(0, 0);
        warm_reset(1, 0);
        warm_reset(1, 3);
        check_parity_counters();
    endtask

    // elastic overflow and underflow on one lane, counted in ELASTIC<i>
    task automatic elastic_phase(input int lane, input real ppm, input real length_ns, input string reason);
        logic [31:0] data;
        int          overflows;
        int          underflows;
        int          excess;
        rx_period_ns[lane] = period_for_ppm(ppm);
        // the window would close on the good words between drops, so it is held open
        for (real t = 0.0; t < length_ns && !stop_request; t += 100.0) begin
            open_windows_from(4'(1 << lane), reason);
            #(100.0);
        end
        rx_period_ns[lane] = tx_period_ns;
        open_windows_from(4'(1 << lane), reason);
        #(200.0);
        reg_read(ADDR_ELASTIC + 12'(4 * lane), data);
        overflows = int'(data[15:0]);
        underflows = int'(data[31:16]);
        // words that arrive beyond or short of the read rate bound either count
        excess = int'(length_ns * (ppm < 0.0 ? -ppm : ppm) * 1.0e-6 /
                      (4.0 * tx_period_ns * (link_rate_10g ? 33.0 / 32.0 : 2.5)));
        note($sformatf("%s: ELASTIC%0d reads %0d overflows and %0d underflows, %0d words off the read rate", reason, lane,
                       overflows, underflows, excess));
        if (ppm > 0.0 && (overflows == 0 || overflows > excess || underflows != 0))
            fail($sformatf("%s: ELASTIC%0d reads %0d overflows and %0d underflows, expected 1 to %0d overflows and no underflow",
                           reason, lane, overflows, underflows, excess));
        if (ppm < 0.0 && (underflows == 0 || underflows > excess || overflows != 0))
            fail($sformatf("%s: ELASTIC%0d reads %0d overflows and %0d underflows, expected 1 to %0d underflows and no overflow",
                           reason, lane, overflows, underflows, excess));
        wait_windows(reason);
        reg_write(ADDR_ELASTIC + 12'(4 * lane), 32'h0, 4'h0);
        reg_expect(ADDR_ELASTIC + 12'(4 * lane), 32'h0);
    endtask

    task automatic test_elastic_counts();
        set_offsets(0.0, 0.0);
        set_schedule(40, 340, 0, 96);
        start_run();
        link_up(0, 0, 1, 1, 1);
        run_for(1000.0);
        for (int i = 0; i < 4; i++)
            reg_expect(ADDR_ELASTIC + 12'(4 * i), 32'h0);

        elastic_phase(0, 80000.0, 2000.0, "rx lane 0 at +80,000 ppm");
        elastic_phase(0, -80000.0, 2000.0, "rx lane 0 at -80,000 ppm");

        // the same at 5 GT/s on the connector lane
        transmit_reset("5 GT/s for the elastic counts");
        link_up(0, 0, 0, 1, 1);
        elastic_phase(2, 80000.0, 3000.0, "rx lane 2 at +80,000 ppm at 5 GT/s");
        elastic_phase(2, -80000.0, 3000.0, "rx lane 2 at -80,000 ppm at 5 GT/s");
        for (int i = 0; i < 4; i++)
            reg_expect(ADDR_ELASTIC + 12'(4 * i), 32'h0);
        check_parity_counters();
    endtask
`include "rtmr_tb_mutants.svh"
