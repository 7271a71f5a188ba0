// One raised-power lane: derotate, square and form the second moments.
module covariance_lane (
    input  logic               clk,
    input  logic               reset,
    input  logic               advance,
    input  logic               scan_en,
    input  logic [15:0]        symbol,         // queue head, taken in the entry advance
    input  logic [9:0]         index,          // ramp angle of the symbol, stage 1
    output logic signed [21:0] moment_xx,      // stage 5
    output logic signed [21:0] moment_yy,
    output logic signed [21:0] moment_xy
);

    logic               lane_clk;
    logic [15:0]        symbol_1;
    logic [15:0]        symbol_2;
    logic signed [8:0]  cosine;
    logic signed [8:0]  sine;
    logic signed [8:0]  cosine_2;
    logic signed [8:0]  sine_2;
    logic signed [8:0]  real_part;
    logic signed [8:0]  imag_part;
    logic signed [8:0]  real_3;
    logic signed [8:0]  imag_3;
    logic signed [17:0] square_x;
    logic signed [18:0] square_y;
    logic signed [17:0] round_x;
    logic signed [18:0] round_y;
    logic signed [10:0] point_x;
    logic signed [10:0] point_y;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // STAGES 1 AND 2: SYMBOL AND TABLE
    sine_cosine u_table (
        .index  (index),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge lane_clk) begin
        symbol_1 <= symbol;
        symbol_2 <= symbol_1;
        cosine_2 <= cosine;
        sine_2   <= sine;
    end

    // STAGE 3: DEROTATE
    complex_derotate #(
        .WIDTH (9)
    ) u_derotate (
        .in_i   (symbol_2[7:0]),
        .in_q   (symbol_2[15:8]),
        .cosine (cosine_2),
        .sine   (sine_2),
        .out_i  (real_part),
        .out_q  (imag_part)
    );

    always_ff @(posedge lane_clk) begin
        real_3 <= real_part;
        imag_3 <= imag_part;
    end

    // STAGE 4: SQUARE
    assign square_x = real_3 * real_3 - imag_3 * imag_3 + 18'sd64;
    assign square_y = 19'sd2 * real_3 * imag_3 + 19'sd64;
    assign round_x  = square_x >>> 7;
    assign round_y  = square_y >>> 7;

    always_ff @(posedge lane_clk) begin
        point_x <= saturate(19'(round_x));
        point_y <= saturate(round_y);
    end

    // STAGE 5: MOMENTS
    always_ff @(posedge lane_clk) begin
        moment_xx <= point_x * point_x;
        moment_yy <= point_y * point_y;
        moment_xy <= point_x * point_y;
    end

    function automatic logic [10:0] saturate(input logic signed [18:0] value);
        if (value > 19'sd1023) begin
            return 11'h3FF;
        end else if (value < -19'sd1024) begin
            return 11'h400;
        end else begin
            return value[10:0];
        end
    endfunction

endmodule
