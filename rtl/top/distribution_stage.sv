// Register stage between the frequency controller and one partition.
module distribution_stage (
    input  logic        clk,
    input  logic        rst_n,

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
    output logic        rp_epoch
);

    // TOWARDS THE PARTITION
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partition_freq_word    <= 24'h0;
            partition_freq_load    <= 1'b0;
            partition_freq_restart <= 1'b0;
        end else begin
            partition_freq_word    <= freq_word;
            partition_freq_load    <= freq_load;
            partition_freq_restart <= freq_restart;
        end
    end

    // FROM THE PARTITION
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freq_busy <= 1'b0;
            rp_valid  <= 1'b0;
            rp_data   <= 16'h0;
            rp_epoch  <= 1'b0;
        end else begin
            freq_busy <= partition_freq_busy;
            rp_valid  <= partition_rp_valid;
            rp_data   <= partition_rp_data;
            rp_epoch  <= partition_rp_epoch;
        end
    end

endmodule
