// Sequential integer square root of a 32-bit value, one result bit per cycle.
module integer_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] radicand,
    output logic [15:0] root,
    output logic        done
);

    logic        busy;
    logic [3:0]  count;
    logic [31:0] operand;
    logic [17:0] remainder;
    logic [19:0] shifted;
    logic [19:0] trial;
    logic        fits;

    assign shifted = {remainder, operand[31:30]};
    assign trial   = {2'd0, root, 2'b01};
    assign fits    = shifted >= trial;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            count <= 4'd0;
            done  <= 1'b0;
        end else begin
            done <= busy && count == 4'd15;
            if (start) begin
                busy  <= 1'b1;
                count <= 4'd0;
            end else if (busy) begin
                count <= count + 4'd1;
                if (count == 4'd15) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // The remainder stays below 2*root+1, so 18 bits hold it.
    always_ff @(posedge clk) begin
        if (start) begin
            operand   <= radicand;
            remainder <= 18'd0;
            root      <= 16'd0;
        end else if (busy) begin
            operand   <= {operand[29:0], 2'd0};
            remainder <= fits ? 18'(shifted - trial) : shifted[17:0];
            root      <= {root[14:0], fits};
        end
    end

endmodule
