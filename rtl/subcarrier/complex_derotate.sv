// Registered symbol and table values, then symbol times (C - jS) rounded by 8 bits.
module complex_derotate (
    input  logic                    clk,
    input  logic [15:0]             symbol,         // I in bits 7..0, Q in bits 15..8
    input  logic [7:0]              cosine,         // magnitude
    input  logic [7:0]              sine,
    input  logic                    cosine_sign,
    input  logic                    sine_sign,
    output logic signed [8:0]       out_i,          // -255..255, from the registers
    output logic signed [8:0]       out_q
);

    // Rounding constant 2^7 less the sign offsets of the eight rows, modulo 2^17
    localparam logic [16:0] BIAS = 17'd44160;

    logic [1:0][8:0]        window;                 // index 0 is I, with a zero below
    logic [1:0][3:0]        one;
    logic [1:0][3:0]        two;
    logic [1:0][3:0]        negative;
    logic signed [8:0]      cosine_value;
    logic signed [8:0]      sine_value;
    logic signed [8:0]      cosine_q;               // C
    logic signed [8:0]      cosine_negated_q;       // -C
    logic signed [8:0]      sine_q;                 // S
    logic signed [8:0]      sine_negated_q;         // -S
    logic [1:0][3:0]        one_q;
    logic [1:0][3:0]        two_q;
    logic [1:0][3:0]        negative_q;
    logic [3:0][3:0][9:0]   row;                    // per group: IC, QS, QC, -IS
    logic [16:0]            sum_i;
    logic [16:0]            sum_q;

    // BOOTH DIGITS
    // Digit d of a value v is -2 v[2d+1] + v[2d] + v[2d-1].
    assign window = {symbol[15:8], 1'b0, symbol[7:0], 1'b0};

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            for (int digit = 0; digit < 4; digit++) begin
                {negative[part][digit], two[part][digit], one[part][digit]} = booth(window[part][2 * digit +: 3]);
            end
        end
    end

    // TABLE VALUES
    // C, S and their negations are registered, so a row is a plain select and needs
    // no carry.
    assign cosine_value = cosine_sign ? -$signed({1'b0, cosine}) : $signed({1'b0, cosine});
    assign sine_value   = sine_sign ? -$signed({1'b0, sine}) : $signed({1'b0, sine});

    always_ff @(posedge clk) begin
        cosine_q         <= cosine_value;
        cosine_negated_q <= -cosine_value;
        sine_q           <= sine_value;
        sine_negated_q   <= -sine_value;
        one_q            <= one;
        two_q            <= two;
        negative_q       <= negative;
    end

    // PARTIAL PRODUCTS
    always_comb begin
        for (int digit = 0; digit < 4; digit++) begin
            row[0][digit] = partial(cosine_q, cosine_negated_q, one_q[0][digit], two_q[0][digit], negative_q[0][digit]);
            row[1][digit] = partial(sine_q, sine_negated_q, one_q[1][digit], two_q[1][digit], negative_q[1][digit]);
            row[2][digit] = partial(cosine_q, cosine_negated_q, one_q[1][digit], two_q[1][digit], negative_q[1][digit]);
            row[3][digit] = partial(sine_negated_q, sine_q, one_q[0][digit], two_q[0][digit], negative_q[0][digit]);
        end
    end

    // SUMS
    assign sum_i = BIAS
                 + {7'd0, row[0][0]} + {5'd0, row[0][1], 2'd0} + {3'd0, row[0][2], 4'd0} + {1'd0, row[0][3], 6'd0}
                 + {7'd0, row[1][0]} + {5'd0, row[1][1], 2'd0} + {3'd0, row[1][2], 4'd0} + {1'd0, row[1][3], 6'd0};
    assign sum_q = BIAS
                 + {7'd0, row[2][0]} + {5'd0, row[2][1], 2'd0} + {3'd0, row[2][2], 4'd0} + {1'd0, row[2][3], 6'd0}
                 + {7'd0, row[3][0]} + {5'd0, row[3][1], 2'd0} + {3'd0, row[3][2], 4'd0} + {1'd0, row[3][3], 6'd0};

    assign out_i = 9'($signed(sum_i) >>> 8);
    assign out_q = 9'($signed(sum_q) >>> 8);

    // {negative, two, one} of the digit of bits {high, middle, low}
    function automatic logic [2:0] booth(input logic [2:0] bits);
        return {bits[2], (bits[2] ^ bits[1]) && (bits[1] == bits[0]), bits[1] ^ bits[0]};
    endfunction

    // A row is the digit times the table value in 10 bits, with its sign bit
    // inverted for the bias.
    function automatic logic [9:0] partial(input logic signed [8:0] value, input logic signed [8:0] negated,
                                           input logic one_digit, input logic two_digit, input logic negative_digit);
        logic signed [8:0] chosen;
        logic [9:0]        product;
        chosen  = negative_digit ? negated : value;
        product = one_digit ? 10'($signed(chosen)) : (two_digit ? {chosen, 1'b0} : 10'd0);
        return {~product[9], product[8:0]};
    endfunction

endmodule
