// Phase ramp of the entering words and the angles of the lane symbols.
module input_nco (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            word_valid,     // queue head enters in this advance
    input  logic            load_pending,
    input  logic [23:0]     load_word,
    output logic [4:0]      block_phase,    // advance number modulo 32
    output logic            take,           // this advance is marked
    output logic [3:0][9:0] lane_index      // table index per time instant, stage 1
);

    logic        nco_clk;
    logic [23:0] theta;
    logic [23:0] freq;
    logic [23:0] freq_now;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (nco_clk)
    );

    assign take     = load_pending && block_phase == 5'd0;
    assign freq_now = take ? load_word : freq;

    // RAMP
    // Fixed single-cycle path: select of the word and the 24-bit ramp update.
    always_ff @(posedge nco_clk) begin
        if (reset) begin
            theta       <= 24'd0;
            freq        <= 24'd0;
            block_phase <= 5'd0;
        end else begin
            theta       <= theta + (word_valid ? freq_now << 2 : 24'd0);
            freq        <= freq_now;
            block_phase <= block_phase + 5'd1;
        end
    end

    // LANE ANGLES
    always_ff @(posedge nco_clk) begin
        for (int instant = 0; instant < 4; instant++) begin
            lane_index[instant] <= 10'((theta + freq_now * 24'(instant) + 24'h002000) >> 14);
        end
    end

endmodule
