`timescale 1ns/1fs

module rtmr_tb;

    import rtmr_line_pkg::*;
    import rtmr_link_pkg::*;
    import rtmr_tb_pkg::*;

    real          tx_period_ns = 0.8;
    int           reset_cycles = 16;
    real          watchdog_ns = 120000.0;

    // the deskew accepts up to 30 cycles; the extreme runs leave room for a fill difference
    localparam real SKEW_EXTREME_CYCLES = 28.0;
    // line skew that a pair accepts when it must survive a receive reset of one lane, whose
    // partner may then stand 5 words from half fill
    localparam real RESET_SKEW_CYCLES_10G = 25.0;
    localparam real RESET_SKEW_CYCLES_5G = 17.0;
    localparam int  HALF_FILL = 12;
    localparam int  RETURN_FILL_OFFSET = 5;
    localparam int  WARM_RESET_CYCLES = 2048;
    localparam int  WARM_RESET_READ_CYCLES = 40;
    localparam int  COMMA_SLIP_SET_SYMBOLS = 400;
    localparam real COMMA_SLIP_RECOVERY_NS = 600.0;
    // 72 tx_clk_div4 cycles without a set make a marker a pairing candidate
    localparam real PAIRING_INTERVAL_NS = 230.4;
    // reset and hold release, the ready handshake (64 ns), refill to half fill, the deskew
    // range (96 ns) and the pipeline to the pins
    localparam real RESTART_NS = 500.0;
    // Both transmit lanes of a pair send again within three SKP intervals and PAIR_GAP_NS of the
    // release of one lane's receive reset: the lane's lock, at most an interval, its ready
    // handshake, and the time to pair of two intervals and 93 tx_clk_div4 cycles at 10 GT/s or
    // 115 at 5 GT/s. The 10 GT/s figure is the specification's (Deskew, Restarts), and the
    // 5 GT/s one is summed the same way. The running lane's gap adds its partner's absence
    localparam real PAIR_GAP_NS [2] = '{450.0, 380.0};
    string        test = "workload";
    int unsigned  seed = 1;
    int unsigned  random_state = 1;
    string        current_test = "";
    real          test_deadline = 0.0;

    logic         tx_clk = 1'b0;
    logic         tx_rst_n = 1'b0;
    logic [3:0]   rx_rst_n = 4'h0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [9:0]   scan_in = '0;
    wire  [9:0]   scan_out;

    wire  [3:0]   rx_clk;
    wire  [7:0]   rx_data [4];
    wire  [2:0]   rx_status [4];
    wire  [7:0]   tx_data [4];
    wire  [3:0]   tx_ctrl [4];

    wire          axi_awvalid;
    wire          axi_awready;
    wire  [11:0]  axi_awaddr;
    wire          axi_wvalid;
    wire          axi_wready;
    wire  [31:0]  axi_wdata;
    wire  [3:0]   axi_wstrb;
    wire          axi_bvalid;
    wire          axi_bready;
    wire  [1:0]   axi_bresp;
    wire          axi_arvalid;
    wire          axi_arready;
    wire  [11:0]  axi_araddr;
    wire          axi_rvalid;
    wire          axi_rready;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;
    wire          axi_phase;

    rtmr dut (
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_rst_n),
        .rx_clk0         (rx_clk[0]),
        .rx_clk1         (rx_clk[1]),
        .rx_clk2         (rx_clk[2]),
        .rx_clk3         (rx_clk[3]),
        .rx_rst_n0       (rx_rst_n[0]),
        .rx_rst_n1       (rx_rst_n[1]),
        .rx_rst_n2       (rx_rst_n[2]),
        .rx_rst_n3       (rx_rst_n[3]),
        .phy0_rx_data    (rx_data[0]),
        .phy1_rx_data    (rx_data[1]),
        .phy2_rx_data    (rx_data[2]),
        .phy3_rx_data    (rx_data[3]),
        .phy0_rx_status  (rx_status[0]),
        .phy1_rx_status  (rx_status[1]),
        .phy2_rx_status  (rx_status[2]),
        .phy3_rx_status  (rx_status[3]),
        .phy0_tx_data    (tx_data[0]),
        .phy1_tx_data    (tx_data[1]),
        .phy2_tx_data    (tx_data[2]),
        .phy3_tx_data    (tx_data[3]),
        .phy0_tx_ctrl    (tx_ctrl[0]),
        .phy1_tx_ctrl    (tx_ctrl[1]),
        .phy2_tx_ctrl    (tx_ctrl[2]),
        .phy3_tx_ctrl    (tx_ctrl[3]),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_phase       (axi_phase),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    for (genvar i = 0; i < 4; i++) begin : lane
        rtmr_tb_source #(.LANE(i)) u_source (
            .rx_clk    (rx_clk[i]),
            .rx_data   (rx_data[i]),
            .rx_status (rx_status[i])
        );

        rtmr_tb_sink #(.LANE(i)) u_sink (
            .tx_clk  (tx_clk),
            .tx_data (tx_data[i]),
            .tx_ctrl (tx_ctrl[i])
        );
    end

`ifdef RTMR_DESKEW_PROBE
    rtmr_tb_deskew_probe u_deskew_probe ();
`endif

`ifdef RTMR_LINE_PROBE
    rtmr_tb_line_probe u_line_probe ();
`endif

`ifdef RTMR_SKEW_PROBE
    rtmr_tb_skew_probe u_skew_probe ();
`endif

`ifdef RTMR_U3_PROBE
    rtmr_tb_u3_probe u_u3_probe ();
`endif

`ifdef RTMR_STATUS_PROBE
    rtmr_tb_status_probe u_status_probe ();
`endif

    rtmr_tb_axi u_axi (
        .tx_clk      (tx_clk),
        .tx_rst_n    (tx_rst_n),
        .axi_phase   (axi_phase),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp)
    );

    initial begin
        wait (config_ready);
        forever begin
            #(tx_period_ns / 2.0);
            tx_clk = ~tx_clk;
        end
    end

    // transmit pins in electrical idle from the third tx_clk edge of tx_rst_n, where the
    // synchronized reset first acts, until training starts
    int reset_edges = 0;
    bit expect_tx_idle = 0;

    always @(posedge tx_clk)
        reset_edges = tx_rst_n ? 0 : reset_edges + 1;

    always @(negedge tx_clk) begin
        if (reset_applied && (reset_edges >= RESET_ASSERT_EDGES + 1 || expect_tx_idle))
            for (int j = 0; j < 4; j++)
                if (tx_ctrl[j] !== 4'b0010)
                    fail($sformatf("tx lane %0d ctrl %b, expected electrical idle %s", j, tx_ctrl[j],
                                   tx_rst_n ? "before training" : "during tx_rst_n"));
    end

    // scan data changes every one to four cycles with scan_en low, so that a scan flop that
    // takes it outside shift shows up as a mismatch in the netlist runs. scan_out is left unread
    int unsigned scan_count = 0;
    int          scan_hold = 0;

    always @(posedge tx_clk) begin
        if (scan_hold == 0) begin
            logic [31:0] value;
            value = mix(scan_count, 64'(seed), 32'h5CA7);
            scan_in <= value[9:0];
            scan_hold <= int'(value[31:30]);
            scan_count++;
        end else begin
            scan_hold <= scan_hold - 1;
        end
    end

    // bench randomness, independent of the simulator's own seed
    function automatic int unsigned next_random();
        random_state = mix(random_state, 64'(seed), 32'h7777);
        return random_state;
    endfunction

    function automatic real random_fraction();
        return real'(next_random() % 10000) / 10000.0;
    endfunction

    function automatic real period_for_ppm(input real ppm);
        return tx_period_ns / (1.0 + ppm * 1.0e-6);
    endfunction

    // minimum reset lengths, in cycles of each reset's own clock
    function automatic real tx_reset_ns();
        return reset_cycles * tx_period_ns;
    endfunction

    function automatic real rx_reset_ns(input int lane);
        return reset_cycles * rx_period_ns[lane];
    endfunction

    function automatic real all_reset_ns();
        real longest;
        longest = tx_reset_ns();
        for (int l = 0; l < 4; l++)
            if (rx_reset_ns(l) > longest)
                longest = rx_reset_ns(l);
        return longest;
    endfunction

    function automatic real div2_ns();
        return 2.0 * tx_period_ns;
    endfunction

    function automatic real skp_interval_ns();
        if (link_rate_10g)
            return skp_blocks[0] * 13.2;
        return skp_symbols[0] * 2.0;
    endfunction

    function automatic real pair_gap_ns();
        return 3.0 * skp_interval_ns() + PAIR_GAP_NS[link_rate_10g];
    endfunction

    // In x2 a stream is back within one set interval (its lock block or COM) and the restart
    // allowance. It pairs at its first set that follows 72 cycles without one, at most the
    // pairing interval and one set interval later. A first measurement one cycle off is
    // dropped after four lone exits (two sets) and taken again at the next set, and the sinks
    // then need two sets in step
    function automatic real recovery_ns();
        if (!link_x2)
            return 14.0 * skp_interval_ns() + 1500.0;
        return RESTART_NS + PAIRING_INTERVAL_NS + 7.0 * skp_interval_ns();
    endfunction

    // registers. CTRL.x2 may change only while the tracker is disabled, which the bench knows from
    // a reset, or from a state read after a write that cleared CTRL.enable
    logic [31:0] ctrl_written = '0;
    bit          tracker_disabled = 1;

    always @(negedge tx_rst_n) begin
        ctrl_written = '0;
        tracker_disabled = 1;
    end

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
        logic [1:0] response;
        if (address == ADDR_CTRL && strobe[0] && data[CTRL_X2] != ctrl_written[CTRL_X2] &&
            (!tracker_disabled || ctrl_written[CTRL_ENABLE]))
            fail($sformatf("CTRL.x2 written from %b to %b while the tracker is not known to be disabled",
                           ctrl_written[CTRL_X2], data[CTRL_X2]));
        u_axi.write(address, data, strobe, response);
        if (!u_axi.aborted && response !== expected)
            fail($sformatf("write %03h: response %b, expected %b", address, response, expected));
        if (!u_axi.aborted && address == ADDR_CTRL && strobe[0] && response === RESP_OKAY) begin
            ctrl_written[7:0] = data[7:0];
            if (data[CTRL_ENABLE])
                tracker_disabled = 0;
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                            input logic [1:0] expected = RESP_OKAY);
        logic [1:0] response;
        u_axi.read(address, data, response);
        if (!u_axi.aborted && response !== expected)
            fail($sformatf("read %03h: response %b, expected %b", address, response, expected));
        if (!u_axi.aborted && expected == RESP_SLVERR && data !== 32'h0)
            fail($sformatf("read %03h: SLVERR with data %08h", address, data));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFFFFFF);
        logic [31:0] data;
        reg_read(address, data);
        if (!u_axi.aborted && (data & mask) !== (expected & mask))
            fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    endtask

    task automatic read_state(output int state);
        logic [31:0] data;
        reg_read(ADDR_LINK_STATUS, data);
        state = int'(data[2:0]);
        if (state == STATE_DISABLED && !ctrl_written[CTRL_ENABLE])
            tracker_disabled = 1;
    endtask

    task automatic wait_state(input int target, input real timeout_ns, input string context_name);
        int  state;
        real deadline;
        deadline = $realtime + timeout_ns;
        forever begin
            read_state(state);
            if (state == target)
                return;
            if ($realtime > deadline) begin
                fail($sformatf("%s: tracker in state %0d, expected %0d", context_name, state, target));
                return;
            end
            #(40.0);
        end
    endtask

    // link partners
    task automatic lfps_burst(input logic [3:0] lanes, input real length_ns, input real gap_ns, input bit bit3 = 0);
        for (int l = 0; l < 4; l++)
            if (lanes[l])
                src_mode[l] = MODE_LFPS;
        #(length_ns);
        for (int l = 0; l < 4; l++)
            if (lanes[l]) begin
                src_mode[l] = MODE_IDLE;
                lfps_sent_ns[l][lfps_sent[l] % 64] = length_ns;
                lfps_sent_bit3[l][lfps_sent[l] % 64] = bit3;
                lfps_sent[l]++;
            end
        #(gap_ns);
    endtask

    function automatic logic [3:0] side_lanes(input int side, input bit x2, input bit flip);
        if (side == 0)
            return x2 ? 4'b0011 : 4'b0001;
        if (x2)
            return 4'b1100;
        return flip ? 4'b1000 : 4'b0100;
    endfunction

    task automatic polling_bursts(input logic [3:0] lanes);
        for (int b = 0; b < POLLING_BURSTS; b++)
            lfps_burst(lanes, 24 * div2_ns(), 32 * div2_ns());
    endtask

    // a glitch of glitch_cycles goes out after bit glitch_after, when that is 0 to 2
    task automatic lbpm_message(input logic [3:0] lanes, input bit capable_10g, input int glitch_after = -1,
                                input int glitch_cycles = 0);
        logic [3:0] message;
        message = {capable_10g, 2'b00, 1'b1};
        for (int b = 0; b < 4; b++) begin
            lfps_burst(lanes, (message[b] ? LBPM_ONE_CYCLES + 32 : 24) * div2_ns(), 32 * div2_ns(), b == 3);
            if (b == glitch_after)
                lfps_burst(lanes, glitch_cycles * div2_ns(), 32 * div2_ns());
        end
    endtask

    // what a partner reads from the bursts that reach it, glitches of less than
    // GLITCH_CYCLES left out as its own receiver does
    function automatic bit partner_reads_10g(input int tx_lane, input int seen_before, output string bursts);
        int  good;
        int  bits;
        bit  message [4];
        good = 0;
        bits = 0;
        bursts = "";
        for (int b = seen_before; b < lfps_seen[tx_lane]; b++) begin
            int cycles;
            cycles = int'(lfps_seen_ns[tx_lane][b % 64] / div2_ns());
            bursts = {bursts, $sformatf(" %0d", cycles)};
            if (cycles < GLITCH_CYCLES)
                continue;
            good++;
            if (good <= POLLING_BURSTS || bits == 4)
                continue;
            if (bits == 0 && cycles < LBPM_ONE_CYCLES)
                continue;
            message[bits] = cycles >= LBPM_ONE_CYCLES;
            bits++;
        end
        if (bits != 4)
            fail($sformatf("tx lane %0d: the partner read %0d LBPM bits from bursts of%s cycles", tx_lane, bits, bursts));
        return bits == 4 && message[3];
    endfunction

    // the first transmit lane in use that faces a side
    function automatic int facing_lane(input int side);
        for (int j = 2 * side; j < 2 * side + 2; j++)
            if (snk_source[j] >= 0)
                return j;
        return -1;
    endfunction

    // both partners choose their rate from what they read, and must agree with each other
    // and with the rule of CTRL.allow_10g
    task automatic partners_settle(input int seen_before [4], input bit host_10g, input bit connector_10g,
                                   input bit allow_10g, output bit rate_10g);
        int    host_lane;
        int    connector_lane;
        bit    host_reads;
        bit    connector_reads;
        bit    host_rate;
        bit    connector_rate;
        string host_bursts;
        string connector_bursts;
        host_lane = facing_lane(0);
        connector_lane = facing_lane(1);
        host_reads = partner_reads_10g(host_lane, seen_before[host_lane], host_bursts);
        connector_reads = partner_reads_10g(connector_lane, seen_before[connector_lane], connector_bursts);
        host_rate = host_10g && host_reads;
        connector_rate = connector_10g && connector_reads;
        note($sformatf("host partner read%s cycles, connector partner read%s cycles", host_bursts, connector_bursts));
        if (host_rate != connector_rate)
            fail($sformatf("partners disagree: host at %0d GT/s, connector at %0d GT/s", host_rate ? 10 : 5,
                           connector_rate ? 10 : 5));
        if (host_rate != (allow_10g && host_10g && connector_10g))
            fail($sformatf("partners settle at %0d GT/s with allow_10g %b, host offering %0d and connector %0d GT/s",
                           host_rate ? 10 : 5, allow_10g, host_10g ? 10 : 5, connector_10g ? 10 : 5));
        rate_10g = host_rate;
    endtask

    task automatic start_traffic(input logic [3:0] lanes, input bit rate_10g);
        for (int pair = 0; pair < 2; pair++) begin
            longint base;
            longint period;
            longint start;
            base = src_next[2 * pair] > src_next[2 * pair + 1] ? src_next[2 * pair] : src_next[2 * pair + 1];
            period = rate_10g ? skp_blocks[2 * pair] : skp_symbols[2 * pair];
            start = (base / period + 2) * period;
            for (int l = 2 * pair; l < 2 * pair + 2; l++)
                if (lanes[l] && src_mode[l] != MODE_DATA) begin
                    src_rate_10g[l] = rate_10g;
                    src_start[l] = start;
                end
        end
        for (int l = 0; l < 4; l++)
            if (lanes[l])
                src_mode[l] = MODE_DATA;
    endtask

    task automatic stop_traffic();
        for (int l = 0; l < 4; l++) begin
            src_mode[l] = MODE_IDLE;
            snk_active[l] = 0;
            snk_unused[l] = 0;
            window_open[l] = 0;
            snk_restart_check[l] = 0;
        end
        link_in_u0 = 0;
        // a run that failed inside an outage leaves its checks armed
        if (outages_open != 0) begin
            outages_open = 0;
            jump_check = 0;
            units_check = 0;
        end
    endtask

    // transmit lanes that carry traffic and their sources
    bit          link_flip = 0;
    bit          link_map_sel = 0;
    logic [31:0] link_lane_map = '0;
    logic [3:0]  data_lanes = '0;
    bit          link_in_u0 = 0;
    bit          link_allow_10g = 0;

    // a stream that start_traffic has just begun opens at a set up to two intervals later
    task automatic set_sinks(input string reason, input bit starting = 0);
        for (int j = 0; j < 4; j++) begin
            int source;
            source = map_source(link_x2, link_flip, link_map_sel, link_lane_map, j);
            snk_source[j] = source;
            snk_active[j] = source >= 0 && data_lanes[source];
            snk_unused[j] = source < 0;
            if (snk_active[j])
                open_window(j, recovery_ns() + (starting ? 2.0 * skp_interval_ns() : 0.0), reason);
            else
                window_open[j] = 0;
        end
    endtask

    task automatic open_windows_from(input logic [3:0] sources, input string reason);
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] >= 0 && sources[snk_source[j]])
                open_window(j, recovery_ns(), reason);
    endtask

    task automatic wait_windows(input string reason);
        real         deadline;
        logic [31:0] data;
        deadline = $realtime + recovery_ns() + 500.0;
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && window_open[j] && window_end[j] + 500.0 > deadline)
                deadline = window_end[j] + 500.0;
        while (any_window_open() && $realtime < deadline && !stop_request)
            #(20.0);
        if (any_window_open())
            fail($sformatf("traffic did not settle after %s", reason));
        if (!link_x2 || !link_in_u0)
            return;
        reg_read(ADDR_LINK_STATUS, data);
        while (data[6:5] != 2'b11 && $realtime < deadline && !stop_request) begin
            #(40.0);
            reg_read(ADDR_LINK_STATUS, data);
        end
        if (data[6:5] != 2'b11)
            fail($sformatf("pairs not reported deskewed after %s (LINK_STATUS %08h)", reason, data));
    endtask

    task automatic check_forwarding(input int seen_before [4], input int sent_before [4], input string reason,
                                    input bit bit3_short = 0);
        for (int j = 0; j < 4; j++) begin
            int source;
            int seen;
            int sent;
            source = snk_source[j];
            if (source < 0)
                continue;
            seen = lfps_seen[j] - seen_before[j];
            sent = lfps_sent[source] - sent_before[source];
            if (seen != sent) begin
                string lengths;
                lengths = "";
                for (int b = 0; b < seen && b < 16; b++)
                    lengths = {lengths, $sformatf(" %0.1f at %0.1f", lfps_seen_ns[j][(seen_before[j] + b) % 64],
                                                  lfps_seen_at[j][(seen_before[j] + b) % 64])};
                fail($sformatf("%s: tx lane %0d forwarded %0d LFPS bursts (ns:%s ns), rx lane %0d received %0d",
                               reason, j, seen, lengths, source, sent));
                continue;
            end
            for (int b = 0; b < seen; b++) begin
                real difference;
                real expected;
                expected = lfps_sent_ns[source][(sent_before[source] + b) % 64];
                // with allow_10g clear the 10 GT/s bit leaves as a 0, whatever its length
                if (bit3_short && lfps_sent_bit3[source][(sent_before[source] + b) % 64] && expected > 24 * div2_ns())
                    expected = 24 * div2_ns();
                difference = lfps_seen_ns[j][(seen_before[j] + b) % 64] - expected;
                if (difference > 4 * div2_ns() || difference < -4 * div2_ns())
                    fail($sformatf("%s: tx lane %0d LFPS burst %0d is %0.1f ns long, sent %0.1f ns, expected %0.1f ns",
                                   reason, j, b, lfps_seen_ns[j][(seen_before[j] + b) % 64],
                                   lfps_sent_ns[source][(sent_before[source] + b) % 64], expected));
            end
        end
    endtask

    task automatic check_link_status(input int state);
        logic [31:0] data;
        reg_read(ADDR_LINK_STATUS, data);
        if (data[2:0] != state[2:0])
            fail($sformatf("LINK_STATUS state %0d, expected %0d", data[2:0], state));
        if (data[4] != link_rate_10g)
            fail($sformatf("LINK_STATUS rate bit %b, link at %s", data[4], link_rate_10g ? "10 GT/s" : "5 GT/s"));
        if (link_x2 && data[6:5] != 2'b11)
            fail($sformatf("LINK_STATUS deskewed bits %b in x2", data[6:5]));
        if (data[11:8] != data_lanes)
            fail($sformatf("LINK_STATUS locked lanes %b, expected %b", data[11:8], data_lanes));
        if (data[15:12] != ~data_lanes)
            fail($sformatf("LINK_STATUS idle lanes %b, expected %b", data[15:12], ~data_lanes));
        if (data[19:16] != data_lanes)
            fail($sformatf("LINK_STATUS CDR lock %b, expected %b", data[19:16], data_lanes));
    endtask

    // training from disabled or polling to U0 with traffic on every active lane
    task automatic link_up(input bit x2, input bit flip, input bit allow_10g, input bit host_10g,
                           input bit connector_10g, input bit map_sel = 0, input logic [31:0] lane_map = '0);
        logic [31:0] control;

        stop_traffic();
        link_x2 = x2;
        link_flip = flip;
        link_map_sel = map_sel;
        link_lane_map = lane_map;
        link_allow_10g = allow_10g;
        control = 32'(1 << CTRL_ENABLE) | 32'(x2 << CTRL_X2) | 32'(flip << CTRL_FLIP) |
                  32'(allow_10g << CTRL_ALLOW_10G) | 32'(map_sel << CTRL_MAP_SEL);
        if (map_sel)
            reg_write(ADDR_LANE_MAP, lane_map);
        expect_tx_idle = 0;
        reg_write(ADDR_CTRL, control);
        wait_state(STATE_POLLING, 2000.0, "enable");

        for (int j = 0; j < 4; j++)
            snk_source[j] = map_source(x2, flip, map_sel, lane_map, j);
        train(allow_10g, host_10g, connector_10g, "link training");
    endtask

    // polling, rate and U0 with traffic. A caller that sends its own polling bursts
    // marks the training start first
    int train_seen [4];
    int train_sent [4];

    task automatic mark_training();
        for (int j = 0; j < 4; j++) begin
            train_seen[j] = lfps_seen[j];
            train_sent[j] = lfps_sent[j];
        end
    endtask

    task automatic train(input bit allow_10g, input bit host_10g, input bit connector_10g, input string reason,
                         input bit polled = 0, input int lbpm_glitch_cycles = 0);
        int          seen_before [4];
        int          sent_before [4];
        logic [3:0]  host;
        logic [3:0]  connector;
        bit          rate_10g;
        host = side_lanes(0, link_x2, link_flip);
        connector = side_lanes(1, link_x2, link_flip);
        if (!polled) begin
            mark_training();
            fork
                polling_bursts(host);
                polling_bursts(connector);
            join
        end
        seen_before = train_seen;
        sent_before = train_sent;
        wait_state(STATE_RATE, 2000.0, $sformatf("polling after %s", reason));
        fork
            lbpm_message(host, host_10g, lbpm_glitch_cycles != 0 ? 0 : -1, lbpm_glitch_cycles);
            lbpm_message(connector, connector_10g, lbpm_glitch_cycles != 0 ? 0 : -1, lbpm_glitch_cycles);
        join

        partners_settle(seen_before, host_10g, connector_10g, allow_10g, rate_10g);
        link_rate_10g = rate_10g;
        data_lanes = host | connector;
        for (int j = 0; j < 4; j++)
            snk_start_check[j] = rate_10g;
        start_traffic(data_lanes, rate_10g);
        set_sinks(reason, 1);
        wait_state(STATE_U0, 3000.0, $sformatf("rate negotiation after %s", reason));
        link_in_u0 = 1;
        check_forwarding(seen_before, sent_before, reason, !allow_10g);
        wait_windows(reason);
        for (int j = 0; j < 4; j++)
            snk_start_check[j] = 0;
        check_link_status(STATE_U0);
        note($sformatf("link up after %s: %0d GT/s, x%0d, %s, lanes %b", reason, rate_10g ? 10 : 5, link_x2 ? 2 : 1,
                       link_flip ? "flipped" : "unflipped", data_lanes));
    endtask

    // resets
    task automatic start_run();
        stop_traffic();
        for (int l = 0; l < 4; l++) begin
            src_mode[l] = MODE_IDLE;
            rx_phase_ns[l] = random_fraction() * tx_period_ns;
        end
        tx_rst_n = 1'b0;
        rx_rst_n = 4'h0;
        config_ready = 1;
        #(all_reset_ns());
        reset_applied = 1;
        release_resets(4'hF, 1'b1);
        expect_tx_idle = 1;
        wait_fabric_phase();
    endtask

    // release in a random order, each at a random phase of its clock
    task automatic release_resets(input logic [3:0] receive, input bit transmit);
        real delay [5];
        for (int i = 0; i < 5; i++)
            delay[i] = random_fraction() * 4.0;
        fork
            begin
                #(delay[0]);
                if (transmit)
                    tx_rst_n = 1'b1;
            end
            begin
                #(delay[1]);
                if (receive[0])
                    rx_rst_n[0] = 1'b1;
            end
            begin
                #(delay[2]);
                if (receive[1])
                    rx_rst_n[1] = 1'b1;
            end
            begin
                #(delay[3]);
                if (receive[2])
                    rx_rst_n[2] = 1'b1;
            end
            begin
                #(delay[4]);
                if (receive[3])
                    rx_rst_n[3] = 1'b1;
            end
        join
    endtask

    task automatic wait_fabric_phase();
        real deadline;
        deadline = $realtime + 500.0;
        while (!u_axi.phase_started && $realtime < deadline)
            #(1.0);
        if (!u_axi.phase_started)
            fail("axi_phase did not start after tx_rst_n");
    endtask

    task automatic clear_observations();
        for (int j = 0; j < 4; j++) begin
            snk_inserted[j] = 0;
            snk_deleted[j] = 0;
            snk_edb[j] = 0;
        end
    endtask

    // throughput over a window that starts on a tx_clk edge
    task automatic measure_throughput(input real length_ns, output real slowest);
        @(posedge tx_clk);
        for (int j = 0; j < 4; j++)
            measure_bits[j] = 0;
        measure_start = $realtime;
        measure_stop = $realtime + length_ns;
        measure_on = 1;
        #(length_ns + 300.0);
        measure_on = 0;
        slowest = 1.0e9;
        for (int j = 0; j < 4; j++) begin
            real rate;
            if (!snk_active[j])
                continue;
            rate = real'(measure_bits[j]) * 4.0 * tx_period_ns / length_ns;
            note($sformatf("tx lane %0d delivered %0d matched bits, %0.3f per tx_clk/4 cycle", j, measure_bits[j], rate));
            if (rate < slowest)
                slowest = rate;
        end
    endtask

    // SKP counters against the sets seen at the pins, cleared and read between sets
    task automatic check_skp_counter(input int rx_lane, input int sets);
        int          tx_lane;
        int          inserted_before;
        int          deleted_before;
        int          sets_before;
        int          net;
        bit          steady;
        bit          grouped;
        logic [31:0] data;
        tx_lane = -1;
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] == rx_lane)
                tx_lane = j;
        if (tx_lane < 0)
            return;
        wait_next_set(tx_lane);
        #(skp_interval_ns() / 4.0);
        reg_write(ADDR_SKP + 12'(4 * rx_lane), 32'h0, 4'h0);
        inserted_before = snk_inserted[tx_lane];
        deleted_before = snk_deleted[tx_lane];
        sets_before = snk_sets[tx_lane];
        steady = !window_open[tx_lane];
        for (int s = 0; s < sets; s++)
            wait_next_set(tx_lane);
        #(skp_interval_ns() / 4.0);
        reg_read(ADDR_SKP + 12'(4 * rx_lane), data);
        // a group of SKP sets sent back to back shows only its net change at the pins
        grouped = 0;
        for (int l = 0; l < 4; l++)
            if (!link_rate_10g && skp_group_high[l] > 1)
                grouped = 1;
        net = (snk_inserted[tx_lane] - inserted_before) - (snk_deleted[tx_lane] - deleted_before);
        if (!steady || window_open[tx_lane] || snk_sets[tx_lane] - sets_before != sets)
            fail($sformatf("SKP%0d not checked: tx lane %0d did not carry %0d SKP sets in steady traffic", rx_lane,
                           tx_lane, sets));
        else if (grouped && int'(data[15:0]) - int'(data[31:16]) != net)
            fail($sformatf("SKP%0d reads %0d inserted and %0d deleted, tx lane %0d showed a net change of %0d sets",
                           rx_lane, data[15:0], data[31:16], tx_lane, net));
        else if (!grouped && (data[15:0] != snk_inserted[tx_lane] - inserted_before ||
                              data[31:16] != snk_deleted[tx_lane] - deleted_before))
            fail($sformatf("SKP%0d reads %0d inserted and %0d deleted, tx lane %0d showed %0d and %0d", rx_lane,
                           data[15:0], data[31:16], tx_lane, snk_inserted[tx_lane] - inserted_before,
                           snk_deleted[tx_lane] - deleted_before));
        else
            note($sformatf("SKP%0d: %0d inserted, %0d deleted, as seen on tx lane %0d", rx_lane, data[15:0],
                           data[31:16], tx_lane));
    endtask

    task automatic wait_next_set(input int tx_lane);
        int  previous;
        real deadline;
        previous = snk_sets[tx_lane];
        deadline = $realtime + 4.0 * skp_interval_ns() + 200.0;
        while (snk_sets[tx_lane] == previous && $realtime < deadline)
            #(2.0);
        if (snk_sets[tx_lane] == previous)
            fail($sformatf("tx lane %0d: no SKP set seen", tx_lane));
    endtask

    task automatic check_error_counters(input int expected [4]);
        logic [31:0] data;
        for (int i = 0; i < 4; i++) begin
            reg_read(ADDR_ERRORS + 12'(4 * i), data);
            if (data[15:0] != expected[i])
                fail($sformatf("ERRORS%0d counts %0d error words, expected %0d", i, data[15:0], expected[i]));
            if (data[23:16] != 0)
                fail($sformatf("ERRORS%0d counts %0d parity errors", i, data[23:16]));
        end
    endtask

    // a held pair takes no SKP action, which SKP<i> shows between a clear and a read
    task automatic clear_skp_counters(input logic [3:0] lanes);
        for (int l = 0; l < 4; l++)
            if (lanes[l])
                reg_write(ADDR_SKP + 12'(4 * l), 32'h0, 4'h0);
    endtask

    task automatic expect_no_skp_action(input logic [3:0] lanes, input string reason);
        logic [31:0] data;
        for (int l = 0; l < 4; l++)
            if (lanes[l]) begin
                reg_read(ADDR_SKP + 12'(4 * l), data);
                if (data != 32'h0)
                    fail($sformatf("%s: SKP%0d counts %0d insertions and %0d deletions while the pair is held", reason, l,
                                   data[15:0], data[31:16]));
            end
    endtask

    // standing delay of the later lane of a deskewed pair
    function automatic int deskew_margin();
        return link_rate_10g ? 5 : 13;
    endfunction

    // Every load is as after training. The later lane of the pair stands at the margin p, or at
    // 30 - k where that is less, the earlier lane k cycles above it, and neither delay moves while
    // the pair stays deskewed. The skew is known give or take the difference in elastic wait,
    // which FILL gives in words
    task automatic check_deskew(input int lane, input real skew_cycles, input string reason = "");
        logic [31:0] fill;
        logic [31:0] data;
        logic [31:0] status;
        int          partner;
        int          delay;
        int          later;
        int          first_delays [2];
        int          smaller;
        int          spread;
        int          expected;
        real         word_cycles;
        real         margin;
        real         stop;
        bit          reported;
        partner = lane ^ 1;
        word_cycles = real'(src_word_bits[lane]) / real'(src_words[lane]) / credit_per_cycle(link_rate_10g);
        stop = $realtime + 2.0 * skp_interval_ns();
        reported = 0;
        for (int k = 0; ; k++) begin
            reg_read(ADDR_FILL, fill);
            reg_read(ADDR_DESKEW, data);
            reg_read(ADDR_LINK_STATUS, status);
            delay = int'(data[8 * lane +: 5]);
            later = int'(data[8 * partner +: 5]);
            margin = (real'(fill[8 * partner +: 5]) - real'(fill[8 * lane +: 5])) * word_cycles;
            if (margin < 0.0)
                margin = -margin;
            if (!status[5 + lane / 2]) begin
                fail($sformatf("%sLINK_STATUS %08h: the pair of lane %0d is not deskewed (DESKEW %08h)", reason, status,
                               lane, data));
                reported = 1;
            end else if (k == 0) begin
                first_delays = '{delay, later};
                smaller = delay < later ? delay : later;
                spread = delay < later ? later - delay : delay - later;
                expected = spread > 30 - deskew_margin() ? 30 - spread : deskew_margin();
                if (smaller != expected) begin
                    fail($sformatf("%sDESKEW %08h: lanes %0d and %0d at %0d and %0d cycles, the later lane loaded at %0d, expected %0d",
                                   reason, data, lane, partner, delay, later, smaller, expected));
                    reported = 1;
                end else if (delay - later < skew_cycles - 3.0 - margin || delay - later > skew_cycles + 3.0 + margin) begin
                    fail($sformatf("%sDESKEW lanes %0d and %0d at %0d and %0d cycles, expected %0.1f apart within %0.1f cycles (FILL %08h)",
                                   reason, lane, partner, delay, later, skew_cycles, 3.0 + margin, fill));
                    reported = 1;
                end
            end else if (delay != first_delays[0] || later != first_delays[1]) begin
                fail($sformatf("%sDESKEW %08h: lanes %0d and %0d moved from %0d and %0d cycles while the pair stayed deskewed",
                               reason, data, lane, partner, first_delays[0], first_delays[1]));
                reported = 1;
            end
            if (reported || $realtime > stop || stop_request)
                break;
            #(100.0);
        end
        note($sformatf("%sDESKEW %08h, FILL %08h, lane %0d skew %0.1f cycles", reason, data, fill, lane, skew_cycles));
    endtask

    // The fills of a pair are judged while both of its transmit lanes follow in step, from shortly
    // after each load until the pair next stops. A held pair's fills may stand apart
    function automatic bit pair_following(input int pair);
        if (!link_x2 || !link_in_u0)
            return 0;
        for (int j = 0; j < 4; j++)
            if (snk_source[j] >= 0 && snk_source[j] / 2 == pair && (!snk_active[j] || window_open[j]))
                return 0;
        return 1;
    endfunction

    function automatic int fill_difference_bound();
        int largest;
        largest = 2;
        for (int l = 0; l < 4; l++)
            if (!link_rate_10g && skp_group_high[l] > largest)
                largest = skp_group_high[l];
        return FILL_DIFFERENCE[link_rate_10g] + largest - 2;
    endfunction

    // A lane of a pair stops. Both transmit lanes of the pair may pause from here on, each stream
    // that stops must end at a block or symbol boundary and open again with a SKP set, and a word
    // that differs from the model with no gap before it fails
    real outage_stop [2] = '{0.0, 0.0};
    int  outage_pauses [4] = '{0, 0, 0, 0};
    int  outages_open = 0;

    task automatic pair_outage_start(input int pair, input string reason);
        outage_stop[pair] = $realtime;
        pair_reset_start[pair] = $realtime;
        pair_reset_end[pair] = -1.0;
        for (int j = 0; j < 4; j++)
            if (snk_active[j] && snk_source[j] >= 0 && snk_source[j] / 2 == pair) begin
                outage_pauses[j] = snk_pauses[j];
                snk_restart_check[j] = 1;
                open_window(j, 1.0e7, reason);
            end
        outages_open++;
        jump_check = 1;
        units_check = 1;
    endtask

    // The stopped lane's words run again. Each pause of either transmit lane must end within
    // pair_gap_ns() of the return, both lanes starting within the pin skew bound of each other,
    // and the pair must follow the model in step within three SKP intervals after that
    task automatic pair_outage_end(input int pair, input real released, input string reason);
        real deadline;
        bit  done;
        bit  paused [4];
        int  resumed;
        real first;
        real last;
        deadline = released + pair_gap_ns();
        pair_reset_end[pair] = released;
        forever begin
            done = $realtime >= released + 200.0;
            for (int j = 0; j < 4; j++)
                if (snk_restart_check[j] && snk_source[j] / 2 == pair && snk_in_pause[j])
                    done = 0;
            if (done || $realtime > deadline || stop_request)
                break;
            #(2.0);
        end
        resumed = 0;
        first = 1.0e12;
        last = 0.0;
        for (int j = 0; j < 4; j++) begin
            if (!snk_restart_check[j] || snk_source[j] / 2 != pair)
                continue;
            paused[j] = snk_in_pause[j] || snk_pauses[j] != outage_pauses[j];
            if (snk_in_pause[j]) begin
                fail($sformatf("%s: tx lane %0d paused since %0.1f ns, still paused %0.1f ns after rx lane return, bound %0.1f ns",
                               reason, j, snk_paused_at[j], $realtime - released, pair_gap_ns()));
            end else if (paused[j] && snk_resumed_at[j] > deadline) begin
                fail($sformatf("%s: tx lane %0d sends again %0.1f ns after the return, bound %0.1f ns", reason, j,
                               snk_resumed_at[j] - released, pair_gap_ns()));
            end else if (paused[j]) begin
                note($sformatf("%s: tx lane %0d paused from %0.1f to %0.1f ns, a gap of %0.1f ns, %0.1f ns after the return (bound %0.1f ns)",
                               reason, j, snk_paused_at[j], snk_resumed_at[j], snk_resumed_at[j] - snk_paused_at[j],
                               snk_resumed_at[j] - released, pair_gap_ns()));
                resumed++;
                if (snk_resumed_at[j] < first)
                    first = snk_resumed_at[j];
                if (snk_resumed_at[j] > last)
                    last = snk_resumed_at[j];
            end else begin
                note($sformatf("%s: tx lane %0d did not pause", reason, j));
            end
        end
        if (resumed == 2 && last - first > pair_skew_bound_ns + 0.001)
            fail($sformatf("%s: the transmit lanes of the pair start again %0.1f ns apart, bound %0.1f ns", reason,
                           last - first, pair_skew_bound_ns));
        for (int j = 0; j < 4; j++)
            if (snk_restart_check[j] && snk_source[j] / 2 == pair && window_open[j])
                window_end[j] = deadline + 3.0 * skp_interval_ns();
    endtask

    // stream end and start checks on every transmit lane in use, for runs that reset lanes
    // without pair_outage_start
    int armed_pauses [4] = '{0, 0, 0, 0};

    function automatic void arm_stream_checks(input bit on, input string reason = "");
        string counts;
        counts = "";
        for (int j = 0; j < 4; j++) begin
            if (!on && snk_restart_check[j])
                counts = {counts, $sformatf(" %0d on tx lane %0d", snk_pauses[j] - armed_pauses[j], j)};
            snk_restart_check[j] = on && snk_active[j] && snk_source[j] >= 0;
            armed_pauses[j] = snk_pauses[j];
        end
        if (!on)
            note($sformatf("%s: stream ends and starts checked:%s", reason, counts));
    endfunction

    // after wait_windows
    task automatic pair_outage_close(input int pair);
        for (int j = 0; j < 4; j++)
            if (snk_source[j] >= 0 && snk_source[j] / 2 == pair)
                snk_restart_check[j] = 0;
        if (outages_open > 0)
            outages_open--;
        if (outages_open == 0) begin
            jump_check = 0;
            units_check = 0;
        end
    endtask

    // tests
    `include "rtmr_tb_tests.svh"
    `include "rtmr_tb_line.svh"
    `include "rtmr_tb_u3.svh"
    `include "rtmr_tb_pair.svh"
    `include "rtmr_tb_lane_port.svh"

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", tx_period_ns));
        random_state = seed;
        run_seed = seed;
        u_axi.tx_period_ns = tx_period_ns;
        note($sformatf("test %s, seed %0d, tx_clk %0.4f ns", test, seed, tx_period_ns));
        // a comma-separated list runs its tests one after the other, each from a full reset
        while (test.len() != 0) begin
            string name;
            int    comma;
            comma = test.len();
            for (int i = test.len() - 1; i >= 0; i--)
                if (test[i] == ",")
                    comma = i;
            name = test.substr(0, comma - 1);
            test = comma < test.len() ? test.substr(comma + 1, test.len() - 1) : "";
            run_test(name);
        end
        finish_run();
    end

    task automatic run_test(input string name);
        current_test = name;
        test_deadline = $realtime + watchdog_ns;
        note($sformatf("run %s", name));
        case (name)
            "workload":       test_workload();
            "latency":        test_latency();
            "ppm_x1":         test_ppm(0);
            "ppm_x2":         test_ppm(1);
            "skew":           test_skew();
            "joint_flush":    test_joint_flush();
            "load_stream":    test_load_stream();
            "relearn_fill":   test_relearn_fill();
            "resets":         test_resets();
            "u3":             test_low_power();
            "deskew":         test_deskew();
            "registers":      test_registers();
            "allow_10g":      test_allow_10g();
            "warm_reset":     test_warm_reset();
            "polling_glitch": test_polling_glitch();
            "elastic_counts": test_elastic_counts();
            "return_fill":    test_return_fill();
            "fill_gap":       test_fill_gap();
            "pair_restart":   test_pair_restart();
            "lane_map_x2":    test_lane_map_x2();
            "lane_resets_x2": test_lane_resets_x2();
            "short_resets":   test_short_resets();
            "repeat_return":  test_repeat_return();
            "repeat_return_10g": test_repeat_return_10g();
            "drain_levels":   test_drain_levels();
            "stream_stop":    test_stream_stop();
            "unpaired_10g":   test_unpaired_10g();
            "random_resets":  test_random_resets();
            "earlier_return": test_earlier_return();
            "lock_places":    test_lock_places();
            "lost_marker":    test_lost_marker();
            "hold_comma":     test_hold_comma();
            "skew_step":      test_skew_step();
            "skew_step_10g":  test_skew_step_10g();
            "restart_race":   test_restart_race();
            "marker_losses":  test_marker_losses();
            "skp_block_stop": test_skp_block_stop();
            "scrambler_5g":   test_scrambler_5g();
            "skpend_error":   test_skpend_error(0);
            "skpend_error_x2": test_skpend_error(1);
            "u3_stop_together": test_u3_stop(0);
            "u3_stop_split":  test_u3_stop(1);
            "u1_u2_stop_split": test_u1_u2_stop_split();
            "deleting_step":  test_deleting_step();
            "pair_stops_5g":  test_pair_stops_5g();
            "lost_marker_skews": test_lost_marker_skews();
            "lost_marker_deferred": test_lost_marker_deferred(0);
            "lost_marker_third": test_lost_marker_deferred(1);
            "skp_groups_5g":  test_skp_groups_5g(0);
            "skp_groups_5g_long": test_skp_groups_5g(1);
            "lane_restart":   test_lane_restart();
            "lone_word_x2":   test_lone_word_x2();
            "stream_end_x2":  test_stream_end_x2();
            "rate_change_x1": test_rate_change_x1();
            "restart_seek":   test_restart_seek();
            "u3_status_skew": test_u3_status_skew();
            default:          fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // each test of a list has its own watchdog
    initial begin
        test_deadline = watchdog_ns;
        while ($realtime < test_deadline)
            #(1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", current_test, watchdog_ns));
        finish_run();
    end

    initial begin
        wait (stop_request);
        #(100.0);
        finish_run();
    end

    task automatic finish_run();
        if (fail_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failed checks, first: %s", fail_count, first_failure);
            $fatal(1, "bench failed");
        end
        $finish(0);
    endtask

endmodule
