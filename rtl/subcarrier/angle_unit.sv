// Principal-axis angle of the block covariance, X then Y on one CORDIC.
module angle_unit (
    input  logic             clk,
    input  logic             reset,
    input  logic             advance,
    input  logic             scan_en,
    input  logic [4:0]       block_phase,    // advance number modulo 32
    input  logic [1:0][29:0] sum_xx,         // index 0 is X
    input  logic [1:0][29:0] sum_yy,
    input  logic [1:0][29:0] sum_xy,
    input  logic [5:0]       word_count,
    input  logic             block_restart,
    input  logic [5:0]       min_valid,
    output logic [23:0]      phase_x,        // unwrapped block phase
    output logic [23:0]      phase_y
);

    // SCHEDULE
    // Block b ends in the accumulators in advance 32b+36, so its sums are read when
    // the advance number is 5 modulo 32. The phases are written when it is 4.
    localparam logic [4:0] READ        = 5'd5;
    localparam logic [4:0] NORMALIZE_X = 5'd6;
    localparam logic [4:0] LOAD_X      = 5'd7;
    localparam logic [4:0] NORMALIZE_Y = 5'd20;
    localparam logic [4:0] LOAD_Y      = 5'd21;
    localparam logic [4:0] COMMIT      = 5'd4;

    localparam logic [13:0][15:0] ARCTANGENT = {
        16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
        16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    logic                    read_clk;
    logic                    angle_clk;
    logic [1:0][31:0]        axis_a;         // Sxx - Syy
    logic [1:0][31:0]        axis_b;         // 2 Sxy
    logic                    count_held;
    logic                    restart;
    logic                    pol;
    logic signed [31:0]      select_a;
    logic signed [31:0]      select_b;
    logic [31:0]             magnitude;
    logic [5:0]              length_now;
    logic [5:0]              length;
    logic [1:0]              zero;
    logic signed [19:0]      shifted_a;
    logic signed [19:0]      shifted_b;
    logic signed [19:0]      start_x;
    logic signed [19:0]      start_y;
    logic signed [19:0]      x;
    logic signed [19:0]      y;
    logic [15:0]             z;
    logic signed [19:0]      next_x;
    logic signed [19:0]      next_y;
    logic [15:0]             next_z;
    logic [3:0]              iteration;
    logic                    active;
    logic [15:0]             angle_x;
    logic                    commit;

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

    // READ
    always_ff @(posedge read_clk) begin
        for (int p = 0; p < 2; p++) begin
            axis_a[p] <= 32'($signed(sum_xx[p])) - 32'($signed(sum_yy[p]));
            axis_b[p] <= 32'($signed(sum_xy[p])) <<< 1;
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
    assign pol      = block_phase == NORMALIZE_Y || block_phase == LOAD_Y;
    assign select_a = axis_a[pol];
    assign select_b = axis_b[pol];

    assign magnitude = (select_a[31] ? -select_a : select_a) | (select_b[31] ? -select_b : select_b);

    always_comb begin
        length_now = 6'd0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (magnitude[bit_index]) begin
                length_now = 6'(bit_index + 1);
            end
        end
    end

    always_ff @(posedge angle_clk) begin
        if (reset) begin
            zero <= 2'b11;
        end else if (block_phase == NORMALIZE_X || block_phase == NORMALIZE_Y) begin
            zero[pol] <= magnitude == 32'd0;
        end
    end

    always_ff @(posedge angle_clk) begin
        if (block_phase == NORMALIZE_X || block_phase == NORMALIZE_Y) begin
            length <= length_now;
        end
    end

    // Shifting {A, 16 zeros} right by the bit length L gives A shifted left by
    // 16 - L, or arithmetically right by L - 16, in one shifter.
    assign shifted_a = 20'($signed({select_a, 16'd0}) >>> length);
    assign shifted_b = 20'($signed({select_b, 16'd0}) >>> length);
    assign start_x   = select_a[31] ? -shifted_a : shifted_a;
    assign start_y   = select_a[31] ? -shifted_b : shifted_b;

    // CORDIC
    always_comb begin
        if (!y[19]) begin
            next_x = x + (y >>> iteration);
            next_y = y - (x >>> iteration);
            next_z = z + ARCTANGENT[iteration];
        end else begin
            next_x = x - (y >>> iteration);
            next_y = y + (x >>> iteration);
            next_z = z - ARCTANGENT[iteration];
        end
    end

    always_ff @(posedge angle_clk) begin
        if (block_phase == LOAD_X || block_phase == LOAD_Y) begin
            x <= start_x;
            y <= start_y;
            z <= select_a[31] ? 16'h8000 : 16'h0000;
        end else if (active) begin
            x <= next_x;
            y <= next_y;
            z <= next_z;
        end
    end

    always_ff @(posedge angle_clk) begin
        if (reset) begin
            iteration <= 4'd0;
            active    <= 1'b0;
        end else if (block_phase == LOAD_X || block_phase == LOAD_Y) begin
            iteration <= 4'd0;
            active    <= 1'b1;
        end else if (active) begin
            iteration <= iteration + 4'd1;
            active    <= iteration != 4'd13;
        end
    end

    always_ff @(posedge angle_clk) begin
        if (block_phase == LOAD_Y) begin
            angle_x <= next_z;
        end
    end

    // UNWRAP
    assign commit = block_phase == COMMIT;

    phase_unwrap u_unwrap_x (
        .clk     (angle_clk),
        .reset   (reset),
        .update  (commit),
        .angle   (angle_x),
        .held    (count_held || zero[0]),
        .restart (restart),
        .phase   (phase_x)
    );

    phase_unwrap u_unwrap_y (
        .clk     (angle_clk),
        .reset   (reset),
        .update  (commit),
        .angle   (z),
        .held    (count_held || zero[1]),
        .restart (restart),
        .phase   (phase_y)
    );

endmodule
