// Owner of the frequency word: acquisition, header match, quadrant search and tracking.
module frequency_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hold,                // memory test, acts as reset

    // CONFIGURATION
    input  logic        cfg_enable,
    input  logic        cfg_match_enable,
    input  logic        cfg_track_enable,
    input  logic        cfg_continuous,
    input  logic [23:0] cfg_freq_init,
    input  logic [3:0]  cfg_acq_rounds,
    input  logic [5:0]  cfg_match_threshold,
    input  logic [7:0]  cfg_match_settle,    // units of 16 cycles
    input  logic [15:0] cfg_match_window,
    input  logic [63:0] cfg_header,

    // ESTIMATOR
    input  logic        round_done,
    input  logic [23:0] round_word,
    input  logic [23:0] round_result,
    output logic        round_enable,
    output logic        expected_epoch,
    output logic        freq_settled,

    // DISTRIBUTION
    input  logic [3:0]  freq_busy,           // registered copies, subcarrier s in bit s
    output logic [23:0] freq_word,
    output logic        freq_load,
    output logic        freq_restart,
    output logic [7:0]  quad_x,              // subcarrier s in bits 2s+1:2s
    output logic [7:0]  quad_y,

    // HEADER MATCHER
    output logic        search_request,
    output logic        search_quad,
    output logic [5:0]  search_threshold,
    output logic [15:0] search_window,
    output logic [63:0] search_header,
    input  logic        search_done,
    input  logic        match_hit,
    input  logic [1:0]  match_k,
    input  logic        quad_found,
    input  logic [2:0]  quad_index,
    input  logic [1:0]  quad_value,

    // STATUS
    output logic [2:0]  sts_state,
    output logic [1:0]  sts_m,
    output logic [1:0]  sts_k,
    output logic        sts_matched,
    output logic [7:0]  sts_rounds,
    output logic [23:0] sts_freq
);

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        ACQUIRE = 3'd1,
        MATCH   = 3'd2,
        QUAD    = 3'd3,
        TRACK   = 3'd4
    } state_t;

    // Steps of MATCH and QUAD
    typedef enum logic [1:0] {
        LOAD   = 2'd0,
        WAIT   = 2'd1,
        SETTLE = 2'd2,
        SEARCH = 2'd3
    } step_t;

    // A partition's freq_busy reaches these ports about 4 cycles after a load,
    // so busy is read only from the 9th cycle after the load.
    localparam logic [3:0] BUSY_GUARD = 4'd9;

    logic        reset;

    state_t      state;
    step_t       step;
    logic [23:0] base_word;
    logic [1:0]  m;
    logic [1:0]  k;
    logic        matched;
    logic        restore;                    // the last m missed, load the base word back
    logic [3:0]  acquire_count;
    logic [7:0]  rounds;
    logic [3:0]  guard;
    logic [11:0] settle_count;

    logic        load_idle;
    logic        round_applies;
    logic        acquire_done;
    logic [23:0] match_word;
    logic [23:0] step_word;

    logic        send;
    logic [23:0] send_word;
    logic        send_restart;

    assign reset = !rst_n || hold;

    // LOAD TIMING
    assign load_idle = guard == 4'd0 && freq_busy == 4'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            guard <= 4'd0;
        end else if (send) begin
            guard <= BUSY_GUARD;
        end else if (guard != 4'd0) begin
            guard <= guard - 4'd1;
        end
    end

    // CANDIDATE WORDS
    assign match_word = {base_word[23:20] + {2'b00, m}, base_word[19:0]};
    assign step_word = {base_word[23:20] + {k, m}, base_word[19:0]};

    assign round_applies = round_done && round_word == freq_word && load_idle;
    assign acquire_done = acquire_count >= cfg_acq_rounds;

    // LOAD SELECT
    always_comb begin
        send = 1'b0;
        send_word = freq_word;
        send_restart = 1'b0;
        if (cfg_enable) begin
            case (state)
                IDLE: begin
                    send = load_idle;
                    send_word = cfg_freq_init;
                    send_restart = 1'b1;
                end
                ACQUIRE: begin
                    send = !acquire_done && round_applies;
                    send_word = round_result;
                end
                MATCH: begin
                    send = step == LOAD && load_idle;
                    send_word = restore ? base_word : match_word;
                    send_restart = 1'b1;
                end
                QUAD: begin
                    send = step == LOAD && load_idle;
                    send_word = step_word;
                    send_restart = 1'b1;
                end
                default: begin                                   // TRACK
                    send = cfg_track_enable && round_applies;
                    send_word = round_result;
                end
            endcase
        end
    end

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            step <= LOAD;
            base_word <= 24'd0;
            m <= 2'd0;
            k <= 2'd0;
            matched <= 1'b0;
            restore <= 1'b0;
            acquire_count <= 4'd0;
            rounds <= 8'd0;
            settle_count <= 12'd0;
            search_request <= 1'b0;
        end else if (!cfg_enable) begin
            state <= IDLE;
            step <= LOAD;
            search_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (send) begin
                        state <= ACQUIRE;
                        m <= 2'd0;
                        k <= 2'd0;
                        matched <= 1'b0;
                        acquire_count <= 4'd0;
                        rounds <= 8'd0;
                    end
                end

                ACQUIRE: begin
                    if (acquire_done) begin
                        if (cfg_match_enable) begin
                            state <= MATCH;
                            m <= 2'd0;
                            k <= 2'd0;
                            matched <= 1'b0;
                        end else begin
                            state <= TRACK;
                        end
                        step <= LOAD;
                        base_word <= freq_word;
                        restore <= 1'b0;
                    end else if (send) begin
                        acquire_count <= acquire_count + 4'd1;
                        rounds <= rounds + 8'd1;
                    end
                end

                MATCH, QUAD: begin
                    case (step)
                        LOAD: begin
                            if (send && restore) begin
                                state <= ACQUIRE;
                                restore <= 1'b0;
                                acquire_count <= 4'd0;
                            end else if (send) begin
                                step <= WAIT;
                            end
                        end
                        WAIT: begin
                            if (load_idle) begin
                                step <= SETTLE;
                                settle_count <= {cfg_match_settle, 4'd0};
                            end
                        end
                        SETTLE: begin
                            if (settle_count == 12'd0) begin
                                step <= SEARCH;
                                search_request <= 1'b1;
                            end else begin
                                settle_count <= settle_count - 12'd1;
                            end
                        end
                        SEARCH: begin
                            if (search_done) begin
                                search_request <= 1'b0;
                                step <= LOAD;
                                if (state == QUAD && cfg_continuous) begin
                                    state <= ACQUIRE;
                                    acquire_count <= 4'd0;
                                end else if (state == QUAD) begin
                                    state <= TRACK;
                                end else if (match_hit) begin
                                    state <= QUAD;
                                    k <= match_k;
                                    matched <= 1'b1;
                                end else if (m == 2'd3) begin
                                    restore <= 1'b1;
                                end else begin
                                    m <= m + 2'd1;
                                end
                            end
                        end
                    endcase
                end

                default: begin                                   // TRACK
                    if (send) begin
                        rounds <= rounds + 8'd1;
                    end
                end
            endcase
        end
    end

    // SEARCH SETUP
    // Taken when a search starts, so a ring write during a search does not disturb it.
    always_ff @(posedge clk) begin
        if (reset) begin
            search_quad <= 1'b0;
            search_threshold <= 6'd0;
            search_window <= 16'd0;
        end else if (step == SETTLE) begin
            search_quad <= state == QUAD;
            search_threshold <= cfg_match_threshold;
            search_window <= cfg_match_window;
        end
    end

    always_ff @(posedge clk) begin
        if (step == SETTLE) begin
            search_header <= cfg_header;
        end
    end

    // FREQUENCY WORD
    always_ff @(posedge clk) begin
        if (reset) begin
            freq_word <= 24'd0;
            freq_load <= 1'b0;
            freq_restart <= 1'b0;
            expected_epoch <= 1'b0;
            freq_settled <= 1'b0;
        end else begin
            freq_load <= send;
            freq_restart <= send && send_restart;
            expected_epoch <= expected_epoch ^ send;
            freq_settled <= load_idle && !send;
            if (send) begin
                freq_word <= send_word;
            end
        end
    end

    // QUADRANT CORRECTIONS
    // A restart clears the unwrap history, so the corrections found against it no longer apply.
    always_ff @(posedge clk) begin
        if (reset) begin
            quad_x <= 8'd0;
            quad_y <= 8'd0;
        end else if (send && send_restart) begin
            quad_x <= 8'd0;
            quad_y <= 8'd0;
        end else if (state == QUAD && step == SEARCH && quad_found) begin
            // Constant slices only. A slice at a variable position reaches the netlist as
            // a shift by a negative amount, which not every simulator reads alike.
            for (int s = 0; s < 4; s++) begin
                if (quad_index == 3'(2 * s)) begin
                    quad_x[2 * s +: 2] <= quad_value;
                end
                if (quad_index == 3'(2 * s + 1)) begin
                    quad_y[2 * s +: 2] <= quad_value;
                end
            end
        end
    end

    // ESTIMATOR ENABLE AND STATUS
    always_ff @(posedge clk) begin
        if (reset) begin
            round_enable <= 1'b0;
        end else begin
            round_enable <= cfg_enable && ((state == ACQUIRE && !acquire_done) || (state == TRACK && cfg_track_enable));
        end
    end

    assign sts_state = state;
    assign sts_m = m;
    assign sts_k = k;
    assign sts_matched = matched;
    assign sts_rounds = rounds;
    assign sts_freq = freq_word;

endmodule
