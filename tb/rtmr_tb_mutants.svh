    // a K28.5 in the bytes that the receive hold gathers, swept over the raw word of the
    // period in which the hold ends. That raw word reaches the aligner with a count of zero,
    // so no lane may lock on it and count error words
    task automatic hold_comma_release(input int lane, input int lead_bits);
        int early;
        early = plusarg_int("hold_early", 12);
        @(posedge rx_clk[lane]);
        #(0.25 * rx_period_ns[lane]);
        rx_rst_n[lane] = 1'b0;
        repeat (reset_cycles - early)
            @(posedge rx_clk[lane]);
        #(0.25 * rx_period_ns[lane]);
        src_lead_bits[lane] = lead_bits;
        start_traffic(4'(1 << lane), 1'b0);
        repeat (early)
            @(posedge rx_clk[lane]);
        #(0.25 * rx_period_ns[lane]);
        rx_rst_n[lane] = 1'b1;
    endtask

    task automatic test_hold_comma();
        logic [31:0] counted [4];
        logic [31:0] data;
        int          first;
        int          trials;
        start_run();
        link_up(0, 0, 0, 1, 1);
        first = plusarg_int("hold_first", 8);
        trials = plusarg_int("hold_trials", 16);
        for (int trial = first; trial < first + trials; trial++) begin
            open_windows_from(4'hF, $sformatf("hold release %0d", trial));
            for (int l = 0; l < 4; l++)
                src_mode[l] = MODE_FILLER;
            #(200.0);
            for (int l = 0; l < 4; l++)
                reg_read(ADDR_ERRORS + 12'(4 * l), counted[l]);
            fork
                hold_comma_release(0, trial);
                hold_comma_release(1, trial);
                hold_comma_release(2, trial);
                hold_comma_release(3, trial);
            join
            open_windows_from(4'hF, $sformatf("hold release %0d", trial));
            wait_windows($sformatf("hold release %0d", trial));
            #(400.0);
            for (int l = 0; l < 4; l++) begin
                reg_read(ADDR_ERRORS + 12'(4 * l), data);
                if (data[15:0] != counted[l][15:0])
                    fail($sformatf("hold release %0d with the line %0d bits later: ERRORS%0d went from %0d to %0d error words",
                                   trial, trial, l, counted[l][15:0], data[15:0]));
            end
        end
        src_lead_bits = '{0, 0, 0, 0};
    endtask

    // A held lane whose words run is restarted when its fill leaves 8 to 16 words, and the seek
    // brings it back to half fill before it reads on. A lane that reads 16 words or more must
    // therefore read half fill again within three words of drift at its offset (one word is
    // 3.2 ns at 10 GT/s and about 8 ns at 5 GT/s, over the offset), and 200 ns for the reads
    function automatic real held_restart_ns(input int lane);
        real offset;
        offset = tx_period_ns / rx_period_ns[lane] - 1.0;
        if (offset < 1.0e-4)
            return 1.0e12;
        return 3.0 * (link_rate_10g ? 3.2 : 8.0) / offset + 200.0;
    endfunction

    task automatic held_fill_watch(input logic [3:0] held, input real length_ns, input string reason);
        logic [31:0] data;
        real         start;
        real         high_at [4];
        int          high_fill [4];
        real         longest;
        start = $realtime;
        longest = 0.0;
        for (int l = 0; l < 4; l++)
            high_at[l] = -1.0;
        while ($realtime < start + length_ns - 100.0 && !stop_request) begin
            reg_read(ADDR_FILL, data);
            for (int l = 0; l < 4; l++) begin
                int fill;
                if (!held[l] || !rx_rst_n[l] || src_mode[l] != MODE_DATA)
                    continue;
                fill = int'(data[8 * l +: 5]);
                if (fill >= HALF_FILL + 4 && high_at[l] < 0.0) begin
                    high_at[l] = $realtime;
                    high_fill[l] = fill;
                end else if (fill <= HALF_FILL + 1 && high_at[l] >= 0.0) begin
                    if ($realtime - high_at[l] > longest)
                        longest = $realtime - high_at[l];
                    high_at[l] = -1.0;
                end
                if (high_at[l] >= 0.0 && $realtime > high_at[l] + held_restart_ns(l)) begin
                    fail($sformatf("%s: held rx lane %0d read %0d words at %0.1f ns and no half fill in the %0.1f ns since, bound %0.1f ns",
                                   reason, l, high_fill[l], high_at[l], $realtime - high_at[l], held_restart_ns(l)));
                    high_at[l] = -1.0;
                end
            end
            #(20.0);
        end
        note($sformatf("%s: held lanes back at half fill at most %0.1f ns after a fill of 16 words", reason, longest));
    endtask

    // Four graded sets in a row whose marker is lost in one lane give four lone exits of the
    // partner, and the pair must stop and pair again. One lost marker keeps the pair deskewed
    localparam int LONE_EXIT_SETS = 4;

    task automatic marker_losses(input int lane, input string reason);
        longint      hit;
        logic [31:0] status;
        bit          stopped;
        int          pair;
        real         deadline;
        pair = lane / 2;
        reg_read(ADDR_LINK_STATUS, status);
        if (!status[5 + pair])
            fail($sformatf("%s: LINK_STATUS %08h, pair %0d not deskewed before the lost markers", reason, status, pair));
        hit = (src_index[lane] / skp_blocks[lane] + 2) * skp_blocks[lane];
        src_hit_set[lane] = hit;
        src_hit_sets[lane] = LONE_EXIT_SETS;
        pair_reset_start[pair] = -1.0;
        unequal_from[pair] = hit;
        unequal_to[pair] = hit + (LONE_EXIT_SETS + LOST_MARKER_QUEUED_SETS) * skp_blocks[lane];
        stopped = 0;
        while (src_index[lane] < hit + (LONE_EXIT_SETS - 1) * skp_blocks[lane] && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, status);
            stopped |= !status[5 + pair];
            #(100.0);
        end

        // the pair stops as the fourth lost set leaves the lines, and its transmit lanes pause
        open_windows_from(4'(3 << (2 * pair)), reason);
        deadline = $realtime + 2.0 * skp_interval_ns();
        while ($realtime < deadline && !stopped && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, status);
            stopped |= !status[5 + pair];
            #(40.0);
        end
        if (!stopped)
            fail($sformatf("%s: LINK_STATUS %08h, pair %0d still deskewed after %0d lost markers in a row", reason, status,
                           pair, LONE_EXIT_SETS));
        wait_windows(reason);
        src_hit_set[lane] = -1;
        src_hit_sets[lane] = 1;
        unequal_to[pair] = 0;
    endtask

    task automatic test_marker_losses();
        set_offsets(0.0, 2000.0);
        set_schedule(40, 340, 0, 96);
        for (int l = 0; l < 4; l++) begin
            skp_n_random[l] = 0;
            skp_n_edges[l] = 0;
            skp_gap_blocks[l] = 0;
        end
        src_lead_bits = '{0, 0, 0, 96};
        start_run();
        link_up(1, 0, 1, 1, 1);
        run_for(4.0 * skp_interval_ns());
        marker_losses(3, "rx lane 3 loses the markers of four SKP blocks, 3 cycles later than rx lane 2");
        run_for(2.0 * skp_interval_ns());
        marker_losses(2, "rx lane 2 loses the markers of four SKP blocks, 3 cycles earlier than rx lane 3");
        check_parity_counters();
    endtask

    // rx lane 3 goes to electrical idle inside a SKP block of 24 SKP symbols, after the
    // aligner has delivered five or six of its seven words, before its SKPEND word. The line
    // must trim or seal the block, so that the transmit stream ends on a whole block
    task automatic test_skp_block_stop();
        int     slot;
        int     tx;
        int     partner_tx;
        longint block;
        set_offsets(5600.0, 5600.0);
        set_schedule(40, 340, 0, 96);
        src_lead_bits = '{0, 0, 0, 0};
        start_run();
        link_up(1, 0, 1, 1, 1);
        run_sampling_fills(4.0 * skp_interval_ns());
        tx = tx_lane_of(3);
        partner_tx = tx_lane_of(2);

        block = (src_index[3] / skp_blocks[3] + 1) * skp_blocks[3];
        src_longer_set[3] = block;
        while (src_index[3] != block && !stop_request)
            @(posedge rx_clk[3]);
        slot = int'(block % H10);
        while (8 * src_bytes[3] < h10_bit[3][slot] + plusarg_int("block_stop_bit", 230) && !stop_request)
            @(posedge rx_clk[3]);
        gap_check = 0;
        jump_check = 1;
        snk_restart_check[tx] = 1;
        snk_restart_check[partner_tx] = 1;
        open_window(partner_tx, 1.0e7, "rx lane 3 in electrical idle");
        src_mode[3] = MODE_IDLE;
        note($sformatf("rx lane 3 electrical idle within SKP block %0d of 6 SKP words", block));
        run_for(600.0);
        open_window(tx, recovery_ns(), "rx lane 3 in electrical idle");
        gap_check = 1;
        jump_check = 0;
        snk_restart_check[tx] = 0;
        snk_restart_check[partner_tx] = 0;
        src_longer_set[3] = -1;
    endtask
