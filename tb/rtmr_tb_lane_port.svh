    // a lane outside the top, driven at its own ports. It has its own divider start and receives
    // the line of receive lane 0. Its runs reset it on their own, so that each trial starts from a
    // known coding state without touching the top, and otherwise it takes the resets of the top
    localparam int         PORT_BYTES = 1024;
    localparam logic [39:0] PORT_MARKER_5G = 40'h5300003C3C;

    bit          port_own_resets = 0;
    logic        port_tx_rst_n = 1'b0;
    logic        port_rx_rst_n = 1'b0;
    wire         port_lane_tx_rst_n = port_own_resets ? port_tx_rst_n : tx_rst_n;
    wire         port_lane_rx_rst_n = port_own_resets ? port_rx_rst_n : rx_rst_n[0];
    logic        port_restart = 1'b0;
    logic        port_txq_valid = 1'b0;
    logic [39:0] port_txq_word = '0;
    logic        port_rate_10g = 1'b0;
    logic        port_x2 = 1'b0;
    logic        port_tx_idle = 1'b1;

    wire         port_div2;
    wire         port_div4;
    wire         port_div_sync;
    wire         port_axi_phase;
    wire         port_second_half;
    wire         port_rst_div2;
    wire         port_rst_div4;

    wire  [7:0]  port_tx_data;
    wire  [3:0]  port_tx_ctrl;
    wire  [1:0]  port_scan_out;
    wire         port_rxq_valid;
    wire  [39:0] port_rxq_word;
    wire  [4:0]  port_rxq_fill;
    wire  [3:0]  port_rxq_skp_seq;
    wire  [1:0]  port_rxq_skp_event;
    wire  [1:0]  port_rxq_overflow;
    wire         port_rxq_underflow;
    wire         port_sts_locked;
    wire         port_sts_cdr_lock;
    wire         port_sts_elec_idle;

    rtmr_top_clkgen u_port_clkgen (
        .tx_clk           (tx_clk),
        .tx_rst_n         (port_lane_tx_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .u3_exit          (1'b0),
        .clk_div2         (port_div2),
        .clk_div4         (port_div4),
        .div_sync         (port_div_sync),
        .axi_phase        (port_axi_phase),
        .div4_second_half (port_second_half),
        .rst_div2         (port_rst_div2),
        .rst_div4         (port_rst_div4)
    );

    rtmr_lane u_port_lane (
        .rx_clk             (rx_clk[0]),
        .rx_rst_n           (port_lane_rx_rst_n),
        .phy_rx_data        (rx_data[0]),
        .phy_rx_status      (rx_status[0]),
        .phy_tx_data        (port_tx_data),
        .phy_tx_ctrl        (port_tx_ctrl),
        .tx_clk             (tx_clk),
        .tx_rst_n           (port_lane_tx_rst_n),
        .div_sync           (port_div_sync),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (2'b00),
        .scan_out           (port_scan_out),
        .rxq_valid          (port_rxq_valid),
        .rxq_word           (port_rxq_word),
        .rxq_fill           (port_rxq_fill),
        .rxq_skp_seq        (port_rxq_skp_seq),
        .rxq_skp_event      (port_rxq_skp_event),
        .rxq_overflow       (port_rxq_overflow),
        .rxq_underflow      (port_rxq_underflow),
        .rxq_skp_cmd_valid  (1'b0),
        .rxq_skp_cmd_insert (1'b0),
        .rxq_skp_cmd_seq    (4'd0),
        .rxq_restart        (port_restart),
        .txq_valid          (port_txq_valid),
        .txq_word           (port_txq_word),
        .ctl_rate_10g       (port_rate_10g),
        .ctl_x2             (port_x2),
        .ctl_tx_idle        (port_tx_idle),
        .ctl_tx_lfps        (1'b0),
        .ctl_u3             (1'b0),
        .sts_locked         (port_sts_locked),
        .sts_cdr_lock       (port_sts_cdr_lock),
        .sts_elec_idle      (port_sts_elec_idle)
    );

    // edge counts of the lane's divided clocks
    int port_div4_edges = 0;
    int port_div2_edges = 0;

    always @(posedge port_div4)
        port_div4_edges = port_div4_edges + 1;

    always @(posedge port_div2)
        port_div2_edges = port_div2_edges + 1;

    // Inputs change and outputs are read on the falling tx_clk edge after a divided edge, half
    // a cycle clear of every register of the lane, as a register of the top would drive them
    task automatic port_cycle();
        int edges;
        edges = port_div4_edges;
        while (port_div4_edges == edges)
            @(negedge tx_clk);
    endtask

    task automatic port_half_cycle();
        int edges;
        edges = port_div2_edges;
        while (port_div2_edges == edges)
            @(negedge tx_clk);
    endtask

    // transmitted bytes marked valid, with their rate bit
    bit         port_capture = 0;
    int         port_count = 0;
    logic [8:0] port_byte [PORT_BYTES];
    real        port_byte_at [PORT_BYTES];
    int         port_reference_count = 0;
    logic [8:0] port_reference [PORT_BYTES];

    always @(negedge tx_clk)
        if (port_capture && port_tx_ctrl[0] === 1'b1 && port_count < PORT_BYTES) begin
            port_byte[port_count] = {port_tx_ctrl[3], port_tx_data};
            port_byte_at[port_count] = $realtime;
            port_count++;
        end

    // both resets of the lane, its controls set while they are held
    task automatic port_reset(input bit rate_10g, input bit x2);
        port_tx_rst_n = 1'b0;
        port_rx_rst_n = 1'b0;
        port_own_resets = 1;
        port_restart = 1'b0;
        port_txq_valid = 1'b0;
        port_txq_word = '0;
        port_rate_10g = rate_10g;
        port_x2 = x2;
        port_tx_idle = 1'b0;
        #(all_reset_ns());
        @(negedge tx_clk);
        port_tx_rst_n = 1'b1;
        port_rx_rst_n = 1'b1;
        // divider start, the hold of eight cycles and two div2 edges for the controls
        repeat (64)
            @(negedge tx_clk);
        port_cycle();
    endtask

    // held in reset, with the controls as in reset, until the top's next reset takes over
    task automatic port_release();
        port_txq_valid = 1'b0;
        port_restart = 1'b0;
        port_rate_10g = 1'b0;
        port_x2 = 1'b0;
        port_tx_idle = 1'b1;
        port_tx_rst_n = 1'b0;
        port_rx_rst_n = 1'b0;
    endtask

    always @(negedge tx_rst_n)
        port_own_resets = 0;

    // lane words to transmit: data blocks at 10 GT/s, words of four data symbols at 5 GT/s
    function automatic logic [39:0] port_word(input bit rate_10g, input int index, input int unsigned salt);
        logic [31:0] data;
        logic        first;
        data = mix(salt, 64'(index), 32'h1A9E);
        first = rate_10g && index % 4 == 0;
        return {1'b0, first, 2'b11, 4'h0, data};
    endfunction

    function automatic int port_cost(input bit rate_10g, input logic [39:0] word);
        if (rate_10g)
            return word[38] ? 36 : 32;
        return 10 * (int'(word[37:36]) + 1);
    endfunction

    // words paced by the read credit, from the full 64 bits as after a reset
    task automatic port_send(input bit rate_10g, input int words, input int unsigned salt);
        int          credit;
        int          sent;
        logic [39:0] word;
        credit = 64;
        sent = 0;
        while (sent < words) begin
            word = port_word(rate_10g, sent, salt);
            if (credit >= port_cost(rate_10g, word)) begin
                port_txq_valid = 1'b1;
                port_txq_word = word;
                credit -= port_cost(rate_10g, word);
                sent++;
            end else begin
                port_txq_valid = 1'b0;
            end
            credit += rate_10g ? 32 : 16;
            if (credit > 64)
                credit = 64;
            port_cycle();
        end
        port_txq_valid = 1'b0;
    endtask

    function automatic void port_keep_reference();
        port_reference_count = port_count;
        for (int b = 0; b < port_count; b++)
            port_reference[b] = port_byte[b];
    endfunction

    function automatic string port_rate_name(input bit rate_10g);
        return rate_10g ? "10 GT/s" : "5 GT/s";
    endfunction

    // The captured bytes marked with the given rate bit, against the reference. Returns 0 on the
    // first difference, which it reports
    function automatic bit port_compare(input bit rate_bit, input string context_name);
        int  matched;
        int  extra;
        real at;
        matched = 0;
        extra = 0;
        for (int b = 0; b < port_count; b++) begin
            if (port_byte[b][8] != rate_bit)
                continue;
            at = port_byte_at[b];
            if (matched >= port_reference_count) begin
                fail($sformatf("%s: byte %02h marked valid with the %s bit at %0.3f ns after the stream's %0d bytes, none expected",
                               context_name, port_byte[b][7:0], port_rate_name(rate_bit), at, port_reference_count));
                return 0;
            end
            if (port_byte[b] != port_reference[matched]) begin
                fail($sformatf("%s: byte %0d at the %s bit is %02h at %0.3f ns, the stream's own coding gives %02h",
                               context_name, matched, port_rate_name(rate_bit), port_byte[b][7:0], at,
                               port_reference[matched][7:0]));
                return 0;
            end
            matched++;
        end
        if (matched != port_reference_count) begin
            fail($sformatf("%s: %0d bytes marked valid with the %s bit, the stream's own coding gives %0d",
                           context_name, matched, port_rate_name(rate_bit), port_reference_count));
            return 0;
        end
        return 1;
    endfunction

    // x2 gearbox: one word that stays below the start level, then exactly seven or twenty
    // cycles without a word, then a stream of 40 words
    task automatic lone_word_trial(input bit rate_10g, input int quiet, input int unsigned salt);
        logic [31:0] data;
        port_reset(rate_10g, 1'b1);
        port_count = 0;
        port_capture = 1;
        data = mix(salt, 64'(1000), 32'h10E);
        port_txq_valid = 1'b1;
        port_txq_word = rate_10g ? {1'b0, 1'b1, 2'b11, 4'h0, data} : {1'b0, 1'b0, 2'b01, 4'h0, 16'h0, data[15:0]};
        port_cycle();
        port_txq_valid = 1'b0;
        repeat (quiet)
            port_cycle();
        port_send(rate_10g, 40, salt);
        repeat (40)
            port_cycle();
        port_capture = 0;
    endtask

    task automatic test_lone_word_x2();
        int mismatches;
        mismatches = 0;
        start_run();
        for (int r = 0; r < 2; r++)
            for (int salt = 1; salt <= 3; salt++) begin
                bit    rate_10g;
                string context_name;
                rate_10g = r == 1;
                lone_word_trial(rate_10g, 20, salt);
                port_keep_reference();
                if (port_reference_count == 0)
                    fail($sformatf("x2 at %s: no byte marked valid for a stream of 40 words", port_rate_name(rate_10g)));
                lone_word_trial(rate_10g, 7, salt);
                context_name = $sformatf("x2 at %s, one %0d-bit word then exactly 7 cycles without a word (reference: 20 cycles)",
                                         port_rate_name(rate_10g), rate_10g ? 36 : 20);
                if (mismatches == 0) begin
                    if (!port_compare(rate_10g, context_name))
                        mismatches++;
                end else if (!port_compare_quiet(rate_10g)) begin
                    mismatches++;
                    note($sformatf("%s, words %0d: the stream differs from its own coding", context_name, salt));
                end
            end
        if (mismatches > 1)
            fail($sformatf("x2 gearbox: %0d of 6 streams after seven quiet cycles differ from their own coding", mismatches));
        port_release();
    endtask

    function automatic bit port_compare_quiet(input bit rate_bit);
        int matched;
        matched = 0;
        for (int b = 0; b < port_count; b++) begin
            if (port_byte[b][8] != rate_bit)
                continue;
            if (matched >= port_reference_count || port_byte[b] != port_reference[matched])
                return 0;
            matched++;
        end
        return matched == port_reference_count;
    endfunction

    // x1 rate change: a stream at the old rate stops at a div2 edge or 1 to 6 tx_clk_div4 cycles
    // before it, ctl_rate_10g toggles at that edge, and a new stream follows at the new rate. The
    // bytes marked with the new rate bit must be the new stream's alone, as the lane codes that
    // stream from a reset
    task automatic rate_change_trial(input bit from_10g, input int stop_cycles, input bit middle,
                                     input int unsigned salt);
        port_reset(from_10g, 1'b0);
        port_count = 0;
        port_capture = 1;
        port_send(from_10g, 24, salt);
        port_cycle();
        repeat (stop_cycles)
            port_cycle();
        if (middle)
            port_half_cycle();
        port_rate_10g = !from_10g;
        repeat (16)
            port_cycle();
        port_send(!from_10g, 24, salt + 100);
        repeat (40)
            port_cycle();
        port_capture = 0;
    endtask

    task automatic test_rate_change_x1();
        int failures;
        int changes;
        failures = 0;
        changes = 0;
        start_run();
        for (int r = 0; r < 2; r++) begin
            bit from_10g;
            from_10g = r == 1;
            // the new stream as the lane codes it from a reset
            port_reset(!from_10g, 1'b0);
            port_count = 0;
            port_capture = 1;
            port_send(!from_10g, 24, 200 + r);
            repeat (40)
                port_cycle();
            port_capture = 0;
            port_keep_reference();
            if (port_reference_count == 0)
                fail($sformatf("x1 at %s: no byte marked valid for a stream of 24 words", port_rate_name(!from_10g)));
            for (int stop = 0; stop <= 6; stop++)
                for (int middle = 0; middle < 2; middle++) begin
                    string context_name;
                    rate_change_trial(from_10g, stop, middle == 1, 100 + r);
                    changes++;
                    context_name = $sformatf("x1 change from %s to %s at the %s div2 edge, words stopped %0d tx_clk_div4 cycles before",
                                             port_rate_name(from_10g), port_rate_name(!from_10g),
                                             middle == 1 ? "middle" : "div4-aligned", stop);
                    if (failures == 0) begin
                        if (!port_compare(!from_10g, context_name))
                            failures++;
                    end else if (!port_compare_quiet(!from_10g)) begin
                        failures++;
                        note($sformatf("%s: bytes at the new rate differ from the new stream's", context_name));
                    end
                end
        end
        if (failures > 1)
            fail($sformatf("x1 rate change: %0d of %0d changes send bytes at the new rate other than the new stream's",
                           failures, changes));
        port_release();
    endtask

    // Restarts of the read side in x2 at 5 GT/s, the receive clock 5,600 ppm fast and SKP sets 12
    // symbols apart, every second one in the cycle right after a read. Each restart is checked
    // from its second edge: rxq_valid low until a marker is read, rxq_fill only moving towards
    // half fill meanwhile, and from the marker on every word read exactly when a credit that
    // started full at the marker allows it
    localparam int PORT_RESTARTS = 48;

    int    port_restart_misses [4] = '{0, 0, 0, 0};
    string port_miss_names [4] = '{"reads at the second edge", "first words other than the marker",
                                   "fill moves away from half fill", "words read off the credit"};

    function automatic void port_restart_miss(input int kind, input string message);
        if (port_restart_misses[kind] == 0)
            fail(message);
        port_restart_misses[kind]++;
    endfunction

    task automatic test_lane_restart();
        int     credit;
        int     held;
        int     cost;
        int     previous_fill;
        int     fill;
        int     wait_cycles;
        bit     started;
        longint reads;
        port_restart_misses = '{0, 0, 0, 0};
        rx_period_ns[0] = period_for_ppm(5600.0);
        src_ppm_sign[0] = 1;
        skp_symbols[0] = 12;
        start_run();
        src_rate_10g[0] = 0;
        src_start[0] = 0;
        src_mode[0] = MODE_DATA;
        port_reset(1'b0, 1'b1);

        // lock and first read at half fill
        wait_cycles = 0;
        while (port_rxq_valid !== 1'b1 && wait_cycles < 2000) begin
            port_cycle();
            wait_cycles++;
        end
        if (port_rxq_valid !== 1'b1)
            fail("x2 at 5 GT/s: the lane did not start reading within 2000 tx_clk_div4 cycles");
        repeat (200)
            port_cycle();

        reads = 0;
        for (int r = 0; r < PORT_RESTARTS; r++) begin
            bit after_read;
            int k;
            after_read = r % 3 == 2;
            wait_cycles = 0;
            while (after_read && port_rxq_valid !== 1'b1 && wait_cycles < 100) begin
                port_cycle();
                wait_cycles++;
            end

            // the pulse, driven after edge E0 and taken at E1
            port_restart = 1'b1;
            port_cycle();
            port_restart = 1'b0;
            previous_fill = int'(port_rxq_fill);
            started = 0;
            k = 1;
            while (!started && k < 400) begin
                port_cycle();
                k++;
                fill = int'(port_rxq_fill);
                if (port_rxq_valid === 1'b1) begin
                    if (k == 2)
                        port_restart_miss(0, $sformatf("restart %0d: rxq_valid high at the second edge after the pulse with word %010h, expected low until the marker",
                                                       r, port_rxq_word));
                    else if (port_rxq_word !== PORT_MARKER_5G)
                        port_restart_miss(1, $sformatf("restart %0d: first word read %0d edges after the pulse is %010h, expected the marker %010h",
                                                       r, k, port_rxq_word, PORT_MARKER_5G));
                    else
                        started = 1;
                end else if (k >= 3) begin
                    int was_off;
                    int now_off;
                    was_off = previous_fill > 12 ? previous_fill - 12 : 12 - previous_fill;
                    now_off = fill > 12 ? fill - 12 : 12 - fill;
                    if (now_off > was_off && !(fill == 11 && previous_fill == 12))
                        port_restart_miss(2, $sformatf("restart %0d: rxq_fill moved from %0d to %0d at edge %0d after the pulse, expected only towards half fill (12) before reading starts",
                                                       r, previous_fill, fill, k));
                end
                previous_fill = fill;
            end
            if (!started) begin
                fail($sformatf("restart %0d: no marker read within 400 tx_clk_div4 cycles", r));
                break;
            end

            // the marker was read with the full credit, and every later word at its credit
            credit = 64 - port_cost(1'b0, port_rxq_word) + 16;
            if (credit > 64)
                credit = 64;
            held = -1;
            wait_cycles = 30 + int'(next_random() % 24);
            for (int c = 0; c < wait_cycles || (r % 3 == 1 && port_rxq_fill < 5'd14 && c < 1500); c++) begin
                port_cycle();
                if (port_rxq_valid === 1'b1) begin
                    cost = port_cost(1'b0, port_rxq_word);
                    reads++;
                    if (cost > credit)
                        port_restart_miss(3, $sformatf("restart %0d: a %0d-bit word read %0d cycles after the marker with %0d bits of credit",
                                                       r, cost, c + 1, credit));
                    else if (held >= cost)
                        port_restart_miss(3, $sformatf("restart %0d: a %0d-bit word held %0d cycles after the marker with %0d bits of credit, expected read with the full credit from the marker",
                                                       r, cost, c, held));
                    credit = credit - cost + 16;
                    held = -1;
                end else begin
                    held = credit;
                    credit += 16;
                end
                if (credit > 64)
                    credit = 64;
            end
            if (stop_request)
                break;
        end
        note($sformatf("%0d restarts, %0d words checked against the credit", PORT_RESTARTS, reads));
        for (int kind = 0; kind < 4; kind++)
            if (port_restart_misses[kind] > 1)
                fail($sformatf("%0d %s in %0d restarts, the first reported above", port_restart_misses[kind],
                               port_miss_names[kind], PORT_RESTARTS));

        src_mode[0] = MODE_IDLE;
        skp_symbols[0] = 340;
        rx_period_ns[0] = tx_period_ns;
        src_ppm_sign[0] = 0;
        port_release();
    endtask

    // Restarts of the read side in x2 at 10 GT/s with the receive clock 5,600 ppm fast, no SKP
    // commands, SKP blocks of n = 1 to 7 and one pulse every 300 tx_clk_div4 cycles, so that the
    // fill often stands above half fill when one takes effect. Each restart is checked from its
    // second edge: rxq_valid low until a marker is read, rxq_fill only moving towards half fill
    // meanwhile (11 and 12 count as half fill, as the two sides meet), and the marker read first
    // with rxq_fill at 12, or at 13 for a word written as the marker came up
    localparam logic [39:0] PORT_MARKER_10G = 40'h7FCCCCCCCC;
    localparam int SEEK_PERIOD_CYCLES = 300;
    localparam int SEEK_RESTARTS = 16;
    int seek_intervals [4] = '{10, 20, 30, 40};

    int    seek_misses [4] = '{0, 0, 0, 0};
    string seek_miss_names [4] = '{"reads before a marker", "fills that move away from half fill",
                                   "markers read off half fill", "seeks without a marker"};

    function automatic void seek_miss(input int kind, input string message);
        if (seek_misses[kind] == 0)
            fail(message);
        seek_misses[kind]++;
    endfunction

    function automatic int seek_offset(input int fill);
        if (fill > HALF_FILL)
            return fill - HALF_FILL;
        if (fill < HALF_FILL - 1)
            return HALF_FILL - 1 - fill;
        return 0;
    endfunction

    task automatic test_restart_seek();
        int read_fills [26];
        int start_fills [26];
        int restarts;
        int wait_cycles;
        seek_misses = '{0, 0, 0, 0};
        read_fills = '{default: 0};
        start_fills = '{default: 0};
        restarts = 0;
        rx_period_ns[0] = period_for_ppm(5600.0);
        src_ppm_sign[0] = 1;
        skp_n_low[0] = 1;
        skp_n_high[0] = SKP_N_MAX;
        start_run();

        foreach (seek_intervals[i]) begin
            string context_name;
            context_name = $sformatf("x2 at 10 GT/s, +5600 ppm, SKP blocks every %0d blocks", seek_intervals[i]);
            skp_blocks[0] = seek_intervals[i];
            src_mode[0] = MODE_IDLE;
            src_rate_10g[0] = 1;
            src_start[0] = 0;
            port_reset(1'b1, 1'b1);
            src_mode[0] = MODE_DATA;

            // lock and first read at half fill
            wait_cycles = 0;
            while (port_rxq_valid !== 1'b1 && wait_cycles < 2000) begin
                port_cycle();
                wait_cycles++;
            end
            if (port_rxq_valid !== 1'b1) begin
                fail($sformatf("%s: the lane did not start reading within 2000 tx_clk_div4 cycles", context_name));
                break;
            end
            repeat (200)
                port_cycle();

            for (int r = 0; r < SEEK_RESTARTS; r++) begin
                int  previous_fill;
                int  fill;
                int  k;
                bit  started;
                string restart_name;
                restart_name = $sformatf("%s, restart %0d", context_name, r);

                // the pulse, driven after edge E0 and taken at E1
                port_restart = 1'b1;
                port_cycle();
                port_restart = 1'b0;
                restarts++;
                previous_fill = int'(port_rxq_fill);
                started = 0;
                for (k = 2; k <= SEEK_PERIOD_CYCLES; k++) begin
                    port_cycle();
                    fill = int'(port_rxq_fill);
                    if (k == 2)
                        start_fills[fill]++;
                    if (started)
                        continue;
                    if (port_rxq_valid === 1'b1) begin
                        started = 1;
                        if (k == 2 || port_rxq_word !== PORT_MARKER_10G)
                            seek_miss(0, $sformatf("%s: word %010h read %0d edges after the pulse, expected rxq_valid low until the marker %010h",
                                                   restart_name, port_rxq_word, k, PORT_MARKER_10G));
                        else if (fill != HALF_FILL && fill != HALF_FILL + 1)
                            seek_miss(2, $sformatf("%s: marker read %0d edges after the pulse with rxq_fill at %0d (%0d at the edge before), expected %0d, or %0d for a word written as the marker came up",
                                                   restart_name, k, fill, previous_fill, HALF_FILL, HALF_FILL + 1));
                        read_fills[fill]++;
                    end else if (k >= 3 && (seek_offset(fill) > seek_offset(previous_fill) ||
                                            (previous_fill > HALF_FILL && fill < HALF_FILL - 1) ||
                                            (previous_fill < HALF_FILL - 1 && fill > HALF_FILL))) begin
                        seek_miss(1, $sformatf("%s: rxq_fill moved from %0d to %0d at edge %0d after the pulse with no word read, expected only towards half fill (%0d)",
                                               restart_name, previous_fill, fill, k, HALF_FILL));
                    end
                    previous_fill = fill;
                end
                if (!started)
                    seek_miss(3, $sformatf("%s: no word read within %0d tx_clk_div4 cycles of the pulse", restart_name,
                                           SEEK_PERIOD_CYCLES));
                if (stop_request)
                    break;
            end
            if (stop_request)
                break;
        end

        note($sformatf("%0d restarts, rxq_fill 12 to 16 at the second edge: %0d %0d %0d %0d %0d, first words read at rxq_fill 11 to 15: %0d %0d %0d %0d %0d",
                       restarts, start_fills[12], start_fills[13], start_fills[14], start_fills[15], start_fills[16],
                       read_fills[11], read_fills[12], read_fills[13], read_fills[14], read_fills[15]));
        for (int kind = 0; kind < 4; kind++)
            if (seek_misses[kind] > 1)
                fail($sformatf("%0d %s in %0d restarts, the first reported above", seek_misses[kind],
                               seek_miss_names[kind], restarts));

        src_mode[0] = MODE_IDLE;
        skp_blocks[0] = 40;
        skp_n_low[0] = 0;
        skp_n_high[0] = 0;
        rx_period_ns[0] = tx_period_ns;
        src_ppm_sign[0] = 0;
        port_release();
    endtask
