    // a lane outside the top, driven at its own ports. It has its own divider start and receives
    // the line of receive lane 0. Its runs reset it on their own, so that each trial starts from a
    // known coding state without touching the top, and otherwise it takes the resets of the top
    localparam int         PORT_BYTES = 16384;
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

    // x2 stream ends. Streams of lane words at the read credit's pace, each from the full credit
    // of a restart and followed by quiet cycles. The coded bits of a stream that reached its
    // start level must all reach the pins in order, followed by fewer zeros than a raw word
    // leaves (8 at 5 GT/s, where a tail of 8 bits or fewer goes out in the low byte alone,
    // and 32 at 10 GT/s). A stream that never started must leave nothing at the pins. The next
    // stream then shows that the store was left empty
    localparam int END_WORDS = 4096;
    localparam int END_BITS = 8 * PORT_BYTES;
    localparam int END_QUIET_CYCLES = 16;
    localparam int END_CANDIDATES = 4000;
    localparam int END_WORDS_5G = 150;
    localparam int END_BLOCKS_10G = 40;
    localparam int END_CREDIT_MAX = 126;
    localparam int END_STORE_BITS = 128;
    // the lowest store that a started 5 GT/s stream of the traffic below holds after its
    // last word, where lone SKP symbols keep the credit high ahead of a deleted group
    localparam int END_LOWEST_5G = 48;
    localparam int KNOWN_WORDS = 2642;
    localparam int KNOWN_STORE = 110;

    logic [39:0] end_word [END_WORDS];
    int          end_skip [END_WORDS];
    int          end_words = 0;

    // the encoder's coding state, which runs on across streams
    logic [22:0] end_scrambler_10g;
    bit          end_reseed;
    bit          end_block_control;
    logic [15:0] end_scrambler_5g;
    logic        end_disparity;
    bit          end_expected [END_BITS];
    int          end_expected_count = 0;
    int          end_misses = 0;
    int          end_streams = 0;

    function automatic void end_reset_coding();
        end_scrambler_10g = SEED_10G;
        end_reseed = 1;
        end_block_control = 1;
        end_scrambler_5g = SEED_5G;
        end_disparity = 1'b0;
    endfunction

    function automatic void end_push(input logic [39:0] bits, input int count);
        for (int i = 0; i < count; i++) begin
            end_expected[end_expected_count] = bits[i];
            end_expected_count++;
        end
    endfunction

    // the coded bits of one lane word, by the line coding of each rate
    function automatic void end_code(input bit rate_10g, input logic [39:0] word);
        if (rate_10g) begin
            bit           control;
            logic [31:0]  payload;
            scrambled10_t scrambled;
            control = word[38] ? word[32] : end_block_control;
            payload = word[31:0];
            if (!control) begin
                scrambled = scramble10(word[31:0], end_reseed ? SEED_10G : end_scrambler_10g);
                payload = scrambled.data;
                end_scrambler_10g = scrambled.state;
            end
            if (word[38])
                end_push(40'(control ? HDR_CTRL : HDR_DATA), 4);
            end_push(40'(payload), 32);
            end_block_control = control;
            end_reseed = control;
            return;
        end
        for (int i = 0; i <= int'(word[37:36]); i++) begin
            logic [7:0]  value;
            logic        k;
            scrambled5_t scrambled;
            encoded_t    encoded;
            value = word[8 * i +: 8];
            k = word[32 + i];
            if (!k) begin
                scrambled = scramble5(value, end_scrambler_5g);
                end_scrambler_5g = scrambled.state;
                value = scrambled.data;
            end else if (value == K_COM) begin
                end_scrambler_5g = SEED_5G;
            end else if (value != K_SKP) begin
                scrambled = scramble5(8'h00, end_scrambler_5g);
                end_scrambler_5g = scrambled.state;
            end
            encoded = encode8b10b(value, k, end_disparity);
            end_disparity = encoded.rd;
            end_push(40'(encoded.code), 10);
        end
    endfunction

    function automatic void end_add(input logic [39:0] word, input int skips = 0);
        end_word[end_words] = word;
        end_skip[end_words] = skips;
        end_words++;
    endfunction

    function automatic int end_sum();
        int bits;
        bits = 0;
        for (int w = 0; w < end_words; w++)
            bits += port_cost(1'b0, end_word[w]);
        return bits;
    endfunction

    function automatic logic [39:0] end_data_5g(input int symbols, input logic [31:0] data);
        logic [31:0] kept;
        kept = symbols >= 4 ? data : data & ((32'd1 << (8 * symbols)) - 32'd1);
        return {1'b0, 1'b0, 2'(symbols - 1), 4'h0, kept};
    endfunction

    // 5 GT/s: words of four data symbols and ordered sets in words of their own, each set two
    // data words or more after the one before. A shorter data word may close ahead of a set.
    // A group of one to five SKP sets comes every 60 to 91 words, as at the SKP interval, and
    // single SKP sets, lone SKP symbols and COM sets come between. Sets of a group are deleted
    // only once the stream has reached its start level. The first two sets of a run of deleted
    // sets take no cycle, and each further one leaves a cycle without a word that keeps its
    // credit
    function automatic void end_stream_5g(input int words, input int unsigned salt);
        int          until_set;
        int          until_group;
        int          deleted;
        bit          close_sets;
        logic [31:0] draw;
        end_words = 0;
        deleted = 0;
        draw = mix(salt, 64'(words), 32'hE5D0);
        until_set = int'(draw[7:0]) % 6;
        until_group = int'(draw[15:8]) % 72;
        // every second stream holds its sets close, mostly lone SKP symbols, and deletes whole
        // groups, which keeps the credit high and the store low
        close_sets = salt % 2 == 0;
        while (end_words < words) begin
            int step;
            step = end_words;
            draw = mix(salt, 64'(step), 32'hE5D1);
            until_group--;
            if (until_set > 0) begin
                end_add(end_data_5g(4, mix(salt, 64'(step), 32'hE5D2)), deleted);
                deleted = 0;
                until_set--;
                continue;
            end
            if (draw[1:0] != 2'd0 && end_words + 1 < words) begin
                end_add(end_data_5g(int'(draw[1:0]), mix(salt, 64'(step), 32'hE5D3)), deleted);
                deleted = 0;
            end
            until_set = close_sets ? 2 : 2 + int'(draw[23:20]);
            if (until_group <= 0) begin
                int sets;
                int run;
                sets = 1 + int'(draw[4:2]) % 5;
                run = 0;
                for (int s = 0; s < sets && end_words < words; s++) begin
                    if ((close_sets ? s + 1 < sets || draw[30] : draw[8 + 2 * s +: 2] != 2'd0) && end_sum() >= 92) begin
                        run++;
                        if (run > 2)
                            deleted++;
                    end else begin
                        end_add(PORT_MARKER_5G, deleted);
                        deleted = 0;
                        run = 0;
                    end
                end
                until_group = 60 + int'(draw[31:27]);
                continue;
            end
            case (close_sets && draw[3:2] != 2'd0 ? 1 : int'(draw[3:2]))
                0: end_add(PORT_MARKER_5G, deleted);
                1: end_add({1'b0, 1'b1, 2'b00, 4'b0001, 24'h0, K_SKP}, deleted);
                default: end_add({1'b0, 1'b1, 2'b11, 4'b0001, draw[31:8], K_COM}, deleted);
            endcase
            deleted = 0;
        end
    endfunction

    // 10 GT/s: whole blocks. Data blocks, control blocks, and SKP blocks of one to seven SKP
    // words closed by a SKPEND word
    function automatic void end_stream_10g(input int blocks, input int unsigned salt);
        end_words = 0;
        for (int b = 0; b < blocks; b++) begin
            logic [31:0] draw;
            draw = mix(salt, 64'(b), 32'hE10D);
            if (draw[2:0] == 3'd0) begin
                end_add(40'h7FCCCCCCCC);
                for (int w = 0; w < int'(draw[5:3]) % 7; w++)
                    end_add(40'h3FCCCCCCCC);
                end_add(40'h3F33333333);
            end else begin
                for (int w = 0; w < 4; w++)
                    end_add({1'b0, w == 0, 2'b11, draw[3:1] == 3'd1 ? 4'hF : 4'h0,
                             mix(salt, 64'(4 * b + w), 32'hE10E)});
            end
        end
    endfunction

    // A model of the gearbox, with the words at the credit's pace. For each leading part of the
    // stream, which is itself a stream, it keeps the store after the cycle of that part's last
    // word, whether the part reached its start level, whether its store was still running, how
    // often a started store stopped in mid-stream, and whether the store ended the stream early or
    // ran above its limit on the way. A stop sends nothing until the start level comes back, or
    // until a cycle without a word finds a raw word in a started store
    int end_store_after [END_WORDS + 1];
    bit end_started_after [END_WORDS + 1];
    bit end_running_after [END_WORDS + 1];
    int end_stops_after [END_WORDS + 1];
    bit end_broken_after [END_WORDS + 1];

    function automatic int end_store(input bit rate_10g, output bit started, output bit broken);
        int credit;
        int index;
        int skips;
        int store;
        int raw_bits;
        int level;
        int quiet;
        int stops;
        bit running;
        raw_bits = rate_10g ? 32 : 16;
        credit = 64;
        index = 0;
        skips = end_skip[0];
        store = 0;
        quiet = 0;
        stops = 0;
        running = 0;
        started = 0;
        broken = 0;
        while (index < end_words) begin
            int taken;
            bit draining;
            bit send;
            taken = 0;
            if (skips > 0) begin
                skips--;
            end else if (credit >= port_cost(rate_10g, end_word[index])) begin
                taken = port_cost(rate_10g, end_word[index]);
                credit -= taken;
                index++;
                skips = index < end_words ? end_skip[index] : 0;
            end
            credit += raw_bits;
            if (credit > END_CREDIT_MAX)
                credit = END_CREDIT_MAX;
            quiet = taken == 0 ? quiet + 1 : 0;
            level = store + taken;
            if (level > END_STORE_BITS + raw_bits)
                broken = 1;

            // a second cycle without a word and less than a raw word ends the stream
            draining = started && taken == 0;
            if (draining && quiet > 1 && level < raw_bits)
                broken = 1;
            send = (running || draining) ? level >= raw_bits : level >= (rate_10g ? 64 : 92);
            if (send) begin
                started = 1;
                level -= raw_bits;
            end else if (running) begin
                stops++;
            end
            running = send;
            store = level;
            if (taken != 0) begin
                end_store_after[index] = store;
                end_started_after[index] = started;
                end_running_after[index] = running;
                end_stops_after[index] = stops;
                end_broken_after[index] = broken;
            end
        end
        return store;
    endfunction

    task automatic end_drive(input bit rate_10g);
        int credit;
        int index;
        int skips;
        credit = 64;
        index = 0;
        skips = end_skip[0];
        while (index < end_words) begin
            if (skips > 0) begin
                port_txq_valid = 1'b0;
                skips--;
            end else if (credit >= port_cost(rate_10g, end_word[index])) begin
                port_txq_valid = 1'b1;
                port_txq_word = end_word[index];
                credit -= port_cost(rate_10g, end_word[index]);
                index++;
                skips = index < end_words ? end_skip[index] : 0;
            end else begin
                port_txq_valid = 1'b0;
            end
            credit += rate_10g ? 32 : 16;
            if (credit > END_CREDIT_MAX)
                credit = END_CREDIT_MAX;
            port_cycle();
        end
        port_txq_valid = 1'b0;
    endtask

    function automatic void end_miss(input string message);
        if (end_misses == 0)
            fail(message);
        else
            note(message);
        end_misses++;
    endfunction

    // the bits at the pins against the stream's coding, then the padding
    function automatic void end_check(input bit rate_10g, input bit started, input string context_name);
        int  bits;
        int  zeros;
        int  limit;
        bit  value;
        bits = 8 * port_count;
        limit = rate_10g ? 32 : 8;
        for (int b = 0; b < port_count; b++)
            if (port_byte[b][8] != rate_10g) begin
                end_miss($sformatf("%s: byte %0d at %0.3f ns marked with the %s bit", context_name, b, port_byte_at[b],
                                   port_rate_name(!rate_10g)));
                return;
            end
        if (!started) begin
            if (port_count != 0)
                end_miss($sformatf("%s: %0d bytes at the pins from %0.3f ns, none expected from a stream that never reached its start level",
                                   context_name, port_count, port_byte_at[0]));
            return;
        end
        for (int i = 0; i < end_expected_count && i < bits; i++) begin
            value = port_byte[i / 8][i % 8];
            if (value != end_expected[i]) begin
                end_miss($sformatf("%s: bit %0d at the pins is %b at %0.3f ns, the stream's coding gives %b",
                                   context_name, i, value, port_byte_at[i / 8], end_expected[i]));
                return;
            end
        end
        if (bits < end_expected_count) begin
            end_miss($sformatf("%s: %0d of its %0d coded bits reached the pins, the last %0d never did", context_name,
                               bits, end_expected_count, end_expected_count - bits));
            return;
        end
        zeros = bits - end_expected_count;
        for (int i = end_expected_count; i < bits; i++)
            if (port_byte[i / 8][i % 8]) begin
                end_miss($sformatf("%s: bit %0d, %0d bits after the last coded bit, is 1 at %0.3f ns, expected zeros only",
                                   context_name, i, i - end_expected_count, port_byte_at[i / 8]));
                return;
            end
        if (zeros >= limit)
            end_miss($sformatf("%s: %0d zero bits after the last coded bit, expected fewer than %0d", context_name, zeros,
                               limit));
    endfunction

    // one stream from the full credit, then the quiet cycles, then its check
    task automatic end_trial(input bit rate_10g, input string context_name);
        bit started;
        bit broken;
        int store;
        store = end_store(rate_10g, started, broken);
        end_expected_count = 0;
        for (int w = 0; w < end_words; w++)
            end_code(rate_10g, end_word[w]);
        port_count = 0;
        port_capture = 1;
        end_drive(rate_10g);
        repeat (END_QUIET_CYCLES)
            port_cycle();
        port_capture = 0;
        end_check(rate_10g, started, $sformatf("x2 at %s, %s, %0d words, %0d coded bits, store %0d bits after the last word%s",
                                               port_rate_name(rate_10g), context_name, end_words, end_expected_count,
                                               store, started ? "" : ", never started"));
        end_streams++;
    endtask

    // Streams drawn at full length, and the leading part of each that ends where the store
    // after its last word takes a value not seen yet. At 10 GT/s a part ends at a block
    // boundary. The values wanted are every one from the lowest that a started stream reaches
    // to the store's size, and at 5 GT/s every whole number of symbols below the start level
    int end_salt [2][256];
    int end_length [2][256];
    int end_chosen [2] = '{0, 0};

    task automatic end_choose(input bit rate_10g);
        bit    covered [2][END_STORE_BITS + 1];
        bit    refused;
        string missing;
        string reached;
        for (int store = 0; store <= END_STORE_BITS; store++) begin
            covered[0][store] = 0;
            covered[1][store] = 0;
        end
        refused = 0;
        for (int c = 1; c <= END_CANDIDATES; c++) begin
            bit started;
            bit broken;
            if (rate_10g)
                end_stream_10g(END_BLOCKS_10G, c);
            else
                end_stream_5g(END_WORDS_5G, c);
            void'(end_store(rate_10g, started, broken));
            for (int length = 1; length <= end_words; length++) begin
                int store;
                if (rate_10g && length < end_words && !end_word[length][38])
                    continue;
                if (end_broken_after[length] || end_stops_after[length] != 0) begin
                    if (!refused)
                        fail($sformatf("x2 at %s: the first %0d words of drawn stream %0d run the gearbox model below a raw word or above its limit",
                                       port_rate_name(rate_10g), length, c));
                    refused = 1;
                    break;
                end
                store = end_store_after[length];
                if (store > END_STORE_BITS || covered[end_started_after[length]][store])
                    continue;
                covered[end_started_after[length]][store] = 1;
                end_salt[rate_10g][end_chosen[rate_10g]] = c;
                end_length[rate_10g][end_chosen[rate_10g]] = length;
                end_chosen[rate_10g]++;
            end
        end

        missing = "";
        reached = "";
        for (int store = 0; store <= END_STORE_BITS; store++) begin
            bit need_started;
            bit need_dropped;
            need_started = rate_10g ? store >= 36 && store <= 64 && store % 4 == 0 :
                           store >= END_LOWEST_5G && store % 2 == 0;
            need_dropped = !rate_10g && store > 0 && store < 92 && store % 10 == 0;
            if (need_started && !covered[1][store])
                missing = {missing, $sformatf(" %0d", store)};
            if (need_dropped && !covered[0][store])
                missing = {missing, $sformatf(" %0d (never started)", store)};
            if (covered[1][store])
                reached = {reached, $sformatf(" %0d", store)};
            if (covered[0][store])
                reached = {reached, $sformatf(" %0d (never started)", store)};
        end
        note($sformatf("x2 at %s: %0d streams chosen from %0d drawn, store after the last word:%s",
                       port_rate_name(rate_10g), end_chosen[rate_10g], END_CANDIDATES, reached));
        if (missing.len() != 0)
            fail($sformatf("x2 at %s: the drawn streams leave store values unreached:%s", port_rate_name(rate_10g),
                           missing));
    endtask

    // a chosen stream, drawn at full length and cut to its leading part
    function automatic void end_stream_chosen(input bit rate_10g, input int chosen);
        if (rate_10g)
            end_stream_10g(END_BLOCKS_10G, end_salt[1][chosen]);
        else
            end_stream_5g(END_WORDS_5G, end_salt[0][chosen]);
        end_words = end_length[rate_10g][chosen];
    endfunction

    // the 5 GT/s stream of 2,642 words that ends with 110 bits in the store: nine words of
    // four data symbols, a data word of two closed by a SKP set, and the SKP set, over and
    // over, and at the end a data word of one symbol and a SKP set
    function automatic void end_stream_known();
        end_words = 0;
        for (int w = 0; w < KNOWN_WORDS - 2; w++) begin
            if (w % 11 == 0)
                end_add(end_data_5g(2, mix(32'd7, 64'(w), 32'hE5D4)));
            else if (w % 11 == 1)
                end_add(PORT_MARKER_5G);
            else
                end_add(end_data_5g(4, mix(32'd7, 64'(w), 32'hE5D4)));
        end
        end_add(end_data_5g(1, mix(32'd7, 64'(KNOWN_WORDS), 32'hE5D4)));
        end_add(PORT_MARKER_5G);
    endfunction

    // Streams that stop once in mid-stream and resume below the start level. A started stream
    // drains its store in quiet cycles, then one word leaves less than a raw word, a single cycle
    // without a word stops the store, and the resuming words end the stream with the store
    // between a raw word and the start level. At 5 GT/s each row holds the 40-bit words ahead,
    // the quiet cycles before the word that leaves the store low, its symbols, the symbols of up
    // to three resuming words and the store after the last word. At 10 GT/s each row holds the
    // words of whole and cut blocks, one quiet cycle before the last two words and the store
    localparam int PAUSE_STREAMS_5G = 7;
    localparam int PAUSE_STREAMS_10G = 3;
    int pause_5g [PAUSE_STREAMS_5G][7] = '{'{3, 6, 3, 1, 1, 1, 20}, '{3, 5, 1, 1, 2, 0, 32}, '{4, 5, 1, 1, 1, 3, 44},
                                           '{3, 5, 1, 1, 4, 0, 52}, '{4, 6, 2, 1, 1, 4, 64}, '{4, 6, 2, 1, 2, 4, 74},
                                           '{4, 6, 1, 4, 4, 0, 90}};
    int pause_10g [PAUSE_STREAMS_10G][2] = '{'{6, 40}, '{9, 44}, '{13, 48}};

    function automatic void end_stream_paused(input bit rate_10g, input int row);
        end_words = 0;
        if (rate_10g) begin
            int words;
            words = pause_10g[row][0];
            for (int w = 0; w < words; w++)
                end_add({1'b0, w % 4 == 0, 2'b11, 4'h0, mix(32'd11 + row, 64'(w), 32'hE10F)},
                        w == words - 2 || w == words - 1 ? 1 : 0);
            return;
        end
        for (int w = 0; w < pause_5g[row][0]; w++)
            end_add(end_data_5g(4, mix(32'd11 + row, 64'(w), 32'hE5D5)));
        end_add(end_data_5g(pause_5g[row][2], mix(32'd11 + row, 64'(end_words), 32'hE5D5)), pause_5g[row][1]);
        for (int r = 3; r < 6 && pause_5g[row][r] != 0; r++)
            end_add(end_data_5g(pause_5g[row][r], mix(32'd11 + row, 64'(end_words), 32'hE5D5)), r == 3 ? 1 : 0);
    endfunction

    task automatic end_trial_paused(input bit rate_10g, input int row);
        bit started;
        bit broken;
        int store;
        int expected;
        end_stream_paused(rate_10g, row);
        expected = rate_10g ? pause_10g[row][1] : pause_5g[row][6];
        store = end_store(rate_10g, started, broken);
        if (store != expected || !started || broken || end_running_after[end_words] ||
            end_stops_after[end_words] != 1)
            fail($sformatf("x2 at %s: paused stream %0d leaves %0d bits in the model's store after %0d stops, expected %0d after one stop with the store stopped",
                           port_rate_name(rate_10g), row, store, end_stops_after[end_words], expected));
        end_trial(rate_10g, $sformatf("stream %0d stopped once and resumed below its start level", row));
    endtask

    task automatic test_stream_end_x2();
        bit started;
        bit broken;
        int store;
        end_misses = 0;
        end_streams = 0;
        end_chosen = '{0, 0};
        start_run();
        for (int r = 0; r < 2; r++) begin
            bit rate_10g;
            rate_10g = r == 1;
            end_choose(rate_10g);
            port_reset(rate_10g, 1'b1);
            end_reset_coding();
            if (!rate_10g) begin
                end_stream_known();
                store = end_store(1'b0, started, broken);
                if (store != KNOWN_STORE || broken || end_stops_after[end_words] != 0)
                    fail($sformatf("x2 at 5 GT/s: the stream of %0d words leaves %0d bits in the model's store, expected %0d",
                                   KNOWN_WORDS, store, KNOWN_STORE));
                end_trial(1'b0, "the long stream");
            end
            for (int row = 0; row < (rate_10g ? PAUSE_STREAMS_10G : PAUSE_STREAMS_5G); row++)
                end_trial_paused(rate_10g, row);
            for (int s = 0; s < end_chosen[r] && !stop_request; s++) begin
                end_stream_chosen(rate_10g, s);
                end_trial(rate_10g, $sformatf("drawn stream %0d", end_salt[r][s]));
            end
        end
        note($sformatf("%0d streams checked at the pins", end_streams));
        if (end_misses > 1)
            fail($sformatf("x2 stream ends: %0d of %0d streams differ at the pins, the first reported above", end_misses,
                           end_streams));
        port_release();
    endtask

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
