// Catches a frequency load and keeps it until both NCOs have taken it.
module frequency_load (
    input  logic        clk,
    input  logic        reset,
    input  logic        freq_load,
    input  logic [23:0] freq_word,
    input  logic        freq_restart,
    input  logic        input_take,    // input NCO switches in this advance
    input  logic        output_take,   // output NCO switches in this advance
    output logic        busy,
    output logic        pending,       // not yet taken by the input NCO
    output logic [23:0] word,
    output logic        restart
);

    logic catch;

    assign catch = freq_load && !busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy    <= 1'b0;
            pending <= 1'b0;
        end else if (catch) begin
            busy    <= 1'b1;
            pending <= 1'b1;
        end else begin
            if (input_take) begin
                pending <= 1'b0;
            end
            if (output_take) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (catch) begin
            word    <= freq_word;
            restart <= freq_restart;
        end
    end

endmodule
