// Output phase ramp plus block phase and quadrant for the eight derotators.
module output_nco (
    input  logic            clk,
    input  logic            reset,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            word_valid,    // stage 68
    input  logic            next_mark,     // stage 67, takes the load in the next advance
    input  logic [23:0]     load_word,
    input  logic [23:0]     phase_x,
    input  logic [23:0]     phase_y,
    input  logic [1:0]      quad_x,
    input  logic [1:0]      quad_y,
    output logic [7:0][9:0] slot_index    // table index per symbol slot, stage 69
);

    logic             nco_clk;
    logic [23:0]      theta;               // ramp plus the rounding half of the index
    logic [23:0]      freq;                // word of this advance
    logic [23:0]      freq_triple;
    logic [1:0][23:0] phase;
    logic [1:0][1:0]  quad;
    logic [3:0][23:0] instant_step;        // t times F
    logic [7:0][23:0] slot_angle;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (nco_clk)
    );

    assign phase = {phase_y, phase_x};
    assign quad  = {quad_y, quad_x};

    // RAMP
    // The word and its triple are selected one advance ahead from the mark of stage
    // 67, so the ramp update is the add alone. The loaded word holds until this switch.
    // The ramp starts at 2^13, the rounding half of the table index, which every
    // slot angle needs.
    always_ff @(posedge nco_clk) begin
        if (reset) begin
            theta       <= 24'h002000;
            freq        <= 24'd0;
            freq_triple <= 24'd0;
        end else begin
            theta       <= theta + (word_valid ? freq << 2 : 24'd0);
            freq        <= next_mark ? load_word : freq;
            freq_triple <= next_mark ? load_word + (load_word << 1) : freq_triple;
        end
    end

    // SLOT ANGLES
    // One sum per slot, the block phase first, so no two slots share a partial sum.
    // The quadrant enters at bit 22.
    assign instant_step = {freq_triple, freq << 1, freq, 24'd0};

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_angle[slot] = phase[slot % 2] + instant_step[slot / 2] + theta + {quad[slot % 2], 22'd0};
        end
    end

    always_ff @(posedge nco_clk) begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_index[slot] <= slot_angle[slot][23:14];
        end
    end

endmodule
