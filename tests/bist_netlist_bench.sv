module bist_netlist_bench;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [7:0] READ_DONE = 8'h82;
    localparam logic [7:0] STATION = 8'h2A;
    localparam logic [7:0] BIST_STATUS = 8'h20;

    bagual_cpe_tb u_tb ();

    // OUT_READY HELD LOW
    // +hold_out_ready_low keeps a stall pending in every symbol agent, so the
    // agents themselves drive out_ready low from reset to the end of the run.
    // +offer_symbols also offers random symbols without bubbles, so that words
    // reach the outputs and are refused there.
    bit hold_low;
    bit offer;

    initial begin
        hold_low = $test$plusargs("hold_out_ready_low");
        offer = $test$plusargs("offer_symbols");
    end

    always @(negedge u_tb.clk) begin
        if (hold_low)
            for (int s = 0; s < 4; s++)
                top_bench_pkg::stall_cycles[s] = 1 << 30;
        if (offer)
            for (int s = 0; s < 4; s++)
                top_bench_pkg::source_mode[s] = top_bench_pkg::SOURCE_RANDOM;
    end

    // TEST WINDOWS
    // bist_mode is taken at the partition pins on the falling edge, and out_ready,
    // which the agents drive on the falling edge, on the rising edge. The netlist's
    // stage registers may power up with bist_mode at 1, so windows count only from
    // the release of the first reset.
    logic [3:0] mode;
    logic [3:0] valid_before;
    logic [3:0] ready_before;
    logic [3:0] held;                       // outputs refused with a word when the test began
    bit         active;
    bit         ready_low;
    bit         result_due;
    int         passes;
    int         mode_cycles;
    int         problems;

    initial begin
        mode = '0;
        valid_before = '0;
        ready_before = '0;
        held = '0;
        active = 1'b0;
        ready_low = 1'b0;
        result_due = 1'b0;
        passes = 0;
        mode_cycles = 0;
        problems = 0;
    end

    always @(negedge u_tb.clk)
        mode = {u_tb.dut.u_sc3.bist_mode, u_tb.dut.u_sc2.bist_mode, u_tb.dut.u_sc1.bist_mode,
                u_tb.dut.u_sc0.bist_mode};

    always @(posedge u_tb.clk) begin
        if (top_bench_pkg::ports_live && ($isunknown(mode) || (mode != 4'h0 && mode != 4'hF))) begin
            $display("BIST_NETLIST problem: bist_mode %b at the partition pins", mode);
            problems++;
        end
        if (mode == 4'hF && !active && top_bench_pkg::ports_live) begin
            active = 1'b1;
            passes++;
            mode_cycles = 0;
            ready_low = 1'b1;
            held = valid_before & ~ready_before;
            if (result_due) begin
                $display("BIST_NETLIST problem: no result read for pass %0d", passes - 1);
                problems++;
            end
        end
        if (active && mode == 4'h0) begin
            active = 1'b0;
            result_due = 1'b1;
        end
        if (active) begin
            mode_cycles++;
            if (u_tb.out_ready !== 4'h0)
                ready_low = 1'b0;
        end
        valid_before = u_tb.out_valid;
        ready_before = u_tb.out_ready;
    end

    // RESULTS
    // Read responses are decoded from the ring output, counted in packets of seven
    // valid bytes from the ring reset. The first BIST_STATUS read after a test
    // window that shows done and not running is that pass's result.
    logic [7:0] packet [7];
    int         byte_count;

    initial
        byte_count = 0;

    always @(negedge u_tb.ring_clk) begin
        if (!u_tb.ring_rst_n)
            byte_count = 0;
        else if (u_tb.ring_out_valid) begin
            packet[byte_count] = u_tb.ring_out_data;
            byte_count = (byte_count + 1) % 7;
            if (byte_count == 0 && packet[0] == READ_DONE && packet[1] == STATION && packet[2] == BIST_STATUS)
                take_status({packet[6], packet[5], packet[4], packet[3]});
        end
    end

    function automatic void take_status(logic [31:0] status);
        if ($isunknown(status)) begin
            $display("BIST_NETLIST problem: BIST_STATUS read as %b", status);
            problems++;
        end
        else if (result_due && status[31] && !status[30]) begin
            $display("BIST_NETLIST pass %0d: status %08x, %0d cycles, out_ready low %0d, held %b", passes, status,
                     mode_cycles, ready_low, held);
            result_due = 1'b0;
        end
    endfunction

    final begin
        if (active || result_due) begin
            $display("BIST_NETLIST problem: pass %0d has no result", passes);
            problems++;
        end
        $display("BIST_NETLIST passes %0d, problems %0d", passes, problems);
    end

endmodule
