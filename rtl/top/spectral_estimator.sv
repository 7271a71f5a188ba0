// Frequency estimator shared by the four subcarriers: capture, FFT, power spectrum, peak and interpolation.
module spectral_estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hold,                 // memory test or abandoned round: reset all but collars and results
    input  logic        scan_en,
    input  logic [3:0]  rp_valid,
    input  logic [63:0] rp_data,              // subcarrier s in bits 16s+15..16s
    input  logic [3:0]  rp_epoch,
    input  logic        round_enable,
    input  logic        expected_epoch,
    input  logic [23:0] freq_current,
    input  logic        freq_settled,
    output logic        round_done,
    output logic [23:0] round_word,
    output logic [23:0] round_result,
    output logic [7:0]  round_peak_bin,
    input  logic        bist_mode,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,
    output logic [4:0]  bist_fail             // capture A, capture B, FFT A, FFT B, spectrum
);

    // RESET
    logic logic_rst_n;
    logic result_rst_n;
    logic hold_q;
    logic bist_mode_q;

    assign logic_rst_n  = rst_n && !hold;
    assign result_rst_n = rst_n && !bist_mode;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_q      <= 1'b0;
            bist_mode_q <= 1'b0;
        end else begin
            hold_q      <= hold;
            bist_mode_q <= bist_mode;
        end
    end

    // INPUT REGISTERS
    // Every input is delayed by the same cycle, so a round is defined at the ports as
    // if there were no register.
    logic [3:0]  sample_valid;
    logic [63:0] sample_data;
    logic [3:0]  sample_epoch;
    logic        enable_q;
    logic        expected_epoch_q;
    logic        settled_q;
    logic [23:0] word_q;

    always_ff @(posedge clk) begin
        if (!logic_rst_n) begin
            sample_valid     <= 4'd0;
            sample_epoch     <= 4'd0;
            enable_q         <= 1'b0;
            expected_epoch_q <= 1'b0;
            settled_q        <= 1'b0;
        end else begin
            sample_valid     <= rp_valid;
            sample_epoch     <= rp_epoch;
            enable_q         <= round_enable;
            expected_epoch_q <= expected_epoch;
            settled_q        <= freq_settled;
        end
    end

    always_ff @(posedge clk) begin
        sample_data <= rp_data;
        word_q      <= freq_current;
    end

    // CONTROL
    logic        capture_start;
    logic        capture_busy;
    logic        capture_buffer;
    logic        process_buffer;
    logic [1:0]  subcarrier;
    logic        fft_start;
    logic        power_start;
    logic        peak_start;
    logic        interpolation_start;
    logic        fft_phase;
    logic        power_phase;
    logic        peak_phase;
    logic        interpolation_phase;
    logic [23:0] recorded_word;
    logic        capture_done;
    logic        fft_done;
    logic        power_done;
    logic        peak_done;
    logic        interpolation_done;
    logic [23:0] interpolation_word;
    logic [7:0]  peak;

    estimator_control u_control (
        .clk                 (clk),
        .rst_n               (logic_rst_n),
        .result_rst_n        (result_rst_n),
        .rp_epoch            (sample_epoch),
        .round_enable        (enable_q),
        .expected_epoch      (expected_epoch_q),
        .freq_current        (word_q),
        .freq_settled        (settled_q),
        .capture_done        (capture_done),
        .fft_done            (fft_done),
        .power_done          (power_done),
        .peak_done           (peak_done),
        .interpolation_done  (interpolation_done),
        .interpolation_word  (interpolation_word),
        .peak_bin            (peak),
        .capture_start       (capture_start),
        .capture_busy        (capture_busy),
        .capture_buffer      (capture_buffer),
        .process_buffer      (process_buffer),
        .subcarrier          (subcarrier),
        .fft_start           (fft_start),
        .power_start         (power_start),
        .peak_start          (peak_start),
        .interpolation_start (interpolation_start),
        .fft_phase           (fft_phase),
        .power_phase         (power_phase),
        .peak_phase          (peak_phase),
        .interpolation_phase (interpolation_phase),
        .recorded_word       (recorded_word),
        .round_done          (round_done),
        .round_word          (round_word),
        .round_result        (round_result),
        .round_peak_bin      (round_peak_bin)
    );

    // CLOCK GATES
    // Every gate is forced on in reset and in the first cycle of hold, so the synchronous
    // reset reaches its registers, and during a memory test, so the collars see the clock.
    // They stay on for one cycle after a test, so each collar sees its mode fall and
    // clears its fail flag when the next test starts.
    // For the rest of a hold the control that enables the gates is held in reset, so
    // the gates stay off while the controller is in IDLE.
    logic force_clock;
    logic capture_clock;
    logic fft_clock;
    logic spectrum_clock;
    logic peak_clock;

    assign force_clock = !rst_n || bist_mode || bist_mode_q || (hold && !hold_q);

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (force_clock || capture_start || capture_busy || fft_phase),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    clock_gate u_fft_gate (
        .clk         (clk),
        .enable      (force_clock || fft_phase || power_phase),
        .test_enable (scan_en),
        .gated_clk   (fft_clock)
    );

    clock_gate u_spectrum_gate (
        .clk         (clk),
        .enable      (force_clock || power_phase || peak_phase),
        .test_enable (scan_en),
        .gated_clk   (spectrum_clock)
    );

    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (force_clock || peak_phase || interpolation_phase),
        .test_enable (scan_en),
        .gated_clk   (peak_clock)
    );

    // CAPTURE
    logic        capture_write;
    logic [7:0]  capture_write_address;
    logic [63:0] capture_write_data;
    logic        fft_capture_read;
    logic [7:0]  fft_capture_address;
    logic [63:0] capture_a_read_data;
    logic [63:0] capture_b_read_data;
    logic        capture_a_enable;
    logic        capture_b_enable;
    logic        capture_a_write;
    logic        capture_b_write;

    capture_writer u_capture (
        .clk           (capture_clock),
        .rst_n         (logic_rst_n),
        .start         (capture_start),
        .rp_valid      (sample_valid),
        .rp_data       (sample_data),
        .write_enable  (capture_write),
        .write_address (capture_write_address),
        .write_data    (capture_write_data),
        .done          (capture_done)
    );

    // The writer fills one buffer while the transform reads the other.
    assign capture_a_write  = capture_write && !capture_buffer;
    assign capture_b_write  = capture_write && capture_buffer;
    assign capture_a_enable = capture_a_write || (fft_capture_read && !process_buffer);
    assign capture_b_enable = capture_b_write || (fft_capture_read && process_buffer);

    sram_1p_256x64 u_capture_a (
        .clk          (capture_clock),
        .rst_n        (rst_n),
        .enable       (capture_a_enable),
        .write_enable (capture_a_write),
        .address      (capture_a_write ? capture_write_address : fft_capture_address),
        .write_data   (capture_write_data),
        .read_data    (capture_a_read_data),
        .bist_mode    (bist_mode),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[0])
    );

    sram_1p_256x64 u_capture_b (
        .clk          (capture_clock),
        .rst_n        (rst_n),
        .enable       (capture_b_enable),
        .write_enable (capture_b_write),
        .address      (capture_b_write ? capture_write_address : fft_capture_address),
        .write_data   (capture_write_data),
        .read_data    (capture_b_read_data),
        .bist_mode    (bist_mode),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[1])
    );

    // TRANSFORM
    logic        fft_a_enable;
    logic        fft_a_write;
    logic [7:0]  fft_a_address;
    logic [63:0] fft_a_write_data;
    logic [63:0] fft_a_read_data;
    logic        fft_b_enable;
    logic        fft_b_write;
    logic [7:0]  fft_b_address;
    logic [63:0] fft_b_write_data;
    logic [63:0] fft_b_read_data;

    fft_engine u_fft (
        .clk                 (fft_clock),
        .rst_n               (logic_rst_n),
        .start               (fft_start),
        .subcarrier          (subcarrier),
        .capture_read        (fft_capture_read),
        .capture_address     (fft_capture_address),
        .capture_read_data   (process_buffer ? capture_b_read_data : capture_a_read_data),
        .memory_a_enable     (fft_a_enable),
        .memory_a_write      (fft_a_write),
        .memory_a_address    (fft_a_address),
        .memory_a_write_data (fft_a_write_data),
        .memory_a_read_data  (fft_a_read_data),
        .memory_b_enable     (fft_b_enable),
        .memory_b_write      (fft_b_write),
        .memory_b_address    (fft_b_address),
        .memory_b_write_data (fft_b_write_data),
        .memory_b_read_data  (fft_b_read_data),
        .done                (fft_done)
    );

    sram_1p_256x64 u_fft_a (
        .clk          (fft_clock),
        .rst_n        (rst_n),
        .enable       (fft_a_enable),
        .write_enable (fft_a_write),
        .address      (fft_a_address),
        .write_data   (fft_a_write_data),
        .read_data    (fft_a_read_data),
        .bist_mode    (bist_mode),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[2])
    );

    // The accumulator reads the last stage's results from B between transforms.
    logic       power_read;
    logic [7:0] power_address;

    sram_1p_256x64 u_fft_b (
        .clk          (fft_clock),
        .rst_n        (rst_n),
        .enable       (fft_b_enable || power_read),
        .write_enable (fft_b_write),
        .address      (power_phase ? power_address : fft_b_address),
        .write_data   (fft_b_write_data),
        .read_data    (fft_b_read_data),
        .bist_mode    (bist_mode),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[3])
    );

    // SPECTRUM
    logic        accumulate_enable;
    logic        accumulate_write;
    logic [7:0]  accumulate_address;
    logic [31:0] accumulate_write_data;
    logic        search_enable;
    logic [7:0]  search_address;
    logic [31:0] spectrum_read_data;

    spectrum_accumulator u_accumulator (
        .clk                 (spectrum_clock),
        .rst_n               (logic_rst_n),
        .start               (power_start),
        .first               (subcarrier == 2'd0),
        .fft_read            (power_read),
        .fft_address         (power_address),
        .fft_read_data       (fft_b_read_data),
        .spectrum_enable     (accumulate_enable),
        .spectrum_write      (accumulate_write),
        .spectrum_address    (accumulate_address),
        .spectrum_write_data (accumulate_write_data),
        .spectrum_read_data  (spectrum_read_data),
        .done                (power_done)
    );

    sram_1p_256x32 u_spectrum (
        .clk          (spectrum_clock),
        .rst_n        (rst_n),
        .enable       (accumulate_enable || search_enable),
        .write_enable (accumulate_write),
        .address      (power_phase ? accumulate_address : search_address),
        .write_data   (accumulate_write_data),
        .read_data    (spectrum_read_data),
        .bist_mode    (bist_mode),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[4])
    );

    // PEAK AND INTERPOLATION
    logic [31:0] peak_power;
    logic [31:0] left_power;
    logic [31:0] right_power;

    peak_search u_peak (
        .clk                (peak_clock),
        .rst_n              (logic_rst_n),
        .start              (peak_start),
        .spectrum_enable    (search_enable),
        .spectrum_address   (search_address),
        .spectrum_read_data (spectrum_read_data),
        .peak               (peak),
        .peak_power         (peak_power),
        .left_power         (left_power),
        .right_power        (right_power),
        .done               (peak_done)
    );

    interpolator u_interpolator (
        .clk           (peak_clock),
        .rst_n         (logic_rst_n),
        .start         (interpolation_start),
        .peak          (peak),
        .peak_power    (peak_power),
        .left_power    (left_power),
        .right_power   (right_power),
        .recorded_word (recorded_word),
        .new_word      (interpolation_word),
        .done          (interpolation_done)
    );

endmodule
