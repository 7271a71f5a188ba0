// Header correlation of four windows a cycle under sixteen candidate rotations.
module header_correlator (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        shift,               // take a word into the history
    input  logic [7:0]  decisions,           // four symbols, earliest in bits 1:0
    input  logic        count_enable,        // the history holds a window to count
    input  logic        compare_enable,      // the class counts hold a window to compare
    input  logic [63:0] header,              // symbol n in bits 2n+1:2n
    input  logic [5:0]  threshold,

    output logic [63:0] above                // window j, candidate (k, q) at bit 16j+4k+q
);

    // Element i (bits 2i+1:2i) holds symbol 4w-31+i after word w, so window j
    // spans elements j to j+31 and ends with symbol j of the newest word.
    logic [69:0] history;
    logic [63:0] above_next;

    logic history_clk;
    logic count_clk;
    logic compare_clk;

    // CLOCK GATES
    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (compare_enable),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    // HISTORY
    always_ff @(posedge history_clk) begin
        history <= {decisions, history[69:8]};
    end

    for (genvar j = 0; j < 4; j++) begin : g_window
        logic [127:0] match_flags;           // bit 4n+v: symbol n has e = d-h = v
        logic [63:0]  phase_count;           // n mod 4 = r and e = v at bits 16r+4v+3:16r+4v

        // Class counts: even (E) and odd (O) n on e, even (P) and odd (R) n
        // on g = e-n, count of value v at bits 5v+4:5v.
        logic [19:0]  even_next;
        logic [19:0]  odd_next;
        logic [19:0]  even_turned_next;
        logic [19:0]  odd_turned_next;
        logic [19:0]  even_count;
        logic [19:0]  odd_count;
        logic [19:0]  even_turned_count;
        logic [19:0]  odd_turned_count;

        // DECISIONS AGAINST THE HEADER
        for (genvar n = 0; n < 32; n++) begin : g_symbol
            for (genvar v = 0; v < 4; v++) begin : g_flag
                assign match_flags[4 * n + v] = history[2 * (j + n) +: 2] == 2'(header[2 * n +: 2] + v);
            end
        end

        // COUNTS PER SYMBOL CLASS
        for (genvar r = 0; r < 4; r++) begin : g_class
            for (genvar v = 0; v < 4; v++) begin : g_value
                assign phase_count[16 * r + 4 * v +: 4] = popcount8({match_flags[4 * (r + 28) + v],
                                                                     match_flags[4 * (r + 24) + v],
                                                                     match_flags[4 * (r + 20) + v],
                                                                     match_flags[4 * (r + 16) + v],
                                                                     match_flags[4 * (r + 12) + v],
                                                                     match_flags[4 * (r + 8) + v],
                                                                     match_flags[4 * (r + 4) + v],
                                                                     match_flags[4 * r + v]});
            end
        end

        // g = e-n, so class r of g at value v is class r of e at value v+r
        for (genvar v = 0; v < 4; v++) begin : g_pair
            assign even_next[5 * v +: 5] = 5'(phase_count[4 * v +: 4]) + 5'(phase_count[32 + 4 * v +: 4]);
            assign odd_next[5 * v +: 5] = 5'(phase_count[16 + 4 * v +: 4]) + 5'(phase_count[48 + 4 * v +: 4]);
            assign even_turned_next[5 * v +: 5] = 5'(phase_count[4 * v +: 4])
                                                  + 5'(phase_count[32 + 4 * ((v + 2) % 4) +: 4]);
            assign odd_turned_next[5 * v +: 5] = 5'(phase_count[16 + 4 * ((v + 1) % 4) +: 4])
                                                 + 5'(phase_count[48 + 4 * ((v + 3) % 4) +: 4]);
        end

        always_ff @(posedge count_clk) begin
            even_count <= even_next;
            odd_count <= odd_next;
            even_turned_count <= even_turned_next;
            odd_turned_count <= odd_turned_next;
        end

        // CANDIDATE COUNTS AND THRESHOLD
        // k = 0 and 2 count on e, k = 1 and 3 on g, and k = 2 and 3 turn odd n by a half turn.
        for (genvar q = 0; q < 4; q++) begin : g_candidate
            assign above_next[16 * j + q] = 6'(even_count[5 * q +: 5]) + 6'(odd_count[5 * q +: 5]) >= threshold;
            assign above_next[16 * j + 4 + q] = 6'(even_turned_count[5 * q +: 5])
                                                + 6'(odd_turned_count[5 * q +: 5]) >= threshold;
            assign above_next[16 * j + 8 + q] = 6'(even_count[5 * q +: 5])
                                                + 6'(odd_count[5 * ((q + 2) % 4) +: 5]) >= threshold;
            assign above_next[16 * j + 12 + q] = 6'(even_turned_count[5 * q +: 5])
                                                 + 6'(odd_turned_count[5 * ((q + 2) % 4) +: 5]) >= threshold;
        end
    end

    always_ff @(posedge compare_clk) begin
        above <= above_next;
    end

    // Written as a full-adder tree, which maps smaller than a sum of eight bits.
    function automatic logic [3:0] popcount8(input logic [7:0] bits);
        logic [1:0] adder0;
        logic [1:0] adder1;
        logic [1:0] adder2;
        logic [1:0] adder3;
        logic [1:0] adder4;
        logic [1:0] adder5;
        adder0 = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
        adder1 = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
        adder2 = 2'(bits[6]) + 2'(bits[7]) + 2'(adder0[0]);
        adder3 = 2'(adder1[0]) + 2'(adder2[0]);
        adder4 = 2'(adder0[1]) + 2'(adder1[1]) + 2'(adder2[1]);
        adder5 = 2'(adder3[1]) + 2'(adder4[0]);
        return {adder4[1] & adder5[1], adder4[1] ^ adder5[1], adder5[0], adder3[0]};
    endfunction

endmodule
