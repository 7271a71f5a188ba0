// Block phase from the axis angle, unwrapped in quarter turns against the last block.
module phase_unwrap (
    input  logic        clk,          // angle unit clock
    input  logic        reset,
    input  logic        update,
    input  logic [15:0] angle,
    input  logic        held,
    input  logic        restart,      // first block under a load with restart
    output logic [23:0] phase
);

    logic        history;
    logic [21:0] block;          // angle/4 - 1/8 turn, in [-1/8, 1/8)
    logic [21:0] difference;     // reduced into [-1/8, 1/8)
    logic [23:0] unwrapped;

    assign block      = {~angle[15], angle[14:0], 6'd0};
    assign difference = block - phase[21:0];
    assign unwrapped  = phase + {{2{difference[21]}}, difference};

    always_ff @(posedge clk) begin
        if (reset) begin
            phase   <= 24'd0;
            history <= 1'b0;
        end else if (update) begin
            if (!held) begin
                phase   <= (history && !restart) ? unwrapped : {{2{block[21]}}, block};
                history <= 1'b1;
            end else if (restart) begin
                history <= 1'b0;
            end
        end
    end

endmodule
