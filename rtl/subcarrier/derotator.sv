// Turns one delivered symbol back by its output angle.
module derotator (
    input  logic        clk,             // pipeline clock
    input  logic [9:0]  index,           // stage 69
    input  logic [15:0] symbol,          // SRAM read data, stage 69
    output logic [15:0] derotated        // from the stage-71 registers
);

    logic [7:0]        cosine;
    logic [7:0]        sine;
    logic              cosine_sign;
    logic              sine_sign;
    logic signed [8:0] real_part;
    logic signed [8:0] imag_part;
    logic signed [8:0] real_71;
    logic signed [8:0] imag_71;

    // STAGES 70 AND 71: TABLE AND DEROTATE
    sine_cosine u_table (
        .index       (index),
        .cosine      (cosine),
        .sine        (sine),
        .cosine_sign (cosine_sign),
        .sine_sign   (sine_sign)
    );

    complex_derotate u_derotate (
        .clk         (clk),
        .symbol      (symbol),
        .cosine      (cosine),
        .sine        (sine),
        .cosine_sign (cosine_sign),
        .sine_sign   (sine_sign),
        .out_i       (real_part),
        .out_q       (imag_part)
    );

    always_ff @(posedge clk) begin
        real_71 <= real_part;
        imag_71 <= imag_part;
    end

    // SATURATE
    assign derotated[7:0]  = saturate(real_71);
    assign derotated[15:8] = saturate(imag_71);

    function automatic logic [7:0] saturate(input logic signed [8:0] value);
        return (value[8] != value[7]) ? {value[8], {7{!value[8]}}} : value[7:0];
    endfunction

endmodule
