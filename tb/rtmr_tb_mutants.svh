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
