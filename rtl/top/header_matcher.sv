// Frame header search on the delivered output symbols.
module header_matcher (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hold,               // memory test, acts as reset
    input  logic         scan_en,

    // Output links of u_sc0 to u_sc3, subcarrier s in bit s and bits 128s+127:128s
    input  logic [3:0]   tap_valid,
    input  logic [3:0]   tap_ready,
    /* verilator lint_off UNUSEDSIGNAL */    // only the sign bits decide
    input  logic [511:0] tap_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic         search_request,     // level, held until search_done
    input  logic         search_quad,        // q alone on all eight polarizations
    input  logic [5:0]   search_threshold,
    input  logic [15:0]  search_window,      // symbols per polarization
    input  logic [63:0]  search_header,

    output logic         search_done,
    output logic         match_hit,
    output logic [1:0]   match_k,
    output logic         quad_found,
    output logic [2:0]   quad_index,         // 2s for X of subcarrier s, 2s+1 for Y
    output logic [1:0]   quad_value
);

    logic         reset;

    logic         running;
    logic         finished;
    logic [2:0]   stream;                    // polarization being searched
    logic         taking;
    logic [13:0]  word_count;
    logic [3:0]   window_valid;              // history windows taken in this pass
    logic [3:0]   count_valid;
    logic [3:0]   compare_valid;
    logic [19:0]  pass_cycles;               // cycles left before the pass times out

    logic [1:0]   subcarrier;
    logic         polarization;
    logic [127:0] tap_word;
    logic [7:0]   tap_decisions;
    logic         delivered;
    logic [7:0]   decisions;
    logic         shift;
    logic [14:0]  words_taken;
    logic [3:0]   window_complete;

    logic [63:0]  above;
    logic [63:0]  hits;
    logic         hit;
    logic [3:0]   hit_candidate;             // k in bits 3:2, q in bits 1:0
    logic         drained;
    logic         timeout;
    logic         pass_end;
    logic         last_pass;
    logic         start;

    assign reset = !rst_n || hold;

    // TAP SELECT
    assign subcarrier = stream[2:1];
    assign polarization = stream[0];
    assign tap_word = tap_data[128 * subcarrier +: 128];

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            logic sign_i;
            logic sign_q;
            sign_i = tap_word[16 * (2 * t + polarization) + 7];
            sign_q = tap_word[16 * (2 * t + polarization) + 15];
            tap_decisions[2 * t +: 2] = {sign_q, sign_i ^ sign_q};
        end
    end

    // The tap is not taken in the cycle that ends a pass, because the word
    // registered then belongs to the stream of the pass that is ending.
    always_ff @(posedge clk) begin
        if (reset) begin
            delivered <= 1'b0;
        end else begin
            delivered <= running && !pass_end && tap_valid[subcarrier] && tap_ready[subcarrier];
        end
    end

    always_ff @(posedge clk) begin
        decisions <= tap_decisions;
    end

    // WINDOW BUDGET
    assign shift = taking && delivered;
    assign words_taken = 15'(word_count) + 15'd1;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            window_complete[j] = (word_count >= 14'd8 || (word_count == 14'd7 && j == 3))
                                 && {word_count, 2'(j)} < search_window;
        end
    end

    // SEARCH CONTROL
    assign start = search_request && !running && !finished;
    assign last_pass = !search_quad || stream == 3'd7;
    assign drained = !taking && window_valid == 4'b0 && count_valid == 4'b0 && !hit;
    assign timeout = pass_cycles == 20'd1;
    assign pass_end = running && (hit || drained || timeout);

    always_ff @(posedge clk) begin
        if (reset || !search_request) begin
            running <= 1'b0;
            finished <= 1'b0;
            stream <= 3'd0;
            taking <= 1'b0;
            word_count <= 14'd0;
            window_valid <= 4'b0;
            count_valid <= 4'b0;
            compare_valid <= 4'b0;
            pass_cycles <= 20'd0;
        end else if (start || (pass_end && !last_pass)) begin
            running <= 1'b1;
            stream <= start ? 3'd0 : stream + 3'd1;
            taking <= search_window != 16'd0;
            word_count <= 14'd0;
            window_valid <= 4'b0;
            count_valid <= 4'b0;
            compare_valid <= 4'b0;
            pass_cycles <= {search_window, 4'd0};
        end else if (pass_end) begin
            running <= 1'b0;
            finished <= 1'b1;
            taking <= 1'b0;
            window_valid <= 4'b0;
            count_valid <= 4'b0;
            compare_valid <= 4'b0;
        end else begin
            if (shift) begin
                word_count <= word_count + 14'd1;
                taking <= {words_taken, 2'b00} < {1'b0, search_window};
            end
            window_valid <= shift ? window_complete : 4'b0;
            count_valid <= window_valid;
            compare_valid <= count_valid;
            pass_cycles <= pass_cycles - 20'd1;
        end
    end

    // CORRELATOR
    header_correlator u_correlator (
        .clk            (clk),
        .scan_en        (scan_en),
        .shift          (shift),
        .decisions      (decisions),
        .count_enable   (window_valid != 4'b0),
        .compare_enable (count_valid != 4'b0),
        .header         (search_header),
        .threshold      (search_threshold),
        .above          (above)
    );

    // FIRST HIT
    // Lowest window first, then lowest k, then lowest q. A q search counts k = 0 only.
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            hits[16 * j +: 16] = above[16 * j +: 16] & {16{compare_valid[j]}} & (search_quad ? 16'h000F : 16'hFFFF);
        end
        hit = hits != 64'b0;
        hit_candidate = 4'd0;
        for (int i = 63; i >= 0; i--) begin
            if (hits[i]) begin
                hit_candidate = 4'(i);
            end
        end
    end

    // RESULTS
    always_ff @(posedge clk) begin
        if (reset) begin
            search_done <= 1'b0;
            match_hit <= 1'b0;
            match_k <= 2'd0;
            quad_found <= 1'b0;
            quad_index <= 3'd0;
            quad_value <= 2'd0;
        end else begin
            search_done <= search_request && pass_end && last_pass;
            quad_found <= search_request && search_quad && running && hit;
            if (search_request && !search_quad && pass_end) begin
                match_hit <= hit;
                match_k <= hit ? hit_candidate[3:2] : 2'd0;
            end
            if (search_request && search_quad && running && hit) begin
                quad_index <= stream;
                quad_value <= hit_candidate[1:0];
            end
        end
    end

endmodule
