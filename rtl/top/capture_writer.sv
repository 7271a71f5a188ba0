// Packs the raised-power samples of four subcarriers into capture buffer words.
module capture_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,             // samples of this cycle are the first of the round
    input  logic [3:0]  rp_valid,
    input  logic [63:0] rp_data,
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,
    output logic        done
);

    logic        active;
    logic [1:0]  slot;                   // subcarrier served by the writer
    logic [8:0]  sample_count [4];
    logic [6:0]  word_count [4];
    logic [47:0] gather [4];             // first three samples of a word
    logic [63:0] holding [4];            // complete word waiting for its slot
    logic [3:0]  pending;
    logic [3:0]  take;
    logic [3:0]  written;
    logic        finished;

    // SAMPLE INTAKE
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            take[s] = rp_valid[s] && (start || active) && !sample_count[s][8];
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (take[s]) begin
                case (sample_count[s][1:0])
                    2'd0: gather[s][15:0] <= rp_data[16*s +: 16];
                    2'd1: gather[s][31:16] <= rp_data[16*s +: 16];
                    2'd2: gather[s][47:32] <= rp_data[16*s +: 16];
                    default: holding[s] <= {rp_data[16*s +: 16], gather[s]};
                endcase
            end
        end
    end

    // ROUND-ROBIN WRITER
    // A word waits at most four cycles for its slot, and the next word of the same
    // subcarrier needs four more samples, so one holding register is enough.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            written[s] = active && pending[s] && (slot == 2'(s));
        end
    end

    assign write_enable  = |written;
    assign write_address = {slot, word_count[slot][5:0]};
    assign write_data    = holding[slot];

    // COMPLETION
    assign finished = word_count[0][6] && word_count[1][6] && word_count[2][6] && word_count[3][6];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active  <= 1'b0;
            slot    <= 2'd0;
            pending <= 4'd0;
            done    <= 1'b0;
            for (int s = 0; s < 4; s++) begin
                sample_count[s] <= 9'd0;
                word_count[s]   <= 7'd0;
            end
        end else begin
            slot <= slot + 2'd1;
            done <= active && finished;
            if (start) begin
                active <= 1'b1;
            end else if (finished) begin
                active <= 1'b0;
            end
            for (int s = 0; s < 4; s++) begin
                if (take[s] && sample_count[s][1:0] == 2'd3) begin
                    pending[s] <= 1'b1;
                end else if (written[s]) begin
                    pending[s] <= 1'b0;
                end
                if (finished) begin
                    sample_count[s] <= 9'd0;
                    word_count[s]   <= 7'd0;
                end else begin
                    sample_count[s] <= sample_count[s] + 9'(take[s]);
                    word_count[s]   <= word_count[s] + 7'(written[s]);
                end
            end
        end
    end

endmodule
