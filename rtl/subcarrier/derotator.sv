// Turns one delivered symbol back by its output angle.
module derotator (
    input  logic        clk,             // pipeline clock
    input  logic [9:0]  index,           // stage 70
    input  logic [15:0] symbol,          // stage 71
    output logic [15:0] derotated        // to the output stage
);

    logic signed [8:0] cosine;
    logic signed [8:0] sine;
    logic signed [8:0] cosine_71;
    logic signed [8:0] sine_71;

    sine_cosine u_table (
        .index  (index),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge clk) begin
        cosine_71 <= cosine;
        sine_71   <= sine;
    end

    complex_derotate #(
        .WIDTH (8)
    ) u_derotate (
        .in_i   (symbol[7:0]),
        .in_q   (symbol[15:8]),
        .cosine (cosine_71),
        .sine   (sine_71),
        .out_i  (derotated[7:0]),
        .out_q  (derotated[15:8])
    );

endmodule
