`timescale 1ns/1fs

module rtmr_tb_sink #(
    parameter int LANE = 0
) (
    input logic       tx_clk,
    input logic [7:0] tx_data,
    input logic [3:0] tx_ctrl
);

    import rtmr_line_pkg::*;
    import rtmr_link_pkg::*;
    import rtmr_tb_pkg::*;

    localparam int PHASE_HEADER = 0;
    localparam int PHASE_GROUP  = 1;
    localparam int KIND_INVALID = 10;
    localparam int KIND_PENDING = 11;
    localparam int KIND_BROKEN  = 12;

    real          last_rise = 0.0;
    bit           previous_valid = 0;
    bit           previous_lfps = 0;
    real          lfps_start = 0.0;
    longint       out_bits = 0;
    longint       out_bytes = 0;
    bit           rate_10g = 1;
    int           source = -1;

    // receiver
    bit           locked = 0;
    longint       seen = 0;
    logic [35:0]  window36 = '0;
    logic [9:0]   window10 = '0;
    int           phase = PHASE_HEADER;
    int           count = 0;
    logic [3:0]   header = '0;
    logic [31:0]  group = '0;
    int           block_kind = 0;
    int           groups = 0;
    int           skp_n = 0;
    logic [127:0] payload = '0;
    logic [22:0]  descrambler_10g = '0;
    logic [15:0]  descrambler_5g = '0;
    bit           after_control = 1;
    longint       block_start = 0;
    int           bad_headers = 0;
    int           bad_symbols = 0;
    logic         disparity = 0;
    int           symbol_bits = 0;

    // comparison
    bit           synced = 0;
    longint       expected_index = 0;
    longint       last_matched = -1;
    longint       fresh_units = 0;
    int           fresh_sets = 0;
    real          fresh_since = -1.0;
    bit           settled = 0;
    bit           in_set = 0;
    int           set_count = 0;
    int           set_sets = 1;
    longint       set_index = 0;
    real          set_start = 0.0;
    longint       set_start_bit = 0;
    bit           com_pending = 0;
    int           com_bytes = 0;
    logic [23:0]  com_id = '0;
    bit           gap_seen = 0;

    // pauses, and the bits since the last block or symbol boundary
    int           empty_cycles = 0;
    bit           relock_skp = 0;
    int           trail_bits = 0;
    bit           trail_zero = 1;
    bit           restart_due = 0;
    int           restart_count = 0;
    logic [35:0]  restart_bits = '0;

    // first stream after training at 10 GT/s
    bit           start_armed = 0;
    longint       start_bit = 0;
    bit           start_lock_due = 0;
    bit           start_sync_due = 0;

    function automatic bit strict();
        return snk_active[LANE] && !window_open[LANE];
    endfunction

    function automatic real bit_time(input longint position);
        return tx_byte_time[LANE][int'((position >> 3) % BYTES)];
    endfunction

    // the time of the bit itself, one UI per place in its byte
    function automatic real pin_time(input longint position);
        return bit_time(position) + real'(position % 8) * (rate_10g ? 0.1 : 0.2);
    endfunction

    function automatic void reset_receiver();
        locked = 0;
        seen = 0;
        phase = PHASE_HEADER;
        count = 0;
        bad_headers = 0;
        bad_symbols = 0;
        symbol_bits = 0;
        after_control = 1;
        synced = 0;
        in_set = 0;
        com_pending = 0;
        start_lock_due = 0;
        start_sync_due = 0;
        restart_due = 0;
    endfunction

    function automatic void mismatch(input string detail);
        if (synced)
            snk_lost_at[LANE] = $realtime;
        if (strict()) begin
            fail($sformatf("tx lane %0d (from rx lane %0d): %s", LANE, source, detail));
            open_window(LANE, 4000.0, "recovery after a failure");
        end else if (jump_check && synced && !gap_seen) begin
            jump_count[LANE]++;
            fail($sformatf("tx lane %0d (from rx lane %0d): data error with no gap before it, %s", LANE, source, detail));
        end
        synced = 0;
        in_set = 0;
    endfunction

    function automatic void close_window();
        int  partner;
        bit  need_pair;
        partner = LANE ^ 1;
        if (!window_open[LANE] || !synced)
            return;
        if (fresh_units < (rate_10g ? 8 : 40))
            return;
        need_pair = link_x2 && snk_active[partner] && snk_source[partner] == (source ^ 1);
        if (need_pair && (pair_in_step[LANE / 2] < 6 || pair_sets_in_step[LANE / 2] < 2))
            return;
        if (!need_pair && fresh_sets < 1)
            return;
        window_open[LANE] = 0;
        note($sformatf("tx lane %0d follows rx lane %0d again after %s", LANE, source, window_reason[LANE]));
    endfunction

    // units received after the window opened show that the path has recovered
    function automatic bit fresh(input longint source_bit);
        if (fresh_since != window_start[LANE]) begin
            fresh_since = window_start[LANE];
            fresh_units = 0;
            fresh_sets = 0;
            settled = 0;
        end
        return rx_byte_time[source][int'((source_bit >> 3) % BYTES)] > window_start[LANE];
    endfunction

    // bits counted for throughput and latency of a matched unit
    // A SKP set carries no index, so one that follows a gap may belong to a new stream, and it
    // leaves the gap standing for the unit behind it
    function automatic void account(input longint out_start, input longint source_bit, input int length, input bit timed,
                                    input bit skp_set = 0);
        if (!skp_set)
            gap_seen = 0;
        if (fresh(source_bit))
            fresh_units++;
        if (measure_on) begin
            for (int i = 0; i < length; i++) begin
                real t;
                t = bit_time(out_start + i);
                if (t >= measure_start && t < measure_stop)
                    measure_bits[LANE]++;
            end
        end
        if (latency_on && timed) begin
            real worst;
            int  offset_class;
            worst = -1.0e9;
            for (int i = 0; i < length; i++) begin
                real delay;
                delay = bit_time(out_start + i) - rx_byte_time[source][int'(((source_bit + i) >> 3) % BYTES)];
                if (delay > worst)
                    worst = delay;
            end
            offset_class = int'(source_bit % (rate_10g ? 32 : 16));
            latency_sum[LANE][offset_class] += worst;
            latency_count[LANE][offset_class]++;
        end
        close_window();
    endfunction

    function automatic void record_set(input longint key, input int length, input real start, input int length_in,
                                       input longint source_bit);
        int change;
        change = length - length_in;
        snk_sets[LANE]++;
        if (change > 0)
            snk_inserted[LANE] += change;
        if (change < 0)
            snk_deleted[LANE] -= change;
        if (change <= -2)
            snk_group_deletions[LANE]++;
        // in x1, once the buffer has acted in the direction of the offset it stays in its own band,
        // so an action the other way is a fault. Before that the fill may still move from its start
        if (fresh(source_bit))
            fresh_sets++;
        if (change != 0 && (change < 0) == (src_ppm_sign[source] > 0))
            settled = 1;
        if (strict() && settled && !link_x2 && src_ppm_sign[source] > 0 && change > 0)
            fail($sformatf("tx lane %0d: SKP inserted at set %0d while rx lane %0d runs fast", LANE, key, source));
        if (strict() && settled && !link_x2 && src_ppm_sign[source] < 0 && change < 0)
            fail($sformatf("tx lane %0d: SKP deleted at set %0d while rx lane %0d runs slow", LANE, key, source));
        pair_mark(key, length, start, source_bit, "SKP set");
    endfunction

    // a common set that both lanes received after the pair's last receive reset ended, or that
    // left both pins before it started
    function automatic bit clean_set(input int slot, input int partner, input real start);
        int  pair;
        real latest;
        pair = source / 2;
        latest = start > set_time[partner][slot] ? start : set_time[partner][slot];
        if (pair_reset_start[pair] < 0.0 || latest < pair_reset_start[pair])
            return 1;
        return pair_reset_end[pair] >= pair_reset_start[pair] && set_rx_time[LANE][slot] > pair_reset_end[pair] &&
               set_rx_time[partner][slot] > pair_reset_end[pair];
    endfunction

    function automatic bit excused(input longint key);
        return key >= unequal_from[source / 2] && key < unequal_to[source / 2];
    endfunction

    // both lanes of a pair carry the same sets and ordered sets, in step
    function automatic void pair_mark(input longint key, input int length, input real start, input longint source_bit,
                                      input string what);
        int  slot;
        int  partner;
        bit  same_length;
        bit  in_step;
        slot = int'(key % SETS);
        partner = LANE ^ 1;
        set_key[LANE][slot] = key;
        set_length[LANE][slot] = length;
        set_time[LANE][slot] = start;
        set_strict[LANE][slot] = strict();
        set_fresh[LANE][slot] = fresh(source_bit) &&
                                rx_byte_time[source][int'((source_bit >> 3) % BYTES)] > window_start[partner];
        set_rx_time[LANE][slot] = rx_byte_time[source][int'((source_bit >> 3) % BYTES)];

        if (!(link_x2 && snk_active[partner] && snk_source[partner] == (source ^ 1)))
            return;
        if (set_key[partner][slot] != key)
            return;
        same_length = set_length[partner][slot] == length;
        in_step = same_length;
        pair_last[LANE / 2] = $sformatf("last common %s %0d: %0d and %0d units, %0.1f ns apart", what, key, length,
                                        set_length[partner][slot], start - set_time[partner][slot]);
        if (same_length && length != 0) begin
            real skew;
            skew = start - set_time[partner][slot];
            if (skew < 0.0)
                skew = -skew;
            in_step = skew <= pair_skew_bound_ns + 0.001;
            if (strict() && set_strict[partner][slot] && skew > pair_worst_skew[LANE / 2])
                pair_worst_skew[LANE / 2] = skew;
            if (!in_step && strict() && set_strict[partner][slot])
                fail($sformatf("tx lanes %0d and %0d: %s %0d leaves %0.3f ns apart, bound %0.1f ns", LANE, partner, what,
                               key, skew, pair_skew_bound_ns));
        end
        if (!same_length && what == "SKP set" && excused(key))
            unequal_seen[source / 2]++;
        if (!same_length && strict() && set_strict[partner][slot] && !excused(key))
            fail($sformatf("tx lanes %0d and %0d: %s %0d has %0d and %0d units", LANE, partner, what, key,
                           length, set_length[partner][slot]));
        else if (units_check && what == "SKP set" && !excused(key) && clean_set(slot, partner, start)) begin
            units_compared[LANE / 2]++;
            if (!same_length && !units_reported[LANE / 2]) begin
                units_reported[LANE / 2] = 1;
                fail($sformatf("tx lanes %0d and %0d: SKP set %0d has %0d and %0d units, %s", LANE, partner, key,
                               length, set_length[partner][slot], pair_last[LANE / 2]));
            end
        end
        // steady means in step with the same skew set after set, so that the deskew has settled
        if (!in_step) begin
            pair_in_step[LANE / 2] = 0;
            pair_sets_in_step[LANE / 2] = 0;
        end else if (length == 0 && set_fresh[LANE][slot] && set_fresh[partner][slot]) begin
            pair_sets_in_step[LANE / 2]++;
        end else if (set_fresh[LANE][slot] && set_fresh[partner][slot]) begin
            real skew;
            real jitter;
            // a gearbox may move a set by one byte from one set to the next
            skew = LANE % 2 == 0 ? start - set_time[partner][slot] : set_time[partner][slot] - start;
            jitter = (link_rate_10g ? 1.0 : 2.0) * 0.8 + 0.05;
            if (skew - pair_skew[LANE / 2] > jitter || pair_skew[LANE / 2] - skew > jitter) begin
                pair_in_step[LANE / 2] = 0;
                pair_sets_in_step[LANE / 2] = 0;
            end
            pair_skew[LANE / 2] = skew;
            pair_in_step[LANE / 2]++;
            if (what == "SKP set")
                pair_sets_in_step[LANE / 2]++;
        end
    endfunction

    // one block of 132 bits at 10 GT/s
    localparam real BLOCK_NS = 13.2;

    // a deferred SKP block as one block behind its set, where deferred_common asks for it
    function automatic longint set_key_of(input longint index);
        int behind;
        behind = int'(index % skp_blocks[source]);
        if (deferred_common && skp_gap_blocks[source] != 0 && behind == skp_gap_blocks[source])
            return index - behind + 1;
        return index;
    endfunction

    // 10 GT/s comparison, one block at a time
    function automatic void compare_block(input int kind, input int length_n, input logic [127:0] data, input longint start);
        int     slot;
        int     expected_kind;
        longint block_index;
        int     length;
        bit     ok;
        length = kind == KIND_SKP ? 4 + 32 * (length_n + 1) : 132;

        // the lock block and the block behind it open the stream
        if (start_sync_due && kind != KIND_SKP) begin
            bit first_ok;
            start_sync_due = 0;
            first_ok = 0;
            if (kind == KIND_DATA || kind == KIND_CTRL) begin
                block_index = kind == KIND_DATA ? longint'(data[31:0]) : longint'(data[39:8]);
                slot = int'(block_index % H10);
                first_ok = h10_index[source][slot] == block_index && h10_kind[source][slot] == kind &&
                           h10_payload[source][slot] == data;
            end
            if (!first_ok)
                fail($sformatf("tx lane %0d: the block after the first SKP block of the stream (kind %0d, %032h) is not from rx lane %0d",
                               LANE, kind, data, source));
        end

        // a block that was already sent must never come out again, in recovery or not
        if (kind == KIND_DATA || kind == KIND_CTRL) begin
            block_index = kind == KIND_DATA ? longint'(data[31:0]) : longint'(data[39:8]);
            slot = int'(block_index % H10);
            if (block_index <= last_matched && h10_index[source][slot] == block_index &&
                h10_kind[source][slot] == kind && h10_payload[source][slot] == data) begin
                fail($sformatf("tx lane %0d (from rx lane %0d): block %0d sent again after block %0d", LANE, source,
                               block_index, last_matched));
                synced = 0;
                return;
            end
        end

        if (!synced) begin
            if (kind != KIND_DATA && kind != KIND_CTRL)
                return;
            if (block_index > last_matched && h10_index[source][slot] == block_index &&
                h10_kind[source][slot] == kind && h10_payload[source][slot] == data) begin
                synced = 1;
                snk_synced_at[LANE] = $realtime;
                last_matched = block_index;
                expected_index = block_index + 1;
                account(start, h10_bit[source][slot], length, 1);
            end
            return;
        end

        slot = int'(expected_index % H10);
        if (h10_index[source][slot] != expected_index) begin
            mismatch($sformatf("block %0d is not in the source history", expected_index));
            return;
        end
        expected_kind = h10_kind[source][slot];
        ok = 0;
        if (expected_kind == KIND_SKP && kind == KIND_SKP) begin
            if (data[31:0] != h10_payload[source][slot][31:0]) begin
                mismatch($sformatf("SKP block %0d ends with SKPEND word %08h, sent %08h", expected_index, data[31:0],
                                   h10_payload[source][slot][31:0]));
                return;
            end
            if (skp10_allowed(h10_n[source][slot], length_n)) begin
                longint key;
                key = set_key_of(expected_index);
                ok = 1;
                record_set(key, length_n, pin_time(start) - real'(expected_index - key) * BLOCK_NS,
                           h10_n[source][slot], h10_bit[source][slot]);
            end else if (strict()) begin
                fail($sformatf("tx lane %0d: SKP block %0d sent with n = %0d for n = %0d", LANE, expected_index,
                               length_n, h10_n[source][slot]));
            end
        end else if (expected_kind == KIND_HIT) begin
            ok = kind == KIND_CTRL && data == h10_payload[source][slot];
        end else if (expected_kind != KIND_SKP) begin
            ok = kind == expected_kind && data == h10_payload[source][slot];
        end
        if (!ok) begin
            mismatch($sformatf("block %0d expected kind %0d, got kind %0d (n %0d): got %032h, expected %032h",
                               expected_index, expected_kind, kind, length_n, data, h10_payload[source][slot]));
            return;
        end
        if (expected_kind == KIND_CTRL)
            pair_mark(expected_index, 1, pin_time(start), h10_bit[source][slot], "ordered set");
        last_matched = expected_index;
        expected_index++;
        account(start, h10_bit[source][slot], length, expected_kind != KIND_SKP, expected_kind == KIND_SKP);
    endfunction

    function automatic void block_done();
        phase = PHASE_HEADER;
        count = 0;
        if (block_kind == KIND_INVALID)
            bad_headers++;
        else
            bad_headers = 0;
        compare_block(block_kind, skp_n, payload, block_start);
        if (bad_headers >= 4) begin
            locked = 0;
            seen = 0;
        end
    endfunction

    // a SKPEND word, also with one symbol hit on the line
    function automatic bit skpend_word(input logic [31:0] group);
        int wrong;
        wrong = 0;
        for (int i = 0; i < 4; i++)
            wrong += group[8 * i +: 8] != SYM_SKPEND;
        return wrong <= 1 && group[31:8] != {3{SYM_SKP}} && group[23:0] != {3{SYM_SKP}};
    endfunction

    function automatic void group_done();
        scrambled10_t plain;
        case (block_kind)
            KIND_DATA, KIND_INVALID: begin
                plain = scramble10(group, descrambler_10g);
                descrambler_10g = plain.state;
                payload[32 * groups +: 32] = plain.data;
                groups++;
                if (groups == 4)
                    block_done();
            end
            KIND_PENDING: begin
                after_control = 1;
                if (group == {4{SYM_SKP}}) begin
                    block_kind = KIND_SKP;
                    skp_n = 1;
                end else begin
                    block_kind = KIND_CTRL;
                    payload[31:0] = group;
                    groups = 1;
                end
            end
            KIND_SKP: begin
                if (group == {4{SYM_SKP}} && skp_n < 8) begin
                    skp_n++;
                end else if (skpend_word(group)) begin
                    payload[31:0] = group;
                    block_done();
                end else begin
                    compare_block(KIND_BROKEN, skp_n, payload, block_start);
                    locked = 0;
                    seen = 0;
                end
            end
            default: begin
                payload[32 * groups +: 32] = group;
                groups++;
                if (groups == 4)
                    block_done();
            end
        endcase
    endfunction

    function automatic void bit_10g(input logic value);
        if (!locked) begin
            window36 = {value, window36[35:1]};
            seen++;
            if (seen >= 36 && window36 == {{4{SYM_SKP}}, HDR_CTRL}) begin
                locked = 1;
                block_start = out_bits - 35;
                if (start_lock_due) begin
                    start_lock_due = 0;
                    start_sync_due = 1;
                    if (block_start != start_bit)
                        fail($sformatf("tx lane %0d: the stream after training starts %0d bits before its first SKP block",
                                       LANE, block_start - start_bit));
                end
                block_kind = KIND_SKP;
                skp_n = 1;
                payload = '0;
                phase = PHASE_GROUP;
                count = 0;
                after_control = 1;
                bad_headers = 0;
            end
            return;
        end
        if (phase == PHASE_HEADER) begin
            header[count] = value;
            count++;
            if (count == 4) begin
                count = 0;
                phase = PHASE_GROUP;
                groups = 0;
                payload = '0;
                skp_n = 0;
                block_start = out_bits - 3;
                if (header == HDR_CTRL) begin
                    block_kind = KIND_PENDING;
                end else begin
                    block_kind = header == HDR_DATA ? KIND_DATA : KIND_INVALID;
                    if (after_control)
                        descrambler_10g = SEED_10G;
                    after_control = 0;
                end
            end
            return;
        end
        group[count] = value;
        count++;
        if (count == 32) begin
            count = 0;
            group_done();
        end
    endfunction

    // 5 GT/s comparison, one symbol at a time. SKP sets sent back to back carry no mark of
    // their own, so such a group is compared as one set of its total length
    function automatic int sets_from(input longint position);
        int sets;
        sets = 0;
        while (sets < 8 && h5_index[source][int'((position + 2 * sets) % H5)] == position + 2 * sets &&
               h5_kind[source][int'((position + 2 * sets) % H5)] == KIND_SKP)
            sets++;
        return sets;
    endfunction

    function automatic void finish_set();
        in_set = 0;
        if (set_count % 2 != 0 || !skp5_allowed(set_count / 2, set_sets)) begin
            if (set_sets == 1)
                mismatch($sformatf("SKP set %0d sent as %0d SKP symbols", set_index, set_count));
            else
                mismatch($sformatf("SKP group %0d of %0d sets sent as %0d SKP symbols", set_index, set_sets, set_count));
            return;
        end
        record_set(set_index, set_count / 2, set_start, set_sets, h5_bit[source][int'(set_index % H5)]);
        if (set_count != 0)
            account(set_start_bit, h5_bit[source][int'(set_index % H5)], 10 * set_count, 0, 1);
        expected_index += 2 * set_sets;
        last_matched = expected_index - 1;
    endfunction

    function automatic void compare_symbol(input logic [7:0] value, input logic k, input bit valid, input longint start);
        int     slot;
        longint position;
        if (!synced) begin
            if (valid && k && value == K_COM) begin
                com_pending = 1;
                com_bytes = 0;
            end else if (valid && com_pending && !k) begin
                com_id[8 * com_bytes +: 8] = value;
                com_bytes++;
                if (com_bytes == 3) begin
                    com_pending = 0;
                    position = {h5_generated[source][63:24], com_id};
                    if (position > h5_generated[source])
                        position -= 64'h1000000;
                    slot = int'(position % H5);
                    if (position <= last_matched && h5_index[source][slot] == position &&
                        h5_kind[source][slot] == KIND_COM)
                        fail($sformatf("tx lane %0d (from rx lane %0d): ordered set %0d sent again after symbol %0d",
                                       LANE, source, position, last_matched));
                    if (position > last_matched && h5_index[source][slot] == position &&
                        h5_kind[source][slot] == KIND_COM) begin
                        synced = 1;
                        snk_synced_at[LANE] = $realtime;
                        last_matched = position + 3;
                        expected_index = position + 4;
                    end
                end
            end else begin
                com_pending = 0;
            end
            return;
        end

        if (!valid) begin
            mismatch($sformatf("undecodable code at symbol %0d", expected_index));
            return;
        end
        if (in_set) begin
            if (k && value == K_SKP) begin
                set_count++;
                if (set_count > 4 * set_sets && set_sets == 1)
                    mismatch($sformatf("SKP set %0d grew beyond two ordered sets", set_index));
                else if (set_count > 4 * set_sets)
                    mismatch($sformatf("SKP group %0d of %0d sets grew beyond %0d ordered sets", set_index, set_sets,
                                       2 * set_sets));
                return;
            end
            finish_set();
            if (!synced)
                return;
        end
        forever begin
            slot = int'(expected_index % H5);
            if (h5_index[source][slot] != expected_index) begin
                mismatch($sformatf("symbol %0d is not in the source history", expected_index));
                return;
            end
            if (h5_kind[source][slot] != KIND_SKP)
                break;
            in_set = 1;
            set_index = expected_index;
            set_sets = sets_from(expected_index);
            set_count = 0;
            set_start = pin_time(start);
            set_start_bit = start;
            if (k && value == K_SKP) begin
                set_count = 1;
                return;
            end
            finish_set();
            if (!synced)
                return;
        end
        if ({k, value} != h5_symbol[source][slot]) begin
            string context_text;
            context_text = "";
            for (int i = -4; i < 4; i++)
                context_text = {context_text, $sformatf(" %03h", h5_symbol[source][int'((expected_index + i) % H5)])};
            mismatch($sformatf("symbol %0d expected %03h, got %03h (expected around it:%s)", expected_index,
                               h5_symbol[source][slot], {k, value}, context_text));
            return;
        end
        if (h5_kind[source][slot] == KIND_ERROR)
            snk_edb[LANE]++;
        if (h5_kind[source][slot] == KIND_COM)
            pair_mark(expected_index, 1, pin_time(start), h5_bit[source][slot], "ordered set");
        last_matched = expected_index;
        expected_index++;
        account(start, h5_bit[source][slot], 10, h5_kind[source][slot] != KIND_ERROR);
    endfunction

    function automatic void symbol_done(input logic [9:0] code, input longint start);
        decode_entry_t decoded;
        scrambled5_t   plain;
        logic [7:0]    value;
        logic          k;
        decoded = decode8b10b(code, disparity);
        value = decoded.data;
        k = decoded.k;
        if (!decoded.valid) begin
            // the descrambler steps over a bad code as over any symbol but SKP
            plain = scramble5(8'h00, descrambler_5g);
            descrambler_5g = plain.state;
            bad_symbols++;
            compare_symbol(8'h00, 1'b0, 1'b0, start);
            if (bad_symbols >= 4) begin
                locked = 0;
                seen = 0;
            end
            return;
        end
        bad_symbols = 0;
        disparity = decoded.rd_after;
        if (k && value == K_COM) begin
            descrambler_5g = SEED_5G;
        end else if (!k || value != K_SKP) begin
            plain = scramble5(value, descrambler_5g);
            descrambler_5g = plain.state;
            if (!k)
                value = plain.data;
        end
        compare_symbol(value, k, 1'b1, start);
    endfunction

    function automatic void bit_5g(input logic value);
        encoded_t skp_negative;
        encoded_t skp_positive;
        skp_negative = encode8b10b(K_SKP, 1'b1, 1'b0);
        skp_positive = encode8b10b(K_SKP, 1'b1, 1'b1);
        window10 = {value, window10[9:1]};
        if (!locked) begin
            seen++;
            if (seen >= 10 && (window10 == COMMA_NEG || window10 == COMMA_POS)) begin
                locked = 1;
                relock_skp = 0;
                symbol_bits = 0;
                disparity = window10 == COMMA_POS;
                symbol_done(window10, out_bits - 9);
            end else if (seen == 10 && relock_skp && (window10 == skp_negative.code || window10 == skp_positive.code)) begin
                locked = 1;
                relock_skp = 0;
                symbol_bits = 0;
                disparity = window10 == skp_positive.code;
                symbol_done(window10, out_bits - 9);
            end
            return;
        end
        symbol_bits++;
        if (symbol_bits == 10) begin
            symbol_bits = 0;
            symbol_done(window10, out_bits - 9);
        end
    endfunction

    // A stream that stops in x2 ends at a block or symbol boundary and leaves no bits behind, so
    // the next one opens with its paired SKP set. Zeros may fill its last raw word, fewer than
    // 32 at 10 GT/s and fewer than 8 at 5 GT/s, where a tail of 8 bits or fewer goes out alone
    function automatic bit at_boundary();
        return rate_10g ? phase == PHASE_HEADER && count == 0 : symbol_bits == 0;
    endfunction

    function automatic void stream_end_check();
        int zeros;
        zeros = rate_10g ? 32 : 8;
        if (!locked || at_boundary() || (trail_zero && trail_bits < zeros))
            return;
        if (trail_zero)
            fail($sformatf("tx lane %0d: the stream that stopped at %0.1f ns ends with %0d zero bits after its last whole %s, expected fewer than %0d",
                           LANE, snk_last_valid[LANE], trail_bits, rate_10g ? "block" : "symbol", zeros));
        else
            fail($sformatf("tx lane %0d: the stream that stopped at %0.1f ns stops %0d bits into a %s, not all zero", LANE,
                           snk_last_valid[LANE], trail_bits, rate_10g ? "block" : "symbol"));
    endfunction

    function automatic void stream_start_check();
        bit       ok;
        encoded_t negative;
        encoded_t positive;
        negative = encode8b10b(K_SKP, 1'b1, 1'b0);
        positive = encode8b10b(K_SKP, 1'b1, 1'b1);
        if (rate_10g)
            ok = restart_bits == {{4{SYM_SKP}}, HDR_CTRL};
        else
            ok = restart_bits[9:0] == negative.code || restart_bits[9:0] == positive.code;
        if (!ok)
            fail($sformatf("tx lane %0d: the stream after a pause opens with %0d bits %h, not with a SKP set", LANE,
                           rate_10g ? 36 : 10, rate_10g ? restart_bits : 36'(restart_bits[9:0])));
    endfunction

    always @(posedge tx_clk)
        last_rise = $realtime;

    always @(negedge tx_clk) begin
        if (reset_applied) begin
            if (rate_10g != link_rate_10g || !snk_active[LANE]) begin
                rate_10g = link_rate_10g;
                reset_receiver();
            end
            if (source != snk_source[LANE]) begin
                source = snk_source[LANE];
                last_matched = -1;
                synced = 0;
                in_set = 0;
                com_pending = 0;
            end

            if (tx_ctrl[0] && tx_ctrl[1])
                fail($sformatf("tx lane %0d: valid together with electrical idle", LANE));
            if (strict()) begin
                if (tx_ctrl[1] || tx_ctrl[2])
                    fail($sformatf("tx lane %0d: electrical idle or LFPS during traffic (ctrl %b)", LANE, tx_ctrl));
                if (tx_ctrl[3] != link_rate_10g)
                    fail($sformatf("tx lane %0d: rate pin %b, link at %s", LANE, tx_ctrl[3], link_rate_10g ? "10 GT/s" : "5 GT/s"));
                if (gap_check && !tx_ctrl[0] && (link_rate_10g || !previous_valid))
                    fail($sformatf("tx lane %0d: gap in the transmit stream", LANE));
            end
            if (snk_active[LANE] && !link_rate_10g && tx_ctrl[0] && previous_valid)
                fail($sformatf("tx lane %0d: valid bytes in consecutive cycles at 5 GT/s", LANE));

            if (tx_ctrl[2] && !previous_lfps)
                lfps_start = last_rise;
            if (!tx_ctrl[2] && previous_lfps) begin
                lfps_seen_ns[LANE][lfps_seen[LANE] % 64] = last_rise - lfps_start;
                lfps_seen_at[LANE][lfps_seen[LANE] % 64] = lfps_start;
                lfps_seen[LANE]++;
            end

            // the aligner writes nothing before its lock word, so in x1 the first stream after
            // training must open with a whole SKP block. In x2 the deskew may still cut the start
            if (!snk_start_check[LANE])
                start_armed = 0;
            else if (!tx_ctrl[0])
                start_armed = 1;
            if (start_armed && tx_ctrl[0] && snk_active[LANE] && source >= 0) begin
                start_armed = 0;
                snk_start_check[LANE] = 0;
                start_bit = out_bits;
                start_lock_due = rate_10g && !link_x2;
            end

            // pauses of the stream
            if (snk_active[LANE] && source >= 0) begin
                if (tx_ctrl[0]) begin
                    if (snk_in_pause[LANE]) begin
                        snk_in_pause[LANE] = 0;
                        snk_resumed_at[LANE] = last_rise;
                        snk_pauses[LANE]++;
                    end
                    snk_last_valid[LANE] = last_rise;
                    empty_cycles = 0;
                end else if (empty_cycles < PAUSE_CYCLES) begin
                    empty_cycles++;
                    if (empty_cycles == PAUSE_CYCLES) begin
                        snk_in_pause[LANE] = 1;
                        snk_paused_at[LANE] = snk_last_valid[LANE];
                        // An x2 stream at 5 GT/s ends on a symbol wherever the sink follows it, unless
                        // electrical idle, a reset or a rate change cut it, all of which set idle
                        if (snk_restart_check[LANE] || (link_x2 && !rate_10g && !tx_ctrl[1]))
                            stream_end_check();
                        if (snk_restart_check[LANE]) begin
                            restart_due = 1;
                            restart_count = 0;
                        end
                        // an x2 stream starts again from an empty gearbox on its paired SKP set, so its
                        // framing is found afresh there, while x1 keeps its bits across a break
                        if (link_x2) begin
                            locked = 0;
                            seen = 0;
                            relock_skp = 1;
                        end
                    end
                end
            end

            if (tx_ctrl[0] && snk_active[LANE] && source >= 0) begin
                tx_byte_time[LANE][int'(out_bytes % BYTES)] = last_rise;
                for (int i = 0; i < 8; i++) begin
                    if (!locked || at_boundary()) begin
                        trail_bits = 0;
                        trail_zero = 1;
                    end
                    trail_bits++;
                    trail_zero &= !tx_data[i];
                    if (restart_due) begin
                        restart_bits[restart_count] = tx_data[i];
                        restart_count++;
                        if (restart_count == (rate_10g ? 36 : 10)) begin
                            restart_due = 0;
                            if (snk_restart_check[LANE])
                                stream_start_check();
                        end
                    end
                    if (rate_10g)
                        bit_10g(tx_data[i]);
                    else
                        bit_5g(tx_data[i]);
                    out_bits++;
                end
                out_bytes++;
            end
            if (snk_unused[LANE] && !any_window_open() && (tx_ctrl[0] || !tx_ctrl[1]))
                fail($sformatf("tx lane %0d: a lane with no source is not held in electrical idle (ctrl %b)", LANE, tx_ctrl));

            if (snk_active[LANE] && window_open[LANE] && $realtime > window_end[LANE]) begin
                fail($sformatf("tx lane %0d: no steady traffic from rx lane %0d after %s (%s, %0d units matched since, %s)",
                               LANE, source, window_reason[LANE], synced ? "in sync" : "out of sync", fresh_units,
                               pair_last[LANE / 2]));
                window_open[LANE] = 0;
            end
            // an empty slot: a byte cycle without valid at 10 GT/s, two at 5 GT/s
            if (snk_active[LANE] && source >= 0 && !tx_ctrl[0] && (rate_10g || !previous_valid))
                gap_seen = 1;
            previous_valid = tx_ctrl[0];
            previous_lfps = tx_ctrl[2];
        end
    end

endmodule
