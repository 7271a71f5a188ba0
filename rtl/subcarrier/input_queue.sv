// Input pin register and a two-entry queue behind it, with a registered ready.
module input_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         accept,        // in_valid && in_ready at the pins
    input  logic [127:0] in_data,
    input  logic         advance,
    output logic         ready,
    output logic         head_valid,    // a word enters in this advance
    output logic [127:0] head_data
);

    logic         arrival_clk;
    logic         first_clk;
    logic         second_clk;
    logic         arrival_valid;
    logic [127:0] arrival_data;
    logic         first_valid;
    logic         second_valid;
    logic [127:0] first_data;
    logic [127:0] second_data;
    logic         first_load;
    logic         second_load;
    logic         first_valid_next;
    logic         second_valid_next;

    // PIN REGISTERS
    // The pins reach only these registers and the ready register. The data register
    // is gated by the registered ready alone, because no word is accepted while it is 0.
    always_ff @(posedge clk) begin
        if (reset) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= accept;
        end
    end

    clock_gate u_arrival_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clk   (arrival_clk)
    );

    always_ff @(posedge arrival_clk) begin
        arrival_data <= in_data;
    end

    // ENTRY
    // The oldest word enters. The pin register is bypassed into the pipeline when the
    // queue is empty, so an accepted word can enter in the next cycle.
    assign head_valid = first_valid || arrival_valid;
    assign head_data  = first_valid ? first_data : arrival_data;

    // CONTROL
    // A word in the pin register that does not enter moves into the queue. Every
    // load is decided from registers, and the pins count only in the ready.
    assign first_load        = first_valid ? (advance && (second_valid || arrival_valid))
                                           : (!advance && arrival_valid);
    assign second_load       = !advance && first_valid && arrival_valid;
    assign first_valid_next  = second_valid || (first_valid ? (!advance || arrival_valid)
                                                            : (!advance && arrival_valid));
    assign second_valid_next = !advance && (second_valid || (first_valid && arrival_valid));

    // The ready counts the queue and the word accepted in this cycle, which is in the
    // pin register in the next cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
            ready        <= 1'b1;
        end else begin
            first_valid  <= first_valid_next;
            second_valid <= second_valid_next;
            ready        <= !second_valid_next && !(first_valid_next && accept);
        end
    end

    // ENTRIES
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load || reset),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load || reset),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
        first_data <= second_valid ? second_data : arrival_data;
    end

    always_ff @(posedge second_clk) begin
        second_data <= arrival_data;
    end

endmodule
