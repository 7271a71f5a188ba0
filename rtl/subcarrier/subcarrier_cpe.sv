// Carrier frequency and phase removal for one dual-polarization subcarrier.
module subcarrier_cpe #(
    parameter int COV_LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,        // chains are stitched in the netlist
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic         in_valid,
    input  logic [127:0] in_data,
    output logic         in_ready,
    output logic         out_valid,
    output logic [127:0] out_data,
    input  logic         out_ready,
    output logic         rp_valid,
    output logic [15:0]  rp_data,
    output logic         rp_epoch,
    input  logic [23:0]  freq_word,
    input  logic         freq_load,
    input  logic         freq_restart,
    output logic         freq_busy,
    input  logic [1:0]   quad_x,
    input  logic [1:0]   quad_y,
    input  logic [5:0]   cfg_min_valid,
    input  logic [3:0]   cfg_rp_shift,
    output logic [7:0]   sts_phase_x,
    output logic [7:0]   sts_phase_y,
    input  logic         bist_mode,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [6:0]   bist_address,
    input  logic         bist_data,
    output logic [1:0]   bist_fail
);

    // LANE PLACEMENT
    // Lane i takes polarization i%2. The lanes of one polarization are spread over
    // the four time instants, and Y is offset by one instant from X.
    localparam int INSTANT_STEP = 4 / ((COV_LANES + 1) / 2);

    function automatic int lane_instant(input int lane);
        return ((lane / 2) * INSTANT_STEP + lane % 2) % 4;
    endfunction

    // BLOCK SUM WIDTHS
    // A block adds at most 32 moments per lane. With xq² <= 508², yq² <= 1016² and
    // |xq yq| <= 508·1016, these signed widths hold Sxx - Syy and Sxy exactly.
    localparam int POL_LANES = (COV_LANES + 1) / 2;
    localparam int A_WIDTH   = $clog2(32 * POL_LANES * 1032256 + 1) + 1;
    localparam int XY_WIDTH  = $clog2(32 * POL_LANES * 516128 + 1) + 1;

    logic                        reset;          // datapath reset, also during the memory test
    logic                        live;
    logic                        advance;
    logic                        advance_next;
    logic [1:0]                  quad_x_q;
    logic [1:0]                  quad_y_q;
    logic [5:0]                  min_valid_q;
    logic [3:0]                  rp_shift_q;
    logic                        bist_mode_q;
    logic                        bist_write_q;
    logic                        bist_read_q;
    logic [6:0]                  bist_address_q;
    logic                        bist_data_q;
    logic [1:0]                  memory_fail;
    logic                        input_ready;
    logic                        accept;
    logic                        head_valid;
    logic [127:0]                head_data;
    logic                        load_pending;
    logic [23:0]                 load_word;
    logic                        load_restart;
    logic [4:0]                  block_phase;
    logic                        take;
    logic [3:0][9:0]             lane_index;
    logic [COV_LANES-1:0][17:0]  moment_xx;
    logic [COV_LANES-1:0][19:0]  moment_yy;
    logic [COV_LANES-1:0][19:0]  moment_xy;
    logic [1:0][A_WIDTH-1:0]     sum_a;
    logic [1:0][XY_WIDTH-1:0]    sum_xy;
    logic [5:0]                  word_count;
    logic                        block_restart;
    logic [23:0]                 phase_x;
    logic [23:0]                 phase_y;
    logic                        lane_valid;
    logic                        lane_mark;
    logic                        sample_valid;
    logic                        sample_mark;
    logic                        report_valid;
    logic                        nco_next_mark;
    logic                        nco_valid;
    logic                        nco_mark;
    logic                        word_valid;
    logic [127:0]                read_data;
    logic [7:0][9:0]             slot_index;
    logic                        derotator_clk;
    logic [127:0]                derotated;

    assign reset    = !rst_n || bist_mode;
    assign live     = rst_n && !bist_mode;
    assign scan_out = 8'd0;

    // PIN REGISTERS
    always_ff @(posedge clk) begin
        quad_x_q       <= quad_x;
        quad_y_q       <= quad_y;
        min_valid_q    <= cfg_min_valid;
        rp_shift_q     <= cfg_rp_shift;
        bist_address_q <= bist_address;
        bist_data_q    <= bist_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_mode_q  <= 1'b0;
            bist_write_q <= 1'b0;
            bist_read_q  <= 1'b0;
            bist_fail    <= 2'b00;
        end else begin
            bist_mode_q  <= bist_mode;
            bist_write_q <= bist_write;
            bist_read_q  <= bist_read;
            bist_fail    <= memory_fail;
        end
    end

    // INPUT
    assign in_ready = input_ready && live;
    assign accept   = in_valid && in_ready;

    input_queue u_input_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .accept     (accept),
        .in_data    (in_data),
        .advance    (advance),
        .ready      (input_ready),
        .head_valid (head_valid),
        .head_data  (head_data)
    );

    // FREQUENCY
    frequency_load u_frequency_load (
        .clk          (clk),
        .reset        (reset),
        .freq_load    (freq_load),
        .freq_word    (freq_word),
        .freq_restart (freq_restart),
        .input_take   (advance && take),
        .output_take  (advance && nco_mark),
        .busy         (freq_busy),
        .pending      (load_pending),
        .word         (load_word),
        .restart      (load_restart)
    );

    input_nco u_input_nco (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .scan_en      (scan_en),
        .word_valid   (head_valid),
        .load_pending (load_pending),
        .load_word    (load_word),
        .block_phase  (block_phase),
        .take         (take),
        .lane_index   (lane_index)
    );

    // LANES
    for (genvar lane = 0; lane < COV_LANES; lane++) begin : g_lane
        localparam int INSTANT = lane_instant(lane);
        localparam int SLOT    = 2 * INSTANT + lane % 2;

        covariance_lane u_lane (
            .clk       (clk),
            .reset     (reset),
            .advance   (advance),
            .scan_en   (scan_en),
            .symbol    (head_data[16 * SLOT +: 16]),
            .index     (lane_index[INSTANT]),
            .moment_xx (moment_xx[lane]),
            .moment_yy (moment_yy[lane]),
            .moment_xy (moment_xy[lane])
        );
    end

    covariance_accumulator #(
        .COV_LANES (COV_LANES),
        .A_WIDTH   (A_WIDTH),
        .XY_WIDTH  (XY_WIDTH)
    ) u_accumulator (
        .clk           (clk),
        .reset         (reset),
        .advance       (advance),
        .scan_en       (scan_en),
        .block_phase   (block_phase),
        .word_valid    (lane_valid),
        .word_mark     (lane_mark),
        .load_restart  (load_restart),
        .moment_xx     (moment_xx),
        .moment_yy     (moment_yy),
        .moment_xy     (moment_xy),
        .sum_a         (sum_a),
        .sum_xy        (sum_xy),
        .word_count    (word_count),
        .block_restart (block_restart)
    );

    raised_power u_raised_power (
        .clk          (clk),
        .reset        (reset),
        .advance      (advance),
        .scan_en      (scan_en),
        .moment_xx    (moment_xx[0]),
        .moment_yy    (moment_yy[0]),
        .moment_xy    (moment_xy[0]),
        .sample_valid (sample_valid),
        .sample_mark  (sample_mark),
        .report_valid (report_valid),
        .advance_next (advance_next),
        .shift        (rp_shift_q),
        .rp_valid     (rp_valid),
        .rp_data      (rp_data),
        .rp_epoch     (rp_epoch)
    );

    // ANGLE
    angle_unit #(
        .A_WIDTH  (A_WIDTH),
        .XY_WIDTH (XY_WIDTH)
    ) u_angle_unit (
        .clk           (clk),
        .reset         (reset),
        .advance       (advance),
        .scan_en       (scan_en),
        .block_phase   (block_phase),
        .sum_a         (sum_a),
        .sum_xy        (sum_xy),
        .word_count    (word_count),
        .block_restart (block_restart),
        .min_valid     (min_valid_q),
        .phase_x       (phase_x),
        .phase_y       (phase_y)
    );

    assign sts_phase_x = phase_x[23:16];
    assign sts_phase_y = phase_y[23:16];

    // DELAY LINE
    delay_line u_delay_line (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset         (reset),
        .advance       (advance),
        .scan_en       (scan_en),
        .write_valid   (head_valid),
        .write_mark    (take),
        .write_data    (head_data),
        .lane_valid    (lane_valid),
        .lane_mark     (lane_mark),
        .sample_valid  (sample_valid),
        .sample_mark   (sample_mark),
        .report_valid  (report_valid),
        .nco_next_mark (nco_next_mark),
        .nco_valid     (nco_valid),
        .nco_mark      (nco_mark),
        .word_valid    (word_valid),
        .read_data     (read_data),
        .bist_mode     (bist_mode_q),
        .bist_write    (bist_write_q),
        .bist_read     (bist_read_q),
        .bist_address  (bist_address_q),
        .bist_data     (bist_data_q),
        .bist_fail     (memory_fail)
    );

    // OUTPUT
    output_nco u_output_nco (
        .clk        (clk),
        .reset      (reset),
        .advance    (advance),
        .scan_en    (scan_en),
        .word_valid (nco_valid),
        .next_mark  (nco_next_mark),
        .load_word  (load_word),
        .phase_x    (phase_x),
        .phase_y    (phase_y),
        .quad_x     (quad_x_q),
        .quad_y     (quad_y_q),
        .slot_index (slot_index)
    );

    clock_gate u_derotator_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (derotator_clk)
    );

    for (genvar slot = 0; slot < 8; slot++) begin : g_derotator
        derotator u_derotator (
            .clk       (derotator_clk),
            .index     (slot_index[slot]),
            .symbol    (read_data[16 * slot +: 16]),
            .derotated (derotated[16 * slot +: 16])
        );
    end

    output_stage u_output_stage (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .live         (live),
        .word_valid   (word_valid),
        .word         (derotated),
        .out_ready    (out_ready),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .advance      (advance),
        .advance_next (advance_next)
    );

endmodule
