// Two-entry input queue with a registered ready.
module input_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         accept,        // in_valid && in_ready at the pins
    input  logic [127:0] in_data,
    input  logic         advance,
    output logic         ready,
    output logic         head_valid,
    output logic [127:0] head_data
);

    logic         head_clk;
    logic         tail_clk;
    logic         tail_valid;
    logic [127:0] tail_data;
    logic         pop;
    logic         head_load;
    logic         tail_load;
    logic         head_valid_next;
    logic         tail_valid_next;

    // CONTROL
    assign pop             = advance && head_valid;
    assign head_load       = pop ? (tail_valid || accept) : (!head_valid && accept);
    assign tail_load       = accept && (pop ? tail_valid : head_valid);
    assign head_valid_next = pop ? (tail_valid || accept) : (head_valid || accept);
    assign tail_valid_next = pop ? (tail_valid && accept) : (tail_valid || (head_valid && accept));

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            ready      <= 1'b1;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
            ready      <= !(head_valid_next && tail_valid_next);
        end
    end

    // ENTRIES
    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load || reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load || reset),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= (pop && tail_valid) ? tail_data : in_data;
    end

    always_ff @(posedge tail_clk) begin
        tail_data <= in_data;
    end

endmodule
