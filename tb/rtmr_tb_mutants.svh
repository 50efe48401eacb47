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
