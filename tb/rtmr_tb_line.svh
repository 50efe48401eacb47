    // The checks of the lane words need rtmr_tb_line_probe, which reaches inside the design and
    // is therefore built only into the project's own simulator runs, never into the sign-off bench
`ifdef RTMR_LINE_PROBE
    localparam bit LINE_PROBE = 1;
`else
    localparam bit LINE_PROBE = 0;
`endif

    // USB 3.2 Gen 1 scrambler output after COM on zero data, FF 17 C0 14 B2 E7 02 82
    localparam logic [63:0] SCRAMBLE_5G_START = 64'h8202E7B214C017FF;
    localparam logic [39:0] MARKER_WORD_10G = 40'h7FCCCCCCCC;
    localparam logic [39:0] SKP_WORD_10G = 40'h3FCCCCCCCC;
    localparam int          INSERT_FILL = 10;
    localparam int          WORD_SEARCH = 4000;

    // rxq_word against the partner's plain data at 5 GT/s
    bit          word_check = 0;
    logic [3:0]  word_lanes = '0;
    bit          word_synced [4] = '{0, 0, 0, 0};
    bit          word_failed [4] = '{0, 0, 0, 0};
    longint      word_next [4] = '{0, 0, 0, 0};
    int          word_matched [4] = '{0, 0, 0, 0};

    // SKP insertion at 10 GT/s: in x1 from the fill at the marker, in x2 the same on both lanes
    bit          insert_check = 0;
    logic [3:0]  insert_lanes = '0;
    bit          insert_block [4] = '{0, 0, 0, 0};
    bit          insert_due [4] = '{0, 0, 0, 0};
    bit          insert_taken [4] = '{0, 0, 0, 0};
    real         insert_marker_at [4] = '{0.0, 0.0, 0.0, 0.0};
    int          insert_marker_fill [4] = '{0, 0, 0, 0};
    logic [3:0]  insert_seq [4] = '{0, 0, 0, 0};
    int          low_markers [4] = '{0, 0, 0, 0};
    int          insertions [4] = '{0, 0, 0, 0};
    int          underflows [4] = '{0, 0, 0, 0};
    int          missed [4] = '{0, 0, 0, 0};
    int          probe_fails = 0;
    int          pair_misses [2] = '{0, 0};
    bit          set_done [4][16];
    bit          set_inserted [4][16];
    int          sets_compared [2] = '{0, 0};

    function automatic void probe_fail(input string message);
        probe_fails++;
        fail(message);
    endfunction

    function automatic bit data_at(input int lane, input longint position, input logic [39:0] word, input int count);
        for (int i = 0; i < count; i++) begin
            int slot;
            slot = int'((position + i) % H5);
            if (position + i < 0 || h5_index[lane][slot] != position + i)
                return 0;
            // the substituted symbol itself is not compared
            if (h5_kind[lane][slot] == KIND_ERROR)
                continue;
            if (h5_kind[lane][slot] != KIND_DATA || word[32 + i] || word[8 * i +: 8] != h5_symbol[lane][slot][7:0])
                return 0;
        end
        return 1;
    endfunction

    function automatic string data_text(input int lane, input longint position, input int count);
        string text;
        text = "";
        for (int i = count - 1; i >= 0; i--)
            text = {text, $sformatf("%02h", h5_symbol[lane][int'((position + i) % H5)][7:0])};
        return text;
    endfunction

    // Every data symbol reaches rxq_word in order, so once one word of four is found in the
    // partner's history each data word must hold the next data symbols
    function automatic void data_word(input int lane, input logic [39:0] word);
        int     count;
        longint position;
        count = int'(word[37:36]) + 1;
        if (word[38] || word_failed[lane])
            return;
        if (word[35:32] == 4'h3 && word[15:0] == {K_SKP, K_SKP} && count == 2)
            return;
        if (!word_synced[lane]) begin
            if (count != 4 || word[39])
                return;
            for (position = h5_generated[lane] - 3; position >= 0 && position > h5_generated[lane] - WORD_SEARCH; position--)
                if (data_at(lane, position, word, 4)) begin
                    word_synced[lane] = 1;
                    word_next[lane] = position + 4;
                    word_matched[lane]++;
                    return;
                end
            word_failed[lane] = 1;
            fail($sformatf("rx lane %0d: rxq_word %010h holds four data symbols found nowhere in the partner's last %0d symbols, expected the partner's plain data",
                           lane, word, WORD_SEARCH));
            return;
        end
        position = word_next[lane];
        while (h5_index[lane][int'(position % H5)] == position && h5_kind[lane][int'(position % H5)] != KIND_DATA &&
               h5_kind[lane][int'(position % H5)] != KIND_ERROR)
            position++;
        if (!data_at(lane, position, word, count)) begin
            word_failed[lane] = 1;
            fail($sformatf("rx lane %0d: rxq_word %010h, expected the partner's data symbols %s from symbol %0d (%0d words matched before)",
                           lane, word, data_text(lane, position, count), position, word_matched[lane]));
            return;
        end
        word_next[lane] = position + count;
        word_matched[lane]++;
    endfunction

    function automatic void pair_compare(input int lane, input logic [3:0] seq);
        int partner;
        partner = lane ^ 1;
        set_done[lane][seq] = 1;
        set_inserted[lane][seq] = insert_taken[lane];
        if (!set_done[partner][seq])
            return;
        sets_compared[lane / 2]++;
        if (set_inserted[lane][seq] != set_inserted[partner][seq])
            pair_misses[lane / 2]++;
        if (set_inserted[lane][seq] != set_inserted[partner][seq] && pair_misses[lane / 2] == 1)
            probe_fail($sformatf("rx lanes %0d and %0d: SKP set %0d (rxq_skp_seq) took a commanded insertion in rx lane %0d only, expected both lanes on the same set",
                           lane & 2, (lane & 2) + 1, seq, set_inserted[lane][seq] ? lane : partner));
        set_done[lane][seq] = 0;
        set_done[partner][seq] = 0;
    endfunction

    // a SKP block ends with its first word that is not a SKP word
    function automatic void block_end(input int lane);
        insert_block[lane] = 0;
        if (insert_due[lane])
            missed[lane]++;
        if (insert_due[lane] && missed[lane] == 1)
            probe_fail($sformatf("rx lane %0d: the SKP block whose marker was read at %0.1f ns with fill %0d (below %0d) took no insertion, no rxq_skp_event[0] up to its end",
                           lane, insert_marker_at[lane], insert_marker_fill[lane], INSERT_FILL));
        insert_due[lane] = 0;
        if (link_x2)
            pair_compare(lane, insert_seq[lane]);
    endfunction

    function automatic void insert_watch(input int lane, input logic valid, input logic [39:0] word, input logic [4:0] fill,
                                         input logic [3:0] seq, input logic [1:0] skp_event, input logic underflow);
        if (underflow) begin
            underflows[lane]++;
            if (underflows[lane] == 1)
                probe_fail($sformatf("rx lane %0d: elastic underflow (rxq_underflow) with a slow receive clock, expected none since every low block takes an insertion",
                               lane));
        end
        if (skp_event[0]) begin
            insertions[lane]++;
            if (insert_block[lane]) begin
                insert_taken[lane] = 1;
                insert_due[lane] = 0;
            end
        end
        if (!valid)
            return;
        if (insert_block[lane] && word != SKP_WORD_10G)
            block_end(lane);
        if (word == MARKER_WORD_10G) begin
            insert_block[lane] = 1;
            insert_taken[lane] = 0;
            insert_seq[lane] = seq;
            if (!link_x2 && fill < INSERT_FILL) begin
                insert_due[lane] = 1;
                insert_marker_at[lane] = $realtime;
                insert_marker_fill[lane] = int'(fill);
                low_markers[lane]++;
            end
        end
    endfunction

    function automatic void lane_probe(input int lane, input logic valid, input logic [39:0] word, input logic [4:0] fill,
                                       input logic [3:0] seq, input logic [1:0] skp_event, input logic underflow);
        if (word_check && word_lanes[lane] && valid)
            data_word(lane, word);
        if (insert_check && insert_lanes[lane])
            insert_watch(lane, valid, word, fill, seq, skp_event, underflow);
    endfunction

    task automatic line_defaults();
        for (int l = 0; l < 4; l++) begin
            skp_n_random[l] = 0;
            skp_n_edges[l] = 0;
            skp_gap_blocks[l] = 0;
            skp_n_low[l] = 0;
            skp_n_high[l] = 0;
            src_skpend_hit[l] = 0;
            src_com_skp[l] = 0;
            src_inject_gap[l] = 1;
        end
        src_lead_bits = '{0, 0, 0, 0};
        set_schedule(40, 340, 0, 96);
    endtask

    // x1 at 5 GT/s, one COM ordered set in each SKP interval, three single code errors from the
    // host partner. The far receiver steps over EDB as over any symbol but SKP
    task automatic test_scrambler_5g();
        logic [15:0] state;
        logic [63:0] sequence_bytes;
        scrambled5_t step;
        int          tx;
        real         deadline;
        state = SEED_5G;
        for (int i = 0; i < 8; i++) begin
            step = scramble5(8'h00, state);
            sequence_bytes[8 * i +: 8] = step.data;
            state = step.state;
        end
        if (sequence_bytes != SCRAMBLE_5G_START)
            fail($sformatf("line model: the 5 GT/s scrambler gives %016h (last byte first) on zero data after COM, expected %016h",
                           sequence_bytes, SCRAMBLE_5G_START));

        line_defaults();
        set_offsets(1000.0, -1000.0);
        set_schedule(40, 340, 0, 1000);
        start_run();
        link_up(0, 0, 0, 1, 1);
        tx = tx_lane_of(0);
        clear_observations();
        for (int l = 0; l < 4; l++) begin
            word_synced[l] = 0;
            word_failed[l] = 0;
            word_matched[l] = 0;
        end
        word_lanes = data_lanes;
        word_check = 1;
        run_for(2000.0);

        src_injected[0] = 0;
        src_inject_gap[0] = 400;
        src_inject[0] = 3;
        deadline = $realtime + 4000.0;
        while (src_inject[0] != 0 && $realtime < deadline && !stop_request)
            #(10.0);
        note($sformatf("rx lane 0 sent %0d code errors, the last at symbol %0d", src_injected[0], last_error_5g(0)));
        run_for(3000.0);
        word_check = 0;

        if (src_injected[0] != 3)
            fail($sformatf("rx lane 0 sent %0d of 3 code errors", src_injected[0]));
        if (snk_edb[tx] != 3)
            fail($sformatf("tx lane %0d carried %0d EDB symbols for 3 code errors", tx, snk_edb[tx]));
        if (window_open[tx])
            fail($sformatf("tx lane %0d does not follow rx lane 0 after the code errors", tx));
        if (LINE_PROBE) begin
            for (int l = 0; l < 4; l++)
                if (data_lanes[l] && !word_failed[l] && word_matched[l] < 500)
                    fail($sformatf("rx lane %0d: only %0d data words of rxq_word compared, expected 500 or more", l,
                                   word_matched[l]));
            note($sformatf("data words of rxq_word matched: %0d, %0d, %0d, %0d", word_matched[0], word_matched[1],
                           word_matched[2], word_matched[3]));
        end else begin
            note("rxq_word not compared, the line probe is not built");
        end
        check_link_status(STATE_U0);
        line_defaults();
    endtask

    function automatic longint last_error_5g(input int lane);
        for (longint p = h5_generated[lane]; p >= 0 && p > h5_generated[lane] - H5; p--)
            if (h5_index[lane][int'(p % H5)] == p && h5_kind[lane][int'(p % H5)] == KIND_ERROR)
                return p;
        return -1;
    endfunction

    // 10 GT/s with the receive clocks 5,600 ppm slow, SKP blocks of n = 2 to 6 every 30 blocks
    // and one symbol of each SKPEND word hit on the line. In x2 only rx lane 1 sees the hits
    task automatic test_skpend_error(input bit x2);
        real length_ns;
        real stop;
        int  first_fails;
        bit  early;
        line_defaults();
        set_offsets(-5600.0, -5600.0);
        set_schedule(30, 340, 0, 96);
        for (int l = 0; l < 4; l++) begin
            skp_n_low[l] = 2;
            skp_n_high[l] = 6;
        end
        start_run();
        link_up(x2, 0, 1, 1, 1);
        clear_observations();
        for (int l = 0; l < 4; l++) begin
            insert_block[l] = 0;
            insert_due[l] = 0;
            low_markers[l] = 0;
            insertions[l] = 0;
            underflows[l] = 0;
            missed[l] = 0;
            for (int s = 0; s < 16; s++)
                set_done[l][s] = 0;
            src_skpend_hit[l] = x2 ? l == 1 : 1;
        end
        sets_compared = '{0, 0};
        pair_misses = '{0, 0};
        for (int l = 0; l < 4; l++)
            reg_write(ADDR_ELASTIC + 12'(4 * l), 32'h0, 4'h0);
        insert_lanes = data_lanes;
        insert_check = 1;
        length_ns = x2 ? 12000.0 : 25000.0;
        stop = $realtime + length_ns;
        first_fails = fail_count;
        probe_fails = 0;
        // the run ends at the first underflow or sink failure, whose gaps would fill the failure list
        while ($realtime < stop && !stop_request && fail_count == first_fails + probe_fails && underflows[0] + underflows[1] +
               underflows[2] + underflows[3] == 0)
            #(2.0);
        insert_check = 0;
        early = $realtime < stop;
        for (int j = 0; j < 4; j++)
            if (!early)
                expect_events(j, expected_events(length_ns), "SKPEND words with a line error");
            else if (snk_active[j])
                note($sformatf("tx lane %0d: %0d SKP insertions in %0.1f ns", j, snk_inserted[j],
                               length_ns - (stop - $realtime)));
        if (early) begin
            note($sformatf("run stopped %0.1f ns early at the first underflow or sink failure", stop - $realtime));
            for (int j = 0; j < 4; j++)
                snk_active[j] = 0;
        end

        for (int l = 0; l < 4; l++) begin
            logic [31:0] data;
            if (!data_lanes[l])
                continue;
            reg_read(ADDR_ELASTIC + 12'(4 * l), data);
            if (data[31:16] != 0)
                fail($sformatf("ELASTIC%0d reads %0d underflows with SKP blocks of n = 2 to 6 and the receive clock 5,600 ppm slow, expected none",
                               l, data[31:16]));
            if (!LINE_PROBE)
                continue;
            note($sformatf("rx lane %0d: %0d markers read below fill %0d, %0d insertions, %0d underflows", l,
                           low_markers[l], INSERT_FILL, insertions[l], underflows[l]));
            if (missed[l] != 0)
                fail($sformatf("rx lane %0d: %0d of %0d SKP blocks whose marker was read below fill %0d took no insertion, and %0d underflows, expected none",
                               l, missed[l], low_markers[l], INSERT_FILL, underflows[l]));
        end
        for (int pair = 0; pair < 2; pair++)
            if (pair_misses[pair] != 0)
                fail($sformatf("rx lanes %0d and %0d: %0d of %0d common SKP sets took a commanded insertion in one lane only",
                               2 * pair, 2 * pair + 1, pair_misses[pair], sets_compared[pair]));
        if (!LINE_PROBE)
            note("rxq_skp_event not checked, the line probe is not built");
        if (LINE_PROBE && !early && !x2 && low_markers[0] == 0)
            fail($sformatf("rx lane 0: no SKP marker read below fill %0d in %0.0f ns, insertion not tested", INSERT_FILL,
                           length_ns));
        if (LINE_PROBE && !early && x2 && (sets_compared[0] < 10 || insertions[0] == 0))
            fail($sformatf("rx lanes 0 and 1: %0d common sets compared and %0d insertions on rx lane 0, expected 10 sets and an insertion",
                           sets_compared[0], insertions[0]));
        if (LINE_PROBE && x2)
            note($sformatf("common sets compared: %0d on rx lanes 0 and 1, %0d on rx lanes 2 and 3", sets_compared[0],
                           sets_compared[1]));
        if (early)
            stop_traffic();
        else
            check_link_status(STATE_U0);
        line_defaults();
    endtask
