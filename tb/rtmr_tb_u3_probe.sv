`timescale 1ns/1fs

// The sign-off bench may not reach inside the design, so this probe is built only into the
// project's own simulator runs (RTMR_U3_PROBE). While the bench holds the line idle in a
// low-power state every lane's ctl_u3 must keep its value, and in U3 the datapath clocks and
// u3_exit must stay still. A wake-up burst in U3 must drop ctl_u3 and raise u3_exit
module rtmr_tb_u3_probe;

    import rtmr_tb_pkg::*;

    localparam int WAKE_DROP_SAMPLES = 44;

    wire [3:0] ctl_u3 = {rtmr_tb.dut.u_lane3.ctl_u3, rtmr_tb.dut.u_lane2.ctl_u3, rtmr_tb.dut.u_lane1.ctl_u3,
                         rtmr_tb.dut.u_lane0.ctl_u3};

    bit  u3_fault = 0;
    bit  clock_fault = 0;
    bit  exit_fault = 0;
    real stopped_at = -1.0;
    real wake_at = -1.0;
    real dropped_at = -1.0;
    real exit_at = -1.0;

    always @(posedge rtmr_tb.u3_probe_hold) begin
        u3_fault = 0;
        clock_fault = 0;
        exit_fault = 0;
        stopped_at = $realtime;
    end

    always @(posedge rtmr_tb.dut.u_lane0.clk_div2_ctl) begin
        if (rtmr_tb.u3_probe_hold && ctl_u3 !== rtmr_tb.u3_probe_expected && !u3_fault) begin
            u3_fault = 1;
            fail($sformatf("%s: ctl_u3 of lanes 3..0 reads %b at %0.3f ns, %0.1f ns after the stop, expected %b until a wake-up LFPS",
                           rtmr_tb.u3_probe_context, ctl_u3, $realtime, $realtime - stopped_at,
                           rtmr_tb.u3_probe_expected));
        end
        if (rtmr_tb.u3_probe_wake && ctl_u3 === 4'h0 && dropped_at < wake_at)
            dropped_at = $realtime;
    end

    function automatic void datapath_edge(input int lane, input string clock);
        if (rtmr_tb.u3_probe_hold && rtmr_tb.u3_probe_expected == 4'hF && !clock_fault) begin
            clock_fault = 1;
            fail($sformatf("%s: lane %0d %s rises at %0.3f ns, %0.1f ns after the stop, expected stopped in U3",
                           rtmr_tb.u3_probe_context, lane, clock, $realtime, $realtime - stopped_at));
        end
    endfunction

    always @(posedge rtmr_tb.dut.u_lane0.clk_div4) datapath_edge(0, "tx_clk_div4");
    always @(posedge rtmr_tb.dut.u_lane1.clk_div4) datapath_edge(1, "tx_clk_div4");
    always @(posedge rtmr_tb.dut.u_lane2.clk_div4) datapath_edge(2, "tx_clk_div4");
    always @(posedge rtmr_tb.dut.u_lane3.clk_div4) datapath_edge(3, "tx_clk_div4");
    always @(posedge rtmr_tb.dut.u_lane0.clk_rx_div4) datapath_edge(0, "rx_clk_div4");
    always @(posedge rtmr_tb.dut.u_lane1.clk_rx_div4) datapath_edge(1, "rx_clk_div4");
    always @(posedge rtmr_tb.dut.u_lane2.clk_rx_div4) datapath_edge(2, "rx_clk_div4");
    always @(posedge rtmr_tb.dut.u_lane3.clk_rx_div4) datapath_edge(3, "rx_clk_div4");

    always @(posedge rtmr_tb.dut.u3_exit) begin
        if (rtmr_tb.u3_probe_hold && rtmr_tb.u3_probe_expected == 4'hF && !exit_fault) begin
            exit_fault = 1;
            fail($sformatf("%s: u3_exit rises at %0.3f ns, %0.1f ns after the stop, expected low without a wake-up LFPS",
                           rtmr_tb.u3_probe_context, $realtime, $realtime - stopped_at));
        end
        if (rtmr_tb.u3_probe_wake)
            exit_at = $realtime;
    end

    // the burst is 24 samples long, and ctl_u3 must have fallen 20 samples after its end
    always @(posedge rtmr_tb.u3_probe_wake)
        wake_at = $realtime;

    always @(negedge rtmr_tb.u3_probe_wake) begin
        if (dropped_at < wake_at || dropped_at > wake_at + WAKE_DROP_SAMPLES * 2.0 * rtmr_tb.tx_period_ns)
            fail($sformatf("%s: ctl_u3 of lanes 3..0 %s, expected 0000 by %0.3f ns, %0d samples after the burst began",
                           rtmr_tb.u3_probe_context,
                           dropped_at < wake_at ? "never read 0000" : $sformatf("read 0000 only at %0.3f ns", dropped_at),
                           wake_at + WAKE_DROP_SAMPLES * 2.0 * rtmr_tb.tx_period_ns, WAKE_DROP_SAMPLES));
        if (exit_at < wake_at)
            fail($sformatf("%s: u3_exit did not rise between %0.3f ns and U0 at %0.3f ns", rtmr_tb.u3_probe_context,
                           wake_at, $realtime));
    end

endmodule
