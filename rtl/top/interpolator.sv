// Two-point interpolation on bin magnitudes and the frequency word update.
module interpolator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [7:0]  peak,                 // signed bin k
    input  logic [31:0] peak_power,
    input  logic [31:0] left_power,
    input  logic [31:0] right_power,
    input  logic [23:0] recorded_word,
    output logic [23:0] new_word,
    output logic        done
);

    typedef enum logic [2:0] {
        IDLE,
        ROOT_PEAK,
        ROOT_SIDE,
        DIVIDE,
        UPDATE
    } state_t;

    state_t             state;
    logic               side_right;           // the right neighbour is the stronger one
    logic [31:0]        side_power;
    logic [15:0]        peak_magnitude;
    logic [15:0]        side_magnitude;
    logic signed [12:0] fraction;             // units of 2^-12 bin
    logic               root_start;
    logic               root_done;
    logic [15:0]        root;
    logic               divide_start;
    logic               divide_done;
    logic [12:0]        quotient;
    logic [11:0]        rounded;

    // CONTROL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            root_start   <= 1'b0;
            divide_start <= 1'b0;
            done         <= 1'b0;
        end else begin
            root_start   <= 1'b0;
            divide_start <= 1'b0;
            done         <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= ROOT_PEAK;
                        root_start <= 1'b1;
                    end
                end
                ROOT_PEAK: begin
                    if (root_done) begin
                        state      <= ROOT_SIDE;
                        root_start <= 1'b1;
                    end
                end
                ROOT_SIDE: begin
                    if (root_done) begin
                        state        <= DIVIDE;
                        divide_start <= 1'b1;
                    end
                end
                DIVIDE: begin
                    if (divide_done) begin
                        state <= UPDATE;
                    end
                end
                default: begin
                    state <= IDLE;
                    done  <= 1'b1;
                end
            endcase
        end
    end

    // NEIGHBOUR
    always_ff @(posedge clk) begin
        if (start) begin
            side_right <= right_power > left_power;
            side_power <= (right_power > left_power) ? right_power : left_power;
        end
    end

    // MAGNITUDES
    integer_sqrt u_sqrt (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (root_start),
        .radicand ((state == ROOT_PEAK) ? peak_power : side_power),
        .root     (root),
        .done     (root_done)
    );

    always_ff @(posedge clk) begin
        if (root_done && state == ROOT_PEAK) begin
            peak_magnitude <= root;
        end
        if (root_done && state == ROOT_SIDE) begin
            side_magnitude <= root;
        end
    end

    // FRACTION
    // delta = side / (peak + side), rounded to 12 bits; an empty spectrum gives 0.
    fraction_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (divide_start),
        .numerator   (side_magnitude),
        .denominator (17'(peak_magnitude) + 17'(side_magnitude)),
        .quotient    (quotient),
        .done        (divide_done)
    );

    assign rounded = 12'((quotient + 13'd1) >> 1);

    always_ff @(posedge clk) begin
        if (divide_done) begin
            if (peak_magnitude == 16'd0) begin
                fraction <= 13'sd0;
            end else if (side_right) begin
                fraction <= $signed({1'b0, rounded});
            end else begin
                fraction <= -$signed({1'b0, rounded});
            end
        end
    end

    // WORD UPDATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            new_word <= 24'd0;
        end else if (state == UPDATE) begin
            new_word <= recorded_word + {{4{peak[7]}}, peak, 12'd0} + 24'(fraction);
        end
    end

endmodule
