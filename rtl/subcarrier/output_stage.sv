// Two-entry output queue read through a registered select, and the registered stall.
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

    logic [1:0]        entry_clk;
    logic [1:0][127:0] entry_data;
    logic              out_full;        // at least one word held
    logic              skid_full;       // both entries held
    logic              write_pointer;
    logic [7:0]        out_select;      // entry shown on out_data, one copy per slot
    logic              select_next;
    logic              stall;
    logic              write;
    logic              deliver;
    logic              select_change;

    assign out_valid     = out_full && live;
    assign deliver       = out_valid && out_ready;
    assign advance       = !stall;
    assign advance_next  = !(out_full && !out_ready);
    assign write         = advance && word_valid;

    // The select moves to the next word when the shown word leaves and another is
    // held, or when a word arrives while the queue is empty. An empty queue keeps
    // showing the last word delivered.
    assign select_change = (deliver && (skid_full || write)) || (!out_full && write);
    assign select_next   = out_select[0] ^ select_change;

    // CONTROL
    // out_ready reaches only these registers and the select copies. The stall acts one
    // cycle after the output was refused, so the word made in that cycle takes the
    // second entry, and no word is written while both are held.
    always_ff @(posedge clk) begin
        if (reset) begin
            out_full      <= 1'b0;
            skid_full     <= 1'b0;
            write_pointer <= 1'b0;
            stall         <= 1'b0;
        end else begin
            out_full      <= skid_full || write || (out_full && !deliver);
            skid_full     <= !deliver && (skid_full || (out_full && write));
            write_pointer <= write_pointer ^ write;
            stall         <= !advance_next;
        end
    end

    // SELECT COPIES
    // The select is held in eight equal copies, each driving the 16 selects of one
    // slot, to cut the fan-out on the out_data paths. keep stops synthesis from
    // merging them, since they share one next state. It sits on the always_ff, which
    // puts it on the flip-flop, because keep on the declaration holds only the wire.
    for (genvar slot = 0; slot < 8; slot++) begin : g_select
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                out_select[slot] <= 1'b1;
            end else begin
                out_select[slot] <= select_next;
            end
        end

        assign out_data[16 * slot +: 16] = entry_data[out_select[slot]][16 * slot +: 16];
    end

    // ENTRIES
    // An entry is written from the pipeline alone, in the advance that makes its word.
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((write && write_pointer == 1'(entry)) || reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            entry_data[entry] <= word;
        end
    end

endmodule
