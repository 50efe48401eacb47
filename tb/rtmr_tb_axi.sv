`timescale 1ns/1fs

module rtmr_tb_axi (
    input  logic        tx_clk,
    input  logic        tx_rst_n,
    input  logic        axi_phase,
    output logic        axi_awvalid,
    input  logic        axi_awready,
    output logic [11:0] axi_awaddr,
    output logic        axi_wvalid,
    input  logic        axi_wready,
    output logic [31:0] axi_wdata,
    output logic [3:0]  axi_wstrb,
    input  logic        axi_bvalid,
    output logic        axi_bready,
    input  logic [1:0]  axi_bresp,
    output logic        axi_arvalid,
    input  logic        axi_arready,
    output logic [11:0] axi_araddr,
    input  logic        axi_rvalid,
    output logic        axi_rready,
    input  logic [31:0] axi_rdata,
    input  logic [1:0]  axi_rresp
);

    import rtmr_link_pkg::*;
    import rtmr_tb_pkg::*;

    real         tx_period_ns = 0.8;
    logic        axi_clk = 1'b0;
    logic        phase_recent = 1'b0;
    logic        phase_older = 1'b0;
    logic        phase_previous = 1'b0;
    bit          phase_started = 0;
    int          reset_cycles = 0;
    event        drive;

    // what the last edge of axi_clk did, from the samples taken before it
    bit          aw_done = 0;
    bit          w_done = 0;
    bit          ar_done = 0;
    int          b_count = 0;
    int          r_count = 0;
    logic [1:0]  last_bresp = 2'b00;
    logic [1:0]  last_rresp = 2'b00;
    logic [31:0] last_rdata = '0;
    bit          aborted = 0;
    int          reads_open = 0;
    int          writes_addressed = 0;
    int          writes_with_data = 0;

    bit          awready_seen = 0;
    bit          wready_seen = 0;
    bit          arready_seen = 0;
    bit          bvalid_seen = 0;
    bit          rvalid_seen = 0;
    logic [1:0]  bresp_seen = 2'b00;
    logic [1:0]  rresp_seen = 2'b00;
    logic [31:0] rdata_seen = '0;

    initial begin
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b1;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b1;
    end

    // axi_phase is launched on tx_clk and sampled by the fabric two cycles later, which is
    // valid only while the pattern repeats every second cycle, so it must alternate
    always @(negedge tx_clk) begin
        if (!tx_rst_n) begin
            if (reset_cycles < 1000)
                reset_cycles++;
        end else begin
            reset_cycles = 0;
        end
        if (reset_applied && reset_cycles >= RESET_ASSERT_EDGES + 2)
            assert (!axi_phase) else fail("axi_phase high during tx_rst_n");
        if (!tx_rst_n) begin
            phase_started = 0;
        end else if (phase_started) begin
            assert (axi_phase != phase_previous) else fail("axi_phase broke its alternating pattern");
        end else if (axi_phase && reset_applied) begin
            phase_started = 1;
        end
        phase_previous = axi_phase;
        phase_older = phase_recent;
        phase_recent = axi_phase;
    end

    // 625 MHz fabric clock, rising where axi_phase was launched high two cycles before
    always @(posedge tx_clk) begin
        if (axi_clk)
            axi_clk = 1'b0;
        else if (!phase_started || phase_older)
            axi_clk = 1'b1;
    end

    // fabric outputs arrive 880 ps after its clock edge, within the interface's budget
    always @(posedge axi_clk) begin
        #(1.1 * tx_period_ns);
        monitor();
        -> drive;
    end

    function automatic void monitor();
        bit b_done;
        bit r_done;
        aw_done = axi_awvalid && awready_seen;
        w_done = axi_wvalid && wready_seen;
        ar_done = axi_arvalid && arready_seen;
        b_done = bvalid_seen && axi_bready;
        r_done = rvalid_seen && axi_rready;
        if (aw_done)
            writes_addressed++;
        if (w_done)
            writes_with_data++;
        if (ar_done)
            reads_open++;
        // a reset ends every transfer, including a response that leaves in its first cycle
        if (!tx_rst_n) begin
            b_done = 0;
            r_done = 0;
        end
        if (b_done) begin
            if (writes_addressed == 0 || writes_with_data == 0)
                fail("write response without a complete write");
            else begin
                writes_addressed--;
                writes_with_data--;
            end
            b_count++;
            last_bresp = bresp_seen;
        end
        if (r_done) begin
            if (reads_open == 0)
                fail("read response without a read");
            else
                reads_open--;
            r_count++;
            last_rresp = rresp_seen;
            last_rdata = rdata_seen;
        end
        if (reset_applied && reset_cycles >= 8 &&
            (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            fail("AXI4-Lite handshake signals active during tx_rst_n");
        if (!tx_rst_n) begin
            writes_addressed = 0;
            writes_with_data = 0;
            reads_open = 0;
        end
        awready_seen = axi_awready;
        wready_seen = axi_wready;
        arready_seen = axi_arready;
        bvalid_seen = axi_bvalid;
        rvalid_seen = axi_rvalid;
        bresp_seen = axi_bresp;
        rresp_seen = axi_rresp;
        rdata_seen = axi_rdata;
    endfunction

    // callers are served in the order in which they ask
    int          next_ticket = 0;
    int          now_serving = 0;
    real         released_at = -1.0;

    // A caller that wakes from a delay of whole fabric cycles meets the drive event in one time
    // step, and simulators order the two differently. An access therefore starts at the first
    // event strictly after its call and after the end of the access before it
    task automatic acquire();
        int  ticket;
        real called;
        ticket = next_ticket;
        next_ticket++;
        called = $realtime;
        while (now_serving != ticket || $realtime <= called || $realtime <= released_at)
            @(drive);
    endtask

    // the first fabric cycle strictly after the call
    task automatic next_cycle();
        real called;
        called = $realtime;
        @(drive);
        while ($realtime <= called)
            @(drive);
    endtask

    // one access, or a write and a read presented together, aborted by the reset
    task automatic access(input bit do_write, input logic [11:0] write_address, input logic [31:0] data,
                          input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                          output logic [1:0] write_response, output logic [31:0] read_data,
                          output logic [1:0] read_response, input int limit = 2000);
        int  b_start;
        int  r_start;
        int  cycles;
        bit  b_wait;
        bit  r_wait;
        acquire();
        b_start = b_count;
        r_start = r_count;
        b_wait = do_write;
        r_wait = do_read;
        aborted = 0;
        axi_awvalid = do_write;
        axi_wvalid = do_write;
        axi_awaddr = write_address;
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_arvalid = do_read;
        axi_araddr = read_address;
        cycles = 0;
        while ((b_wait && b_count == b_start) || (r_wait && r_count == r_start)) begin
            @(drive);
            if (aw_done)
                axi_awvalid = 1'b0;
            if (w_done)
                axi_wvalid = 1'b0;
            if (ar_done)
                axi_arvalid = 1'b0;
            if (!tx_rst_n) begin
                aborted = 1;
                break;
            end
            cycles++;
            if (cycles > limit) begin
                fail($sformatf("AXI4-Lite access (write %03h, read %03h) took more than %0d cycles",
                               write_address, read_address, limit));
                stop_request = 1;
                aborted = 1;
                break;
            end
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        write_response = last_bresp;
        read_data = last_rdata;
        read_response = last_rresp;
        now_serving++;
        released_at = $realtime;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response);
        logic [31:0] unused_data;
        logic [1:0]  unused_response;
        access(1, address, data, strobe, 0, 12'h000, response, unused_data, unused_response);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        logic [1:0] unused_response;
        access(0, 12'h000, 32'h0, 4'h0, 1, address, unused_response, data, response);
    endtask

endmodule
