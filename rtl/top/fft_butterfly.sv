// Radix-2 decimation-in-frequency butterfly, one every four cycles, with its twiddle lookup.
module fft_butterfly (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        issue,               // operand read issued this cycle
    input  logic        issue_half,          // 0 for operand a, 1 for operand b
    input  logic [7:0]  issue_address,
    input  logic [6:0]  issue_exponent,
    input  logic [2:0]  stage,
    input  logic [63:0] capture_read_data,
    input  logic [63:0] memory_a_read_data,
    input  logic [63:0] memory_b_read_data,
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,
    output logic        busy
);

    // READ TAGS
    logic        read_valid;
    logic        read_half;
    logic [7:0]  read_address;
    logic [6:0]  read_exponent;
    logic        input_valid;
    logic        input_half;
    logic [7:0]  input_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            input_valid <= 1'b0;
        end else begin
            read_valid  <= issue;
            input_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_half      <= issue_half;
        read_address   <= issue_address;
        read_exponent  <= issue_exponent;
        input_half     <= read_half;
        input_address  <= read_address;
    end

    // INPUT FORMAT
    // Capture words hold four 8-bit I/Q samples, scaled by 2^8 on entry. Working
    // memory words hold 17-bit real and imaginary parts in bits 16..0 and 48..32.
    logic [15:0]        sample;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]        memory_word;          // bits 31..17 and 63..49 repeat the signs
    // verilator lint_on UNUSEDSIGNAL
    logic signed [16:0] next_real;
    logic signed [16:0] next_imag;
    logic signed [16:0] input_real;
    logic signed [16:0] input_imag;

    assign sample      = capture_read_data[16*read_address[1:0] +: 16];
    assign memory_word = stage[0] ? memory_a_read_data : memory_b_read_data;

    always_comb begin
        if (stage == 3'd0) begin
            next_real = {sample[7], sample[7:0], 8'd0};
            next_imag = {sample[15], sample[15:8], 8'd0};
        end else begin
            next_real = memory_word[16:0];
            next_imag = memory_word[48:32];
        end
    end

    always_ff @(posedge clk) begin
        input_real <= next_real;
        input_imag <= next_imag;
    end

    // TWIDDLE
    // The real part is looked up with operand a, the imaginary part with operand b.
    // W = exp(-j*2*pi*e/256) = C[e] - j*C[64-e] for e < 64, and -C[128-e] - j*C[e-64] above.
    // The table index is registered beside the read data to keep the lookup short.
    logic [6:0]         next_index;
    logic               next_negate;
    logic [6:0]         rom_index;
    logic [14:0]        rom_value;
    logic               rom_negate;
    logic signed [15:0] twiddle_value;
    logic signed [15:0] twiddle_real;

    always_comb begin
        if (read_half) begin
            next_index  = read_exponent[6] ? {1'b0, read_exponent[5:0]} : 7'd64 - read_exponent;
            next_negate = 1'b1;
        end else begin
            next_index  = read_exponent[6] ? 7'd0 - read_exponent : read_exponent;
            next_negate = read_exponent[6];
        end
    end

    always_ff @(posedge clk) begin
        rom_index  <= next_index;
        rom_negate <= next_negate;
    end

    fft_twiddle_rom u_rom (
        .index (rom_index),
        .value (rom_value)
    );

    assign twiddle_value = rom_negate ? -$signed({1'b0, rom_value}) : $signed({1'b0, rom_value});

    always_ff @(posedge clk) begin
        if (input_valid && !input_half) begin
            twiddle_real <= twiddle_value;
        end
    end

    // SUM AND DIFFERENCE
    logic signed [16:0] held_real;
    logic signed [16:0] held_imag;
    logic [7:0]         held_address;
    logic               operand_valid;
    logic signed [16:0] top_real;
    logic signed [16:0] top_imag;
    logic signed [17:0] diff_real;
    logic signed [17:0] diff_imag;
    logic [7:0]         top_address;
    logic [7:0]         bottom_address;
    logic signed [15:0] weight_real;
    logic signed [15:0] weight_imag;

    always_ff @(posedge clk) begin
        if (input_valid && !input_half) begin
            held_real    <= input_real;
            held_imag    <= input_imag;
            held_address <= input_address;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= input_valid && input_half;
        end
    end

    always_ff @(posedge clk) begin
        if (input_valid && input_half) begin
            top_real       <= 17'((18'(held_real) + 18'(input_real) + 18'sd1) >>> 1);
            top_imag       <= 17'((18'(held_imag) + 18'(input_imag) + 18'sd1) >>> 1);
            diff_real      <= 18'(held_real) - 18'(input_real);
            diff_imag      <= 18'(held_imag) - 18'(input_imag);
            top_address    <= held_address;
            bottom_address <= input_address;
            weight_real    <= twiddle_real;
            weight_imag    <= twiddle_value;
        end
    end

    // PRODUCTS
    // One real multiplier forms dr*Wr, di*Wi, dr*Wi and di*Wr in four cycles, from
    // operand registers loaded one cycle ahead. Each product is split into four nibbles
    // of the weight so that one stage holds only 18x4 multiplies.
    logic [3:1]         later_slot;
    logic [3:0]         slot;                 // operands of this slot are selected
    logic [3:0]         multiply_slot;
    logic [3:0]         product_slot;
    logic [3:0]         term_slot;
    logic signed [17:0] multiplicand;
    logic signed [15:0] weight;
    logic signed [21:0] product [4];          // multiplicand times weight nibble n

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            later_slot    <= 3'd0;
            multiply_slot <= 4'd0;
            product_slot  <= 4'd0;
            term_slot     <= 4'd0;
        end else begin
            later_slot    <= slot[2:0];
            multiply_slot <= slot;
            product_slot  <= multiply_slot;
            term_slot     <= product_slot;
        end
    end

    assign slot = {later_slot, operand_valid};

    always_ff @(posedge clk) begin
        multiplicand <= (slot[1] || slot[3]) ? diff_imag : diff_real;
        weight       <= (slot[1] || slot[2]) ? weight_imag : weight_real;
    end

    always_ff @(posedge clk) begin
        product[0] <= multiplicand * $signed({1'b0, weight[3:0]});
        product[1] <= multiplicand * $signed({1'b0, weight[7:4]});
        product[2] <= multiplicand * $signed({1'b0, weight[11:8]});
        product[3] <= multiplicand * $signed(weight[15:12]);
    end

    // PRODUCT SUM AND ROUNDING
    // real = dr*Wr - di*Wi and imag = dr*Wi + di*Wr, each rounded at bit 15.
    logic signed [33:0] term;
    logic signed [33:0] partial;
    logic signed [33:0] product_sum;
    logic signed [16:0] bottom_value;
    logic signed [16:0] bottom_real;
    logic [7:0]         late_address;

    always_ff @(posedge clk) begin
        term <= ((34'(product[3]) <<< 12) + (34'(product[2]) <<< 8)) + ((34'(product[1]) <<< 4) + 34'(product[0]));
    end

    assign product_sum  = term_slot[1] ? partial - term + 34'sd16384 : partial + term + 34'sd16384;
    assign bottom_value = 17'(product_sum >>> 15);

    always_ff @(posedge clk) begin
        if (term_slot[0] || term_slot[2]) begin
            partial <= term;
        end
        if (term_slot[1]) begin
            bottom_real <= bottom_value;
        end
        if (slot[3]) begin
            late_address <= bottom_address;
        end
    end

    // WRITE
    // The top result is written while the products are formed, the bottom result last.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= slot[3] || term_slot[3];
        end
    end

    always_ff @(posedge clk) begin
        if (slot[3]) begin
            write_address <= top_address;
            write_data    <= {{15{top_imag[16]}}, top_imag, {15{top_real[16]}}, top_real};
        end else if (term_slot[3]) begin
            write_address <= late_address;
            write_data    <= {{15{bottom_value[16]}}, bottom_value, {15{bottom_real[16]}}, bottom_real};
        end
    end

    assign busy = issue || read_valid || input_valid || operand_valid || (|slot) || (|multiply_slot) || (|product_slot) || (|term_slot) || write_enable;

endmodule
