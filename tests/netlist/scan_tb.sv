`timescale 1ns/1ps

module scan_tb;

    localparam real SHIFT_PERIOD = 10.0;
    localparam int MARGIN = 128;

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

    // every clock port shifts together at 100 MHz
    always @(tx_clk) rx_clk = {4{tx_clk}};

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            rx_data[lane] = 8'h00;
            rx_status[lane] = 3'b100;
        end
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b0;
    end

    // chain lengths and inversions, traced from the netlist
    int chains;
    int length [10];
    bit inverted [10];
    int longest;

    initial begin
        bit pattern [10][$];
        int cycles;
        int compared [10];
        int mismatches [10];
        int failures;

        if (!$value$plusargs("chains=%d", chains) || chains != $bits(scan_in))
            $fatal(1, "the traced chains do not match the %0d scan ports", $bits(scan_in));
        longest = 0;
        for (int chain = 0; chain < chains; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])
                    || !$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), inverted[chain]))
                $fatal(1, "no traced length for chain %0d", chain);
            if (length[chain] < 1)
                $fatal(1, "chain %0d is empty", chain);
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = longest + MARGIN;
        for (int chain = 0; chain < chains; chain++)
            for (int cycle = 0; cycle < cycles; cycle++)
                pattern[chain].push_back($urandom_range(0, 1));

        // shift mode with the resets inactive
        tx_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        test_mode = 1'b1;
        scan_en = 1'b1;

        failures = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < chains; chain++)
                scan_in[chain] = pattern[chain][cycle];
            #(SHIFT_PERIOD / 2.0);
            tx_clk = 1'b1;
            #(SHIFT_PERIOD / 2.0);
            tx_clk = 1'b0;
            for (int chain = 0; chain < chains; chain++) begin
                if (cycle >= length[chain] - 1) begin
                    logic expected;
                    expected = pattern[chain][cycle - length[chain] + 1] ^ inverted[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 4)
                            $error("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
                    end
                end
            end
        end

        $display("chain  flops  inverted  bits compared  mismatches");
        for (int chain = 0; chain < chains; chain++) begin
            $display("%5d  %5d  %8s  %13d  %0d", chain, length[chain], inverted[chain] ? "yes" : "no", compared[chain],
                     mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] < MARGIN)
                failures++;
        end
        if (failures == 0)
            $display("PASS scan");
        else
            $display("FAIL scan: %0d chains", failures);
        $finish;
    end

endmodule
