`timescale 1ns/1fs

module rtmr_tb_source #(
    parameter int LANE = 0
) (
    output logic       rx_clk,
    output logic [7:0] rx_data,
    output logic [2:0] rx_status
);

    import rtmr_line_pkg::*;
    import rtmr_link_pkg::*;
    import rtmr_tb_pkg::*;

    logic [1023:0] line_bits;
    int            line_count;
    longint        line_pushed;
    longint        index;
    logic [22:0]   scrambler_10g;
    // A block with a bad header is descrambled as a data block, so the receiver keeps stepping
    // its descrambler where the partner seeds its scrambler again after the SKP block. The
    // receiver's state is kept apart until the next control block, where both seed again
    logic [22:0]   received_10g;
    bit            received_apart;
    logic [15:0]   scrambler_5g;
    logic          disparity;
    bit            after_control;
    bit            running;
    bit            rate_10g;
    bit            enable_phase;
    longint        pending_byte;
    bit            byte_pending;
    word5_t        words_5g;
    longint        com_index;
    longint        last_error;
    int            part_step;

    initial begin
        rx_clk = 1'b0;
        rx_data = 8'h00;
        rx_status = 3'b100;
        line_bits = '0;
        line_count = 0;
        line_pushed = 0;
        index = 0;
        running = 0;
        rate_10g = 1;
        enable_phase = 0;
        byte_pending = 0;
        words_5g = '0;
        com_index = 0;
        last_error = 0;
        part_step = 0;
        scrambler_10g = SEED_10G;
        received_10g = SEED_10G;
        received_apart = 0;
        scrambler_5g = SEED_5G;
        disparity = 0;
        after_control = 1;
        wait (config_ready);
        #(rx_phase_ns[LANE]);
        forever begin
            #(rx_period_ns[LANE] / 2.0);
            rx_clk = ~rx_clk;
        end
    end

    // line bit queue
    function automatic void push_bits(input logic [287:0] bits, input int count);
        for (int i = 0; i < count; i++)
            line_bits[line_count + i] = bits[i];
        line_count += count;
        line_pushed += count;
    endfunction

    function automatic void push_filler(input int count);
        for (int i = 0; i < count; i++)
            line_bits[line_count + i] = i[0];
        line_count += count;
        line_pushed += count;
    endfunction

    // 10 GT/s block of the schedule
    function automatic void next_block();
        int          slot;
        int          kind;
        int          skp_n;
        logic [127:0] payload;
        logic [287:0] bits;
        logic [31:0] group;
        logic [31:0] skpend;
        logic [31:0] random;
        scrambled10_t scrambled;
        scrambled10_t received;
        bit          hit;
        slot = int'(index % H10);
        if (index % skp_blocks[LANE] == 0)
            kind = KIND_SKP;
        else if (skp_gap_blocks[LANE] != 0 && index % skp_blocks[LANE] == skp_gap_blocks[LANE])
            kind = KIND_SKP;
        else if (ctrl_blocks[LANE] != 0 && index % ctrl_blocks[LANE] == ctrl_blocks[LANE] / 2)
            kind = KIND_CTRL;
        else
            kind = KIND_DATA;
        skp_n = 3;
        if (skp_n_random[LANE])
            skp_n = 1 + int'(mix(run_seed ^ 32'h5A5A, index, LANE / 2) % SKP_N_MAX);
        // blocks at both ends of the range, where an insertion or a deletion must lapse
        if (skp_n_edges[LANE])
            skp_n = (index / skp_blocks[LANE]) % 3 == 2 ? 1 : SKP_N_MAX;
        if (skp_n_low[LANE] != 0)
            skp_n = skp_n_low[LANE] + int'(mix(run_seed ^ 32'hA5A5, index, LANE / 2) % (skp_n_high[LANE] - skp_n_low[LANE] + 1));
        if (index == src_longer_set[LANE])
            skp_n += 3;
        payload = '0;
        bits = '0;

        src_index[LANE] = index;
        h10_index[LANE][slot] = index;
        h10_kind[LANE][slot] = byte'(kind);
        h10_bit[LANE][slot] = line_pushed;

        if (kind == KIND_SKP) begin
            h10_n[LANE][slot] = byte'(skp_n);
            skpend = {4{SYM_SKPEND}};
            // a line error in one SKPEND symbol
            if (src_skpend_hit[LANE]) begin
                random = mix(run_seed ^ 32'h3333, index, LANE);
                skpend[8 * random[1:0] + random[4:2]] = ~skpend[8 * random[1:0] + random[4:2]];
            end
            h10_payload[LANE][slot] = {96'h0, skpend};
            bits[3:0] = HDR_CTRL;
            for (int i = 0; i < skp_n; i++)
                bits[4 + 32 * i +: 32] = {4{SYM_SKP}};
            bits[4 + 32 * skp_n +: 32] = skpend;
            hit = src_hit_set[LANE] >= 0 && index >= src_hit_set[LANE] && skp_n == 3 &&
                  (index - src_hit_set[LANE]) % skp_blocks[LANE] == 0 &&
                  (index - src_hit_set[LANE]) / skp_blocks[LANE] < src_hit_sets[LANE];
            // a bit error in the first SKP symbol of a block of n = 3, which then reads as an
            // ordered set of four words with no marker
            if (hit && !src_hit_header[LANE]) begin
                bits[4] = ~bits[4];
                h10_kind[LANE][slot] = byte'(KIND_HIT);
                h10_n[LANE][slot] = 0;
                h10_payload[LANE][slot] = bits[131:4];
            end
            // a bit error in the header, so that the block is descrambled as a data block and
            // leaves as one, with the data that a receiver then reads
            received_apart = 0;
            if (hit && src_hit_header[LANE]) begin
                bits[0] = ~bits[0];
                received_10g = after_control ? SEED_10G : scrambler_10g;
                for (int i = 0; i < 4; i++) begin
                    received = scramble10(bits[4 + 32 * i +: 32], received_10g);
                    received_10g = received.state;
                    payload[32 * i +: 32] = received.data;
                end
                received_apart = 1;
                h10_kind[LANE][slot] = byte'(KIND_DATA);
                h10_n[LANE][slot] = 0;
                h10_payload[LANE][slot] = payload;
            end
            push_bits(bits, 4 + 32 * (skp_n + 1));
            after_control = 1;
            src_words[LANE] += skp_n + 1;
            src_word_bits[LANE] += 36 + 32 * skp_n;
        end else if (kind == KIND_CTRL) begin
            payload[7:0] = 8'hE1;
            payload[39:8] = index[31:0];
            payload[47:40] = 8'hA0 | LANE[7:0];
            for (int i = 2; i < 4; i++)
                payload[32 * i +: 32] = mix(run_seed, index, 32'h100 + LANE * 4 + i);
            group = mix(run_seed, index, 32'h200 + LANE);
            payload[63:48] = group[15:0];
            h10_n[LANE][slot] = 0;
            h10_payload[LANE][slot] = payload;
            bits[3:0] = HDR_CTRL;
            bits[131:4] = payload;
            push_bits(bits, 132);
            after_control = 1;
            received_apart = 0;
            src_words[LANE] += 4;
            src_word_bits[LANE] += 132;
        end else begin
            payload[31:0] = index[31:0];
            payload[39:32] = 8'hA0 | LANE[7:0];
            group = mix(run_seed, index, 32'h300 + LANE);
            payload[63:40] = group[23:0];
            for (int i = 2; i < 4; i++)
                payload[32 * i +: 32] = mix(run_seed, index, 32'h400 + LANE * 4 + i);
            h10_n[LANE][slot] = 0;
            h10_payload[LANE][slot] = payload;
            if (after_control)
                scrambler_10g = SEED_10G;
            after_control = 0;
            bits[3:0] = HDR_DATA;
            for (int i = 0; i < 4; i++) begin
                scrambled = scramble10(payload[32 * i +: 32], scrambler_10g);
                scrambler_10g = scrambled.state;
                bits[4 + 32 * i +: 32] = scrambled.data;
            end
            if (received_apart) begin
                for (int i = 0; i < 4; i++) begin
                    received = scramble10(bits[4 + 32 * i +: 32], received_10g);
                    received_10g = received.state;
                    payload[32 * i +: 32] = received.data;
                end
                h10_payload[LANE][slot] = payload;
            end
            push_bits(bits, 132);
            src_words[LANE] += 4;
            src_word_bits[LANE] += 132;
        end
        index++;
    endfunction

    // 5 GT/s symbol of the schedule. Both lanes of a pair draw the same groups and places
    function automatic int group_sets(input longint interval);
        int low;
        int high;
        low = skp_group_low[LANE];
        high = skp_group_high[LANE];
        if (high <= low)
            return low;
        return low + int'(mix(run_seed ^ 32'h6A6A, interval, LANE / 2) % (high - low + 1));
    endfunction

    function automatic longint drawn_position(input longint position);
        if (draws_from_start)
            return position - src_start[LANE] + 2 * skp_symbols[LANE];
        return position;
    endfunction

    function automatic int symbol_kind(input longint position);
        int period;
        int offset;
        int sets;
        int com_start;
        longint drawn;
        period = skp_symbols[LANE];
        offset = int'(position % period);
        drawn = drawn_position(position);
        sets = group_sets(drawn / period);
        if (offset < 2 * sets)
            return offset % 2 == 0 ? KIND_SKP : KIND_SKP_2ND;
        if (skp_gap[LANE] != 0 && offset == skp_gap[LANE])
            return KIND_SKP;
        if (skp_gap[LANE] != 0 && offset == skp_gap[LANE] + 1)
            return KIND_SKP_2ND;
        // ordered sets fewer than about three symbols apart may lose a word in the aligner
        com_start = skp_gap[LANE] != 0 ? skp_gap[LANE] + 6 : 2 * sets + 4;
        if (com_scattered[LANE] && offset >= com_start) begin
            int window;
            int place;
            window = (offset - com_start) / com_symbols[LANE];
            place = com_start + window * com_symbols[LANE] +
                    int'(mix(run_seed ^ 32'hC0C0, drawn / period * 16 + window, LANE / 2) % (com_symbols[LANE] - 8));
            if (com_before_group[LANE] && window == (period - 9 - com_start) / com_symbols[LANE])
                place = period - 9;
            if (place + 8 > period || offset < place || offset >= place + 4)
                return KIND_DATA;
            return offset == place ? KIND_COM : KIND_COM_BODY;
        end
        if (offset >= com_start && offset + 4 <= period) begin
            int place;
            place = (offset - com_start) % com_symbols[LANE];
            if (place == 0)
                return KIND_COM;
            if (place < 4)
                return KIND_COM_BODY;
        end
        return KIND_DATA;
    endfunction

    function automatic void next_symbol();
        int          slot;
        int          kind;
        logic [7:0]  value;
        logic        k;
        logic [9:0]  code;
        logic [31:0] random;
        scrambled5_t scrambled;
        encoded_t    encoded;
        logic [287:0] bits;
        slot = int'(index % H5);
        kind = symbol_kind(index);
        k = 0;
        value = 8'h00;
        if (kind == KIND_COM) begin
            com_index = index;
            value = K_COM;
            k = 1;
        end else if (kind == KIND_COM_BODY) begin
            value = com_index[8 * (index - com_index - 1) +: 8];
            // every second ordered set may carry two SKP symbols in its body, which stay in the
            // set's word and never count as a SKP set
            if (src_com_skp[LANE] && com_index % (2 * com_symbols[LANE]) >= com_symbols[LANE] &&
                index - com_index < 3) begin
                value = K_SKP;
                k = 1;
            end
        end else if (kind == KIND_SKP || kind == KIND_SKP_2ND) begin
            value = K_SKP;
            k = 1;
        end else begin
            random = mix(run_seed, drawn_position(index), 32'h500 + LANE);
            value = random[7:0];
            // D10.2 on the line, which reads as valid D21.5 one bit off, so that only commas show a slip
            if (src_alternating[LANE]) begin
                scrambled = scramble5(8'h4A, scrambler_5g);
                value = scrambled.data;
            end
            if (src_inject[LANE] != 0 && symbol_kind(index - 1) == KIND_DATA &&
                index - last_error >= src_inject_gap[LANE]) begin
                kind = KIND_ERROR;
                last_error = index;
                src_inject[LANE]--;
                src_injected[LANE]++;
            end
        end

        src_index[LANE] = index;
        h5_index[LANE][slot] = index;
        h5_kind[LANE][slot] = byte'(kind);
        h5_bit[LANE][slot] = line_pushed;
        h5_symbol[LANE][slot] = kind == KIND_ERROR ? {1'b1, K_EDB} : {k, value};

        if (kind == KIND_ERROR) begin
            // a data symbol hit on the line, so the scrambler steps as for the data it replaces
            scrambled = scramble5(value, scrambler_5g);
            scrambler_5g = scrambled.state;
            code = disparity ? CODE_ERROR_POSITIVE : CODE_ERROR_NEGATIVE;
        end else if (kind == KIND_COM) begin
            scrambler_5g = SEED_5G;
            encoded = encode8b10b(value, 1'b1, disparity);
            code = encoded.code;
            disparity = encoded.rd;
        end else if (k) begin
            // K symbols step the scrambler too, all but SKP
            if (value != K_SKP) begin
                scrambled = scramble5(8'h00, scrambler_5g);
                scrambler_5g = scrambled.state;
            end
            encoded = encode8b10b(value, 1'b1, disparity);
            code = encoded.code;
            disparity = encoded.rd;
        end else begin
            scrambled = scramble5(value, scrambler_5g);
            scrambler_5g = scrambled.state;
            encoded = encode8b10b(scrambled.data, 1'b0, disparity);
            code = encoded.code;
            disparity = encoded.rd;
        end
        bits = '0;
        bits[9:0] = code;
        push_bits(bits, 10);

        if (kind == KIND_COM)
            words_5g = word5_add(words_5g, UNIT_SET, 4);
        else if (kind == KIND_SKP)
            words_5g = word5_add(words_5g, UNIT_SET, 2);
        else if (kind == KIND_DATA || kind == KIND_ERROR)
            words_5g = word5_add(words_5g, UNIT_DATA, 1);
        src_words[LANE] = words_5g.words;
        src_word_bits[LANE] = 10 * words_5g.symbols;
        h5_generated[LANE] = index;
        index++;
    endfunction

    function automatic logic [7:0] next_byte();
        logic [7:0] value;
        if (src_slip[LANE] > 0) begin
            push_filler(src_slip[LANE]);
            src_slip[LANE] = 0;
        end
        while (line_count < 8 + (src_slip[LANE] < 0 ? -src_slip[LANE] : 0)) begin
            if (rate_10g)
                next_block();
            else
                next_symbol();
        end
        if (src_slip[LANE] < 0) begin
            line_bits = line_bits >> (-src_slip[LANE]);
            line_count += src_slip[LANE];
            src_slip[LANE] = 0;
        end
        value = line_bits[7:0];
        line_bits = line_bits >> 8;
        line_count -= 8;
        return value;
    endfunction

    function automatic void start_stream();
        running = 1;
        rate_10g = src_rate_10g[LANE];
        index = src_start[LANE];
        line_bits = '0;
        line_count = 0;
        line_pushed = src_bytes[LANE] * 8;
        scrambler_10g = SEED_10G;
        received_apart = 0;
        scrambler_5g = SEED_5G;
        disparity = 0;
        after_control = 1;
        enable_phase = 0;
        words_5g = '0;
        src_words[LANE] = 0;
        src_word_bits[LANE] = 0;
        push_filler(src_lead_bits[LANE]);
    endfunction

    // drive on the falling edge, capture on the rising edge
    always @(negedge rx_clk) begin
        byte_pending = 0;
        if (src_mode[LANE] != MODE_PART_COMMA)
            part_step = 0;
        if (src_mode[LANE] == MODE_DATA) begin
            if (!running)
                start_stream();
            rx_status[2:1] = 2'b01;
            // a pause of the PHY's byte valid holds the line where it is
            if (src_pause[LANE] > 0) begin
                rx_status[0] = 1'b0;
                src_pause[LANE]--;
            end else if (rate_10g || enable_phase) begin
                rx_status[0] = 1'b1;
                rx_data = next_byte();
                // the byte's place among the bits pushed, which a slip back leaves ahead of the
                // bytes sent, so that a unit's bit position finds its own receive time
                pending_byte = (line_pushed - line_count - 8) >> 3;
                byte_pending = 1;
                src_bytes[LANE]++;
            end else begin
                rx_status[0] = 1'b0;
            end
            enable_phase = ~enable_phase;
        end else if (src_mode[LANE] == MODE_FILLER) begin
            // CDR lock on alternating bits, which hold no lock pattern at either rate
            if (running)
                src_next[LANE] = index;
            running = 0;
            rx_status[2:1] = 2'b01;
            rx_status[0] = src_rate_10g[LANE] || enable_phase;
            rx_data = rx_status[0] ? 8'h55 : 8'h00;
            enable_phase = ~enable_phase;
        end else if (src_mode[LANE] == MODE_PART_COMMA) begin
            // the first nine bits of K28.5 at negative disparity close a raw word that holds no
            // other byte, and a one takes the place of its last bit in the next raw word. Zeros
            // follow, which are no code
            if (running)
                src_next[LANE] = index;
            running = 0;
            rx_status[2:1] = 2'b01;
            rx_status[0] = part_step == 0 || part_step == 4 || part_step == 8 || (part_step >= 12 && !part_step[0]);
            rx_data = part_step == 4 ? 8'hBE : part_step == 8 ? 8'h01 : 8'h00;
            part_step++;
        end else begin
            if (running)
                src_next[LANE] = index;
            running = 0;
            rx_data = 8'h00;
            rx_status = src_mode[LANE] == MODE_LFPS ? 3'b000 : 3'b100;
        end
    end

    always @(posedge rx_clk) begin
        if (byte_pending)
            rx_byte_time[LANE][int'(pending_byte % BYTES)] = $realtime;
    end

endmodule
