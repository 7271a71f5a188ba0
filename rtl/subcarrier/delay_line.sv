// Symbol delay on two 128x64 SRAMs, with the side register of valid bits and marks.
module delay_line (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reset,
    input  logic         advance,
    input  logic         scan_en,
    input  logic         write_valid,    // queue head enters in this advance
    input  logic         write_mark,
    input  logic [127:0] write_data,
    output logic         lane_valid,     // stage 5
    output logic         lane_mark,
    output logic         sample_valid,   // stage 6
    output logic         sample_mark,
    output logic         report_valid,   // stage 7
    output logic         nco_next_mark,  // stage 67
    output logic         nco_valid,      // stage 68
    output logic         nco_mark,
    output logic         word_valid,     // stage 71
    output logic [127:0] read_data,      // stage 69, from the macros
    input  logic         bist_mode,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [6:0]   bist_address,
    input  logic         bist_data,
    output logic [1:0]   bist_fail
);

    localparam int NCO_STAGE  = 68;
    localparam int WORD_STAGE = 71;

    logic                  pipeline_clk;
    logic                  memory_clk;
    logic [WORD_STAGE:1]   side_valid;
    logic [NCO_STAGE:1]    side_mark;
    logic [6:0]            write_address;
    logic [6:0]            read_address;
    logic [1:0][63:0]      memory_write;
    logic [1:0][63:0]      memory_read;

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // The macros also need their clock while the memory test owns them.
    clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (advance || reset || bist_mode),
        .test_enable (scan_en),
        .gated_clk   (memory_clk)
    );

    // SIDE REGISTER
    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            side_valid <= '0;
            side_mark  <= '0;
        end else begin
            side_valid <= {side_valid[WORD_STAGE-1:1], write_valid};
            side_mark  <= {side_mark[NCO_STAGE-1:1], write_mark};
        end
    end

    assign lane_valid    = side_valid[5];
    assign lane_mark     = side_mark[5];
    assign sample_valid  = side_valid[6];
    assign sample_mark   = side_mark[6];
    assign report_valid  = side_valid[7];
    assign nco_next_mark = side_mark[NCO_STAGE-1];
    assign nco_valid     = side_valid[NCO_STAGE];
    assign nco_mark      = side_mark[NCO_STAGE];
    assign word_valid    = side_valid[WORD_STAGE];

    // ADDRESSES
    // A word written in advance n is read in advance n + NCO_STAGE.
    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            write_address <= 7'd0;
            read_address  <= 7'(-NCO_STAGE);
        end else begin
            write_address <= write_address + 7'd1;
            read_address  <= read_address + 7'd1;
        end
    end

    // MACROS
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            memory_write[slot % 2][16 * (slot / 2) +: 16] = write_data[16 * slot +: 16];
        end
    end

    for (genvar pol = 0; pol < 2; pol++) begin : g_memory
        sram_2p_128x64 u_memory (
            .clk           (memory_clk),
            .rst_n         (rst_n),
            .write_enable  (write_valid && !reset),
            .write_address (write_address),
            .write_data    (memory_write[pol]),
            .read_enable   (!reset),
            .read_address  (read_address),
            .read_data     (memory_read[pol]),
            .bist_mode     (bist_mode),
            .bist_write    (bist_write),
            .bist_read     (bist_read),
            .bist_address  (bist_address),
            .bist_data     (bist_data),
            .bist_fail     (bist_fail[pol])
        );
    end

    // The derotators register the read data, which holds through a stall.
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            read_data[16 * slot +: 16] = memory_read[slot % 2][16 * (slot / 2) +: 16];
        end
    end

endmodule
