module rtmr_rx_capture (
    input         clk_rx,
    input         rst_rx,
    input  [1:0]  rx_phase,
    input         clk_rx_div4,
    input         rst_rx_div4,
    input  [7:0]  phy_rx_data,
    input  [2:0]  phy_rx_status,
    output [2:0]  status_q,
    output [31:0] raw_word,
    output [2:0]  raw_count
);

    // rx_phase value in the rx_clk cycle that ends with a rising edge of rx_clk_div4
    localparam [1:0] LAST_PHASE = 2'd3;

    // pin registers
    reg [7:0] data_reg;
    reg [2:0] status_reg;

    always @(posedge clk_rx) begin
        data_reg <= phy_rx_data;
        status_reg <= phy_rx_status;
    end

    assign status_q = status_reg;

    wire byte_valid = status_reg[0];
    wire period_end = (rx_phase == LAST_PHASE);

    // gather of the bytes held in the first three cycles of a period, packed from slot 0
    reg [23:0] gather_reg;
    reg [1:0]  gather_count_reg;

    always @(posedge clk_rx) begin
        if (rst_rx || period_end) begin
            gather_reg <= 24'd0;
            gather_count_reg <= 2'd0;
        end else if (byte_valid) begin
            case (gather_count_reg)
                2'd0: gather_reg[7:0] <= data_reg;
                2'd1: gather_reg[15:8] <= data_reg;
                default: gather_reg[23:16] <= data_reg;
            endcase
            gather_count_reg <= gather_count_reg + 2'd1;
        end
    end

    // the byte of the last cycle goes from the pin register straight into the raw word,
    // so every byte of a period reaches the raw word register at the same rx_clk_div4 edge
    wire [31:0] raw_next;

    assign raw_next[7:0] = (byte_valid && gather_count_reg == 2'd0) ? data_reg : gather_reg[7:0];
    assign raw_next[15:8] = (byte_valid && gather_count_reg == 2'd1) ? data_reg : gather_reg[15:8];
    assign raw_next[23:16] = (byte_valid && gather_count_reg == 2'd2) ? data_reg : gather_reg[23:16];
    assign raw_next[31:24] = (byte_valid && gather_count_reg == 2'd3) ? data_reg : 8'd0;

    wire [2:0] count_next = {1'b0, gather_count_reg} + {2'b00, byte_valid};

    // raw word
    reg [31:0] raw_word_reg;
    reg [2:0]  raw_count_reg;

    always @(posedge clk_rx_div4) begin
        raw_word_reg <= raw_next;
        if (rst_rx_div4)
            raw_count_reg <= 3'd0;
        else
            raw_count_reg <= count_next;
    end

    assign raw_word = raw_word_reg;
    assign raw_count = raw_count_reg;

endmodule
