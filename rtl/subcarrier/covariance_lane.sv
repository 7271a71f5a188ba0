// One raised-power lane: derotate, square and form the second moments.
module covariance_lane (
    input  logic               clk,
    input  logic               reset,
    input  logic               advance,
    input  logic               scan_en,
    input  logic [15:0]        symbol,         // queue head, taken in the entry advance
    input  logic [9:0]         index,          // ramp angle of the symbol, stage 1
    output logic [17:0]        moment_xx,      // stage 5, never negative
    output logic [19:0]        moment_yy,
    output logic signed [19:0] moment_xy
);

    logic                    lane_clk;
    logic [15:0]             symbol_1;
    logic [7:0]              cosine;
    logic [7:0]              sine;
    logic                    cosine_sign;
    logic                    sine_sign;
    logic signed [8:0]       real_part;
    logic signed [8:0]       imag_part;
    logic signed [8:0]       real_3;
    logic signed [8:0]       imag_3;
    logic [10:0][21:0]       real_rows;
    logic [10:0][21:0]       imag_rows;
    logic [10:0][21:0]       cross_rows;
    logic [16:0]             square_x;
    logic [17:0]             square_y;
    logic signed [9:0]       point_x;
    logic signed [10:0]      point_y;
    logic [10:0][21:0]       xx_rows;
    logic [10:0][21:0]       yy_rows;
    logic [10:0][21:0]       xy_rows;
    logic [17:0]             sum_xx;
    logic [19:0]             sum_yy;
    logic [19:0]             sum_xy;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // STAGE 1: SYMBOL
    always_ff @(posedge lane_clk) begin
        symbol_1 <= symbol;
    end

    // STAGES 2 AND 3: TABLE AND DEROTATE
    sine_cosine u_table (
        .index       (index),
        .cosine      (cosine),
        .sine        (sine),
        .cosine_sign (cosine_sign),
        .sine_sign   (sine_sign)
    );

    complex_derotate u_derotate (
        .clk         (lane_clk),
        .symbol      (symbol_1),
        .cosine      (cosine),
        .sine        (sine),
        .cosine_sign (cosine_sign),
        .sine_sign   (sine_sign),
        .out_i       (real_part),
        .out_q       (imag_part)
    );

    always_ff @(posedge lane_clk) begin
        real_3 <= real_part;
        imag_3 <= imag_part;
    end

    // STAGE 4: SQUARE
    // Both parts lie in -255..255, so xq lies in -508..508 and yq in -1016..1016.
    // The 11-bit saturation never acts, and 10 bits hold xq. The constants of the
    // two squares cancel.
    assign real_rows  = square_rows(11'($signed(real_3)), 9);
    assign imag_rows  = square_rows(11'($signed(imag_3)), 9);
    assign cross_rows = product_rows(11'($signed(real_3)), 9, 11'($signed(imag_3)), 9);

    always_comb begin
        square_x = 17'd64;
        square_y = 18'(2 * product_bias(9, 9) + 64);
        for (int row = 0; row < 11; row++) begin
            square_x = square_x + 17'(real_rows[row]) - 17'(imag_rows[row]);
            square_y = square_y + {cross_rows[row][16:0], 1'b0};
        end
    end

    always_ff @(posedge lane_clk) begin
        point_x <= square_x[16:7];
        point_y <= square_y[17:7];
    end

    // STAGE 5: MOMENTS
    assign xx_rows = square_rows(11'(point_x), 10);
    assign yy_rows = square_rows(point_y, 11);
    assign xy_rows = product_rows(point_y, 11, 11'(point_x), 10);

    always_comb begin
        sum_xx = 18'(square_bias(10));
        sum_yy = 20'(square_bias(11));
        sum_xy = 20'(product_bias(10, 11));
        for (int row = 0; row < 11; row++) begin
            sum_xx = sum_xx + 18'(xx_rows[row]);
            sum_yy = sum_yy + 20'(yy_rows[row]);
            sum_xy = sum_xy + 20'(xy_rows[row]);
        end
    end

    always_ff @(posedge lane_clk) begin
        moment_xx <= sum_xx;
        moment_yy <= sum_yy;
        moment_xy <= sum_xy;
    end

    // SQUARE AND PRODUCT ROWS
    // Partial products of n-bit two's complement values, with the negative weight of
    // the sign bit taken as inverted bits and a constant (Baugh-Wooley). A square
    // keeps one of each pair of equal cross terms, doubled.
    function automatic logic [10:0][21:0] square_rows(input logic [10:0] value, input int width);
        logic [10:0][21:0] rows;
        rows = '0;
        for (int i = 0; i < width - 1; i++) begin
            rows[i][2 * i] = value[i];
            for (int j = i + 1; j < width - 1; j++) begin
                rows[i][i + j + 1] = value[i] & value[j];
            end
            rows[width - 1][i + width] = !(value[width - 1] & value[i]);
        end
        rows[0][2 * width - 2] = value[width - 1];
        return rows;
    endfunction

    function automatic logic [10:0][21:0] product_rows(input logic [10:0] a, input int a_width,
                                                      input logic [10:0] b, input int b_width);
        logic [10:0][21:0] rows;
        rows = '0;
        for (int i = 0; i < a_width - 1; i++) begin
            for (int j = 0; j < b_width - 1; j++) begin
                rows[i][i + j] = a[i] & b[j];
            end
            rows[i][i + b_width - 1] = !(b[b_width - 1] & a[i]);
        end
        for (int j = 0; j < b_width - 1; j++) begin
            rows[a_width - 1][j + a_width - 1] = !(a[a_width - 1] & b[j]);
        end
        rows[a_width - 1][a_width + b_width - 2] = a[a_width - 1] & b[b_width - 1];
        return rows;
    endfunction

    function automatic int square_bias(input int width);
        return (1 << width) - (1 << (2 * width - 1));
    endfunction

    function automatic int product_bias(input int a_width, input int b_width);
        return (1 << (a_width - 1)) + (1 << (b_width - 1)) - (1 << (a_width + b_width - 1));
    endfunction

endmodule
