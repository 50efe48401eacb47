    // The x2 fill band of a lane on FILL and the longest delay of a line on DESKEW. The band is
    // the specification's (a running or refilled lane within 5 words of half fill)
    localparam int FILL_BAND_LOW = HALF_FILL - RETURN_FILL_OFFSET;
    localparam int FILL_BAND_HIGH = HALF_FILL + RETURN_FILL_OFFSET;
    localparam int DESKEW_LONGEST = 30;
    localparam int RANDOM_SKEW_LONGEST = 30;
    localparam real BAND_ARM_NS = 300.0;

    bit    band_watch_on = 0;
    bit    band_live [4] = '{0, 0, 0, 0};
    real   band_armed_after [4] = '{0.0, 0.0, 0.0, 0.0};
    bit    band_reported [4] = '{0, 0, 0, 0};
    bit    delay_reported [4] = '{0, 0, 0, 0};
    bit    difference_reported [2] = '{0, 0};
    int    band_lowest [4];
    int    band_highest [4];
    int    delay_highest [4];
    string band_where = "";

    // A lane is judged from its first sample at half fill that comes at least BAND_ARM_NS after
    // its stream restarted, so that a sample taken before the reset reaches the read side is
    // not mistaken for the refilled buffer
    function automatic void band_restart(input int lane, input real from_ns);
        band_live[lane] = 0;
        band_armed_after[lane] = from_ns + BAND_ARM_NS;
    endfunction

    task automatic band_watch();
        while (band_watch_on && !stop_request) begin
            logic [31:0] fill;
            logic [31:0] deskew;
            reg_read(ADDR_FILL, fill);
            reg_read(ADDR_DESKEW, deskew);
            for (int l = 0; l < 4; l++) begin
                int value;
                int delay;
                value = int'(fill[8 * l +: 5]);
                delay = int'(deskew[8 * l +: 5]);
                if (!rx_rst_n[l])
                    band_restart(l, $realtime);
                else if (!band_live[l] && value >= HALF_FILL && $realtime >= band_armed_after[l])
                    band_live[l] = 1;
                if (delay > delay_highest[l])
                    delay_highest[l] = delay;
                if (delay > DESKEW_LONGEST && !delay_reported[l]) begin
                    fail($sformatf("%s: DESKEW %08h, lane %0d at %0d cycles, beyond the line's range of %0d", band_where,
                                   deskew, l, delay, DESKEW_LONGEST));
                    delay_reported[l] = 1;
                end
                if (!band_live[l])
                    continue;
                if (value < band_lowest[l])
                    band_lowest[l] = value;
                if (value > band_highest[l])
                    band_highest[l] = value;
                if ((value < FILL_BAND_LOW || value > FILL_BAND_HIGH) && !band_reported[l]) begin
                    fail($sformatf("%s: FILL %08h, rx lane %0d at %0d words, band %0d to %0d (DESKEW %08h)", band_where,
                                   fill, l, value, FILL_BAND_LOW, FILL_BAND_HIGH, deskew));
                    band_reported[l] = 1;
                end
            end
            for (int pair = 0; pair < 2; pair++) begin
                int difference;
                if (!pair_following(pair) || difference_reported[pair])
                    continue;
                difference = int'(fill[16 * pair +: 5]) - int'(fill[16 * pair + 8 +: 5]);
                if (difference < 0)
                    difference = -difference;
                if (difference > fill_difference_bound()) begin
                    fail($sformatf("%s: FILL %08h, rx lanes %0d and %0d differ by %0d words, bound %0d after the load",
                                   band_where, fill, 2 * pair, 2 * pair + 1, difference, fill_difference_bound()));
                    difference_reported[pair] = 1;
                end
            end
            #(200.0);
        end
    endtask

    // recovery is not judged here, so a pair that stays unpaired only leaves a note
    task automatic random_settle(input logic [3:0] lanes, input real limit_ns, input string reason);
        real deadline;
        bit  open;
        deadline = $realtime + limit_ns;
        forever begin
            open = 0;
            for (int j = 0; j < 4; j++)
                if (snk_active[j] && window_open[j] && lanes[snk_source[j]])
                    open = 1;
            if (!open || $realtime >= deadline || stop_request)
                break;
            #(20.0);
        end
        if (open)
            note($sformatf("%s: a transmit lane of rx lanes %b does not follow its stream %0.0f ns later", reason, lanes,
                           limit_ns));
    endtask

    function automatic void hold_windows(input logic [3:0] lanes, input string reason);
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] >= 0 && lanes[snk_source[j]])
                open_window(j, 1.0e7, reason);
    endfunction

    // One lane of a pair in receive reset for a random length from the minimum up, at a random
    // point of the SKP interval. Every draw is made before the two pairs fork, so that both
    // simulators see the same stimulus
    typedef struct {
        int  lane;
        real length_ns;
        real start_ns;
        real phase;
    } random_reset_t;

    function automatic random_reset_t draw_reset(input int pair);
        random_reset_t draw;
        int            kind;
        draw.lane = 2 * pair + int'(next_random() % 2);
        kind = int'(next_random() % 8);
        if (kind < 5)
            draw.length_ns = rx_reset_ns(draw.lane) + real'(next_random() % 64) * rx_period_ns[draw.lane];
        else if (kind < 7)
            draw.length_ns = rx_reset_ns(draw.lane) + random_fraction() * 2.0 * skp_interval_ns();
        else
            draw.length_ns = 2000.0 + random_fraction() * 3000.0;
        draw.start_ns = random_fraction() * 2.0 * skp_interval_ns();
        draw.phase = random_fraction();
        return draw;
    endfunction

    task automatic random_receive_reset(input int pair, input random_reset_t draw, input string reason);
        logic [31:0] fill;
        #(draw.start_ns);
        @(posedge rx_clk[draw.lane]);
        #(draw.phase * rx_period_ns[draw.lane]);
        rx_rst_n[draw.lane] = 1'b0;
        pair_reset_start[pair] = $realtime;
        hold_windows(pair_of(draw.lane), reason);
        #(draw.length_ns);
        rx_rst_n[draw.lane] = 1'b1;
        pair_reset_end[pair] = $realtime;
        band_restart(draw.lane, $realtime);
        reg_read(ADDR_FILL, fill);
        note($sformatf("%s: rx_rst_n%0d released after %0.1f ns, FILL %08h", reason, draw.lane, draw.length_ns, fill));
    endtask

    // One training per round at the seed's rate, both pairs trained without skew and then moved
    // to a random line skew by a slip of the later line, each pair at a random sign of 5,600 ppm
    // and SKP sets in close groups. Each trial then resets one lane of each pair
    task automatic random_round(input int round, input int trials);
        bit          rate_10g;
        int          skew [2];
        int          later [2];
        real         ppm [2];
        string       where;
        logic [31:0] deskew;
        rate_10g = (seed + round) % 2 == 1;
        for (int pair = 0; pair < 2; pair++) begin
            skew[pair] = int'(next_random() % (RANDOM_SKEW_LONGEST + 1));
            later[pair] = 2 * pair + int'(next_random() % 2);
            ppm[pair] = next_random() % 2 == 0 ? 5600.0 : -5600.0;
        end
        set_offsets(ppm[0], ppm[1]);
        if (rate_10g) begin
            set_schedule(40, 340, 0, 96);
            for (int l = 0; l < 4; l++)
                skp_gap_blocks[l] = 1 + int'(next_random() % 2);
        end else begin
            set_schedule(40, 340, SET_GAP_SYMBOLS + int'(next_random() % 24), 96);
        end
        src_lead_bits = '{0, 0, 0, 0};
        for (int l = 0; l < 4; l++) begin
            band_lowest[l] = 2 * HALF_FILL;
            band_highest[l] = 0;
            delay_highest[l] = 0;
        end
        where = $sformatf("round %0d at %0d GT/s, skew %0d cycles on rx lane %0d and %0d on rx lane %0d, %0.0f and %0.0f ppm",
                          round, rate_10g ? 10 : 5, skew[0], later[0], skew[1], later[1], ppm[0], ppm[1]);
        note(where);
        if (round == 0)
            start_run();
        else
            transmit_reset(where);
        jump_check = 0;
        units_check = 0;
        link_up(1, 0, rate_10g, 1, 1);
        for (int l = 0; l < 4; l++)
            band_restart(l, $realtime - BAND_ARM_NS);

        // the skew comes from a slip of the later line, a break that both pairs measure afresh
        for (int pair = 0; pair < 2; pair++) begin
            src_slip[later[pair]] = int'(real'(skew[pair]) * credit_per_cycle(rate_10g));
            pair_reset_start[pair] = $realtime;
            pair_reset_end[pair] = $realtime + skp_interval_ns();
            band_restart(later[pair], $realtime + skp_interval_ns());
        end
        hold_windows(4'b1111, $sformatf("the skew of %s", where));
        arm_stream_checks(1);
        band_where = where;
        band_watch_on = 1;
        fork
            band_watch();
            begin
                random_settle(4'b1111, recovery_ns() + 2.0 * skp_interval_ns(), where);
                jump_check = 1;
                units_check = 1;
                for (int t = 0; t < trials && !stop_request; t++) begin
                    string         reason;
                    random_reset_t draws [2];
                    reason = $sformatf("%s, trial %0d", where, t);
                    band_where = reason;
                    band_reported = '{0, 0, 0, 0};
                    delay_reported = '{0, 0, 0, 0};
                    difference_reported = '{0, 0};
                    units_reported = '{0, 0};
                    // the sign of a pair may change between trials
                    if (next_random() % 3 == 0) begin
                        int pair;
                        pair = int'(next_random() % 2);
                        ppm[pair] = -ppm[pair];
                        set_offsets(ppm[0], ppm[1]);
                        note($sformatf("%s: %0.0f and %0.0f ppm", reason, ppm[0], ppm[1]));
                    end
                    reg_read(ADDR_DESKEW, deskew);
                    note($sformatf("%s: DESKEW %08h", reason, deskew));
                    draws[0] = draw_reset(0);
                    draws[1] = draw_reset(1);
                    fork
                        random_receive_reset(0, draws[0], reason);
                        random_receive_reset(1, draws[1], reason);
                    join
                    reg_expect(ADDR_ID, ID_VALUE);
                    random_settle(4'b1111, recovery_ns(), reason);
                    run_for(3.0 * skp_interval_ns());
                    reg_read(ADDR_DESKEW, deskew);
                    note($sformatf("%s: DESKEW %08h after the returns, %0d and %0d common SKP sets compared", reason,
                                   deskew, units_compared[0], units_compared[1]));
                end
                band_watch_on = 0;
            end
        join
        jump_check = 0;
        units_check = 0;
        arm_stream_checks(0, where);
        for (int l = 0; l < 4; l++)
            note($sformatf("%s: rx lane %0d FILL %0d to %0d words, DESKEW up to %0d cycles", where, l, band_lowest[l],
                           band_highest[l], delay_highest[l]));
    endtask

    task automatic test_random_resets();
        int rounds;
        int trials;
        rounds = plusarg_int("random_rounds", 1);
        trials = plusarg_int("random_trials", 3);
        units_compared = '{0, 0};
        for (int round = 0; round < rounds && !stop_request; round++)
            random_round(round, trials);
        for (int l = 0; l < 4; l++)
            skp_gap_blocks[l] = 0;
        if (units_compared[0] + units_compared[1] == 0)
            fail("random receive resets: no common SKP set of a pair was compared");
        note($sformatf("random receive resets: %0d and %0d common SKP sets compared", units_compared[0],
                       units_compared[1]));
    endtask
