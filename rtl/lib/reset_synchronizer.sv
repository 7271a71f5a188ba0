// Two-flop synchronizer for an active-low reset input.
module reset_synchronizer (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n_out
);

    logic meta;

    // These flops take no reset of their own, so the reset input reaches them as data.
    always_ff @(posedge clk) begin
        meta        <= reset_n_in;
        reset_n_out <= meta;
    end

endmodule
