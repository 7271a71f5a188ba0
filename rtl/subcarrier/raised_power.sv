// Fourth-power sample of lane 0, requantized to 8-bit I and Q.
module raised_power (
    input  logic               clk,
    input  logic               reset,
    input  logic               advance,
    input  logic               scan_en,
    input  logic [17:0]        moment_xx,      // lane 0, stage 5
    input  logic [19:0]        moment_yy,
    input  logic signed [19:0] moment_xy,
    input  logic               sample_valid,   // stage 6
    input  logic               sample_mark,    // stage 6
    input  logic               report_valid,   // stage 7
    input  logic               advance_next,   // the next cycle is an advance
    input  logic [3:0]         shift,
    output logic               rp_valid,
    output logic [15:0]        rp_data,
    output logic               rp_epoch
);

    logic               power_clk;
    logic               sample_clk;
    logic signed [20:0] power_i;               // stage 6
    logic signed [20:0] power_q;
    logic signed [21:0] rounding;
    logic signed [21:0] shifted_i;
    logic signed [21:0] shifted_q;

    clock_gate u_power_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      ((advance && sample_valid) || reset),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    // STAGE 6: FOURTH POWER
    // With |xq| <= 508 and |yq| <= 1016 both terms fit in 21 bits, and with the
    // rounding constant in 22.
    always_ff @(posedge power_clk) begin
        power_i <= 21'(moment_xx) - 21'(moment_yy);
        power_q <= 21'(moment_xy) <<< 1;
    end

    // STAGE 7: REQUANTIZE
    assign rounding  = shift == 4'd0 ? 22'sd0 : 22'sd1 <<< (shift - 4'd1);
    assign shifted_i = (22'(power_i) + rounding) >>> shift;
    assign shifted_q = (22'(power_q) + rounding) >>> shift;

    always_ff @(posedge sample_clk) begin
        rp_data[7:0]  <= saturate(shifted_i);
        rp_data[15:8] <= saturate(shifted_q);
    end

    // REPORT
    // A sample is reported in the first advance after it is registered, so that
    // rp_valid is 0 in every stalled cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            rp_valid <= 1'b0;
            rp_epoch <= 1'b0;
        end else begin
            rp_valid <= advance_next && (advance ? sample_valid : report_valid);
            rp_epoch <= rp_epoch ^ (advance && sample_mark);
        end
    end

    function automatic logic [7:0] saturate(input logic signed [21:0] value);
        if (value > 22'sd127) begin
            return 8'h7F;
        end else if (value < -22'sd128) begin
            return 8'h80;
        end else begin
            return value[7:0];
        end
    endfunction

endmodule
