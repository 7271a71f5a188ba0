// Two-port 128x64 SRAM with its memory test collar.
module sram_2p_128x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        bist_mode,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [6:0]  bist_address,
    input  logic        bist_data,
    output logic        bist_fail
);

    logic        macro_write;
    logic [6:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic        macro_read;
    logic [6:0]  macro_read_address;
    logic        bist_mode_q;
    logic        check_valid;    // read data of a test read is on read_data
    logic        check_data;     // its expected background
    logic        mismatch;

    // PORT SELECT
    assign macro_write         = bist_mode ? bist_write : write_enable;
    assign macro_write_address = bist_mode ? bist_address : write_address;
    assign macro_write_data    = bist_mode ? {64{bist_data}} : write_data;
    assign macro_read          = bist_mode ? bist_read : read_enable;
    assign macro_read_address  = bist_mode ? bist_address : read_address;

    // MACRO
    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (macro_write),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (macro_read),
        .raddr_in  (macro_read_address),
        .rdata_out (read_data)
    );

    // COMPARE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_mode_q <= 1'b0;
            check_valid <= 1'b0;
            check_data  <= 1'b0;
        end else begin
            bist_mode_q <= bist_mode;
            check_valid <= bist_mode && bist_read;
            check_data  <= bist_data;
        end
    end

    assign mismatch = check_valid && (read_data != {64{check_data}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_mode && !bist_mode_q) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
