// Carrier frequency and phase estimator for four subcarriers.
module bagual_cpe
    import register_map_pkg::*;
(
    input  logic         sc0_in_valid,
    input  logic [127:0] sc0_in_data,
    output logic         sc0_in_ready,
    input  logic         sc1_in_valid,
    input  logic [127:0] sc1_in_data,
    output logic         sc1_in_ready,
    input  logic         sc2_in_valid,
    input  logic [127:0] sc2_in_data,
    output logic         sc2_in_ready,
    input  logic         sc3_in_valid,
    input  logic [127:0] sc3_in_data,
    output logic         sc3_in_ready,

    output logic         sc0_out_valid,
    output logic [127:0] sc0_out_data,
    input  logic         sc0_out_ready,
    output logic         sc1_out_valid,
    output logic [127:0] sc1_out_data,
    input  logic         sc1_out_ready,
    output logic         sc2_out_valid,
    output logic [127:0] sc2_out_data,
    input  logic         sc2_out_ready,
    output logic         sc3_out_valid,
    output logic [127:0] sc3_out_data,
    input  logic         sc3_out_ready,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    input  logic         clk,
    input  logic         rst_n,

    input  logic         test_mode,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // CLOCKS AND RESETS
    logic core_clk;
    logic station_clk;
    logic core_rst_n;
    logic station_rst_n;

    clock_mux u_core_clock_mux (
        .functional_clk (clk),
        .test_clk       (scan_clk),
        .select         (test_mode),
        .clk_out        (core_clk)
    );

    clock_mux u_ring_clock_mux (
        .functional_clk (ring_clk),
        .test_clk       (scan_clk),
        .select         (test_mode),
        .clk_out        (station_clk)
    );

    reset_synchronizer u_core_reset (
        .clk         (core_clk),
        .reset_n_in  (rst_n),
        .reset_n_out (core_rst_n)
    );

    reset_synchronizer u_ring_reset (
        .clk         (station_clk),
        .reset_n_in  (ring_rst_n),
        .reset_n_out (station_rst_n)
    );

    // MEMORY TEST
    logic        bist_start;
    logic        bist_mode;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic        bist_data;
    logic        partition_write;
    logic        partition_read;
    logic [7:0]  partition_fail;
    logic [4:0]  estimator_fail;
    logic        bist_running;
    logic        bist_done;
    logic [12:0] bist_fail;

    bist_controller u_bist_controller (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .start           (bist_start),
        .bist_mode       (bist_mode),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .partition_write (partition_write),
        .partition_read  (partition_read),
        .partition_fail  (partition_fail),
        .estimator_fail  (estimator_fail),
        .running         (bist_running),
        .done            (bist_done),
        .fail            (bist_fail)
    );

    // RING STATION AND CROSSINGS
    config_t ring_config;
    config_t core_config;
    status_t core_status;
    status_t ring_status;
    logic    ring_config_written;
    logic    ring_bist_start;
    logic    config_loaded;

    ring_station u_ring_station (
        .clk              (station_clk),
        .rst_n            (station_rst_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .config_registers (ring_config),
        .config_written   (ring_config_written),
        .bist_start       (ring_bist_start),
        .status           (ring_status)
    );

    config_crossing u_config_crossing (
        .ring_clk            (station_clk),
        .ring_rst_n          (station_rst_n),
        .ring_config         (ring_config),
        .ring_config_written (ring_config_written),
        .ring_bist_start     (ring_bist_start),
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .hold                (bist_mode),
        .core_config         (core_config),
        .loaded              (config_loaded),
        .bist_start          (bist_start)
    );

    status_crossing u_status_crossing (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .core_status (core_status),
        .ring_clk    (station_clk),
        .ring_rst_n  (station_rst_n),
        .ring_status (ring_status)
    );

    // FREQUENCY CONTROL
    logic [23:0] freq_word;
    logic        freq_load;
    logic        freq_restart;
    logic [3:0]  freq_busy;
    logic [7:0]  quad_x;
    logic [7:0]  quad_y;
    logic        round_enable;
    logic        expected_epoch;
    logic        freq_settled;
    logic        round_done;
    logic [23:0] round_word;
    logic [23:0] round_result;
    logic [2:0]  controller_state;
    logic [1:0]  controller_m;
    logic [1:0]  controller_k;
    logic        controller_matched;
    logic [7:0]  controller_rounds;
    logic [7:0]  round_peak_bin;
    logic [23:0] controller_freq;
    logic        search_request;
    logic        search_quad;
    logic [5:0]  search_threshold;
    logic [15:0] search_window;
    logic [63:0] search_header;
    logic        search_done;
    logic        match_hit;
    logic [1:0]  match_k;
    logic        quad_found;
    logic [2:0]  quad_index;
    logic [1:0]  quad_value;

    frequency_controller u_frequency_controller (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .hold                (bist_mode),
        .cfg_enable          (core_config.enable),
        .cfg_match_enable    (core_config.match_enable),
        .cfg_track_enable    (core_config.track_enable),
        .cfg_continuous      (core_config.continuous),
        .cfg_freq_init       (core_config.freq_init),
        .cfg_acq_rounds      (core_config.acq_rounds),
        .cfg_match_threshold (core_config.match_threshold),
        .cfg_match_settle    (core_config.match_settle),
        .cfg_match_window    (core_config.match_window),
        .cfg_header          (core_config.header),
        .round_done          (round_done),
        .round_word          (round_word),
        .round_result        (round_result),
        .round_enable        (round_enable),
        .expected_epoch      (expected_epoch),
        .freq_settled        (freq_settled),
        .freq_busy           (freq_busy),
        .freq_word           (freq_word),
        .freq_load           (freq_load),
        .freq_restart        (freq_restart),
        .quad_x              (quad_x),
        .quad_y              (quad_y),
        .search_request      (search_request),
        .search_quad         (search_quad),
        .search_threshold    (search_threshold),
        .search_window       (search_window),
        .search_header       (search_header),
        .search_done         (search_done),
        .match_hit           (match_hit),
        .match_k             (match_k),
        .quad_found          (quad_found),
        .quad_index          (quad_index),
        .quad_value          (quad_value),
        .sts_state           (controller_state),
        .sts_m               (controller_m),
        .sts_k               (controller_k),
        .sts_matched         (controller_matched),
        .sts_rounds          (controller_rounds),
        .sts_freq            (controller_freq)
    );

    header_matcher u_header_matcher (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .hold             (bist_mode),
        .scan_en          (scan_en),
        .tap_valid        ({sc3_out_valid, sc2_out_valid, sc1_out_valid, sc0_out_valid}),
        .tap_ready        ({sc3_out_ready, sc2_out_ready, sc1_out_ready, sc0_out_ready}),
        .tap_data         ({sc3_out_data, sc2_out_data, sc1_out_data, sc0_out_data}),
        .search_request   (search_request),
        .search_quad      (search_quad),
        .search_threshold (search_threshold),
        .search_window    (search_window),
        .search_header    (search_header),
        .search_done      (search_done),
        .match_hit        (match_hit),
        .match_k          (match_k),
        .quad_found       (quad_found),
        .quad_index       (quad_index),
        .quad_value       (quad_value)
    );

    // ESTIMATOR
    logic [3:0]  rp_valid;
    logic [63:0] rp_data;
    logic [3:0]  rp_epoch;
    logic        round_abort;

    // Every load, and the controller's IDLE, abandons the round in flight. A round
    // that started before a load measured the old word, and one that ends after a
    // re-enable may have recorded a word equal to the new FREQ_INIT.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            round_abort <= 1'b1;
        end else begin
            round_abort <= controller_state == 3'd0 || freq_load;      // IDLE
        end
    end

    spectral_estimator u_spectral_estimator (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .hold           (bist_mode || round_abort),
        .scan_en        (scan_en),
        .rp_valid       (rp_valid),
        .rp_data        (rp_data),
        .rp_epoch       (rp_epoch),
        .round_enable   (round_enable),
        .expected_epoch (expected_epoch),
        .freq_current   (controller_freq),
        .freq_settled   (freq_settled),
        .round_done     (round_done),
        .round_word     (round_word),
        .round_result   (round_result),
        .round_peak_bin (round_peak_bin),
        .bist_mode      (bist_mode),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_fail      (estimator_fail)
    );

    // PARTITION PORTS
    logic [3:0]   port_in_valid;
    logic [3:0]   port_in_ready;
    logic [3:0]   partition_in_valid;
    logic [3:0]   partition_in_ready;
    logic [3:0]   partition_rst_n;
    logic [23:0]  partition_freq_word [4];
    logic [3:0]   partition_freq_load;
    logic [3:0]   partition_freq_restart;
    logic [3:0]   partition_freq_busy;
    logic [3:0]   partition_rp_valid;
    logic [63:0]  partition_rp_data;
    logic [3:0]   partition_rp_epoch;
    logic [3:0]   partition_bist_mode;
    logic [3:0]   partition_bist_write;
    logic [3:0]   partition_bist_read;
    logic [6:0]   partition_bist_address [4];
    logic [3:0]   partition_bist_data;
    logic [7:0]   partition_bist_fail;
    logic [7:0]   phase_x [4];
    logic [7:0]   phase_y [4];
    logic [7:0]   scan_link [3];

    assign port_in_valid = {sc3_in_valid, sc2_in_valid, sc1_in_valid, sc0_in_valid};
    assign {sc3_in_ready, sc2_in_ready, sc1_in_ready, sc0_in_ready} = port_in_ready;

    // REGISTER STAGES
    // Each stage holds the top registers of one partition, at its east edge and at its
    // west input gate. The copies of config_loaded stay in the stages because synthesis
    // would merge four identical flops of one module into one.
    for (genvar s = 0; s < 4; s++) begin : g_partition
        distribution_stage u_distribution (
            .clk                    (core_clk),
            .rst_n                  (core_rst_n),
            .partition_rst_n        (partition_rst_n[s]),
            .freq_word              (freq_word),
            .freq_load              (freq_load),
            .freq_restart           (freq_restart),
            .partition_freq_word    (partition_freq_word[s]),
            .partition_freq_load    (partition_freq_load[s]),
            .partition_freq_restart (partition_freq_restart[s]),
            .partition_freq_busy    (partition_freq_busy[s]),
            .partition_rp_valid     (partition_rp_valid[s]),
            .partition_rp_data      (partition_rp_data[16*s +: 16]),
            .partition_rp_epoch     (partition_rp_epoch[s]),
            .freq_busy              (freq_busy[s]),
            .rp_valid               (rp_valid[s]),
            .rp_data                (rp_data[16*s +: 16]),
            .rp_epoch               (rp_epoch[s]),
            .bist_mode              (bist_mode),
            .bist_write             (partition_write),
            .bist_read              (partition_read),
            .bist_address           (bist_address[6:0]),
            .bist_data              (bist_data),
            .partition_bist_mode    (partition_bist_mode[s]),
            .partition_bist_write   (partition_bist_write[s]),
            .partition_bist_read    (partition_bist_read[s]),
            .partition_bist_address (partition_bist_address[s]),
            .partition_bist_data    (partition_bist_data[s]),
            .partition_bist_fail    (partition_bist_fail[2*s +: 2]),
            .bist_fail              (partition_fail[2*s +: 2]),
            .config_loaded          (config_loaded),
            .in_valid               (port_in_valid[s]),
            .in_ready               (port_in_ready[s]),
            .partition_in_valid     (partition_in_valid[s]),
            .partition_in_ready     (partition_in_ready[s])
        );
    end

    // PARTITIONS
    subcarrier_cpe u_sc0 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_link[0]),
        .in_valid      (partition_in_valid[0]),
        .in_data       (sc0_in_data),
        .in_ready      (partition_in_ready[0]),
        .out_valid     (sc0_out_valid),
        .out_data      (sc0_out_data),
        .out_ready     (sc0_out_ready),
        .rp_valid      (partition_rp_valid[0]),
        .rp_data       (partition_rp_data[15:0]),
        .rp_epoch      (partition_rp_epoch[0]),
        .freq_word     (partition_freq_word[0]),
        .freq_load     (partition_freq_load[0]),
        .freq_restart  (partition_freq_restart[0]),
        .freq_busy     (partition_freq_busy[0]),
        .quad_x        (quad_x[1:0]),
        .quad_y        (quad_y[1:0]),
        .cfg_min_valid (core_config.acq_min_valid),
        .cfg_rp_shift  (core_config.acq_rp_shift),
        .sts_phase_x   (phase_x[0]),
        .sts_phase_y   (phase_y[0]),
        .bist_mode     (partition_bist_mode[0]),
        .bist_write    (partition_bist_write[0]),
        .bist_read     (partition_bist_read[0]),
        .bist_address  (partition_bist_address[0]),
        .bist_data     (partition_bist_data[0]),
        .bist_fail     (partition_bist_fail[1:0])
    );

    subcarrier_cpe u_sc1 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_link[0]),
        .scan_out      (scan_link[1]),
        .in_valid      (partition_in_valid[1]),
        .in_data       (sc1_in_data),
        .in_ready      (partition_in_ready[1]),
        .out_valid     (sc1_out_valid),
        .out_data      (sc1_out_data),
        .out_ready     (sc1_out_ready),
        .rp_valid      (partition_rp_valid[1]),
        .rp_data       (partition_rp_data[31:16]),
        .rp_epoch      (partition_rp_epoch[1]),
        .freq_word     (partition_freq_word[1]),
        .freq_load     (partition_freq_load[1]),
        .freq_restart  (partition_freq_restart[1]),
        .freq_busy     (partition_freq_busy[1]),
        .quad_x        (quad_x[3:2]),
        .quad_y        (quad_y[3:2]),
        .cfg_min_valid (core_config.acq_min_valid),
        .cfg_rp_shift  (core_config.acq_rp_shift),
        .sts_phase_x   (phase_x[1]),
        .sts_phase_y   (phase_y[1]),
        .bist_mode     (partition_bist_mode[1]),
        .bist_write    (partition_bist_write[1]),
        .bist_read     (partition_bist_read[1]),
        .bist_address  (partition_bist_address[1]),
        .bist_data     (partition_bist_data[1]),
        .bist_fail     (partition_bist_fail[3:2])
    );

    subcarrier_cpe u_sc2 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_link[1]),
        .scan_out      (scan_link[2]),
        .in_valid      (partition_in_valid[2]),
        .in_data       (sc2_in_data),
        .in_ready      (partition_in_ready[2]),
        .out_valid     (sc2_out_valid),
        .out_data      (sc2_out_data),
        .out_ready     (sc2_out_ready),
        .rp_valid      (partition_rp_valid[2]),
        .rp_data       (partition_rp_data[47:32]),
        .rp_epoch      (partition_rp_epoch[2]),
        .freq_word     (partition_freq_word[2]),
        .freq_load     (partition_freq_load[2]),
        .freq_restart  (partition_freq_restart[2]),
        .freq_busy     (partition_freq_busy[2]),
        .quad_x        (quad_x[5:4]),
        .quad_y        (quad_y[5:4]),
        .cfg_min_valid (core_config.acq_min_valid),
        .cfg_rp_shift  (core_config.acq_rp_shift),
        .sts_phase_x   (phase_x[2]),
        .sts_phase_y   (phase_y[2]),
        .bist_mode     (partition_bist_mode[2]),
        .bist_write    (partition_bist_write[2]),
        .bist_read     (partition_bist_read[2]),
        .bist_address  (partition_bist_address[2]),
        .bist_data     (partition_bist_data[2]),
        .bist_fail     (partition_bist_fail[5:4])
    );

    subcarrier_cpe u_sc3 (
        .clk           (core_clk),
        .rst_n         (partition_rst_n[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_link[2]),
        .scan_out      (scan_out),
        .in_valid      (partition_in_valid[3]),
        .in_data       (sc3_in_data),
        .in_ready      (partition_in_ready[3]),
        .out_valid     (sc3_out_valid),
        .out_data      (sc3_out_data),
        .out_ready     (sc3_out_ready),
        .rp_valid      (partition_rp_valid[3]),
        .rp_data       (partition_rp_data[63:48]),
        .rp_epoch      (partition_rp_epoch[3]),
        .freq_word     (partition_freq_word[3]),
        .freq_load     (partition_freq_load[3]),
        .freq_restart  (partition_freq_restart[3]),
        .freq_busy     (partition_freq_busy[3]),
        .quad_x        (quad_x[7:6]),
        .quad_y        (quad_y[7:6]),
        .cfg_min_valid (core_config.acq_min_valid),
        .cfg_rp_shift  (core_config.acq_rp_shift),
        .sts_phase_x   (phase_x[3]),
        .sts_phase_y   (phase_y[3]),
        .bist_mode     (partition_bist_mode[3]),
        .bist_write    (partition_bist_write[3]),
        .bist_read     (partition_bist_read[3]),
        .bist_address  (partition_bist_address[3]),
        .bist_data     (partition_bist_data[3]),
        .bist_fail     (partition_bist_fail[7:6])
    );

    // STATUS
    assign core_status.bist_done    = bist_done;
    assign core_status.bist_running = bist_running;
    assign core_status.bist_fail    = bist_fail;
    assign core_status.freq         = controller_freq;
    assign core_status.peak_bin     = round_peak_bin;
    assign core_status.rounds       = controller_rounds;
    assign core_status.matched      = controller_matched;
    assign core_status.k            = controller_k;
    assign core_status.m            = controller_m;
    assign core_status.state        = controller_state;
    assign core_status.quad         = {quad_y[7:6], quad_x[7:6], quad_y[5:4], quad_x[5:4],
                                       quad_y[3:2], quad_x[3:2], quad_y[1:0], quad_x[1:0]};
    assign core_status.phase        = {phase_y[3], phase_x[3], phase_y[2], phase_x[2],
                                       phase_y[1], phase_x[1], phase_y[0], phase_x[0]};

endmodule
