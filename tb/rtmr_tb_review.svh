    // A returning lane starts at half fill and its partner stands at most 5 words away, which is
    // what the deskew range across a receive reset assumes. So in x2 every fill of a running or
    // refilled lane must stay within 5 words of half fill
    bit  fill_live [4] = '{0, 0, 0, 0};
    bit  fill_band_on = 1;
    real fill_spacing_ns = 200.0;
    int  fill_lowest [4];
    int  fill_highest [4];

    task automatic clear_fill_extremes();
        for (int l = 0; l < 4; l++) begin
            fill_lowest[l] = 2 * HALF_FILL;
            fill_highest[l] = 0;
        end
    endtask

    // a lane is judged from the first sample at half fill after its receive reset
    task automatic watch_fills(input real length_ns, input string reason);
        real stop;
        stop = $realtime + length_ns;
        while ($realtime < stop && !stop_request) begin
            logic [31:0] data;
            reg_read(ADDR_FILL, data);
            for (int l = 0; l < 4; l++) begin
                int fill;
                fill = int'(data[8 * l +: 5]);
                if (!rx_rst_n[l] || src_mode[l] != MODE_DATA)
                    fill_live[l] = 0;
                else if (fill >= HALF_FILL)
                    fill_live[l] = 1;
                if (!fill_live[l] || !fill_band_on)
                    continue;
                if (fill < fill_lowest[l])
                    fill_lowest[l] = fill;
                if (fill > fill_highest[l])
                    fill_highest[l] = fill;
                if (fill < HALF_FILL - RETURN_FILL_OFFSET || fill > HALF_FILL + RETURN_FILL_OFFSET)
                    fail($sformatf("%s: FILL %08h, rx lane %0d at %0d words, expected %0d to %0d", reason, data, l,
                                   fill, HALF_FILL - RETURN_FILL_OFFSET, HALF_FILL + RETURN_FILL_OFFSET));
            end
            for (int pair = 0; pair < 2; pair++) begin
                int difference;
                if (!fill_band_on || !pair_following(pair))
                    continue;
                difference = int'(data[16 * pair +: 5]) - int'(data[16 * pair + 8 +: 5]);
                if (difference < 0)
                    difference = -difference;
                if (difference > fill_difference_bound())
                    fail($sformatf("%s: FILL %08h, rx lanes %0d and %0d differ by %0d words, bound %0d after the load",
                                   reason, data, 2 * pair, 2 * pair + 1, difference, fill_difference_bound()));
            end
            #(fill_spacing_ns);
        end
    endtask

    task automatic report_fill_extremes(input string reason);
        for (int l = 0; l < 4; l++)
            note($sformatf("%s: rx lane %0d FILL between %0d and %0d words", reason, l, fill_lowest[l], fill_highest[l]));
    endtask

    // wait until the running lane of a pair stands at or beyond a fill, so that the reset of its
    // partner restarts the pair with the largest difference
    task automatic wait_fill(input int lane, input int target, input bit above, input string reason);
        real deadline;
        int  fill;
        logic [31:0] data;
        deadline = $realtime + 20.0 * skp_interval_ns();
        forever begin
            reg_read(ADDR_FILL, data);
            fill = int'(data[8 * lane +: 5]);
            if (above ? fill >= target : fill <= target)
                break;
            if ($realtime > deadline || stop_request) begin
                note($sformatf("%s: rx lane %0d did not reach %0d words, reset at %0d", reason, lane, target, fill));
                break;
            end
            #(20.0);
        end
    endtask

    // Receive resets of any length on one lane of each pair together. Both transmit lanes of
    // each pair may pause until the pair loads again, and the fills are watched throughout. SKP<i>
    // of the held lanes, cleared once the hold has taken effect, must read no action at the release
    task automatic paired_receive_reset(input logic [3:0] lanes, input real length_ns, input string reason,
                                        input logic [3:0] held = 4'h0);
        logic [1:0] pairs;
        real        released;
        pairs = 2'b00;
        @(posedge tx_clk);
        for (int l = 0; l < 4; l++)
            if (lanes[l]) begin
                rx_rst_n[l] = 1'b0;
                fill_live[l] = 0;
                pairs[l / 2] = 1'b1;
            end
        for (int pair = 0; pair < 2; pair++)
            if (pairs[pair])
                pair_outage_start(pair, reason);
        if (held != 4'h0 && length_ns > 400.0) begin
            fork
                held_fill_watch(held, length_ns, reason);
            join_none
            watch_fills(200.0, reason);
            clear_skp_counters(held);
            watch_fills(length_ns - 200.0, reason);
            expect_no_skp_action(held, reason);
        end else begin
            watch_fills(length_ns, reason);
        end
        for (int l = 0; l < 4; l++)
            if (lanes[l])
                rx_rst_n[l] = 1'b1;
        released = $realtime;
        reg_expect(ADDR_ID, ID_VALUE);

        fork
            for (int pair = 0; pair < 2; pair++)
                if (pairs[pair])
                    pair_outage_end(pair, released, reason);
            watch_fills(recovery_ns(), reason);
        join
        wait_windows(reason);
        for (int pair = 0; pair < 2; pair++)
            if (pairs[pair])
                pair_outage_close(pair);
        watch_fills(6.0 * skp_interval_ns(), reason);
    endtask

    // SR-1: one lane of a pair reset for about 300 ns and for about 20 us at 10 GT/s, SKP blocks at
    // the nominal 40-block interval, at both offset signs. Rx lane 1 is reset in the host pair
    // and rx lane 2, its mirror, in the connector pair
    task automatic return_fill_phase(input real host_ppm, input string reason);
        string where;
        set_offsets(host_ppm, -host_ppm);
        set_schedule(40, 340, 0, 96);
        link_up(1, 0, 1, 1, 1);
        clear_fill_extremes();
        for (int l = 0; l < 4; l++)
            fill_live[l] = 1;
        watch_fills(4.0 * skp_interval_ns(), reason);

        where = $sformatf("%s, rx lanes 1 and 2 reset for 300 ns", reason);
        paired_receive_reset(4'b0110, 300.0, where);
        where = $sformatf("%s, rx lanes 1 and 2 reset for 20 us", reason);
        paired_receive_reset(4'b0110, plusarg_ns("long_reset_ns", 20000.0), where, 4'b1001);
        check_parity_counters();
        report_fill_extremes(reason);
    endtask

    task automatic test_return_fill();
        start_run();
        return_fill_phase(5600.0, "10 GT/s, host +5,600 ppm");
        transmit_reset("the mirror offsets");
        return_fill_phase(-5600.0, "10 GT/s, host -5,600 ppm");
    endtask

    // SR-2: the partner of the reset lane stands near the top (or bottom) of the joint band when
    // the reset comes, so the returning lane loads at half fill about 5 words away. Both lanes must
    // stay within 5 words of half fill afterwards
    task automatic fill_gap_phase(input real host_ppm, input string reason);
        string where;
        set_offsets(host_ppm, host_ppm);
        set_schedule(40, 340, 0, 96);
        link_up(1, 0, 1, 1, 1);
        clear_fill_extremes();
        for (int l = 0; l < 4; l++)
            fill_live[l] = 1;
        for (int pair = 0; pair < 2; pair++) begin
            int running;
            running = pair == 0 ? 0 : 3;
            watch_fills(2.0 * skp_interval_ns(), reason);
            wait_fill(running, host_ppm > 0.0 ? HALF_FILL + 3 : HALF_FILL - 3, host_ppm > 0.0, reason);
            where = $sformatf("%s, rx lane %0d reset with rx lane %0d %s half fill", reason, running ^ 1, running,
                              host_ppm > 0.0 ? "above" : "below");
            paired_receive_reset(4'(1 << (running ^ 1)), rx_reset_ns(running ^ 1), where);
        end
        check_parity_counters();
        report_fill_extremes(reason);
    endtask

    task automatic test_fill_gap();
        start_run();
        fill_gap_phase(5600.0, "10 GT/s, +5,600 ppm");
        transmit_reset("the mirror offsets");
        fill_gap_phase(-5600.0, "10 GT/s, -5,600 ppm");
    endtask

    // a pair measures again as soon as a lane's words stop for seven cycles, so LINK_STATUS must
    // show it not deskewed shortly after a receive reset of either lane
    task automatic expect_pair_measuring(input int lane, input string reason);
        logic [31:0] data;
        bit          measuring;
        real         deadline;
        measuring = 0;
        deadline = $realtime + 300.0;
        while (!measuring && $realtime < deadline && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, data);
            measuring = !data[5 + lane / 2];
        end
        if (!measuring)
            fail($sformatf("%s: LINK_STATUS %08h still shows the pair of rx lane %0d deskewed 300 ns after its words stopped",
                           reason, data, lane));
    endtask

    // At the nominal SKP interval a pair whose lane returns from a short receive reset is deskewed
    // again within the restart allowance, the pairing interval and three SKP intervals
    task automatic expect_pair_deskewed(input int lane, input real released, input string reason);
        logic [31:0] data;
        real         deadline;
        deadline = released + RESTART_NS + PAIRING_INTERVAL_NS + 3.0 * skp_interval_ns();
        reg_read(ADDR_LINK_STATUS, data);
        while (!data[5 + lane / 2] && $realtime < deadline && !stop_request)
            reg_read(ADDR_LINK_STATUS, data);
        if (!data[5 + lane / 2])
            fail($sformatf("%s: LINK_STATUS %08h, the pair of rx lane %0d not deskewed %0.1f ns after the release",
                           reason, data, lane, $realtime - released));
        else
            note($sformatf("%s: pair deskewed %0.1f ns after the release", reason, $realtime - released));
    endtask

    task automatic short_receive_reset(input int lane, input string reason);
        real released;
        @(posedge rx_clk[lane]);
        rx_rst_n[lane] = 1'b0;
        open_windows_from(pair_of(lane), reason);
        #(rx_reset_ns(lane));
        rx_rst_n[lane] = 1'b1;
        released = $realtime;
        expect_pair_measuring(lane, reason);
        expect_pair_deskewed(lane, released, reason);
        wait_windows(reason);
    endtask

    // rx lane 3 reset alone in x2, then rx lane 2 held in reset while rx lane 3 runs fast. The
    // held pair takes no SKP action, so SKP3 must stay at zero
    task automatic test_pair_restart();
        real length_ns;
        set_offsets(-5600.0, 5600.0);
        set_schedule(40, 340, 0, 96);
        start_run();
        link_up(1, 0, 1, 1, 1);
        short_receive_reset(3, "rx_rst_n3 alone in x2");

        // the fill band after a return is the subject of return_fill
        fill_band_on = 0;

        clear_fill_extremes();
        fill_live = '{0, 0, 0, 1};
        length_ns = 8.0 * skp_interval_ns();
        paired_receive_reset(4'b0100, length_ns, "rx lane 2 in reset while rx lane 3 runs fast", 4'b1000);
        report_fill_extremes("rx lane 2 in reset while rx lane 3 runs fast");
        fill_band_on = 1;
        check_parity_counters();
    endtask

    // each lane reset alone, one after the other, in x2 at 10 GT/s with nominal SKP spacing
    task automatic test_lane_resets_x2();
        set_offsets(-5600.0, 5600.0);
        set_schedule(40, 340, 0, 96);
        start_run();
        link_up(1, 0, 1, 1, 1);
        clear_fill_extremes();
        fill_live = '{1, 1, 1, 1};
        for (int l = 0; l < 4; l++) begin
            short_receive_reset(l, $sformatf("rx_rst_n%0d alone in x2", l));
            watch_fills(4.0 * skp_interval_ns(), $sformatf("rx_rst_n%0d alone in x2", l));
        end
        report_fill_extremes("each lane reset alone in x2");
    endtask

    // x2 through LANE_MAP, each pair looped back to its own side with its lanes crossed
    task automatic test_lane_map_x2();
        set_offsets(2000.0, -2000.0);
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++)
            skp_n_random[l] = 0;
        start_run();
        link_up(1, 0, 1, 1, 1, 1, 32'h00000FB1);
        run_for(4.0 * skp_interval_ns());
        check_link_status(STATE_U0);
        check_parity_counters();
        lone_exits();
        range_errors();
    endtask

    // At 5 GT/s short receive resets about 15 us apart took the running lane over the band, where
    // it stayed. FILL is read back to back here, one access after the other
    task automatic test_short_resets();
        int lead;
        set_offsets(5600.0, -5600.0);
        set_schedule(40, 340, 0, 96);
        lead = int'(3.0 * credit_per_cycle(0));
        src_lead_bits = '{0, lead, lead, 0};
        start_run();
        link_up(1, 0, 0, 1, 1);
        clear_fill_extremes();
        fill_live = '{1, 1, 1, 1};
        fill_spacing_ns = 0.0;
        watch_fills(2.0 * skp_interval_ns(), "5 GT/s before the short resets");
        for (int r = 1; r <= plusarg_int("short_resets", 3) && !stop_request; r++) begin
            real   start;
            string where;
            start = $realtime;
            where = $sformatf("5 GT/s, short receive reset %0d of rx lanes 1 and 2", r);
            paired_receive_reset(4'b0110, 300.0, where);
            watch_fills(start + 15000.0 - $realtime, where);
        end
        fill_spacing_ns = 200.0;
        report_fill_extremes("5 GT/s, short receive resets 15 us apart");
        check_parity_counters();
    endtask

    // One lane of a pair returns from receive resets of minimum length again and again, with no
    // training in between, its line moved by a slip each time. Both transmit lanes may pause from
    // each reset until the pair loads again, as after training, at the skew of the moment
    task automatic lone_returns(input int lane, input int returns, input int slip, input real skew_cycles,
                                input string reason);
        real skew;
        skew = skew_cycles;
        for (int r = 0; r < returns && !stop_request; r++) begin
            string       where;
            logic [31:0] deskew_before;
            logic [31:0] deskew_after;
            int          failures;
            real         released;
            while (src_index[lane] % skp_symbols[lane] != trial_reset_phases[r % 4] && !stop_request)
                #(1.0);
            where = $sformatf("%s, return %0d of rx lane %0d", reason, r + 1, lane);
            failures = fail_count;
            reg_read(ADDR_DESKEW, deskew_before);

            @(posedge rx_clk[lane]);
            #(0.5 * rx_period_ns[lane]);
            rx_rst_n[lane] = 1'b0;
            pair_outage_start(lane / 2, where);
            // a negative slip brings the returning line back earlier by that many bits
            src_slip[lane] = slip;
            skew += (lane % 2 == 1 ? 1.0 : -1.0) * real'(slip) / credit_per_cycle(link_rate_10g);
            #(rx_reset_ns(lane));
            rx_rst_n[lane] = 1'b1;
            released = $realtime;
            pair_outage_end(lane / 2, released, where);
            wait_windows(where);
            pair_outage_close(lane / 2);
            check_deskew(2 * (lane / 2), skew, {where, ": "});
            run_sampling_fills(8.0 * skp_interval_ns());
            reg_read(ADDR_DESKEW, deskew_after);
            note($sformatf("%s: DESKEW %08h before, %08h after", where, deskew_before, deskew_after));
            if (fail_count != failures)
                return;
        end
    endtask

    // the later lane of a pair returns with its line where it was
    task automatic test_repeat_return();
        close_sets_setup();
        link_up(1, 0, 0, 1, 1);
        run_sampling_fills(RETURN_SETTLE_NS);
        lone_returns(1, 4, 0, RESET_SKEW_CYCLES_5G, "5 GT/s, host +5,600 ppm, 17 cycles of skew");
    endtask

    // the earlier lane of a pair with little skew
    task automatic test_repeat_return_10g();
        int lead;
        set_offsets(-5600.0, 5600.0);
        set_schedule(40, 340, SET_GAP_SYMBOLS, 96);
        lead = int'(3.0 * credit_per_cycle(1));
        src_lead_bits = '{0, lead, lead, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        run_sampling_fills(RETURN_SETTLE_NS);
        lone_returns(0, 4, 0, 3.0, "10 GT/s, host -5,600 ppm, 3 cycles of skew");
    endtask

    // The later lane comes back nine symbols (5.6 cycles) earlier at each of four returns, from
    // 17 cycles of skew to 5.5 cycles the other way, and each load must give the pair the delays
    // of that skew
    task automatic test_drain_levels();
        close_sets_setup();
        link_up(1, 0, 0, 1, 1);
        run_sampling_fills(RETURN_SETTLE_NS);
        lone_returns(1, 4, -90, RESET_SKEW_CYCLES_5G, "5 GT/s, host +5,600 ppm, 17 cycles of skew");
    endtask

    // A 10 GT/s stream that stops in the middle of a SKP block whose deletion is commanded, so
    // that the buffer holds only the SKP word behind the marker when the deletion is due. The
    // buffer must send the words it holds and no word that was never written. The connector
    // pair at +5,600 ppm takes a joint deletion at nearly every set. Both transmit lanes of the
    // pair then stop, each at a block boundary
    task automatic test_stream_stop();
        int          slot;
        int          tx;
        int          partner_tx;
        longint      block;
        set_offsets(5600.0, 5600.0);
        set_schedule(40, 340, 0, 96);
        src_lead_bits = '{0, 0, 0, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        run_sampling_fills(4.0 * skp_interval_ns());
        tx = tx_lane_of(3);
        partner_tx = tx_lane_of(2);

        while (src_index[3] % skp_blocks[3] != 0 && !stop_request)
            @(posedge rx_clk[3]);
        block = src_index[3];
        slot = int'(block % H10);
        // the line stops in the second SKP word, which lets the aligner deliver the first
        while (8 * src_bytes[3] < h10_bit[3][slot] + 124 && !stop_request)
            @(posedge rx_clk[3]);
        // rx lane 3's transmit lane stays strict, so a word read beyond the last written one
        // fails against the model, while the end of the stream itself is no gap. The partner's
        // transmit lane may stop with it, but never with a wrong word
        gap_check = 0;
        jump_check = 1;
        snk_restart_check[tx] = 1;
        snk_restart_check[partner_tx] = 1;
        open_window(partner_tx, 1.0e7, "rx lane 3 in electrical idle");
        src_mode[3] = MODE_IDLE;
        note($sformatf("rx lane 3 electrical idle within SKP block %0d", block));
        run_for(600.0);
        open_window(tx, recovery_ns(), "rx lane 3 in electrical idle");
        gap_check = 1;
        jump_check = 0;
        snk_restart_check[tx] = 0;
        snk_restart_check[partner_tx] = 0;

        // the buffer ran empty once and stopped reading
        reg_expect(ADDR_ELASTIC + 12'(12), 32'h0001_0000);
    endtask

    // A pair whose returning lane finds no partner in range at 10 GT/s and +5,600 ppm. The host
    // pair trains at 28 cycles of skew, and rx lane 1 comes back from a receive reset with its line
    // 8 cycles later. At 36 cycles no fill of either buffer brings its markers within the range of
    // 30 cycles, so the pair stays unpaired until rx lane 1 returns once more at 28 cycles
    localparam real UNPAIRED_SKEW_CYCLES = 28.0;
    localparam int  UNPAIRED_SLIP_CYCLES = 8;
    localparam real UNPAIRED_NS = 20000.0;

    bit fill_reported [4];

    // the band is reported once for each lane, so that the run goes on to the running stream
    task automatic sample_fills_once(input real length_ns, input string reason);
        real stop;
        stop = $realtime + length_ns;
        while ($realtime < stop && !stop_request) begin
            logic [31:0] data;
            reg_read(ADDR_FILL, data);
            for (int l = 0; l < 4; l++) begin
                int fill;
                fill = int'(data[8 * l +: 5]);
                if (!rx_rst_n[l])
                    fill_live[l] = 0;
                else if (fill >= HALF_FILL)
                    fill_live[l] = 1;
                if (!fill_live[l])
                    continue;
                if (fill < fill_lowest[l])
                    fill_lowest[l] = fill;
                if (fill > fill_highest[l])
                    fill_highest[l] = fill;
                if (!fill_reported[l] && (fill < HALF_FILL - RETURN_FILL_OFFSET || fill > HALF_FILL + RETURN_FILL_OFFSET)) begin
                    fail($sformatf("%s: FILL %08h, rx lane %0d at %0d words, expected %0d to %0d", reason, data, l, fill,
                                   HALF_FILL - RETURN_FILL_OFFSET, HALF_FILL + RETURN_FILL_OFFSET));
                    fill_reported[l] = 1;
                end
            end
            #(200.0);
        end
    endtask

    task automatic unpaired_return(input int slip, input string reason, output real released);
        @(posedge rx_clk[1]);
        #(0.5 * rx_period_ns[1]);
        rx_rst_n[1] = 1'b0;
        fill_live[1] = 0;
        src_slip[1] = slip;
        #(rx_reset_ns(1));
        rx_rst_n[1] = 1'b1;
        released = $realtime;
        expect_pair_measuring(1, reason);
    endtask

    task automatic test_unpaired_10g();
        int          lead;
        int          range_count;
        int          failures;
        string       where;
        real         stop;
        real         next_note;
        real         released;
        bit          paired;
        logic [31:0] status;
        logic [31:0] fill;
        logic [31:0] deskew;
        logic [31:0] errors;
        set_offsets(5600.0, 5600.0);
        set_schedule(40, 340, 0, 96);
        lead = int'(UNPAIRED_SKEW_CYCLES * credit_per_cycle(1));
        src_lead_bits = '{0, lead, lead, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        run_sampling_fills(4.0 * skp_interval_ns());
        check_deskew(0, UNPAIRED_SKEW_CYCLES);
        check_deskew(3, UNPAIRED_SKEW_CYCLES);
        clear_fill_extremes();
        fill_live = '{1, 1, 1, 1};
        fill_reported = '{0, 0, 0, 0};
        for (int l = 0; l < 2; l++)
            reg_write(ADDR_ELASTIC + 12'(4 * l), 32'h0, 4'h0);

        // out of range, the host pair stays held: neither transmit lane sends and neither
        // lane takes a SKP action
        where = $sformatf("10 GT/s, +5,600 ppm, rx lane 1 back %0d cycles behind rx lane 0",
                          int'(UNPAIRED_SKEW_CYCLES) + UNPAIRED_SLIP_CYCLES);
        failures = fail_count;
        pair_outage_start(0, where);
        unpaired_return(UNPAIRED_SLIP_CYCLES * credit_per_cycle(1), where, released);
        reg_write(ADDR_ERRORS, 32'h0);
        clear_skp_counters(4'b0011);
        paired = 0;
        stop = $realtime + UNPAIRED_NS;
        next_note = $realtime;
        while ($realtime < stop && !stop_request) begin
            sample_fills_once(200.0, where);
            reg_read(ADDR_LINK_STATUS, status);
            if (status[5] && !paired) begin
                reg_read(ADDR_DESKEW, deskew);
                fail($sformatf("%s: LINK_STATUS %08h shows the host pair deskewed beyond the range (DESKEW %08h)", where,
                               status, deskew));
                paired = 1;
            end
            if ($realtime >= next_note) begin
                reg_read(ADDR_DESKEW, deskew);
                reg_read(ADDR_FILL, fill);
                reg_read(ADDR_ERRORS, errors);
                note($sformatf("%s: LINK_STATUS %08h, DESKEW %08h, FILL %08h, %0d range errors", where, status, deskew,
                               fill, errors[31:24]));
                next_note += 1000.0;
            end
        end
        reg_read(ADDR_ERRORS, errors);
        range_count = int'(errors[31:24]);
        if (range_count == 0)
            fail($sformatf("%s: no range error counted, the returning lane found a partner", where));
        for (int l = 0; l < 2; l++) begin
            reg_read(ADDR_ELASTIC + 12'(4 * l), errors);
            if (errors != 32'h0)
                fail($sformatf("%s: ELASTIC%0d reads %0d overflows and %0d underflows", where, l, errors[15:0],
                               errors[31:16]));
        end
        expect_no_skp_action(4'b0011, where);
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] >= 0 && snk_source[j] < 2 && snk_last_valid[j] > released + pair_gap_ns())
                fail($sformatf("%s: tx lane %0d sent at %0.1f ns with its pair out of range", where, j,
                               snk_last_valid[j]));
        note($sformatf("%s: %0d range errors in %0.0f ns", where, range_count, UNPAIRED_NS));
        report_fill_extremes(where);
        if (fail_count != failures)
            return;

        // back in range, the pair pairs again and both transmit lanes send again
        where = $sformatf("10 GT/s, +5,600 ppm, rx lane 1 back at %0d cycles", int'(UNPAIRED_SKEW_CYCLES));
        unpaired_return(-UNPAIRED_SLIP_CYCLES * credit_per_cycle(1), where, released);
        fork
            pair_outage_end(0, released, where);
            sample_fills_once(recovery_ns(), where);
        join
        wait_windows(where);
        pair_outage_close(0);
        check_deskew(0, UNPAIRED_SKEW_CYCLES, {where, ": "});
        check_parity_counters();
    endtask

    // The earlier lane of the host pair returns from receive resets of minimum length at
    // 10 GT/s and +5,600 ppm with 28 cycles of line skew, each time with the running later lane
    // at 14 words or more, at a given block of its SKP interval. Both transmit lanes are checked
    // word by word: a word that differs from the model with no gap before it is a data error,
    // while a restart at a common marker may leave a gap. DESKEW is noted with FILL whenever it
    // changes during the recovery
    localparam real EARLIER_RETURN_SKEW_CYCLES = 28.0;
    localparam int  EARLIER_RETURN_FILL = 14;

    int earlier_return_blocks [4] = '{4, 12, 24, 33};

    task automatic trace_deskew(input real length_ns, input string reason);
        logic [31:0] deskew;
        logic [31:0] fill;
        logic [31:0] last_deskew;
        real         stop;
        last_deskew = '1;
        stop = $realtime + length_ns;
        while ($realtime < stop && !stop_request) begin
            reg_read(ADDR_DESKEW, deskew);
            reg_read(ADDR_FILL, fill);
            if (deskew != last_deskew)
                note($sformatf("%s: DESKEW %08h, FILL %08h", reason, deskew, fill));
            last_deskew = deskew;
        end
    endtask

    task automatic test_earlier_return();
        int lead;
        set_offsets(5600.0, 5600.0);
        set_schedule(40, 340, 0, 96);
        lead = int'(EARLIER_RETURN_SKEW_CYCLES * credit_per_cycle(1));
        src_lead_bits = '{0, lead, lead, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        run_sampling_fills(4.0 * skp_interval_ns());
        jump_check = 1;
        units_check = 1;
        arm_stream_checks(1);
        for (int t = 0; t < plusarg_int("earlier_returns", 3) && !stop_request; t++) begin
            string reason;
            int    block;
            block = earlier_return_blocks[t % 4];
            reason = $sformatf("rx_rst_n0 at block %0d of the SKP interval, rx lane 1 at %0d words or more", block,
                               EARLIER_RETURN_FILL);
            wait_fill(1, EARLIER_RETURN_FILL, 1, reason);
            while (src_index[1] % skp_blocks[1] != block && !stop_request)
                @(posedge rx_clk[1]);
            @(posedge rx_clk[0]);
            #(0.5 * rx_period_ns[0]);
            rx_rst_n[0] = 1'b0;
            pair_reset_start[0] = $realtime;
            open_windows_from(4'b0011, reason);
            fork
                trace_deskew(recovery_ns(), reason);
                begin
                    #(rx_reset_ns(0));
                    rx_rst_n[0] = 1'b1;
                    pair_reset_end[0] = $realtime;
                end
            join
            wait_windows(reason);
            run_for(2.0 * skp_interval_ns());
        end
        jump_check = 0;
        units_check = 0;
        arm_stream_checks(0, "earlier_return");
        check_parity_counters();
    endtask

    // One SKP block of one lane of the host pair loses its marker to a bit error in its first SKP
    // symbol, so the aligner takes it for an ordered set, while the pair stays deskewed. The lane
    // then numbers its sets one behind its partner, and the coordinator must learn the offset
    // again at the next joint exit. Commands already queued name sets up to two after the later
    // lane's last one in the old numbering and act one set late in the lane that lost its
    // marker, so at most two of the three common SKP sets after the error may differ, and every
    // later one must carry the same units on both transmit lanes. At +2,000 ppm the pair deletes
    // a unit about every third set
    localparam int LOST_MARKER_SETS = 16;
    localparam int LOST_MARKER_QUEUED_SETS = 3;
    localparam int LOST_MARKER_UNEQUAL = 2;

    task automatic lost_marker(input int lane, input string reason);
        longint      hit;
        longint      first;
        int          compared;
        int          deleted_before;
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
        deleted_before = snk_deleted[host_tx];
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

        // a run without SKP actions after the error would leave the offset untested
        note($sformatf("%s: SKP block %0d lost its marker, %0d of the next %0d common SKP sets differ, %0d common SKP sets compared after them, %0d deletions on tx lane %0d, %s",
                       reason, hit, unequal_seen[0] - differed, LOST_MARKER_QUEUED_SETS,
                       units_compared[host_tx / 2] - compared, snk_deleted[host_tx] - deleted_before, host_tx,
                       pair_last[host_tx / 2]));
        if (unequal_seen[0] - differed > LOST_MARKER_UNEQUAL)
            fail($sformatf("%s: %0d of the %0d common SKP sets after the error differ, bound %0d", reason,
                           unequal_seen[0] - differed, LOST_MARKER_QUEUED_SETS, LOST_MARKER_UNEQUAL));
        if (units_compared[host_tx / 2] - compared < LOST_MARKER_SETS - LOST_MARKER_QUEUED_SETS - 2)
            fail($sformatf("%s: only %0d common SKP sets compared in %0d SKP intervals", reason,
                           units_compared[host_tx / 2] - compared, LOST_MARKER_SETS));
        if (snk_deleted[host_tx] - deleted_before < LOST_MARKER_SETS / 4)
            fail($sformatf("%s: only %0d SKP deletions on tx lane %0d", reason, snk_deleted[host_tx] - deleted_before,
                           host_tx));
    endtask

    // the error on the earlier lane of the pair and then on the later one
    task automatic test_lost_marker();
        set_offsets(2000.0, 0.0);
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++) begin
            skp_n_random[l] = 0;
            skp_n_edges[l] = 0;
            skp_gap_blocks[l] = 0;
        end
        src_lead_bits = '{96, 0, 0, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        run_for(4.0 * skp_interval_ns());
        lost_marker(plusarg_int("lost_lane", 1), "rx lane 1, 3 cycles earlier than rx lane 0");
        lost_marker(plusarg_int("lost_lane2", 0), "rx lane 0, 3 cycles later than rx lane 1");
        check_parity_counters();
    endtask
