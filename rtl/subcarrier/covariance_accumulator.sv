// Block sums of the lane moments per polarization, and the count of words.
module covariance_accumulator #(
    parameter int COV_LANES = 4
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             advance,
    input  logic                             scan_en,
    input  logic                             block_start,   // stage 5 holds the first word of a block
    input  logic                             word_valid,    // stage 5
    input  logic                             word_mark,     // stage 5
    input  logic                             load_restart,
    input  logic [COV_LANES-1:0][21:0]       moment_xx,
    input  logic [COV_LANES-1:0][21:0]       moment_yy,
    input  logic [COV_LANES-1:0][21:0]       moment_xy,
    output logic [1:0][29:0]                 sum_xx,        // index 0 is X
    output logic [1:0][29:0]                 sum_yy,
    output logic [1:0][29:0]                 sum_xy,
    output logic [5:0]                       word_count,
    output logic                             block_restart  // block begins under a load with restart
);

    logic                    accumulate_clk;
    logic [1:0][29:0]        add_xx;
    logic [1:0][29:0]        add_yy;
    logic [1:0][29:0]        add_xy;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    // LANE SUMS
    always_comb begin
        add_xx = '0;
        add_yy = '0;
        add_xy = '0;
        for (int lane = 0; lane < COV_LANES; lane++) begin
            add_xx[lane % 2] = add_xx[lane % 2] + 30'($signed(moment_xx[lane]));
            add_yy[lane % 2] = add_yy[lane % 2] + 30'($signed(moment_yy[lane]));
            add_xy[lane % 2] = add_xy[lane % 2] + 30'($signed(moment_xy[lane]));
        end
    end

    // ACCUMULATORS
    // The sums have no reset. The first word of every block replaces them, and the
    // block read before the first block start is held because its count is reset.
    always_ff @(posedge accumulate_clk) begin
        for (int pol = 0; pol < 2; pol++) begin
            sum_xx[pol] <= (block_start ? 30'd0 : sum_xx[pol]) + (word_valid ? add_xx[pol] : 30'd0);
            sum_yy[pol] <= (block_start ? 30'd0 : sum_yy[pol]) + (word_valid ? add_yy[pol] : 30'd0);
            sum_xy[pol] <= (block_start ? 30'd0 : sum_xy[pol]) + (word_valid ? add_xy[pol] : 30'd0);
        end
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
