(* blackbox *)
module rtmr_phy_quad (
    output       rx_rst_n0,
    output [2:0] phy0_rx_status,
    output       rx_clk0,
    output [7:0] phy0_rx_data,
    input  [7:0] phy0_tx_data,
    input  [3:0] phy0_tx_ctrl,
    output       rx_rst_n1,
    output [2:0] phy1_rx_status,
    output       rx_clk1,
    output [7:0] phy1_rx_data,
    input  [7:0] phy1_tx_data,
    input  [3:0] phy1_tx_ctrl,
    output       rx_rst_n2,
    output [2:0] phy2_rx_status,
    output       rx_clk2,
    output [7:0] phy2_rx_data,
    input  [7:0] phy2_tx_data,
    input  [3:0] phy2_tx_ctrl,
    output       rx_rst_n3,
    output [2:0] phy3_rx_status,
    output       rx_clk3,
    output [7:0] phy3_rx_data,
    input  [7:0] phy3_tx_data,
    input  [3:0] phy3_tx_ctrl
);

endmodule
