// Registers of the top that serve one partition, at its east and west edges.
module distribution_stage (
    input  logic        clk,
    input  logic        rst_n,

    output logic        partition_rst_n,        // one cycle behind rst_n

    input  logic [23:0] freq_word,
    input  logic        freq_load,
    input  logic        freq_restart,
    output logic [23:0] partition_freq_word,
    output logic        partition_freq_load,
    output logic        partition_freq_restart,

    input  logic        partition_freq_busy,
    input  logic        partition_rp_valid,
    input  logic [15:0] partition_rp_data,
    input  logic        partition_rp_epoch,
    output logic        freq_busy,
    output logic        rp_valid,
    output logic [15:0] rp_data,
    output logic        rp_epoch,

    input  logic        bist_mode,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [6:0]  bist_address,
    input  logic        bist_data,
    output logic        partition_bist_mode,
    output logic        partition_bist_write,
    output logic        partition_bist_read,
    output logic [6:0]  partition_bist_address,
    output logic        partition_bist_data,
    input  logic [1:0]  partition_bist_fail,
    output logic [1:0]  bist_fail,

    input  logic        config_loaded,
    input  logic        in_valid,
    output logic        in_ready,
    output logic        partition_in_valid,
    input  logic        partition_in_ready
);

    // RESET
    // This flop drives only the partition's rst_n pin, which then sees one short net
    // instead of the core reset tree.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partition_rst_n <= 1'b0;
        end else begin
            partition_rst_n <= 1'b1;
        end
    end

    // TOWARDS THE PARTITION
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partition_freq_word    <= 24'h0;
            partition_freq_load    <= 1'b0;
            partition_freq_restart <= 1'b0;
            partition_bist_mode    <= 1'b0;
            partition_bist_write   <= 1'b0;
            partition_bist_read    <= 1'b0;
        end else begin
            partition_freq_word    <= freq_word;
            partition_freq_load    <= freq_load;
            partition_freq_restart <= freq_restart;
            partition_bist_mode    <= bist_mode;
            partition_bist_write   <= bist_write;
            partition_bist_read    <= bist_read;
        end
    end

    always_ff @(posedge clk) begin
        partition_bist_address <= bist_address;
        partition_bist_data    <= bist_data;
    end

    // FROM THE PARTITION
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freq_busy <= 1'b0;
            rp_valid  <= 1'b0;
            rp_data   <= 16'h0;
            rp_epoch  <= 1'b0;
            bist_fail <= 2'b00;
        end else begin
            freq_busy <= partition_freq_busy;
            rp_valid  <= partition_rp_valid;
            rp_data   <= partition_rp_data;
            rp_epoch  <= partition_rp_epoch;
            bist_fail <= partition_bist_fail;
        end
    end

    // INPUT GATE AT THE WEST EDGE
    // This copy of config_loaded sits beside the west pins and keeps the in_ready path
    // from crossing the die. Both directions use the one copy, so the partition never
    // takes a word that the port has refused.
    logic input_open;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_open <= 1'b0;
        end else begin
            input_open <= config_loaded;
        end
    end

    assign partition_in_valid = in_valid && input_open;
    assign in_ready           = partition_in_ready && input_open;

endmodule
