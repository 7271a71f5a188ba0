module scan_shift_bench;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_CYCLES = 65536;

    logic       scan_clock;
    logic [7:0] chain_in;
    logic [7:0] chain_out;
    logic [7:0] pattern [MAX_CYCLES];
    string      pattern_file;
    string      observed_file;
    int         cycles;
    int         observed;

    scan_harness u_harness (
        .scan_clock (scan_clock),
        .chain_in   (chain_in),
        .chain_out  (chain_out)
    );

    // SHIFT AT 100 MHZ
    // scan_out is sampled just ahead of each rising edge, so the bit seen in cycle
    // t left scan_in in cycle t minus the chain length.
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
            || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift_bench needs +pattern, +observed and +cycles up to %0d", MAX_CYCLES);
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        observed   = $fopen(observed_file, "w");
        scan_clock = 1'b0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            chain_in = pattern[cycle];
            #4.0;
            $fwrite(observed, "%b\n", chain_out);
            #1.0;
            scan_clock = 1'b1;
            #5.0;
            scan_clock = 1'b0;
        end
        $fclose(observed);
        $finish;
    end

endmodule
