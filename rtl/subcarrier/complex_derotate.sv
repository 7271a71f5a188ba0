// Symbol times (C - jS), rounded by 8 bits and saturated to WIDTH bits.
module complex_derotate #(
    parameter int WIDTH = 8
) (
    input  logic signed [7:0]       in_i,
    input  logic signed [7:0]       in_q,
    input  logic signed [8:0]       cosine,
    input  logic signed [8:0]       sine,
    output logic signed [WIDTH-1:0] out_i,
    output logic signed [WIDTH-1:0] out_q
);

    localparam logic signed [17:0] HIGH = 18'sd2 ** (WIDTH - 1) - 18'sd1;
    localparam logic signed [17:0] LOW  = -(18'sd2 ** (WIDTH - 1));

    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;
    logic signed [17:0] round_i;
    logic signed [17:0] round_q;

    assign sum_i   = in_i * cosine + in_q * sine + 18'sd128;
    assign sum_q   = in_q * cosine - in_i * sine + 18'sd128;
    assign round_i = sum_i >>> 8;
    assign round_q = sum_q >>> 8;

    // SATURATE
    always_comb begin
        if (round_i > HIGH) begin
            out_i = HIGH[WIDTH-1:0];
        end else if (round_i < LOW) begin
            out_i = LOW[WIDTH-1:0];
        end else begin
            out_i = round_i[WIDTH-1:0];
        end
        if (round_q > HIGH) begin
            out_q = HIGH[WIDTH-1:0];
        end else if (round_q < LOW) begin
            out_q = LOW[WIDTH-1:0];
        end else begin
            out_q = round_q[WIDTH-1:0];
        end
    end

endmodule
