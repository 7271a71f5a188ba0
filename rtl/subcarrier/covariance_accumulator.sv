// Block sums of the lane moments per polarization, and the count of words.
module covariance_accumulator #(
    parameter int COV_LANES = 4,
    parameter int A_WIDTH   = 26,
    parameter int XY_WIDTH  = 25
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             advance,
    input  logic                             scan_en,
    input  logic [4:0]                       block_phase,   // advance number modulo 32
    input  logic                             word_valid,    // stage 5
    input  logic                             word_mark,     // stage 5
    input  logic                             load_restart,
    input  logic [COV_LANES-1:0][17:0]       moment_xx,
    input  logic [COV_LANES-1:0][19:0]       moment_yy,
    input  logic [COV_LANES-1:0][19:0]       moment_xy,
    output logic [1:0][A_WIDTH-1:0]          sum_a,         // Sxx - Syy, index 0 is X
    output logic [1:0][XY_WIDTH-1:0]         sum_xy,
    output logic [5:0]                       word_count,
    output logic                             block_restart  // block begins under a load with restart
);

    // Stage 5 holds the first word of a block when the advance number is 5.
    localparam logic [4:0] START = 5'd5;

    logic                      accumulate_clk;
    logic                      block_start;     // decoded one advance ahead
    logic [1:0][A_WIDTH-1:0]   next_a;
    logic [1:0][XY_WIDTH-1:0]  next_xy;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        if (reset) begin
            block_start <= 1'b0;
        end else begin
            block_start <= block_phase + 5'd1 == START;
        end
    end

    // SUMS
    // Only Sxx - Syy is used, so it is summed directly. The gating is applied to the
    // operands, so each sum is a single multi-operand addition.
    always_comb begin
        for (int pol = 0; pol < 2; pol++) begin
            next_a[pol]  = block_start ? A_WIDTH'(0) : sum_a[pol];
            next_xy[pol] = block_start ? XY_WIDTH'(0) : sum_xy[pol];
        end
        for (int lane = 0; lane < COV_LANES; lane++) begin
            next_a[lane % 2]  = next_a[lane % 2] + (word_valid ? A_WIDTH'(moment_xx[lane]) : A_WIDTH'(0))
                                                 - (word_valid ? A_WIDTH'(moment_yy[lane]) : A_WIDTH'(0));
            next_xy[lane % 2] = next_xy[lane % 2] + (word_valid ? XY_WIDTH'($signed(moment_xy[lane])) : XY_WIDTH'(0));
        end
    end

    // The sums have no reset. The first word of every block replaces them, and the
    // block read before the first block start is held because its count is reset.
    always_ff @(posedge accumulate_clk) begin
        sum_a  <= next_a;
        sum_xy <= next_xy;
    end

    always_ff @(posedge accumulate_clk) begin
        if (reset) begin
            word_count    <= 6'd0;
            block_restart <= 1'b0;
        end else begin
            word_count <= (block_start ? 6'd0 : word_count) + {5'd0, word_valid};
            if (block_start) begin
                block_restart <= word_mark && load_restart;
            end
        end
    end

endmodule
