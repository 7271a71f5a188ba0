// Finds the strongest bin of the spectrum and reads its two neighbours.
module peak_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    output logic        spectrum_enable,
    output logic [7:0]  spectrum_address,
    input  logic [31:0] spectrum_read_data,
    output logic [7:0]  peak,
    output logic [31:0] peak_power,
    output logic [31:0] left_power,
    output logic [31:0] right_power,
    output logic        done
);

    logic       scanning;
    logic [7:0] scan_address;
    logic       compare_valid;
    logic [7:0] compare_address;
    logic       read_left;
    logic       read_right;
    logic       take_left;
    logic       take_right;

    // SCAN
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scanning        <= 1'b0;
            scan_address    <= 8'd0;
            compare_valid   <= 1'b0;
            compare_address <= 8'd0;
            read_left       <= 1'b0;
            read_right      <= 1'b0;
            take_left       <= 1'b0;
            take_right      <= 1'b0;
            done            <= 1'b0;
        end else begin
            compare_valid   <= scanning;
            compare_address <= scan_address;
            read_left       <= compare_valid && !scanning;
            read_right      <= read_left;
            take_left       <= read_left;
            take_right      <= read_right;
            done            <= take_right;
            if (start) begin
                scanning     <= 1'b1;
                scan_address <= 8'd0;
            end else if (scanning) begin
                scan_address <= scan_address + 8'd1;
                if (scan_address == 8'd255) begin
                    scanning <= 1'b0;
                end
            end
        end
    end

    // RUNNING MAXIMUM
    // Timing: the memory's read data drives this compare with no register between them.
    // The first of equal maxima is kept.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peak       <= 8'd0;
            peak_power <= 32'd0;
        end else if (start) begin
            peak       <= 8'd0;
            peak_power <= 32'd0;
        end else if (compare_valid && spectrum_read_data > peak_power) begin
            peak       <= compare_address;
            peak_power <= spectrum_read_data;
        end
    end

    // NEIGHBOURS
    always_ff @(posedge clk) begin
        if (take_left) begin
            left_power <= spectrum_read_data;
        end
        if (take_right) begin
            right_power <= spectrum_read_data;
        end
    end

    assign spectrum_enable  = scanning || read_left || read_right;
    assign spectrum_address = read_left ? peak - 8'd1 : (read_right ? peak + 8'd1 : scan_address);

endmodule
