// Output phase ramp plus block phase and quadrant for the eight derotators.
module output_nco (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            word_valid,    // stage 69
    input  logic            word_mark,     // stage 69
    input  logic [23:0]     load_word,
    input  logic [23:0]     phase_x,
    input  logic [23:0]     phase_y,
    input  logic [1:0]      quad_x,
    input  logic [1:0]      quad_y,
    output logic [7:0][9:0] slot_index    // table index per symbol slot, stage 70
);

    logic             nco_clk;
    logic [23:0]      theta;
    logic [23:0]      freq;
    logic [23:0]      freq_now;
    logic [1:0][23:0] phase;
    logic [1:0][1:0]  quad;
    logic [7:0][23:0] slot_angle;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (nco_clk)
    );

    assign freq_now = word_mark ? load_word : freq;
    assign phase    = {phase_y, phase_x};
    assign quad     = {quad_y, quad_x};

    // RAMP
    always_ff @(posedge nco_clk) begin
        if (reset) begin
            theta <= 24'd0;
            freq  <= 24'd0;
        end else begin
            theta <= theta + (word_valid ? freq_now << 2 : 24'd0);
            freq  <= freq_now;
        end
    end

    // SLOT ANGLES
    // The quadrant is added to the top two bits of the index, after the rounding
    // carry of the 24-bit sum, which gives the same result as adding it to the angle.
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_angle[slot] = theta + freq_now * 24'(slot / 2) + phase[slot % 2] + 24'h002000;
        end
    end

    always_ff @(posedge nco_clk) begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_index[slot] <= slot_angle[slot][23:14] + {quad[slot % 2], 8'd0};
        end
    end

endmodule
