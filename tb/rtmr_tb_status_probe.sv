`timescale 1ns/1fs

// Built only into the project's own simulator runs (RTMR_STATUS_PROBE), since it reaches inside
// the design. It forces the input of lane 0's status synchronizer to the pin register's CDR lock
// and electrical idle bits, each delayed by its own path time (+cdr_path_ps, +idle_path_ps),
// and judges each U3 stop of the u3_status_skew run inside the design
module rtmr_tb_status_probe;

    import rtmr_tb_pkg::*;

    wire [2:0] status_q = rtmr_tb.dut.u_lane0.status_q;
    wire       locked = rtmr_tb.dut.u_lane0.locked;
    wire       sample_clock = rtmr_tb.dut.u_lane0.clk_div2_ctl;
    wire [3:0] ctl_u3 = rtmr_tb.dut.ctl_u3;
    wire [3:0] ctl_tx_lfps = rtmr_tb.dut.ctl_tx_lfps;

    logic not_idle_path = 1'b0;
    logic cdr_lock_path = 1'b0;

    initial begin
        rtmr_tb.status_probe_built = 1;
        not_idle_path = ~status_q[2];
        cdr_lock_path = status_q[1];
        force rtmr_tb.dut.u_lane0.u_ctrl.u_status_sync.d = {not_idle_path, cdr_lock_path, locked};
    end

    // transport delays, so that a pulse shorter than the path still arrives
    always @(status_q[2])
        not_idle_path <= #(rtmr_tb.idle_path_ns) ~status_q[2];

    always @(status_q[1])
        cdr_lock_path <= #(rtmr_tb.cdr_path_ns) status_q[1];

    // phase of the stop, from the CDR lock bit's arrival to the next sample
    real lock_arrived_at = -1.0;
    real sample_after_lock = -1.0;

    always @(cdr_lock_path)
        if (rtmr_tb.status_probe_hold) begin
            lock_arrived_at = $realtime;
            sample_after_lock = -1.0;
        end

    // each stop judged alone, the first miss of each kind reported
    localparam int KINDS = 4;
    string kind_names [KINDS] = '{"stops with ctl_u3 cleared", "stops with u3_exit raised",
                                  "stops with LFPS on ctl_tx_lfps", "stops with a datapath clock running"};
    int    kind_stops [KINDS] = '{0, 0, 0, 0};
    int    stops = 0;
    int    u3_samples = 0;
    int    exits = 0;
    int    lfps_samples = 0;
    int    clock_edges = 0;
    real   first_at = -1.0;

    always @(posedge rtmr_tb.status_probe_hold) begin
        u3_samples = 0;
        exits = 0;
        lfps_samples = 0;
        clock_edges = 0;
        first_at = -1.0;
    end

    function automatic void mark(input bit seen);
        if (seen && first_at < 0.0)
            first_at = $realtime;
    endfunction

    always @(posedge sample_clock) begin
        if (rtmr_tb.status_probe_hold) begin
            if (lock_arrived_at >= 0.0 && sample_after_lock < 0.0 && $realtime > lock_arrived_at)
                sample_after_lock = $realtime;
            if (ctl_u3 !== 4'hF)
                u3_samples++;
            if (ctl_tx_lfps !== 4'h0)
                lfps_samples++;
            mark(ctl_u3 !== 4'hF || ctl_tx_lfps !== 4'h0);
        end
    end

    always @(posedge rtmr_tb.dut.u3_exit)
        if (rtmr_tb.status_probe_hold) begin
            exits++;
            mark(1);
        end

    function automatic void datapath_edge();
        if (rtmr_tb.status_probe_hold) begin
            clock_edges++;
            mark(1);
        end
    endfunction

    always @(posedge rtmr_tb.dut.u_lane0.clk_div4) datapath_edge();
    always @(posedge rtmr_tb.dut.u_lane1.clk_div4) datapath_edge();
    always @(posedge rtmr_tb.dut.u_lane2.clk_div4) datapath_edge();
    always @(posedge rtmr_tb.dut.u_lane3.clk_div4) datapath_edge();
    always @(posedge rtmr_tb.dut.u_lane0.clk_rx_div4) datapath_edge();
    always @(posedge rtmr_tb.dut.u_lane1.clk_rx_div4) datapath_edge();
    always @(posedge rtmr_tb.dut.u_lane2.clk_rx_div4) datapath_edge();
    always @(posedge rtmr_tb.dut.u_lane3.clk_rx_div4) datapath_edge();

    always @(negedge rtmr_tb.status_probe_hold) begin
        string seen [KINDS];
        bit    missed [KINDS];
        string stop_name;
        stops++;
        seen = '{$sformatf("ctl_u3 of lanes 3..0 other than 1111 in %0d samples", u3_samples),
                 $sformatf("%0d rises of u3_exit", exits),
                 $sformatf("ctl_tx_lfps of lanes 3..0 other than 0000 in %0d samples", lfps_samples),
                 $sformatf("%0d datapath clock edges", clock_edges)};
        missed = '{u3_samples != 0, exits != 0, lfps_samples != 0, clock_edges != 0};
        stop_name = $sformatf("%s, CDR lock at the synchronizer %0.0f ps before its sample", rtmr_tb.status_probe_context,
                              1000.0 * (sample_after_lock - lock_arrived_at));
        note($sformatf("%s: %s, %s, %s, %s", stop_name, seen[0], seen[1], seen[2], seen[3]));
        for (int kind = 0; kind < KINDS; kind++)
            if (missed[kind]) begin
                if (kind_stops[kind] == 0)
                    fail($sformatf("%s: %s, the first at %0.3f ns, expected ctl_u3 1111, no LFPS and the datapath clocks stopped until a wake-up LFPS",
                                   stop_name, seen[kind], first_at));
                kind_stops[kind]++;
            end
    end

    always @(posedge rtmr_tb.status_probe_end) begin
        note($sformatf("%0d stops: %0d with ctl_u3 cleared, %0d with u3_exit, %0d with LFPS on ctl_tx_lfps, %0d with a datapath clock running",
                       stops, kind_stops[0], kind_stops[1], kind_stops[2], kind_stops[3]));
        for (int kind = 0; kind < KINDS; kind++)
            if (kind_stops[kind] > 1)
                fail($sformatf("%0d %s in %0d, the first reported above", kind_stops[kind], kind_names[kind], stops));
    end

endmodule
