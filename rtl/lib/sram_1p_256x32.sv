// Single-port 256x32 SRAM with its memory test collar.
module sram_1p_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    input  logic        bist_mode,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,
    output logic        bist_fail
);

    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [31:0] macro_write_data;
    logic        bist_mode_q;
    logic        check_valid;    // read data of a test read is on read_data
    logic        check_data;     // its expected background
    logic        mismatch;

    // PORT SELECT
    assign macro_enable     = bist_mode ? (bist_write || bist_read) : enable;
    assign macro_write      = bist_mode ? bist_write : write_enable;
    assign macro_address    = bist_mode ? bist_address : address;
    assign macro_write_data = bist_mode ? {32{bist_data}} : write_data;

    // MACRO
    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
    );

    // COMPARE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_mode_q <= 1'b0;
            check_valid <= 1'b0;
            check_data  <= 1'b0;
        end else begin
            bist_mode_q <= bist_mode;
            check_valid <= bist_mode && bist_read && !bist_write;
            check_data  <= bist_data;
        end
    end

    assign mismatch = check_valid && (read_data != {32{check_data}});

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
