`timescale 1ns/1fs

package rtmr_tb_pkg;

    // reporting
    int    fail_count = 0;
    string first_failure = "";
    int    fail_limit = 40;
    bit    stop_request = 0;

    function automatic void fail(input string message);
        fail_count++;
        if (fail_count == 1)
            first_failure = message;
        if (fail_count <= fail_limit)
            $display("FAIL %0.3f ns: %s", $realtime, message);
        if (fail_count >= fail_limit)
            stop_request = 1;
    endfunction

    function automatic void note(input string message);
        $display("note %0.3f ns: %s", $realtime, message);
    endfunction

    // deterministic content, independent of $urandom and of the start state
    function automatic logic [31:0] mix(input logic [31:0] a, input logic [63:0] b, input logic [31:0] c);
        logic [63:0] x;
        x = {a, c} ^ (b * 64'h9E3779B97F4A7C15);
        x = x ^ (x >> 31);
        x = x * 64'hBF58476D1CE4E5B9;
        x = x ^ (x >> 27);
        x = x * 64'h94D049BB133111EB;
        x = x ^ (x >> 33);
        return x[31:0] ^ x[63:32];
    endfunction

    int unsigned run_seed = 1;

    // source modes
    localparam int MODE_IDLE = 0;
    localparam int MODE_LFPS = 1;
    localparam int MODE_DATA = 2;
    localparam int MODE_FILLER = 3;
    localparam int MODE_PART_COMMA = 4;

    // unit kinds in the history
    localparam int KIND_DATA     = 0;
    localparam int KIND_CTRL     = 1;
    localparam int KIND_SKP      = 2;
    localparam int KIND_COM      = 3;
    localparam int KIND_COM_BODY = 4;
    localparam int KIND_SKP_2ND  = 5;
    localparam int KIND_ERROR    = 6;
    // a SKP block whose first SKP symbol a line error changed, which the aligner takes for an
    // ordered set of four words
    localparam int KIND_HIT      = 7;

    localparam int H10 = 4096;
    localparam int H5  = 16384;
    localparam int BYTES = 16384;
    localparam int SETS = 256;

    bit config_ready = 0;
    bit reset_applied = 0;

    // receive side, one entry per receive lane
    real         rx_period_ns [4] = '{0.8, 0.8, 0.8, 0.8};
    real         rx_phase_ns  [4] = '{0.0, 0.0, 0.0, 0.0};
    int          src_mode     [4] = '{0, 0, 0, 0};
    bit          src_rate_10g [4] = '{1, 1, 1, 1};
    int          src_lead_bits[4] = '{0, 0, 0, 0};
    int          src_slip     [4] = '{0, 0, 0, 0};
    longint      src_start    [4] = '{0, 0, 0, 0};
    longint      src_next     [4] = '{0, 0, 0, 0};
    int          src_inject   [4] = '{0, 0, 0, 0};
    int          src_injected [4] = '{0, 0, 0, 0};
    int          src_inject_gap[4] = '{1, 1, 1, 1};
    int          src_pause    [4] = '{0, 0, 0, 0};
    int          src_ppm_sign [4] = '{0, 0, 0, 0};
    longint      src_bytes    [4] = '{0, 0, 0, 0};
    longint      src_words    [4] = '{0, 0, 0, 0};
    longint      src_word_bits[4] = '{0, 0, 0, 0};
    longint      src_index    [4] = '{0, 0, 0, 0};
    bit          src_alternating[4] = '{0, 0, 0, 0};
    bit          src_com_skp  [4] = '{0, 0, 0, 0};
    // SKP blocks of a lane with n drawn from skp_n_low to skp_n_high (0 for off), and with one
    // bit of one SKPEND symbol flipped
    int          skp_n_low    [4] = '{0, 0, 0, 0};
    int          skp_n_high   [4] = '{0, 0, 0, 0};
    bit          src_skpend_hit[4] = '{0, 0, 0, 0};
    // one SKP block of a lane, at this block index, carries three SKP words more
    longint      src_longer_set[4] = '{-1, -1, -1, -1};
    // one SKP block of a lane, at this block index, loses its marker to a bit error
    longint      src_hit_set  [4] = '{-1, -1, -1, -1};
    // and so do the SKP blocks of the next SKP intervals, this many in all
    int          src_hit_sets [4] = '{1, 1, 1, 1};
    // the error hits the block's header instead, so that the block arrives as a data block
    bit          src_hit_header[4] = '{0, 0, 0, 0};

    // schedules, shared by the two lanes of a pair
    int          skp_blocks   [4] = '{40, 40, 40, 40};
    int          ctrl_blocks  [4] = '{16, 16, 16, 16};
    bit          skp_n_random [4] = '{0, 0, 0, 0};
    bit          skp_n_edges  [4] = '{0, 0, 0, 0};
    int          skp_symbols  [4] = '{340, 340, 340, 340};
    int          skp_gap      [4] = '{0, 0, 0, 0};
    int          skp_gap_blocks[4] = '{0, 0, 0, 0};
    int          com_symbols  [4] = '{96, 96, 96, 96};
    // 5 GT/s SKP ordered sets sent back to back at the start of each interval, as many as
    // drawn from skp_group_low to skp_group_high for that interval
    int          skp_group_low [4] = '{1, 1, 1, 1};
    int          skp_group_high[4] = '{1, 1, 1, 1};
    // one COM ordered set at a drawn place in each com_symbols of the interval, where it fits,
    // and with com_before_group the last one five data symbols ahead of the next group, so that
    // the data before the group ends in a word of one symbol
    bit          com_scattered[4] = '{0, 0, 0, 0};
    bit          com_before_group[4] = '{0, 0, 0, 0};
    // 5 GT/s symbols drawn by their place in the stream, counted from its start as in a run
    // that comes first in its list, rather than by their index
    bit          draws_from_start = 0;
    // A deferred SKP block is keyed and timed at the pins as if it came one block behind its
    // set, so that the sinks compare it as one set where the two lanes of a pair defer it by
    // different distances
    bit          deferred_common = 0;

    // LFPS bursts sent on each receive lane and seen on each transmit lane
    int          lfps_sent    [4] = '{0, 0, 0, 0};
    real         lfps_sent_ns [4][64];
    bit          lfps_sent_bit3[4][64];
    int          lfps_seen    [4] = '{0, 0, 0, 0};
    real         lfps_seen_ns [4][64];
    real         lfps_seen_at [4][64];

    // history at 10 GT/s, one block per entry
    longint      h10_index   [4][H10];
    byte         h10_kind    [4][H10];
    byte         h10_n       [4][H10];
    logic [127:0] h10_payload[4][H10];
    longint      h10_bit     [4][H10];

    // history at 5 GT/s, one symbol per entry
    longint      h5_index    [4][H5];
    byte         h5_kind     [4][H5];
    logic [8:0]  h5_symbol   [4][H5];
    longint      h5_bit      [4][H5];
    longint      h5_generated[4] = '{-1, -1, -1, -1};

    real         rx_byte_time[4][BYTES];
    real         tx_byte_time[4][BYTES];

    // transmit side, one entry per transmit lane
    int          snk_source   [4] = '{-1, -1, -1, -1};
    bit          snk_active   [4] = '{0, 0, 0, 0};
    bit          snk_unused   [4] = '{0, 0, 0, 0};
    bit          link_rate_10g = 1;
    bit          link_x2 = 0;
    bit          window_open  [4] = '{0, 0, 0, 0};
    real         window_end   [4] = '{0.0, 0.0, 0.0, 0.0};
    real         window_start [4] = '{0.0, 0.0, 0.0, 0.0};
    string       window_reason[4];
    int          pair_in_step [2] = '{0, 0};
    int          pair_sets_in_step [2] = '{0, 0};
    real         pair_skew    [2] = '{0.0, 0.0};
    string       pair_last    [2] = '{"no set seen on both lanes", "no set seen on both lanes"};
    // bounds of a deskewed pair after every load: 2 tx_clk_div4 cycles at the transmit pins for the
    // same bit, and FILL_DIFFERENCE words between the two fills at 5 and 10 GT/s. The difference
    // grows by one word for each set of a group beyond two
    real         pair_skew_bound_ns = 6.4;
    localparam int FILL_DIFFERENCE [2] = '{5, 4};
    bit          gap_check = 1;
    int          snk_inserted [4] = '{0, 0, 0, 0};
    int          snk_deleted  [4] = '{0, 0, 0, 0};
    // 5 GT/s groups that left the pins with two or more of their sets deleted
    int          snk_group_deletions[4] = '{0, 0, 0, 0};
    int          snk_edb      [4] = '{0, 0, 0, 0};
    int          snk_sets     [4] = '{0, 0, 0, 0};
    bit          snk_start_check[4] = '{0, 0, 0, 0};
    real         snk_lost_at  [4] = '{0.0, 0.0, 0.0, 0.0};
    real         snk_synced_at[4] = '{0.0, 0.0, 0.0, 0.0};

    // pauses of each transmit stream, 64 tx_clk cycles or more without a valid byte, so that the
    // padded raw word that ends a stream, up to eight tx_clk_div4 cycles after its last word,
    // counts with it. Where snk_restart_check is set, a stream must end at a block or symbol
    // boundary, followed by fewer zeros than its last raw word leaves, and start again with a
    // SKP set. At 5 GT/s in x2 every stream end that a sink follows is checked so
    localparam int PAUSE_CYCLES = 64;
    bit          snk_restart_check[4] = '{0, 0, 0, 0};
    bit          snk_in_pause [4] = '{0, 0, 0, 0};
    int          snk_pauses   [4] = '{0, 0, 0, 0};
    real         snk_paused_at[4] = '{0.0, 0.0, 0.0, 0.0};
    real         snk_resumed_at[4] = '{0.0, 0.0, 0.0, 0.0};
    real         snk_last_valid[4] = '{0.0, 0.0, 0.0, 0.0};

    // Checks that stay on inside recovery windows, armed by the runs that reset lanes on clean
    // lines: a unit that differs from the model with no gap since the last matched unit (a data
    // error), and a common SKP set of a pair that leaves the two transmit lanes with different
    // lengths. Sets received before the end of a pair's last receive reset that leave the pins
    // after its start are not compared. Common sets numbered from unequal_from up to unequal_to
    // may differ in length, in this check and in strict checking, and are counted in
    // unequal_seen. All are kept for each receive pair
    bit          jump_check = 0;
    bit          units_check = 0;
    real         pair_reset_start [2] = '{-1.0, -1.0};
    real         pair_reset_end [2] = '{-1.0, -1.0};
    int          jump_count [4] = '{0, 0, 0, 0};
    int          units_compared [2] = '{0, 0};
    longint      unequal_from [2] = '{0, 0};
    longint      unequal_to [2] = '{0, 0};
    int          unequal_seen [2] = '{0, 0};
    bit          units_reported [2] = '{0, 0};

    // pair figures at the transmit pins, worst since the last clear
    real         pair_worst_skew[2] = '{0.0, 0.0};
    int          pair_worst_fill[2] = '{0, 0};

    longint      set_key      [4][SETS];
    int          set_length   [4][SETS];
    real         set_time     [4][SETS];
    bit          set_strict   [4][SETS];
    bit          set_fresh    [4][SETS];
    real         set_rx_time  [4][SETS];

    // throughput window
    bit          measure_on = 0;
    real         measure_start = 0.0;
    real         measure_stop = 0.0;
    longint      measure_bits [4] = '{0, 0, 0, 0};

    // latency per unit offset class
    bit          latency_on = 0;
    real         latency_sum  [4][32];
    int          latency_count[4][32];

    function automatic void open_window(input int lane, input real length_ns, input string reason);
        window_open[lane] = 1;
        window_start[lane] = $realtime;
        window_end[lane] = $realtime + length_ns;
        window_reason[lane] = reason;
        pair_in_step[lane / 2] = 0;
        pair_sets_in_step[lane / 2] = 0;
    endfunction

    function automatic bit any_window_open();
        for (int lane = 0; lane < 4; lane++)
            if (snk_active[lane] && window_open[lane])
                return 1;
        return 0;
    endfunction

    function automatic void clear_latency();
        for (int lane = 0; lane < 4; lane++)
            for (int c = 0; c < 32; c++) begin
                latency_sum[lane][c] = 0.0;
                latency_count[lane][c] = 0;
            end
    endfunction

endpackage
