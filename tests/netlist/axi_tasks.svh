// The bench acts at the falling tx_clk edge of each cycle in which axi_phase
// is high, right after a tx_clk_div2 edge, so its inputs are stable at the
// next one and the outputs it sees belong to the last one.

task automatic axi_next_edge();
    do
        @(negedge tx_clk);
    while (axi_phase !== 1'b1);
endtask

task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
endtask

task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;

    address_done = 0;
    data_done = 0;
    waited = 0;
    axi_next_edge();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
        address_taken = axi_awvalid && axi_awready === 1'b1;
        data_taken = axi_wvalid && axi_wready === 1'b1;
        axi_next_edge();
        if (address_taken) begin
            address_done = 1;
            axi_awvalid = 1'b0;
        end
        if (data_taken) begin
            data_done = 1;
            axi_wvalid = 1'b0;
        end
        waited++;
        if (waited > 64)
            $fatal(1, "write to %h not accepted", address);
    end
    do begin
        response_taken = axi_bvalid === 1'b1;
        response = axi_bresp;
        axi_next_edge();
        waited++;
        if (waited > 128)
            $fatal(1, "no write response from %h", address);
    end while (!response_taken);
    axi_bready = 1'b0;
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited;

    waited = 0;
    axi_next_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do begin
        address_taken = axi_arready === 1'b1;
        axi_next_edge();
        waited++;
        if (waited > 64)
            $fatal(1, "read of %h not accepted", address);
    end while (!address_taken);
    axi_arvalid = 1'b0;
    do begin
        data_taken = axi_rvalid === 1'b1;
        data = axi_rdata;
        response = axi_rresp;
        axi_next_edge();
        waited++;
        if (waited > 128)
            $fatal(1, "no read data from %h", address);
    end while (!data_taken);
    axi_rready = 1'b0;
endtask
