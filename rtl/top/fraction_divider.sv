// Sequential restoring division giving 13 fraction bits of numerator/denominator.
module fraction_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [15:0] numerator,      // below the denominator
    input  logic [16:0] denominator,
    output logic [12:0] quotient,
    output logic        done
);

    logic        busy;
    logic [3:0]  count;
    logic [16:0] divisor;
    logic [16:0] remainder;
    logic [17:0] shifted;
    logic        fits;

    assign shifted = {remainder, 1'b0};
    assign fits    = shifted >= {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            count <= 4'd0;
            done  <= 1'b0;
        end else begin
            done <= busy && count == 4'd12;
            if (start) begin
                busy  <= 1'b1;
                count <= 4'd0;
            end else if (busy) begin
                count <= count + 4'd1;
                if (count == 4'd12) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            divisor   <= denominator;
            remainder <= {1'b0, numerator};
            quotient  <= 13'd0;
        end else if (busy) begin
            remainder <= fits ? 17'(shifted - {1'b0, divisor}) : shifted[16:0];
            quotient  <= {quotient[11:0], fits};
        end
    end

endmodule
