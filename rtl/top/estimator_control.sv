// Sequences estimation rounds through capture, transform, accumulation, peak search and interpolation.
module estimator_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        result_rst_n,         // reset and memory test only
    input  logic [3:0]  rp_epoch,
    input  logic        round_enable,
    input  logic        expected_epoch,
    input  logic [23:0] freq_current,
    input  logic        freq_settled,
    input  logic        capture_done,
    input  logic        fft_done,
    input  logic        power_done,
    input  logic        peak_done,
    input  logic        interpolation_done,
    input  logic [23:0] interpolation_word,
    input  logic [7:0]  peak_bin,
    output logic        capture_start,
    output logic        capture_busy,
    output logic        capture_buffer,       // buffer being filled, or the next to fill
    output logic        process_buffer,       // buffer being transformed, or the next one
    output logic [1:0]  subcarrier,
    output logic        fft_start,
    output logic        power_start,
    output logic        peak_start,
    output logic        interpolation_start,
    output logic        fft_phase,
    output logic        power_phase,
    output logic        peak_phase,
    output logic        interpolation_phase,
    output logic [23:0] recorded_word,        // word of the round in process
    output logic        round_done,
    output logic [23:0] round_word,
    output logic [23:0] round_result,
    output logic [7:0]  round_peak_bin
);

    typedef enum logic [2:0] {
        IDLE,
        TRANSFORM,
        POWER,
        PEAK,
        INTERPOLATE
    } phase_t;

    phase_t      phase;
    logic [1:0]  filled;                  // buffers captured and not yet released
    logic [23:0] recorded [2];
    logic        release_buffer;

    // ROUND START
    assign capture_start = round_enable && freq_settled && !capture_busy && (filled != 2'd2)
                           && (rp_epoch == {4{expected_epoch}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_busy   <= 1'b0;
            capture_buffer <= 1'b0;
        end else if (capture_start) begin
            capture_busy <= 1'b1;
        end else if (capture_done) begin
            capture_busy   <= 1'b0;
            capture_buffer <= !capture_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recorded[0] <= 24'd0;
            recorded[1] <= 24'd0;
        end else if (capture_start) begin
            recorded[capture_buffer] <= freq_current;
        end
    end

    assign recorded_word = recorded[process_buffer];

    // BUFFER COUNT
    assign release_buffer = (phase == INTERPOLATE) && interpolation_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filled <= 2'd0;
        end else if (capture_done && !release_buffer) begin
            filled <= filled + 2'd1;
        end else if (release_buffer && !capture_done) begin
            filled <= filled - 2'd1;
        end
    end

    // PROCESSING PHASES
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase               <= IDLE;
            subcarrier          <= 2'd0;
            process_buffer      <= 1'b0;
            fft_start           <= 1'b0;
            power_start         <= 1'b0;
            peak_start          <= 1'b0;
            interpolation_start <= 1'b0;
        end else begin
            fft_start           <= 1'b0;
            power_start         <= 1'b0;
            peak_start          <= 1'b0;
            interpolation_start <= 1'b0;
            case (phase)
                IDLE: begin
                    if (filled != 2'd0) begin
                        phase      <= TRANSFORM;
                        subcarrier <= 2'd0;
                        fft_start  <= 1'b1;
                    end
                end
                TRANSFORM: begin
                    if (fft_done) begin
                        phase       <= POWER;
                        power_start <= 1'b1;
                    end
                end
                POWER: begin
                    if (power_done && subcarrier == 2'd3) begin
                        phase      <= PEAK;
                        peak_start <= 1'b1;
                    end else if (power_done) begin
                        phase      <= TRANSFORM;
                        subcarrier <= subcarrier + 2'd1;
                        fft_start  <= 1'b1;
                    end
                end
                PEAK: begin
                    if (peak_done) begin
                        phase               <= INTERPOLATE;
                        interpolation_start <= 1'b1;
                    end
                end
                default: begin
                    if (interpolation_done) begin
                        phase          <= IDLE;
                        process_buffer <= !process_buffer;
                    end
                end
            endcase
        end
    end

    assign fft_phase           = (phase == TRANSFORM);
    assign power_phase         = (phase == POWER);
    assign peak_phase          = (phase == PEAK);
    assign interpolation_phase = (phase == INTERPOLATE);

    // ROUND RESULT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            round_done <= 1'b0;
        end else begin
            round_done <= release_buffer;
        end
    end

    // An abandoned round leaves the last result in place, so STATE keeps its peak bin.
    always_ff @(posedge clk) begin
        if (!result_rst_n) begin
            round_word     <= 24'd0;
            round_result   <= 24'd0;
            round_peak_bin <= 8'd0;
        end else if (rst_n && release_buffer) begin
            round_word     <= recorded_word;
            round_result   <= interpolation_word;
            round_peak_bin <= peak_bin;
        end
    end

endmodule
