module bist_netlist_xbench;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS = 0.888888;
    localparam int LIMIT_CYCLES = 20000;    // core cycles before the run is abandoned
    localparam logic [7:0] STATION = 8'h2A;
    localparam logic [7:0] BIST_CTRL = 8'h1C;
    localparam logic [7:0] BIST_STATUS = 8'h20;

    // CLOCKS
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #3.3;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // DUT
    // Symbol data is unknown throughout, behind in_valid at 0, and every out_ready
    // is 0. Test inputs are held at 0.
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = '0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [3:0]   in_ready;
    logic [3:0]   out_valid;
    logic [127:0] out_data [4];
    logic [7:0]   scan_out;

    bagual_cpe dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sc0_in_valid   (1'b0),
        .sc0_in_data    ('x),
        .sc0_in_ready   (in_ready[0]),
        .sc0_out_valid  (out_valid[0]),
        .sc0_out_data   (out_data[0]),
        .sc0_out_ready  (1'b0),
        .sc1_in_valid   (1'b0),
        .sc1_in_data    ('x),
        .sc1_in_ready   (in_ready[1]),
        .sc1_out_valid  (out_valid[1]),
        .sc1_out_data   (out_data[1]),
        .sc1_out_ready  (1'b0),
        .sc2_in_valid   (1'b0),
        .sc2_in_data    ('x),
        .sc2_in_ready   (in_ready[2]),
        .sc2_out_valid  (out_valid[2]),
        .sc2_out_data   (out_data[2]),
        .sc2_out_ready  (1'b0),
        .sc3_in_valid   (1'b0),
        .sc3_in_data    ('x),
        .sc3_in_ready   (in_ready[3]),
        .sc3_out_valid  (out_valid[3]),
        .sc3_out_data   (out_data[3]),
        .sc3_out_ready  (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // RING OUTPUT
    // Packets of seven valid bytes, counted from the ring reset.
    logic [7:0]  packet [7];
    int          byte_count = 0;
    logic [31:0] status;
    int          responses = 0;

    always @(negedge ring_clk) begin
        if (!ring_rst_n)
            byte_count = 0;
        else if (ring_out_valid !== 1'b0) begin
            packet[byte_count] = ring_out_data;
            byte_count = (byte_count + 1) % 7;
            if (byte_count == 0 && packet[0] == 8'h82 && packet[1] == STATION && packet[2] == BIST_STATUS) begin
                status = {packet[6], packet[5], packet[4], packet[3]};
                responses++;
            end
        end
    end

    task automatic send(input logic [7:0] operation, input logic [7:0] address, input logic [31:0] data);
        logic [7:0] bytes [7];
        bytes[0] = operation;
        bytes[1] = STATION;
        bytes[2] = address;
        for (int i = 0; i < 4; i++)
            bytes[3 + i] = data[8*i +: 8];
        for (int i = 0; i < 7; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // CONTROL OUTPUTS
    // After the first reset, no control output and no bist_mode pin of a
    // partition may be unknown. Unknown bits are found by the reduction XOR,
    // because this Icarus version's $isunknown misreads some concatenations.
    logic [12:0] controls;
    int          cycle = 0;
    int          problems = 0;
    bit          live = 1'b0;

    assign controls = {in_ready, out_valid, ring_out_valid, dut.u_sc3.bist_mode, dut.u_sc2.bist_mode,
                       dut.u_sc1.bist_mode, dut.u_sc0.bist_mode};

    always @(negedge clk) begin
        cycle++;
        if (live && ^controls === 1'bx) begin
            if (problems < 4)
                $display("BIST_NETLIST problem: control outputs %b at cycle %0d", controls, cycle);
            problems++;
        end
    end

    // SEQUENCE
    int         passes = 0;
    int         earlier_responses = 0;
    logic [3:0] mode_seen = '0;

    always @(negedge clk)
        if (live)
            for (int s = 0; s < 4; s++)
                mode_seen[s] |= controls[s] === 1'b1;

    initial begin
        repeat (20)
            @(negedge clk);
        repeat (3)
            @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(negedge ring_clk);
        live = 1'b1;

        send(8'h01, BIST_CTRL, 32'h1);
        status = '0;
        while (!(status[31] === 1'b1 && status[30] === 1'b0) && ^status !== 1'bx && cycle < LIMIT_CYCLES) begin
            earlier_responses = responses;
            send(8'h02, BIST_STATUS, 32'h0);
            repeat (4)
                @(negedge ring_clk);
            if (responses == earlier_responses) begin
                $display("BIST_NETLIST problem: no response to a BIST_STATUS read");
                problems++;
            end
        end
        if (status[31] === 1'b1 && status[30] === 1'b0)
            passes = 1;
        if (^status === 1'bx) begin
            $display("BIST_NETLIST problem: BIST_STATUS read as %b", status);
            problems++;
        end
        if (mode_seen != 4'hF) begin
            $display("BIST_NETLIST problem: bist_mode rose at partitions %b only", mode_seen);
            problems++;
        end
        if (passes)
            $display("BIST_NETLIST pass 1: status %08x, %0d cycles, out_ready low 1, held 0000", status, cycle);
        $display("BIST_NETLIST passes %0d, problems %0d", passes, problems);
        if (passes && problems == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
