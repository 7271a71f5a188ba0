// Principal-axis angle of the block covariance, X and Y on one shared CORDIC.
module angle_unit #(
    parameter int A_WIDTH  = 26,
    parameter int XY_WIDTH = 25
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     advance,
    input  logic                     scan_en,
    input  logic [4:0]               block_phase,    // advance number modulo 32
    input  logic [1:0][A_WIDTH-1:0]  sum_a,          // Sxx - Syy, index 0 is X
    input  logic [1:0][XY_WIDTH-1:0] sum_xy,
    input  logic [5:0]               word_count,
    input  logic                     block_restart,
    input  logic [5:0]               min_valid,
    output logic [23:0]              phase_x,        // unwrapped block phase
    output logic [23:0]              phase_y
);

    // A and B = 2 Sxy in the fewest bits that hold both
    localparam int AXIS_WIDTH   = (A_WIDTH > XY_WIDTH + 1 ? A_WIDTH : XY_WIDTH + 1);
    localparam int LENGTH_WIDTH = $clog2(AXIS_WIDTH + 1);

    // SCHEDULE
    // Block b ends in the accumulators in advance 32b+36, so its sums are read when
    // the advance number is 5 modulo 32. The phases are written when it is 3.
    localparam logic [4:0] READ    = 5'd5;
    localparam logic [4:0] SHIFT_X = 5'd6;
    localparam logic [4:0] SHIFT_Y = 5'd7;
    localparam logic [4:0] COMMIT  = 5'd3;
    localparam logic [4:0] STEPS   = 5'd28;              // 14 iterations of X and of Y
    localparam logic [3:0] LAST    = 4'd13;

    localparam logic [13:0][15:0] ARCTANGENT = {
        16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
        16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    logic                               read_clk;
    logic                               angle_clk;
    logic [4:0]                         next_phase;
    logic                               normalize_x;    // decoded one advance ahead
    logic                               shift_x;
    logic                               shift_y;
    logic                               commit;
    logic [1:0][AXIS_WIDTH-1:0]         axis_a;
    logic [1:0][AXIS_WIDTH-1:0]         axis_b;
    logic                               count_held;
    logic                               restart;
    logic signed [AXIS_WIDTH-1:0]       norm_a;
    logic signed [AXIS_WIDTH-1:0]       norm_b;
    logic [AXIS_WIDTH-1:0]              magnitude;
    logic [LENGTH_WIDTH-1:0]            length_now;
    logic [LENGTH_WIDTH-1:0]            length;
    logic [1:0]                         zero;
    logic signed [AXIS_WIDTH-1:0]       shift_a;
    logic signed [AXIS_WIDTH-1:0]       shift_b;
    logic signed [19:0]                 shifted_a;
    logic signed [19:0]                 shifted_b;
    logic [1:0]                         negate;         // start vector still to be negated
    logic signed [1:0][19:0]            x;
    logic signed [1:0][19:0]            y;
    logic [1:0][15:0]                   z;
    logic [4:0]                         step;           // iteration, then polarization
    logic                               first_active;
    logic                               second_active;
    logic                               second_pol;
    logic [3:0]                         second_iteration;
    logic                               first_pol;
    logic [3:0]                         first_iteration;
    logic signed [19:0]                 first_x;
    logic signed [19:0]                 first_y;
    logic signed [19:0]                 start_x;
    logic signed [19:0]                 start_y;
    logic signed [19:0]                 cross_x;        // x >>> i
    logic signed [19:0]                 cross_y;        // y >>> i
    logic                               positive_now;
    logic [19:0]                        term_x;         // added to y, with its sign applied
    logic [19:0]                        term_y;         // added to x
    logic                               positive;       // y >= 0 for the second stage
    logic [1:0]                         load_start;     // per polarization, index 0 is X
    logic [1:0]                         load_first;
    logic [1:0]                         load_last;
    logic [1:0]                         load_second;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      ((advance && block_phase == READ) || reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (angle_clk)
    );

    // STEP DECODE
    // The steps are decoded from the advance number one advance ahead, so every
    // select of the angle unit comes from a register.
    assign next_phase = block_phase + 5'd1;

    always_ff @(posedge angle_clk) begin
        if (reset) begin
            normalize_x <= 1'b0;
            shift_x     <= 1'b0;
            shift_y     <= 1'b0;
            commit      <= 1'b0;
        end else begin
            normalize_x <= next_phase == READ;
            shift_x     <= next_phase == SHIFT_X;
            shift_y     <= next_phase == SHIFT_Y;
            commit      <= next_phase == COMMIT;
        end
    end

    // READ
    always_ff @(posedge read_clk) begin
        for (int p = 0; p < 2; p++) begin
            axis_a[p] <= AXIS_WIDTH'($signed(sum_a[p]));
            axis_b[p] <= AXIS_WIDTH'($signed(sum_xy[p])) <<< 1;
        end
    end

    // A block with too few words is held. The flags reset to held, so the commit
    // before the first block read leaves the phases at zero.
    always_ff @(posedge read_clk) begin
        if (reset) begin
            count_held <= 1'b1;
            restart    <= 1'b0;
        end else begin
            count_held <= word_count == 6'd0 || word_count < min_valid;
            restart    <= block_restart;
        end
    end

    // NORMALIZE
    // X is normalized from the accumulators in the read advance, Y from its copy in
    // the next advance.
    assign norm_a = normalize_x ? AXIS_WIDTH'($signed(sum_a[0])) : axis_a[1];
    assign norm_b = normalize_x ? AXIS_WIDTH'($signed(sum_xy[0])) <<< 1 : axis_b[1];

    assign magnitude = (norm_a[AXIS_WIDTH-1] ? -norm_a : norm_a) | (norm_b[AXIS_WIDTH-1] ? -norm_b : norm_b);

    always_comb begin
        length_now = '0;
        for (int bit_index = 0; bit_index < AXIS_WIDTH; bit_index++) begin
            if (magnitude[bit_index]) begin
                length_now = LENGTH_WIDTH'(bit_index + 1);
            end
        end
    end

    always_ff @(posedge angle_clk) begin
        if (reset) begin
            zero <= 2'b11;
        end else if (normalize_x || shift_x) begin
            zero[shift_x] <= magnitude == '0;
        end
    end

    always_ff @(posedge angle_clk) begin
        if (normalize_x || shift_x) begin
            length <= length_now;
        end
    end

    // START
    // Shifting {A, 16 zeros} right by the bit length L gives A shifted left by
    // 16 - L, or arithmetically right by L - 16, in one shifter. A negative A is
    // negated in the first CORDIC stage of the polarization.
    assign shift_a   = shift_y ? axis_a[1] : axis_a[0];
    assign shift_b   = shift_y ? axis_b[1] : axis_b[0];
    assign shifted_a = 20'($signed({shift_a, 16'd0}) >>> length);
    assign shifted_b = 20'($signed({shift_b, 16'd0}) >>> length);

    // CORDIC
    // Each iteration takes two advances, the shift and then the add, and X and Y
    // alternate between the stages. The first stage takes X in the advance numbers
    // 7, 9 to 33 and Y in 8, 10 to 34, counted on past 31, and applies the sign of
    // the step, so the second stage is a plain add.
    assign first_pol       = step[0];
    assign first_iteration = step[4:1];
    assign first_x         = x[first_pol];
    assign first_y         = y[first_pol];
    assign start_x         = negate[first_pol] ? -first_x : first_x;
    assign start_y         = negate[first_pol] ? -first_y : first_y;

    always_comb begin
        if (first_iteration == 4'd0) begin
            cross_x = start_x;
            cross_y = start_y;
        end else begin
            cross_x = first_x >>> first_iteration;
            cross_y = first_y >>> first_iteration;
        end
    end

    assign positive_now = !cross_y[19];

    always_ff @(posedge angle_clk) begin
        if (reset) begin
            step          <= 5'd0;
            first_active  <= 1'b0;
            second_active <= 1'b0;
        end else begin
            step          <= shift_x ? 5'd0 : step + 5'd1;
            first_active  <= shift_x || (first_active && step != STEPS - 5'd1);
            second_active <= first_active;
        end
    end

    always_ff @(posedge angle_clk) begin
        second_pol       <= first_pol;
        second_iteration <= first_iteration;
        positive         <= positive_now;
        term_y           <= cross_y ^ {20{!positive_now}};
        term_x           <= cross_x ^ {20{positive_now}};
    end

    // The last iteration only steps z, which the first stage does. Its x and y are
    // not needed, so the second stage skips it.
    assign load_start  = {shift_y, shift_x};
    assign load_first  = (first_active && first_iteration == 4'd0) ? {first_pol, !first_pol} : 2'b00;
    assign load_last   = (first_active && first_iteration == LAST) ? {first_pol, !first_pol} : 2'b00;
    assign load_second = (second_active && second_iteration != LAST) ? {second_pol, !second_pol} : 2'b00;

    always_ff @(posedge angle_clk) begin
        for (int p = 0; p < 2; p++) begin
            if (load_start[p]) begin
                x[p]      <= shifted_a;
                y[p]      <= shifted_b;
                z[p]      <= shift_a[AXIS_WIDTH-1] ? 16'h8000 : 16'h0000;
                negate[p] <= shift_a[AXIS_WIDTH-1];
            end else if (load_first[p]) begin
                x[p] <= start_x;
                y[p] <= start_y;
            end else if (load_last[p]) begin
                z[p] <= !first_y[19] ? z[p] + ARCTANGENT[LAST] : z[p] - ARCTANGENT[LAST];
            end else if (load_second[p]) begin
                x[p] <= x[p] + term_y + 20'(!positive);
                y[p] <= y[p] + term_x + 20'(positive);
                z[p] <= positive ? z[p] + ARCTANGENT[second_iteration] : z[p] - ARCTANGENT[second_iteration];
            end
        end
    end

    // UNWRAP
    phase_unwrap u_unwrap_x (
        .clk     (angle_clk),
        .reset   (reset),
        .update  (commit),
        .angle   (z[0]),
        .held    (count_held || zero[0]),
        .restart (restart),
        .phase   (phase_x)
    );

    phase_unwrap u_unwrap_y (
        .clk     (angle_clk),
        .reset   (reset),
        .update  (commit),
        .angle   (z[1]),
        .held    (count_held || zero[1]),
        .restart (restart),
        .phase   (phase_y)
    );

endmodule
