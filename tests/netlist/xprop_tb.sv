`timescale 1ns/1ps

module xprop_tb;

    localparam real TX_PERIOD = 0.8;
    localparam int RESET_CYCLES = 16;
    localparam int WATCH_CYCLES = 400;

    logic        tx_clk = 1'b0;
    logic        tx_rst_n = 1'b0;
    logic [3:0]  rx_clk = 4'h0;
    logic [3:0]  rx_rst_n = 4'h0;
    logic [7:0]  rx_data [4];
    logic [2:0]  rx_status [4];
    wire  [7:0]  tx_data [4];
    wire  [3:0]  tx_ctrl [4];
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [9:0]  scan_in = '0;
    wire  [9:0]  scan_out;

    logic        axi_awvalid;
    wire         axi_awready;
    logic [11:0] axi_awaddr;
    logic        axi_wvalid;
    wire         axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    wire         axi_bvalid;
    logic        axi_bready;
    wire  [1:0]  axi_bresp;
    logic        axi_arvalid;
    wire         axi_arready;
    logic [11:0] axi_araddr;
    wire         axi_rvalid;
    logic        axi_rready;
    wire  [31:0] axi_rdata;
    wire  [1:0]  axi_rresp;
    wire         axi_phase;

    rtmr dut (
        .tx_clk         (tx_clk),
        .tx_rst_n       (tx_rst_n),
        .rx_clk0        (rx_clk[0]),
        .rx_clk1        (rx_clk[1]),
        .rx_clk2        (rx_clk[2]),
        .rx_clk3        (rx_clk[3]),
        .rx_rst_n0      (rx_rst_n[0]),
        .rx_rst_n1      (rx_rst_n[1]),
        .rx_rst_n2      (rx_rst_n[2]),
        .rx_rst_n3      (rx_rst_n[3]),
        .phy0_rx_data   (rx_data[0]),
        .phy0_rx_status (rx_status[0]),
        .phy0_tx_data   (tx_data[0]),
        .phy0_tx_ctrl   (tx_ctrl[0]),
        .phy1_rx_data   (rx_data[1]),
        .phy1_rx_status (rx_status[1]),
        .phy1_tx_data   (tx_data[1]),
        .phy1_tx_ctrl   (tx_ctrl[1]),
        .phy2_rx_data   (rx_data[2]),
        .phy2_rx_status (rx_status[2]),
        .phy2_tx_data   (tx_data[2]),
        .phy2_tx_ctrl   (tx_ctrl[2]),
        .phy3_rx_data   (rx_data[3]),
        .phy3_rx_status (rx_status[3]),
        .phy3_tx_data   (tx_data[3]),
        .phy3_tx_ctrl   (tx_ctrl[3]),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_phase      (axi_phase),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    `include "axi_tasks.svh"

    // clocks, the receive clocks at the ends of the 5,600 ppm range
    real rx_period [4] = '{0.7955, 0.8045, 0.7955, 0.8045};

    always #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;

    for (genvar lane = 0; lane < 4; lane++) begin : receive
        initial begin
            #(0.1 * (lane + 1));
            forever #(rx_period[lane] / 2.0) rx_clk[lane] = ~rx_clk[lane];
        end

        // the PHY reports electrical idle
        initial begin
            rx_data[lane] = 8'h00;
            rx_status[lane] = 3'b100;
        end
    end

    // control outputs, unknown bits counted at every falling tx_clk edge
    wire [33:0] control = {tx_ctrl[3], tx_ctrl[2], tx_ctrl[1], tx_ctrl[0], axi_awready, axi_wready, axi_bvalid,
                           axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_phase, scan_out};
    bit  watching = 0;
    int  edges = 0;
    int  unknown_edges = 0;

    always @(negedge tx_clk) begin
        if (watching) begin
            edges++;
            if ($isunknown(control)) begin
                unknown_edges++;
                if (unknown_edges <= 8)
                    $error("unknown control output at %0.3f ns: tx_ctrl %b %b %b %b, aw/w ready %b%b, bvalid %b bresp %b, arready %b, rvalid %b rresp %b, axi_phase %b, scan_out %b",
                           $realtime, tx_ctrl[0], tx_ctrl[1], tx_ctrl[2], tx_ctrl[3], axi_awready, axi_wready, axi_bvalid,
                           axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_phase, scan_out);
            end
        end
    end

    // every reset asserted together for its minimum length of 16 cycles of its own clock
    for (genvar lane = 0; lane < 4; lane++) begin : receive_reset
        initial begin
            repeat (RESET_CYCLES) @(posedge rx_clk[lane]);
            #(0.1 * lane);
            rx_rst_n[lane] = 1'b1;
        end
    end

    initial begin
        logic [31:0] data;
        logic [1:0]  response;

        axi_idle();
        repeat (RESET_CYCLES) @(posedge tx_clk);
        watching = 1;
        @(negedge tx_clk);
        tx_rst_n = 1'b1;

        repeat (40) @(posedge tx_clk);
        axi_read(12'h000, data, response);
        if (data !== 32'h52544D52 || response !== 2'b00)
            $error("ID read %h with response %b", data, response);
        axi_write(12'h004, 32'h0000_0001, response);
        axi_read(12'h010, data, response);

        repeat (WATCH_CYCLES) @(posedge tx_clk);
        $display("control outputs: %0d bits at %0d falling tx_clk edges, from the end of the minimum reset length", $bits(control), edges);
        $display("edges with an unknown bit: %0d", unknown_edges);
        if (unknown_edges == 0 && edges > WATCH_CYCLES)
            $display("PASS xprop");
        else
            $display("FAIL xprop");
        $finish;
    end

endmodule
