// Output register with a one-word skid buffer, and the registered stall.
module output_stage (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         live,          // neither reset nor memory test at the pins
    input  logic         word_valid,    // derotated word of this advance
    input  logic [127:0] word,
    input  logic         out_ready,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic         advance,
    output logic         advance_next
);

    logic         out_clk;
    logic         skid_clk;
    logic         out_full;
    logic         skid_full;
    logic [127:0] skid_data;
    logic         stall;
    logic         deliver;
    logic         out_free;
    logic         out_load;
    logic         skid_load;

    assign out_valid    = out_full && live;
    assign deliver      = out_valid && out_ready;
    assign advance      = !stall;
    assign advance_next = !(out_full && !out_ready);
    assign out_free     = !out_full || deliver;
    assign out_load     = advance ? (out_free && word_valid) : (deliver && skid_full);
    assign skid_load    = advance && !out_free && word_valid;

    // CONTROL
    // The stall acts one cycle after the output was refused, so the word made in
    // that cycle goes to the skid buffer, which empties before the next advance.
    always_ff @(posedge clk) begin
        if (reset) begin
            out_full  <= 1'b0;
            skid_full <= 1'b0;
            stall     <= 1'b0;
        end else begin
            if (advance) begin
                if (out_free) begin
                    out_full <= word_valid;
                end else begin
                    skid_full <= word_valid;
                end
            end else if (deliver) begin
                out_full  <= skid_full;
                skid_full <= 1'b0;
            end
            stall <= !advance_next;
        end
    end

    // DATA
    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load || reset),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load || reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= advance ? word : skid_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= word;
    end

endmodule
