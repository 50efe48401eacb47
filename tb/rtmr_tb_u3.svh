    // rising edges of the top's tx_clk_div2, which axi_phase marks, and of every lane's
    real div2_rise_at = -1.0;

    always @(negedge tx_clk)
        if (axi_phase)
            div2_rise_at = $realtime - tx_period_ns / 2.0;

    // the low-power checks that reach inside the design run in the probe when it is built in
    bit         u3_probe_hold = 0;
    bit         u3_probe_wake = 0;
    logic [3:0] u3_probe_expected = 4'h0;
    string      u3_probe_context = "";

    localparam int LINE_STOP_HOLD_SAMPLES = 200;
    localparam int WAKE_BURST_SAMPLES = 24;

    // With split set, rx lane 0 drops CDR lock one rx_clk edge ahead of raising electrical idle,
    // and the two edges enclose a sampling edge of its status synchronizer. Neither register has
    // a delay here, so this stands for two bits launched together that cross one sample apart
    task automatic rx0_line_stop(input bit split, output real stopped_at);
        real margin;
        real capture;
        real sample;
        margin = 0.02;
        if (split) begin
            forever begin
                @(negedge rx_clk[0]);
                #(0.01);
                // the source drives at the next falling edge, captured half a period later
                capture = $realtime - 0.01 + 1.5 * rx_period_ns[0];
                sample = div2_rise_at;
                while (sample < capture + margin)
                    sample += div2_ns();
                if (sample < capture + rx_period_ns[0] - margin)
                    break;
            end
            src_mode[0] = MODE_LFPS;
        end else begin
            src_mode[0] = MODE_IDLE;
        end
        @(negedge rx_clk[0]);
        stopped_at = $realtime;
        #(0.01);
        src_mode[0] = MODE_IDLE;
        if (split)
            note($sformatf("rx lane 0: the pin register takes CDR lock low at %0.3f ns and electrical idle high at %0.3f ns, the status synchronizer samples at %0.3f ns",
                           capture, capture + rx_period_ns[0], sample));
    endtask

    // The partners stop in U1, U2 or U3 and the line stays idle for 200 samples, which must
    // leave the state as it is. In U3 the lanes' lock and elastic fill are registers of the
    // stopped datapath clocks, so LINK_STATUS and FILL must keep the values of the entry
    task automatic line_stop_in(input int command, input bit split);
        string       context_name;
        int          seen_before [4];
        real         stopped_at;
        real         hold_end;
        logic [31:0] status_entry;
        logic [31:0] fill_entry;
        logic [31:0] status;
        logic [31:0] fill;
        bit          status_bad;
        string       bursts;
        bit          failed;

        context_name = $sformatf("U%0d, rx lane 0 going idle with CDR lock and electrical idle %s", command,
                                 split ? "one status sample apart" : "in one status sample");
        for (int j = 0; j < 4; j++)
            snk_active[j] = 0;
        link_in_u0 = 0;
        reg_write(ADDR_LINK_CMD, 32'(command));
        wait_state(STATE_U0 + command, 2000.0, $sformatf("LINK_CMD %0d", command));

        // every partner lane but rx lane 0 stops at once
        for (int l = 1; l < 4; l++)
            src_mode[l] = MODE_IDLE;
        #(200.0);
        reg_read(ADDR_LINK_STATUS, status_entry);
        reg_read(ADDR_FILL, fill_entry);
        for (int j = 0; j < 4; j++)
            seen_before[j] = lfps_seen[j];

        u3_probe_context = context_name;
        u3_probe_expected = command == 3 ? 4'hF : 4'h0;
        rx0_line_stop(split, stopped_at);
        u3_probe_hold = 1;

        // LINK_STATUS and FILL read back to back while the line is idle
        hold_end = stopped_at + LINE_STOP_HOLD_SAMPLES * div2_ns();
        failed = 0;
        while ($realtime < hold_end && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, status);
            reg_read(ADDR_FILL, fill);
            status_bad = status[2:0] != 3'(STATE_U0 + command);
            if (command == 3 && (status[11:8] != status_entry[11:8] || fill != fill_entry))
                status_bad = 1;
            if (status_bad && !failed) begin
                failed = 1;
                if (command == 3)
                    fail($sformatf("%s: LINK_STATUS %08h and FILL %08h at %0.3f ns, %0.1f ns after the stop, expected state 6 and, with the datapath clocks stopped, the locked lanes and fill of U3 entry (%08h, %08h)",
                                   context_name, status, fill, $realtime, $realtime - stopped_at, status_entry,
                                   fill_entry));
                else
                    fail($sformatf("%s: LINK_STATUS %08h at %0.3f ns, %0.1f ns after the stop, expected state %0d",
                                   context_name, status, $realtime, $realtime - stopped_at, STATE_U0 + command));
            end
        end
        u3_probe_hold = 0;
        stop_traffic();

        // a source lane that showed neither bit for one rx_clk cycle may have one sample
        // forwarded, since short bursts are forwarded too
        bursts = "";
        for (int j = 0; j < 4; j++) begin
            if (tx_ctrl[j][2])
                fail($sformatf("%s: tx lane %0d still sends LFPS at %0.3f ns, %0d samples after the stop", context_name,
                               j, $realtime, LINE_STOP_HOLD_SAMPLES));
            for (int b = seen_before[j]; b < lfps_seen[j]; b++) begin
                real length;
                length = lfps_seen_ns[j][b % 64];
                bursts = {bursts, $sformatf(" tx lane %0d %0.1f ns at %0.3f ns,", j, length, lfps_seen_at[j][b % 64])};
                if (!split || length > div2_ns() + 0.01)
                    fail($sformatf("%s: tx lane %0d sent an LFPS burst of %0.1f ns at %0.3f ns, expected %s",
                                   context_name, j, length, lfps_seen_at[j][b % 64],
                                   split ? "at most one sample (1.6 ns)" : "none"));
            end
        end

        if (status[15:12] != 4'hF || status[19:16] != 4'h0)
            fail($sformatf("%s: LINK_STATUS %08h at %0.3f ns, expected lanes 3..0 in electrical idle, none with CDR lock",
                           context_name, status, $realtime));
        note($sformatf("%s: %0d samples idle, LINK_STATUS %08h, FILL %08h (at entry %08h, %08h), LFPS sent:%s",
                       context_name, LINE_STOP_HOLD_SAMPLES, status, fill, status_entry, fill_entry,
                       bursts == "" ? " none" : bursts));
    endtask

    // a wake-up burst of 24 samples from the host side, then traffic, and U0
    task automatic line_wake(input int command);
        string      context_name;
        int         seen_before [4];
        bit         forwarded;
        logic [3:0] waking;
        real        end_at;

        context_name = $sformatf("U%0d wake-up by a burst of %0d samples on rx lane 0", command, WAKE_BURST_SAMPLES);
        for (int j = 0; j < 4; j++)
            seen_before[j] = lfps_seen[j];
        waking = side_lanes(0, link_x2, link_flip);
        u3_probe_context = context_name;
        u3_probe_wake = command == 3;
        lfps_burst(waking, WAKE_BURST_SAMPLES * div2_ns(), 0.0);
        end_at = $realtime;
        #(20 * div2_ns());
        forwarded = 0;
        for (int j = 0; j < 4; j++)
            if (snk_source[j] >= 0 && waking[snk_source[j]] && lfps_seen[j] > seen_before[j])
                forwarded = 1;
        if (!forwarded)
            fail($sformatf("%s: no LFPS burst at the transmit pins by %0.3f ns", context_name, $realtime));

        start_traffic(data_lanes, link_rate_10g);
        wait_state(STATE_U0, 3000.0, context_name);
        // the probe, when built in, judges the wake-up at this fall
        u3_probe_wake = 0;
        #(div2_ns());
        link_in_u0 = 1;
        note($sformatf("%s: burst ended at %0.3f ns", context_name, end_at));
    endtask

    task automatic test_u3_stop(input bit split);
        set_offsets(2000.0, -2000.0);
        set_schedule(20, 120, 0, 40);
        start_run();
        link_up(0, 0, 1, 1, 1);
        line_stop_in(3, split);
        line_wake(3);
    endtask

    task automatic test_u1_u2_stop_split();
        set_offsets(2000.0, -2000.0);
        set_schedule(20, 120, 0, 40);
        start_run();
        link_up(0, 0, 1, 1, 1);
        line_stop_in(1, 1);
        line_wake(1);
        line_stop_in(2, 1);
        line_wake(2);
    endtask

    // U3 stops of rx lane 0 with the electrical idle bit's path into the status synchronizer
    // longer than the CDR lock bit's. Only the probe (RTMR_STATUS_PROBE) gives the two paths
    // their times, from +idle_path_ps and +cdr_path_ps
    localparam int STATUS_PHASES = 16;

    real   idle_path_ns = 0.1;
    real   cdr_path_ns = 0.1;
    bit    status_probe_built = 0;
    bit    status_probe_hold = 0;
    bit    status_probe_end = 0;
    string status_probe_context = "";

    initial begin
        int picoseconds;
        if ($value$plusargs("idle_path_ps=%d", picoseconds))
            idle_path_ns = real'(picoseconds) / 1000.0;
        if ($value$plusargs("cdr_path_ps=%d", picoseconds))
            cdr_path_ns = real'(picoseconds) / 1000.0;
    end

    int    status_misses [2] = '{0, 0};
    string status_miss_names [2] = '{"stops with LINK_STATUS or FILL changed", "stops with LFPS at the transmit pins"};

    function automatic void status_miss(input int kind, input string message);
        if (status_misses[kind] == 0)
            fail(message);
        status_misses[kind]++;
    endfunction

    // rx lane 0 stops so that its CDR lock bit reaches the status synchronizer lead_ns ahead of
    // a sampling edge, a rising edge of tx_clk_div2. Electrical idle follows by the difference
    // of the two paths
    task automatic rx0_stop_at(input real lead_ns, output real stopped_at);
        real capture;
        real sample;
        forever begin
            @(negedge rx_clk[0]);
            #(0.01);
            capture = $realtime - 0.01 + 1.5 * rx_period_ns[0];
            sample = div2_rise_at;
            while (sample <= capture + cdr_path_ns)
                sample += div2_ns();
            if (sample - capture - cdr_path_ns > lead_ns - 0.01 && sample - capture - cdr_path_ns < lead_ns + 0.01)
                break;
        end
        src_mode[0] = MODE_IDLE;
        @(negedge rx_clk[0]);
        stopped_at = $realtime;
    endtask

    task automatic status_stop_in_u3(input int phase);
        string       context_name;
        int          seen_before [4];
        real         stopped_at;
        real         hold_end;
        logic [31:0] status_entry;
        logic [31:0] fill_entry;
        logic [31:0] status;
        logic [31:0] fill;
        bit          changed;
        string       bursts;

        context_name = $sformatf("U3 stop %0d, rx lane 0 electrical idle path %0.0f ps, CDR lock path %0.0f ps", phase,
                                 1000.0 * idle_path_ns, 1000.0 * cdr_path_ns);
        for (int j = 0; j < 4; j++)
            snk_active[j] = 0;
        link_in_u0 = 0;
        reg_write(ADDR_LINK_CMD, 32'd3);
        wait_state(STATE_U0 + 3, 2000.0, "LINK_CMD 3");

        // every partner lane but rx lane 0 stops at once
        for (int l = 1; l < 4; l++)
            src_mode[l] = MODE_IDLE;
        #(200.0);
        reg_read(ADDR_LINK_STATUS, status_entry);
        reg_read(ADDR_FILL, fill_entry);
        for (int j = 0; j < 4; j++)
            seen_before[j] = lfps_seen[j];

        status_probe_context = context_name;
        rx0_stop_at((100.0 * phase + 50.0) / 1000.0, stopped_at);
        status_probe_hold = 1;

        // LINK_STATUS and FILL read back to back while the line is idle
        hold_end = stopped_at + LINE_STOP_HOLD_SAMPLES * div2_ns();
        changed = 0;
        while ($realtime < hold_end && !stop_request) begin
            reg_read(ADDR_LINK_STATUS, status);
            reg_read(ADDR_FILL, fill);
            if (!changed && (status[2:0] != 3'(STATE_U0 + 3) || status[11:8] != status_entry[11:8] || fill != fill_entry)) begin
                changed = 1;
                status_miss(0, $sformatf("%s: LINK_STATUS %08h and FILL %08h at %0.3f ns, %0.1f ns after the stop, expected state 6 and, with the datapath clocks stopped, the locked lanes and fill of U3 entry (%08h, %08h)",
                                         context_name, status, fill, $realtime, $realtime - stopped_at, status_entry,
                                         fill_entry));
            end
        end
        status_probe_hold = 0;
        stop_traffic();

        bursts = "";
        for (int j = 0; j < 4; j++)
            for (int b = seen_before[j]; b < lfps_seen[j]; b++)
                bursts = {bursts, $sformatf(" tx lane %0d %0.1f ns at %0.3f ns,", j, lfps_seen_ns[j][b % 64],
                                            lfps_seen_at[j][b % 64])};
        if (bursts != "")
            status_miss(1, $sformatf("%s: LFPS at the transmit pins after the stop:%s expected none", context_name, bursts));
        if (status[15:12] != 4'hF || status[19:16] != 4'h0)
            fail($sformatf("%s: LINK_STATUS %08h at %0.3f ns, expected lanes 3..0 in electrical idle, none with CDR lock",
                           context_name, status, $realtime));
    endtask

    task automatic test_u3_status_skew();
        status_misses = '{0, 0};
        set_offsets(2000.0, -2000.0);
        set_schedule(20, 120, 0, 40);
        start_run();
        if (!status_probe_built) begin
            fail("u3_status_skew needs the status path probe (RTMR_STATUS_PROBE), which gives the paths their times");
            return;
        end
        link_up(0, 0, 1, 1, 1);
        for (int phase = 0; phase < STATUS_PHASES && !stop_request; phase++) begin
            status_stop_in_u3(phase);
            line_wake(3);
        end
        status_probe_end = 1;
        #(1.0);
        status_probe_end = 0;
        for (int kind = 0; kind < 2; kind++)
            if (status_misses[kind] > 1)
                fail($sformatf("%0d %s in %0d, the first reported above", status_misses[kind], status_miss_names[kind],
                               STATUS_PHASES));
    endtask
