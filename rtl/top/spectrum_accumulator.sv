// Adds the power of every bin of one transform to the spectrum memory, saturating.
module spectrum_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        first,                // first transform of the round: the sum starts at zero
    output logic        fft_read,
    output logic [7:0]  fft_address,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] fft_read_data,        // bits 31..17 and 63..49 repeat the signs
    // verilator lint_on UNUSEDSIGNAL
    output logic        spectrum_enable,
    output logic        spectrum_write,
    output logic [7:0]  spectrum_address,
    output logic [31:0] spectrum_write_data,
    input  logic [31:0] spectrum_read_data,
    output logic        done
);

    // SEQUENCE
    // One bin every two cycles. The transform memory is read in even cycles of the pass;
    // the spectrum is read five cycles later and written eight cycles later, so its
    // reads and writes never meet.
    logic       running;
    logic       odd_cycle;
    logic [8:0] read_count;
    logic [7:0] spectrum_read_count;
    logic [7:0] spectrum_write_count;
    logic [8:1] pipe;                      // pipe[n]: bin read from the transform memory n cycles ago

    assign fft_read    = running && !odd_cycle && !read_count[8];
    assign fft_address = read_count[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running              <= 1'b0;
            odd_cycle            <= 1'b0;
            read_count           <= 9'd0;
            spectrum_read_count  <= 8'd0;
            spectrum_write_count <= 8'd0;
            pipe                 <= 8'd0;
            done                 <= 1'b0;
        end else begin
            pipe <= {pipe[7:1], fft_read};
            done <= pipe[8] && spectrum_write_count == 8'd255;
            if (start) begin
                running    <= 1'b1;
                odd_cycle  <= 1'b0;
                read_count <= 9'd0;
            end else if (running) begin
                odd_cycle  <= !odd_cycle;
                read_count <= read_count + 9'(fft_read);
                if (pipe[8] && spectrum_write_count == 8'd255) begin
                    running <= 1'b0;
                end
            end
            if (pipe[5]) begin
                spectrum_read_count <= spectrum_read_count + 8'd1;
            end
            if (pipe[8]) begin
                spectrum_write_count <= spectrum_write_count + 8'd1;
            end
        end
    end

    // MAGNITUDE
    // Working memory words hold 17-bit parts in bits 16..0 and 48..32. The parts never
    // exceed 46363 in magnitude, so the absolute values fit in 16 bits.
    logic signed [16:0] value_real;
    logic signed [16:0] value_imag;
    logic [15:0]        magnitude_real;
    logic [15:0]        magnitude_imag;

    always_ff @(posedge clk) begin
        if (pipe[1]) begin
            value_real <= fft_read_data[16:0];
            value_imag <= fft_read_data[48:32];
        end
    end

    always_ff @(posedge clk) begin
        if (pipe[2]) begin
            magnitude_real <= value_real[16] ? 16'(-value_real) : 16'(value_real);
            magnitude_imag <= value_imag[16] ? 16'(-value_imag) : 16'(value_imag);
        end
    end

    // SQUARE
    // The square is split into 8x8 products; one squarer serves the real part and then
    // the imaginary part of the same bin.
    logic [15:0] operand;
    logic [15:0] square_high;
    logic [15:0] square_cross;
    logic [15:0] square_low;
    logic [31:0] square;
    logic [32:0] power_sum;

    assign operand = pipe[3] ? magnitude_real : magnitude_imag;

    always_ff @(posedge clk) begin
        square_high  <= operand[15:8] * operand[15:8];
        square_cross <= operand[15:8] * operand[7:0];
        square_low   <= operand[7:0] * operand[7:0];
    end

    assign square = {square_high, 16'd0} + {7'd0, square_cross, 9'd0} + {16'd0, square_low};

    always_ff @(posedge clk) begin
        if (pipe[4]) begin
            power_sum <= {1'b0, square};
        end else if (pipe[5]) begin
            power_sum <= power_sum + {1'b0, square};
        end
    end

    // ACCUMULATE
    logic [31:0] power;
    logic [31:0] previous;
    logic [32:0] total;

    always_ff @(posedge clk) begin
        if (pipe[6]) begin
            power    <= power_sum[32:1];
            previous <= first ? 32'd0 : spectrum_read_data;
        end
    end

    assign total = {1'b0, previous} + {1'b0, power};

    always_ff @(posedge clk) begin
        if (pipe[7]) begin
            spectrum_write_data <= total[32] ? 32'hFFFF_FFFF : total[31:0];
        end
    end

    // SPECTRUM PORT
    // Entry p of the last stage holds bin bit_reverse(p).
    logic [7:0] read_bin;
    logic [7:0] write_bin;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            read_bin[i]  = spectrum_read_count[7-i];
            write_bin[i] = spectrum_write_count[7-i];
        end
    end

    assign spectrum_enable  = (pipe[5] && !first) || pipe[8];
    assign spectrum_write   = pipe[8];
    assign spectrum_address = pipe[8] ? write_bin : read_bin;

endmodule
