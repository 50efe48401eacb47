    // lane probes
    wire [3:0] probe_ctl_u3 = {dut.u_lane3.ctl_u3, dut.u_lane2.ctl_u3, dut.u_lane1.ctl_u3, dut.u_lane0.ctl_u3};
    int        probe_div4_edges [4] = '{0, 0, 0, 0};
    int        probe_rx_div4_edges [4] = '{0, 0, 0, 0};
    int        probe_u3_exits = 0;
    real       probe_u3_exit_at = -1.0;
    real       probe_status_sample_at = -1.0;

    always @(posedge dut.u_lane0.clk_div4) probe_div4_edges[0]++;
    always @(posedge dut.u_lane1.clk_div4) probe_div4_edges[1]++;
    always @(posedge dut.u_lane2.clk_div4) probe_div4_edges[2]++;
    always @(posedge dut.u_lane3.clk_div4) probe_div4_edges[3]++;
    always @(posedge dut.u_lane0.clk_rx_div4) probe_rx_div4_edges[0]++;
    always @(posedge dut.u_lane1.clk_rx_div4) probe_rx_div4_edges[1]++;
    always @(posedge dut.u_lane2.clk_rx_div4) probe_rx_div4_edges[2]++;
    always @(posedge dut.u_lane3.clk_rx_div4) probe_rx_div4_edges[3]++;
    always @(posedge dut.u_lane0.clk_div2_ctl) probe_status_sample_at = $realtime;

    always @(posedge dut.u3_exit) begin
        probe_u3_exits++;
        probe_u3_exit_at = $realtime;
    end

    localparam int LINE_STOP_HOLD_SAMPLES = 200;
    localparam int WAKE_BURST_SAMPLES = 24;
    localparam int WAKE_DROP_SAMPLES = 20;

    function automatic string lane_counts(input int counts [4], input int base [4]);
        return $sformatf("%0d %0d %0d %0d", counts[0] - base[0], counts[1] - base[1], counts[2] - base[2],
                         counts[3] - base[3]);
    endfunction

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
                sample = probe_status_sample_at;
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

    // the partners stop in U1, U2 or U3 and the line stays idle for 200 samples. Nothing may
    // wake the link and in U3 the datapath clocks stay stopped
    task automatic line_stop_in(input int command, input bit split);
        string       context_name;
        int          div4_before [4];
        int          rx_div4_before [4];
        int          exits_before;
        int          seen_before [4];
        real         stopped_at;
        real         dropped_at;
        logic [3:0]  dropped_value;
        logic [31:0] status;
        logic [3:0]  expected_u3;
        string       bursts;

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
        expected_u3 = command == 3 ? 4'hF : 4'h0;
        if (probe_ctl_u3 !== expected_u3)
            fail($sformatf("%s: ctl_u3 of lanes 3..0 reads %b before the stop, expected %b", context_name,
                           probe_ctl_u3, expected_u3));

        for (int j = 0; j < 4; j++) begin
            div4_before[j] = probe_div4_edges[j];
            rx_div4_before[j] = probe_rx_div4_edges[j];
            seen_before[j] = lfps_seen[j];
        end
        exits_before = probe_u3_exits;
        rx0_line_stop(split, stopped_at);

        dropped_at = -1.0;
        dropped_value = expected_u3;
        repeat (LINE_STOP_HOLD_SAMPLES) begin
            @(posedge dut.u_lane0.clk_div2_ctl);
            if (probe_ctl_u3 !== expected_u3 && dropped_at < 0.0) begin
                dropped_at = $realtime;
                dropped_value = probe_ctl_u3;
                fail($sformatf("%s: ctl_u3 of lanes 3..0 reads %b at %0.3f ns, %0.1f ns after the stop, expected %b until a wake-up LFPS",
                               context_name, probe_ctl_u3, $realtime, $realtime - stopped_at, expected_u3));
            end
        end
        stop_traffic();

        if (command == 3) begin
            for (int j = 0; j < 4; j++)
                if (probe_div4_edges[j] != div4_before[j] || probe_rx_div4_edges[j] != rx_div4_before[j]) begin
                    fail($sformatf("%s: over %0d samples from the stop at %0.3f ns the lanes' tx_clk_div4 rose %s and rx_clk_div4 %s times, expected none in U3",
                                   context_name, LINE_STOP_HOLD_SAMPLES, stopped_at,
                                   lane_counts(probe_div4_edges, div4_before),
                                   lane_counts(probe_rx_div4_edges, rx_div4_before)));
                    break;
                end
            if (probe_u3_exits != exits_before)
                fail($sformatf("%s: u3_exit rose %0d times, first at %0.3f ns, %0.1f ns after the stop, expected none without a wake-up LFPS",
                               context_name, probe_u3_exits - exits_before, probe_u3_exit_at,
                               probe_u3_exit_at - stopped_at));
        end

        // a source lane that showed neither bit for one rx_clk cycle may have one sample
        // forwarded, since short bursts are forwarded too
        for (int j = 0; j < 4; j++) begin
            if (tx_ctrl[j][2])
                fail($sformatf("%s: tx lane %0d still sends LFPS at %0.3f ns, %0d samples after the stop", context_name,
                               j, $realtime, LINE_STOP_HOLD_SAMPLES));
            for (int b = seen_before[j]; b < lfps_seen[j]; b++) begin
                real length;
                length = lfps_seen_ns[j][b % 64];
                if (!split || length > div2_ns() + 0.01)
                    fail($sformatf("%s: tx lane %0d sent an LFPS burst of %0.1f ns at %0.3f ns, expected %s",
                                   context_name, j, length, lfps_seen_at[j][b % 64],
                                   split ? "at most one sample (1.6 ns)" : "none"));
            end
        end

        bursts = "";
        for (int j = 0; j < 4; j++)
            for (int b = seen_before[j]; b < lfps_seen[j]; b++)
                bursts = {bursts, $sformatf(" tx lane %0d %0.1f ns at %0.3f ns,", j, lfps_seen_ns[j][b % 64],
                                            lfps_seen_at[j][b % 64])};

        reg_read(ADDR_LINK_STATUS, status);
        if (status[2:0] != 3'(STATE_U0 + command) || status[15:12] != 4'hF || status[19:16] != 4'h0)
            fail($sformatf("%s: LINK_STATUS %08h at %0.3f ns, expected state %0d, lanes 3..0 in electrical idle, none with CDR lock",
                           context_name, status, $realtime, STATE_U0 + command));
        note($sformatf("%s: %0d samples idle, ctl_u3 %b, LINK_STATUS %08h, LFPS sent:%s", context_name,
                       LINE_STOP_HOLD_SAMPLES, probe_ctl_u3, status, bursts == "" ? " none" : bursts));
    endtask

    // a wake-up burst of 24 samples from the host side, then traffic, and U0
    task automatic line_wake(input int command);
        string      context_name;
        int         exits_before;
        int         seen_before [4];
        bit         forwarded;
        logic [3:0] waking;
        real        end_at;

        context_name = $sformatf("U%0d wake-up by a burst of %0d samples on rx lane 0", command, WAKE_BURST_SAMPLES);
        exits_before = probe_u3_exits;
        for (int j = 0; j < 4; j++)
            seen_before[j] = lfps_seen[j];
        waking = side_lanes(0, link_x2, link_flip);
        lfps_burst(waking, WAKE_BURST_SAMPLES * div2_ns(), 0.0);
        end_at = $realtime;
        repeat (WAKE_DROP_SAMPLES)
            @(posedge dut.u_lane0.clk_div2_ctl);
        if (command == 3) begin
            if (probe_ctl_u3 !== 4'h0)
                fail($sformatf("%s: ctl_u3 of lanes 3..0 reads %b at %0.3f ns, %0d samples after the burst, expected 0000",
                               context_name, probe_ctl_u3, $realtime, WAKE_DROP_SAMPLES));
        end
        forwarded = 0;
        for (int j = 0; j < 4; j++)
            if (snk_source[j] >= 0 && waking[snk_source[j]] && lfps_seen[j] > seen_before[j])
                forwarded = 1;
        if (!forwarded)
            fail($sformatf("%s: no LFPS burst at the transmit pins by %0.3f ns", context_name, $realtime));

        start_traffic(data_lanes, link_rate_10g);
        wait_state(STATE_U0, 3000.0, context_name);
        if (command == 3 && probe_u3_exits == exits_before)
            fail($sformatf("%s: u3_exit did not rise between the burst's end at %0.3f ns and %0.3f ns", context_name,
                           end_at, $realtime));
        link_in_u0 = 1;
        note($sformatf("%s: burst ended at %0.3f ns, ctl_u3 %b", context_name, end_at, probe_ctl_u3));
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
