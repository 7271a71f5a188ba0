module subcarrier_cpe_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // CASE FILE LAYOUT
    localparam int HEADER_WORDS  = 16;
    localparam int SEGMENT_WORDS = 32;
    localparam int MAX_SEGMENTS  = 8;
    localparam int CONTROL_WORDS = HEADER_WORDS + SEGMENT_WORDS * MAX_SEGMENTS;
    localparam int MAX_ADVANCES  = 16384;
    localparam int MAX_WORDS     = 12288;
    localparam int MAX_BLOCKS    = 1024;
    localparam int MAX_LOADS     = 64;

    localparam int HEADER_SEGMENTS   = 0;
    localparam int HEADER_FLAGS      = 1;
    localparam int HEADER_FAULT_MASK = 2;
    localparam int HEADER_MAX_CYCLES = 3;
    localparam int HEADER_SEED       = 4;
    localparam int HEADER_LINK_RATE  = 5;   // segments with the link-rate check, one bit each

    localparam int FIELD_ADVANCES        = 0;
    localparam int FIELD_END_ACTION      = 1;
    localparam int FIELD_CONFIG          = 2;
    localparam int FIELD_READY_POLICY    = 3;
    localparam int FIELD_READY_PERCENT   = 4;
    localparam int FIELD_SOURCE_POLICY   = 5;
    localparam int FIELD_SOURCE_PERCENT  = 6;
    localparam int FIELD_SCHEDULE_OFFSET = 7;
    localparam int FIELD_IN_OFFSET       = 8;
    localparam int FIELD_IN_COUNT        = 9;
    localparam int FIELD_OUT_OFFSET      = 10;
    localparam int FIELD_OUT_COUNT       = 11;
    localparam int FIELD_RP_OFFSET       = 12;
    localparam int FIELD_RP_COUNT        = 13;
    localparam int FIELD_PHASE_OFFSET    = 14;
    localparam int FIELD_PHASE_COUNT     = 15;
    localparam int FIELD_LOAD_OFFSET     = 16;
    localparam int FIELD_LOAD_COUNT      = 17;
    localparam int FIELD_END_STALL       = 18;
    localparam int FIELD_END_LENGTH      = 19;
    localparam int FIELD_BURST_LENGTH    = 20;
    localparam int FIELD_BURST_PERMILLE  = 21;
    localparam int FIELD_END_READY       = 22;
    localparam int FIELD_CHANGE_COUNT    = 23;
    localparam int FIELD_CHANGES         = 24;   // one word each: advance, then the pin values
    localparam int MAX_CHANGES           = 8;

    localparam int END_DRAIN = 0;
    localparam int END_RESET = 1;
    localparam int END_BIST  = 2;
    localparam int END_DRAIN_RESET = 3;   // every word and sample delivered, then a reset

    localparam int READY_ALWAYS  = 0;
    localparam int READY_RANDOM  = 1;
    localparam int READY_WAITING = 2;
    localparam int READY_BURSTS  = 3;
    localparam int READY_DROP    = 4;   // low in the cycle after out_valid rises
    localparam int READY_TOGGLE  = 5;
    localparam int READY_HELD    = 6;   // raised only for a word already held a cycle

    localparam int SOURCE_EAGER = 0;
    localparam int SOURCE_LATE  = 1;

    localparam int RUN_THROUGHPUT = 1;
    localparam int RUN_FAULT      = 2;

    localparam int LOAD_STALL  = 1;
    localparam int LOAD_FREE   = 2;   // as soon as freq_busy is 0 within the window
    localparam int LOAD_HAMMER = 4;   // ignored loads in every busy cycle after it
    localparam int LOAD_SECOND = 8;   // one ignored load in the next cycle

    localparam int MODE_START     = 0;
    localparam int MODE_RUN       = 1;
    localparam int MODE_END_STALL = 2;
    localparam int MODE_RESET     = 3;
    localparam int MODE_BIST      = 4;
    localparam int MODE_TAIL      = 5;

    localparam int START_RESET_CYCLES = 8;
    localparam int TAIL_CYCLES        = 64;
    localparam int IDLE_LIMIT         = 3000;
    localparam int LATENCY_LIMIT      = 96;
    localparam int LATENCY_EMPTY      = 73;  // accepted into an empty queue
    localparam int BIST_SETTLE        = 4;
    localparam int BIST_TAIL          = 10;
    localparam int BIST_DEPTH         = 128;
    localparam int MAX_ERRORS         = 12;

    localparam int RULE_READY_AFTER_RESET = 0;
    localparam int RULE_SAMPLE_IN_STALL   = 1;

    // DUT PORTS
    logic         clk;
    logic         rst_n;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;
    logic         in_valid;
    logic [127:0] in_data;
    logic         in_ready;
    logic         out_valid;
    logic [127:0] out_data;
    logic         out_ready;
    logic         rp_valid;
    logic [15:0]  rp_data;
    logic         rp_epoch;
    logic [23:0]  freq_word;
    logic         freq_load;
    logic         freq_restart;
    logic         freq_busy;
    logic [1:0]   quad_x;
    logic [1:0]   quad_y;
    logic [5:0]   cfg_min_valid;
    logic [3:0]   cfg_rp_shift;
    logic [7:0]   sts_phase_x;
    logic [7:0]   sts_phase_y;
    logic         bist_mode;
    logic         bist_write;
    logic         bist_read;
    logic [6:0]   bist_address;
    logic         bist_data;
    logic [1:0]   bist_fail;

    subcarrier_cpe dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_ready      (in_ready),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_ready     (out_ready),
        .rp_valid      (rp_valid),
        .rp_data       (rp_data),
        .rp_epoch      (rp_epoch),
        .freq_word     (freq_word),
        .freq_load     (freq_load),
        .freq_restart  (freq_restart),
        .freq_busy     (freq_busy),
        .quad_x        (quad_x),
        .quad_y        (quad_y),
        .cfg_min_valid (cfg_min_valid),
        .cfg_rp_shift  (cfg_rp_shift),
        .sts_phase_x   (sts_phase_x),
        .sts_phase_y   (sts_phase_y),
        .bist_mode     (bist_mode),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_fail     (bist_fail)
    );

    // CASE DATA
    logic [31:0]  control    [CONTROL_WORDS];
    logic [31:0]  schedule   [MAX_ADVANCES / 32];
    logic [127:0] in_words   [MAX_WORDS];
    logic [127:0] out_words  [MAX_WORDS];
    logic [16:0]  rp_samples [MAX_WORDS];
    logic [15:0]  phases     [MAX_BLOCKS];
    logic [31:0]  loads      [4 * MAX_LOADS];

    string test_name;
    string case_path;
    real   period_ns;

    // RUN STATE
    int          errors;
    longint      cycle;
    int          mode;
    int          mode_cycles;
    int          segment;
    int          segment_count;
    int          run_flags;
    logic [31:0] link_rate_segments;
    logic [1:0]  fault_mask;
    longint      max_cycles;
    logic [31:0] random_state;
    logic        next_rst_n;
    logic        next_bist_mode;
    int          reset_cycles;
    logic        checks_armed;
    logic [7:0]  rules_reported;
    logic        stopping;

    // segment fields
    int segment_advances;
    int end_action;
    int ready_policy;
    int ready_percent;
    int source_policy;
    int source_percent;
    int schedule_offset;
    int in_offset;
    int in_count;
    int out_offset;
    int out_count;
    int rp_offset;
    int rp_count;
    int phase_offset;
    int phase_count;
    int load_offset;
    int load_count;
    int end_stall;
    int end_length;
    int burst_length;
    int burst_permille;
    int end_ready;
    int change_count;
    int change_index;

    // advances and words of the current segment
    int word_advance     [MAX_WORDS];
    int word_last_bubble [MAX_WORDS];
    int word_accept_done [MAX_WORDS];
    int advance_count;
    int queue_count;
    int words_accepted;
    int words_entered;
    int words_delivered;
    int samples_seen;
    int idle_cycles;
    int burst_remaining;

    // previous cycle at the ports
    logic         previous_out_valid;
    logic         previous_out_ready;
    logic [127:0] previous_out_data;
    logic [127:0] last_delivered_data;
    logic         previous_in_valid;
    logic         previous_in_ready;
    logic         previous_freq_busy;
    logic         earlier_out_valid;

    // measurements
    int     latency_max;
    int     latency_entry;
    logic   latency_entry_known;
    int     rp_lag;
    logic   last_epoch;
    logic   rp_lag_known;
    longint first_delivery_cycle;
    longint last_delivery_cycle;
    longint first_delivery_ns;
    longint last_delivery_ns;
    realtime virus_start_ns;
    realtime virus_end_ns;
    int     window_deliveries;
    int     total_deliveries;
    int     stall_cycles;
    int     loads_in_stall;
    int     loads_first_free;
    int     loads_ignored;
    int     drops_after_rise;
    int     first_cycle_accepts;
    int     first_cycle_ready;

    // frequency loads
    int     load_index;
    int     load_hold;
    logic   load_in_flight;
    int     load_mark;
    longint load_cycle;
    logic   hammer_active;
    logic   second_pending;

    // status phases
    int         phase_pointer_x;
    int         phase_pointer_y;
    logic [7:0] phase_current_x;
    logic [7:0] phase_current_y;

    // memory test
    int bist_cycle;
    int fault_value;          // stuck value of the injected fault
    int fault_read;           // cycle of the first read that meets it

    // HELPERS
    function automatic int field(int index, int name);
        return int'(control[HEADER_WORDS + SEGMENT_WORDS * index + name]);
    endfunction

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic logic chance(int percent);
        return int'(next_random() % 100) < percent;
    endfunction

    function automatic logic [127:0] random_word();
        return {next_random(), next_random(), next_random(), next_random()};
    endfunction

    function automatic logic scheduled_word(int advance);
        if (advance >= segment_advances) begin
            return 1'b0;
        end
        return schedule[schedule_offset + advance / 32][advance % 32];
    endfunction

    task automatic fail(string message);
        if (stopping) begin
            return;
        end
        errors++;
        $display("BENCH FAIL %s: cycle %0d segment %0d advance %0d: %s",
                 test_name, cycle, segment, advance_count, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
            stopping = 1'b1;
            $finish(0);
        end
    endtask

    task automatic note(string message);
        if (!stopping) begin
            $display("note: %s", message);
        end
    endtask

    // Some rules are reported once per run, so that the other checks stay readable.
    task automatic fail_once(int rule, string message);
        if (!rules_reported[rule]) begin
            rules_reported[rule] = 1'b1;
            fail({message, " (reported once)"});
        end
    endtask

    // SEGMENT START
    task automatic start_segment(int index);
        int words;
        int last_bubble;

        segment          = index;
        segment_advances = field(index, FIELD_ADVANCES);
        end_action       = field(index, FIELD_END_ACTION);
        ready_policy     = field(index, FIELD_READY_POLICY);
        ready_percent    = field(index, FIELD_READY_PERCENT);
        source_policy    = field(index, FIELD_SOURCE_POLICY);
        source_percent   = field(index, FIELD_SOURCE_PERCENT);
        schedule_offset  = field(index, FIELD_SCHEDULE_OFFSET);
        in_offset        = field(index, FIELD_IN_OFFSET);
        in_count         = field(index, FIELD_IN_COUNT);
        out_offset       = field(index, FIELD_OUT_OFFSET);
        out_count        = field(index, FIELD_OUT_COUNT);
        rp_offset        = field(index, FIELD_RP_OFFSET);
        rp_count         = field(index, FIELD_RP_COUNT);
        phase_offset     = field(index, FIELD_PHASE_OFFSET);
        phase_count      = field(index, FIELD_PHASE_COUNT);
        load_offset      = field(index, FIELD_LOAD_OFFSET);
        load_count       = field(index, FIELD_LOAD_COUNT);
        end_stall        = field(index, FIELD_END_STALL);
        end_length       = field(index, FIELD_END_LENGTH);
        burst_length     = field(index, FIELD_BURST_LENGTH);
        burst_permille   = field(index, FIELD_BURST_PERMILLE);
        end_ready        = field(index, FIELD_END_READY);
        change_count     = field(index, FIELD_CHANGE_COUNT);
        change_index     = 0;
        if (change_count > MAX_CHANGES) begin
            fail($sformatf("case data: %0d configuration changes", change_count));
            change_count = MAX_CHANGES;
        end

        // entry advance of every word and the last bubble before it
        words       = 0;
        last_bubble = -1;
        for (int advance = 0; advance < segment_advances; advance++) begin
            if (scheduled_word(advance)) begin
                word_advance[words]     = advance;
                word_last_bubble[words] = last_bubble;
                words++;
            end else begin
                last_bubble = advance;
            end
        end
        if (words != in_count) begin
            fail($sformatf("case data: schedule holds %0d words, segment lists %0d", words, in_count));
        end
        if (in_count > 0 && word_advance[0] == 0) begin
            fail("case data: advance 0 cannot carry a word");
        end

        advance_count   = 0;
        queue_count     = 0;
        words_accepted  = 0;
        words_entered   = 0;
        words_delivered = 0;
        samples_seen    = 0;
        idle_cycles     = 0;
        burst_remaining = 0;
        load_index      = 0;
        load_hold       = 0;
        load_in_flight  = 1'b0;
        hammer_active   = 1'b0;
        second_pending  = 1'b0;
        phase_pointer_x = -1;
        phase_pointer_y = -1;
        phase_current_x = 8'd0;
        phase_current_y = 8'd0;
        last_epoch      = 1'b0;
    endtask

    // CONFIGURATION PINS
    // A segment's own values are applied in reset, its changes in traffic.
    task automatic apply_config(int index);
        drive_config(control[HEADER_WORDS + SEGMENT_WORDS * index + FIELD_CONFIG][15:0]);
    endtask

    task automatic drive_config(logic [15:0] value);
        quad_x        = value[1:0];
        quad_y        = value[3:2];
        cfg_min_valid = value[9:4];
        cfg_rp_shift  = value[15:12];
    endtask

    // OUTPUT READY
    function automatic logic choose_out_ready(logic load_wants_stall);
        logic ready;

        case (ready_policy)
            READY_ALWAYS: begin
                ready = 1'b1;
            end
            READY_RANDOM: begin
                ready = chance(ready_percent);
            end
            READY_WAITING: begin
                ready = previous_out_valid && chance(ready_percent);
            end
            READY_BURSTS: begin
                if (burst_remaining > 0) begin
                    burst_remaining--;
                    ready = 1'b0;
                end else if (int'(next_random() % 1000) < burst_permille) begin
                    burst_remaining = burst_length - 1;
                    ready = 1'b0;
                end else begin
                    ready = chance(ready_percent);
                end
            end
            READY_DROP: begin
                if (out_valid && !previous_out_valid) begin
                    ready = 1'b1;
                end else if (previous_out_valid && !earlier_out_valid) begin
                    ready = 1'b0;
                end else begin
                    ready = chance(ready_percent);
                end
            end
            READY_TOGGLE: begin
                ready = !previous_out_ready;
            end
            READY_HELD: begin
                ready = previous_out_valid && !previous_out_ready && out_valid && chance(ready_percent);
            end
            default: begin
                ready = 1'b1;
            end
        endcase

        if (load_wants_stall || load_hold > 0) begin
            ready = 1'b0;
        end
        if ((mode == MODE_END_STALL || mode == MODE_RESET || mode == MODE_BIST) && end_ready == 0) begin
            ready = 1'b0;
        end
        if (mode == MODE_START) begin
            ready = 1'b0;
        end
        return ready;
    endfunction

    // MEMORY TEST SEQUENCE
    // March C- over the 128 words: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.
    task automatic drive_bist(int step);
        int element;
        int offset;
        int address;
        logic read;
        logic value;

        bist_write   = 1'b0;
        bist_read    = 1'b0;
        bist_address = 7'(next_random());
        bist_data    = next_random() % 2 == 0;
        if (step < 0 || step >= BIST_DEPTH * 10) begin
            return;
        end

        if (step < BIST_DEPTH) begin
            element = 0;
            offset  = step;
        end else if (step < BIST_DEPTH * 9) begin
            element = 1 + (step - BIST_DEPTH) / (2 * BIST_DEPTH);
            offset  = (step - BIST_DEPTH) % (2 * BIST_DEPTH);
        end else begin
            element = 5;
            offset  = step - BIST_DEPTH * 9;
        end

        case (element)
            0: begin
                address = offset;
                read    = 1'b0;
                value   = 1'b0;
            end
            1, 2: begin
                address = offset / 2;
                read    = offset % 2 == 0;
                value   = (element == 1) ^ read;
            end
            3, 4: begin
                address = BIST_DEPTH - 1 - offset / 2;
                read    = offset % 2 == 0;
                value   = (element == 3) ^ read;
            end
            default: begin
                address = BIST_DEPTH - 1 - offset;
                read    = 1'b1;
                value   = 1'b0;
            end
        endcase

        bist_address = 7'(address);
        bist_data    = value;
        bist_write   = !read;
        bist_read    = read;
    endtask

    // ONE CYCLE
    // Runs in the middle of every cycle. Reset and memory test pins for this cycle are
    // already applied, so the outputs seen here are the ones sampled at the next edge.
    task automatic step();
        logic   reset_now;
        logic   stalled;
        logic   advance;
        int     queue_start;
        int     advances_done;
        logic   source_active;
        logic   next_stalled;
        logic   next_reset;
        logic   next_advance;
        logic   load_wants_stall;
        logic   window;
        logic   last_chance;
        logic   pulse;
        logic   pulse_ignored;
        logic   offer;
        logic   accepted;
        logic   delivered;
        int     load_low;
        int     load_high;
        int     load_flags;
        logic [31:0] load_data;
        logic [31:0] change;
        int     k;
        int     latency;
        int     wait_advances;
        int     block;
        logic   found;

        // bist_mode holds the datapath exactly as rst_n does, a sample may still leave in the first cycle
        reset_now = !rst_n || bist_mode;
        stalled   = previous_out_valid && !previous_out_ready;
        reset_cycles = reset_now ? reset_cycles + 1 : 0;
        advance   = (mode == MODE_RUN || mode == MODE_END_STALL || mode == MODE_TAIL) && !reset_now && !stalled;
        if (stalled && !reset_now) begin
            stall_cycles++;
        end

        // INPUT QUEUE ENTRY
        queue_start = queue_count;
        if (advance) begin
            if ((queue_count > 0) != scheduled_word(advance_count)) begin
                fail($sformatf("advance %0d entered %s, the schedule has %s", advance_count,
                               queue_count > 0 ? "a word" : "a bubble",
                               scheduled_word(advance_count) ? "a word" : "a bubble"));
            end
            if (queue_count > 0) begin
                queue_count--;
                words_entered++;
                virus_end_ns = $realtime + period_ns / 2.0;
            end
            advance_count++;
        end
        advances_done = advance_count;

        // SEQUENCE
        next_rst_n     = 1'b1;
        next_bist_mode = 1'b0;
        mode_cycles++;
        case (mode)
            MODE_START: begin
                if (mode_cycles < START_RESET_CYCLES) begin
                    next_rst_n = 1'b0;
                end
            end
            MODE_RUN: begin
                if (advance_count >= segment_advances && (end_action == END_RESET || end_action == END_BIST)) begin
                    mode        = MODE_END_STALL;
                    mode_cycles = 0;
                    if (change_index != change_count) begin
                        fail($sformatf("%0d of %0d configuration changes made", change_index, change_count));
                    end
                end
            end
            MODE_END_STALL: begin
            end
            MODE_RESET: begin
                if (mode_cycles < end_length) begin
                    next_rst_n = 1'b0;
                end
            end
            MODE_BIST: begin
                if (mode_cycles < BIST_SETTLE + BIST_DEPTH * 10 + BIST_TAIL) begin
                    next_bist_mode = 1'b1;
                end
            end
            default: begin
            end
        endcase
        if (mode == MODE_END_STALL && mode_cycles >= end_stall) begin
            next_rst_n     = end_action != END_RESET;
            next_bist_mode = end_action == END_BIST;
        end
        if (mode == MODE_TAIL && mode_cycles >= TAIL_CYCLES && end_action == END_DRAIN_RESET) begin
            next_rst_n = 1'b0;
        end
        next_reset = !next_rst_n || next_bist_mode;
        source_active = mode == MODE_RUN && !reset_now;

        // FREQUENCY BUSY
        if (checks_armed && !reset_now && mode != MODE_START) begin
            if (load_in_flight && cycle > load_cycle) begin
                if (!freq_busy && advances_done - (advance ? 1 : 0) <= load_mark) begin
                    fail($sformatf("freq_busy is 0 before the marked advance %0d has passed", load_mark));
                end
                if (cycle == load_cycle + 1 && !freq_busy) begin
                    fail("freq_busy did not rise in the cycle after the load");
                end
                if (freq_busy && advances_done - (advance ? 1 : 0)
                        > load_mark + (latency_entry_known ? latency_entry : LATENCY_LIMIT) + 1) begin
                    fail($sformatf("freq_busy still 1 after the marked advance %0d reached the output", load_mark));
                end
                if (!freq_busy) begin
                    load_in_flight = 1'b0;
                    hammer_active  = 1'b0;
                end
            end else if (!load_in_flight && freq_busy) begin
                fail("freq_busy is 1 with no load in flight");
            end
        end

        // LOAD WINDOW
        load_wants_stall = 1'b0;
        window           = 1'b0;
        load_low         = 0;
        load_high        = 0;
        load_flags       = 0;
        load_data        = '0;
        if (source_active && load_index < load_count) begin
            load_low   = int'(loads[4 * (load_offset + load_index)]);
            load_high  = int'(loads[4 * (load_offset + load_index) + 1]);
            load_flags = int'(loads[4 * (load_offset + load_index) + 2]);
            load_data  = loads[4 * (load_offset + load_index) + 3];
            window     = advances_done >= load_low && advances_done <= load_high;
            load_wants_stall = window && (load_flags & LOAD_STALL) != 0 && !freq_busy;
            if (advances_done > load_high) begin
                fail($sformatf("load %0d missed its window %0d to %0d", load_index, load_low, load_high));
                load_index++;
                window = 1'b0;
            end
        end

        // OUTPUT READY
        out_ready = choose_out_ready(load_wants_stall);
        if (load_hold > 0) begin
            load_hold--;
        end
        next_stalled = out_valid && !out_ready && !reset_now;
        next_advance = !next_stalled && !next_reset;

        // FREQUENCY LOADS
        pulse         = 1'b0;
        pulse_ignored = 1'b0;
        last_chance   = window && advances_done == load_high && next_advance;
        if (window && !freq_busy && !load_in_flight) begin
            if ((load_flags & LOAD_STALL) != 0) begin
                pulse = stalled || last_chance;
                if (!stalled && last_chance) begin
                    fail($sformatf("load %0d: no stalled cycle within its window", load_index));
                end
            end else if ((load_flags & LOAD_FREE) != 0) begin
                pulse = 1'b1;
            end else begin
                pulse = last_chance;
            end
        end else if (last_chance) begin
            fail($sformatf("load %0d: freq_busy is still 1 in the last cycle of its window", load_index));
        end
        if (!pulse && freq_busy && (hammer_active || second_pending)) begin
            pulse_ignored = 1'b1;
        end
        second_pending = 1'b0;

        if (pulse) begin
            freq_load    = 1'b1;
            freq_word    = load_data[23:0];
            freq_restart = load_data[24];
            if (stalled) begin
                loads_in_stall++;
            end
            if ((load_flags & LOAD_FREE) != 0 && previous_freq_busy) begin
                loads_first_free++;
            end
            load_in_flight = 1'b1;
            load_mark      = 32 * ((advances_done + 31) / 32);
            load_cycle     = cycle;
            hammer_active  = (load_flags & LOAD_HAMMER) != 0;
            second_pending = (load_flags & LOAD_SECOND) != 0;
            load_hold      = (load_flags >> 8) & 255;
            load_index++;
            note($sformatf("load %0d word %06h restart %0d in cycle %0d before advance %0d%s", load_index - 1,
                     load_data[23:0], load_data[24], cycle, advances_done, stalled ? string'(" in a stall") : string'("")));
        end else if (pulse_ignored) begin
            freq_load    = 1'b1;
            freq_word    = 24'(next_random());
            freq_restart = next_random() % 2 == 0;
            loads_ignored++;
        end else begin
            freq_load    = 1'b0;
            freq_word    = 24'(next_random());
            freq_restart = next_random() % 2 == 0;
        end

        // SOURCE
        offer = 1'b0;
        if (mode == MODE_RESET || mode == MODE_BIST) begin
            // the next segment's first word is offered in every cycle of reset
            if (segment + 1 < segment_count && field(segment + 1, FIELD_IN_COUNT) > 0) begin
                offer   = 1'b1;
                in_data = in_words[field(segment + 1, FIELD_IN_OFFSET)];
            end
        end else if (source_active && words_accepted < in_count) begin
            k = words_accepted;
            if (previous_in_valid && !previous_in_ready && mode_cycles > 1) begin
                offer = 1'b1;
            end else if (advances_done > word_last_bubble[k]) begin
                if (source_policy == SOURCE_EAGER) begin
                    offer = 1'b1;
                end else if (source_policy == SOURCE_LATE) begin
                    offer = (next_advance && advances_done == word_advance[k]) || chance(source_percent);
                end
            end
            if (offer) begin
                in_data = in_words[in_offset + k];
            end
        end
        in_valid = offer;
        if (!offer) begin
            in_data = random_word();
        end

        if ((mode == MODE_RESET || mode == MODE_BIST) && mode_cycles == 1) begin
            apply_config(segment + 1);
        end

        // The pins are registered at the end of this cycle, so a change acts from the next advance on.
        if (source_active && change_index < change_count) begin
            change = control[HEADER_WORDS + SEGMENT_WORDS * segment + FIELD_CHANGES + change_index];
            if (advances_done >= int'(change[31:16])) begin
                if (advances_done != int'(change[31:16])) begin
                    fail($sformatf("configuration change %0d missed advance %0d", change_index, change[31:16]));
                end
                drive_config(change[15:0]);
                change_index++;
            end
        end

        // MEMORY TEST PINS
        if (mode == MODE_BIST && reset_now) begin
            bist_cycle = mode_cycles - 1;
            drive_bist(bist_cycle - BIST_SETTLE);
            if (bist_cycle == 0) begin
                fault_read = -1;
            end
            if (fault_read < 0 && bist_read && bist_data != (fault_value != 0)) begin
                fault_read = bist_cycle;
            end
        end else begin
            drive_bist(-1);
            // strobes without bist_mode must be ignored
            if (mode == MODE_RUN && mode_cycles > 2) begin
                bist_write = next_random() % 16 == 0;
                bist_read  = next_random() % 16 == 0;
            end
        end

        // RESET AND MEMORY TEST GATING
        if (checks_armed && reset_now) begin
            if (in_ready !== 1'b0) begin
                fail("in_ready is not 0 during reset or memory test");
            end
            if (out_valid !== 1'b0) begin
                fail("out_valid is not 0 during reset or memory test");
            end
            if (rp_valid !== 1'b0 && reset_cycles > 1) begin
                fail("rp_valid is 1 after reset has acted");
            end
        end

        // INPUT LINK
        if (checks_armed && !reset_now && mode != MODE_START) begin
            if (in_ready !== (queue_start <= 1)) begin
                if (advance && advances_done == 1) begin
                    fail_once(RULE_READY_AFTER_RESET, "in_ready is 0 in the first cycle after reset");
                end else begin
                    fail($sformatf("in_ready is %b with %0d words queued", in_ready, queue_start));
                end
            end
        end
        accepted = in_valid && in_ready && !reset_now && source_active;
        if (accepted && advance && advances_done == 1 && segment > 0) begin
            first_cycle_accepts++;
        end
        if (out_ready && advance && advances_done == 1 && segment > 0) begin
            first_cycle_ready++;
        end
        if (out_valid && !out_ready && previous_out_valid && !earlier_out_valid && !reset_now) begin
            drops_after_rise++;
        end
        if (accepted) begin
            word_accept_done[words_accepted] = advances_done;
            words_accepted++;
            queue_count++;
        end
        if (source_active && words_accepted < in_count && next_advance
            && advances_done == word_advance[words_accepted]) begin
            fail($sformatf("word %0d not accepted in the cycle before its advance %0d",
                           words_accepted, word_advance[words_accepted]));
        end

        // OUTPUT LINK
        if (checks_armed && !reset_now && mode != MODE_START && stalled) begin
            if (out_valid !== 1'b1) begin
                fail("out_valid fell while out_ready was 0");
            end else if (out_data !== previous_out_data) begin
                fail("out_data changed while out_ready was 0");
            end
        end
        delivered = out_valid && out_ready && !reset_now;
        // out_data is undefined after a reset until the segment's first word
        if (checks_armed && !reset_now && mode != MODE_START && out_valid === 1'b0 && words_delivered > 0
            && out_data !== last_delivered_data) begin
            fail($sformatf("out_data is %032h with out_valid 0, the last word delivered was %032h",
                           out_data, last_delivered_data));
        end
        if (link_rate_segments[segment] && checks_armed && !reset_now && (mode == MODE_RUN || mode == MODE_TAIL)
            && words_delivered > 0 && words_delivered < out_count && out_ready && !out_valid) begin
            fail($sformatf("out_ready is 1 and out_valid 0 with word %0d of %0d due in a dense segment",
                           words_delivered, out_count));
        end
        if (delivered) begin
            total_deliveries++;
            if (words_delivered >= out_count) begin
                fail($sformatf("unexpected word %032h", out_data));
            end else begin
                if (out_data !== out_words[out_offset + words_delivered]) begin
                    fail($sformatf("word %0d is %032h, expected %032h (entered at advance %0d)",
                                   words_delivered, out_data, out_words[out_offset + words_delivered],
                                   word_advance[words_delivered]));
                end
                if (words_delivered < words_accepted) begin
                    latency = advances_done - word_accept_done[words_delivered];
                    if (latency > latency_max) begin
                        latency_max = latency;
                    end
                    wait_advances = word_advance[words_delivered] - word_accept_done[words_delivered];
                    if (wait_advances < 0 || wait_advances > 1 || latency != LATENCY_EMPTY + wait_advances) begin
                        fail($sformatf("word %0d took %0d advances after it was accepted, %0d behind the queue head, expected %0d",
                                       words_delivered, latency, wait_advances, LATENCY_EMPTY + wait_advances));
                    end
                    latency = advances_done - word_advance[words_delivered];
                    if (!latency_entry_known) begin
                        latency_entry       = latency;
                        latency_entry_known = 1'b1;
                        note($sformatf("latency %0d advances from entry, word 0 of segment %0d",
                                 latency, segment));
                    end else if (latency != latency_entry) begin
                        fail($sformatf("word %0d left %0d advances after its entry, earlier words %0d",
                                       words_delivered, latency, latency_entry));
                    end
                end else begin
                    fail($sformatf("word %0d delivered before it was accepted", words_delivered));
                end
            end
            words_delivered++;
            last_delivered_data = out_data;
            if (first_delivery_cycle < 0) begin
                first_delivery_cycle = cycle;
                first_delivery_ns    = longint'($realtime);
                virus_start_ns       = $realtime - period_ns / 2.0;
            end
            last_delivery_cycle = cycle;
            last_delivery_ns    = longint'($realtime);
            window_deliveries++;
        end

        // RAISED-POWER SAMPLES
        if (rp_valid === 1'b1 && checks_armed && mode != MODE_START && !(reset_now && reset_cycles > 1)) begin
            if (stalled) begin
                fail_once(RULE_SAMPLE_IN_STALL, "rp_valid is 1 in a stalled cycle");
            end
            if (samples_seen >= rp_count) begin
                fail($sformatf("unexpected raised-power sample %04h", rp_data));
            end else begin
                if ({rp_epoch, rp_data} !== rp_samples[rp_offset + samples_seen]) begin
                    fail($sformatf("sample %0d is epoch %b data %04h, expected epoch %b data %04h",
                                   samples_seen, rp_epoch, rp_data, rp_samples[rp_offset + samples_seen][16],
                                   rp_samples[rp_offset + samples_seen][15:0]));
                end
                // a sample is placed by the advances before its cycle, stalled or not
                if (!reset_now) begin
                    latency = advances_done - (advance ? 1 : 0) - word_advance[samples_seen];
                    if (samples_seen >= words_entered) begin
                        fail("raised-power sample without a word");
                    end else if (!rp_lag_known) begin
                        rp_lag       = latency;
                        rp_lag_known = 1'b1;
                        note($sformatf("raised-power sample after %0d advances from its word's entry", rp_lag));
                    end else if (latency != rp_lag) begin
                        fail($sformatf("sample %0d came %0d advances after its word, earlier samples %0d",
                                       samples_seen, latency, rp_lag));
                    end
                end
            end
            last_epoch = rp_epoch;
            samples_seen++;
        end else if (checks_armed && !reset_now && mode != MODE_START && samples_seen < rp_count) begin
            // between samples the epoch is the last one sent or the one the next sample carries
            if (rp_epoch !== last_epoch && rp_epoch !== rp_samples[rp_offset + samples_seen][16]) begin
                fail($sformatf("rp_epoch is %b between samples of epoch %b and %b", rp_epoch, last_epoch,
                               rp_samples[rp_offset + samples_seen][16]));
            end
        end

        // STATUS PHASES
        if (checks_armed && !reset_now && mode != MODE_START) begin
            if (sts_phase_x !== phase_current_x) begin
                found = 1'b0;
                for (block = phase_pointer_x + 1; block < phase_count && !found; block++) begin
                    if (phases[phase_offset + block][7:0] == sts_phase_x) begin
                        found           = 1'b1;
                        phase_pointer_x = block;
                    end
                end
                if (!found) begin
                    fail($sformatf("sts_phase_x %02h follows no later block (last matched block %0d)",
                                   sts_phase_x, phase_pointer_x));
                end
                phase_current_x = sts_phase_x;
            end
            if (sts_phase_y !== phase_current_y) begin
                found = 1'b0;
                for (block = phase_pointer_y + 1; block < phase_count && !found; block++) begin
                    if (phases[phase_offset + block][15:8] == sts_phase_y) begin
                        found           = 1'b1;
                        phase_pointer_y = block;
                    end
                end
                if (!found) begin
                    fail($sformatf("sts_phase_y %02h follows no later block (last matched block %0d)",
                                   sts_phase_y, phase_pointer_y));
                end
                phase_current_y = sts_phase_y;
            end
        end

        // MEMORY TEST RESULT
        if (checks_armed && mode != MODE_START) begin
            if ((run_flags & RUN_FAULT) == 0) begin
                if (bist_fail !== 2'b00) begin
                    fail($sformatf("bist_fail is %b with good macros", bist_fail));
                end
            end else if (mode == MODE_BIST && reset_now) begin
                if (bist_cycle >= BIST_SETTLE - 1 && (fault_read < 0 || bist_cycle <= fault_read)
                    && bist_fail !== 2'b00) begin
                    fail($sformatf("bist_fail is %b before any read met the fault", bist_fail));
                end
                if (fault_read >= 0 && bist_cycle == fault_read + 6 && bist_fail !== fault_mask) begin
                    fail($sformatf("bist_fail is %b 6 cycles after the first failing read, expected %b",
                                   bist_fail, fault_mask));
                end
                if (bist_cycle == BIST_SETTLE + BIST_DEPTH * 10 + BIST_TAIL - 1 && bist_fail !== fault_mask) begin
                    fail($sformatf("bist_fail is %b at the end of the memory test, expected %b",
                                   bist_fail, fault_mask));
                end
            end else if (segment == 0 && bist_fail !== 2'b00) begin
                fail($sformatf("bist_fail is %b before any memory test", bist_fail));
            end else if (segment > 0 && bist_fail !== fault_mask) begin
                fail($sformatf("bist_fail is %b after the memory test, expected %b to stay", bist_fail, fault_mask));
            end
        end

        // PROGRESS
        if (delivered || (rp_valid && !stalled) || words_delivered >= out_count) begin
            idle_cycles = 0;
        end else if (mode == MODE_RUN || mode == MODE_TAIL) begin
            idle_cycles++;
            if (idle_cycles == IDLE_LIMIT) begin
                fail($sformatf("no word delivered for %0d cycles with %0d of %0d delivered",
                               IDLE_LIMIT, words_delivered, out_count));
            end
        end

        // MODE CHANGES
        case (mode)
            MODE_START: begin
                if (!next_reset) begin
                    mode         = MODE_RUN;
                    mode_cycles  = 0;
                    checks_armed = 1'b1;
                    start_segment(0);
                end
            end
            MODE_RUN: begin
                if ((end_action == END_DRAIN || end_action == END_DRAIN_RESET) && advance_count >= segment_advances
                    && words_delivered >= out_count && samples_seen >= rp_count) begin
                    mode        = MODE_TAIL;
                    mode_cycles = 0;
                end
            end
            MODE_END_STALL: begin
                if (next_reset) begin
                    mode        = end_action == END_BIST ? MODE_BIST : MODE_RESET;
                    mode_cycles = 0;
                    note($sformatf("%s in cycle %0d after %0d of %0d words delivered",
                             end_action == END_BIST ? string'("memory test") : string'("reset"), cycle + 1,
                             words_delivered, out_count));
                end
            end
            MODE_RESET, MODE_BIST: begin
                if (!next_reset) begin
                    mode        = MODE_RUN;
                    mode_cycles = 0;
                    start_segment(segment + 1);
                end
            end
            default: begin
                if (mode_cycles >= TAIL_CYCLES) begin
                    check_segment_end();
                    if (end_action == END_DRAIN_RESET) begin
                        mode        = MODE_RESET;
                        mode_cycles = 0;
                        note($sformatf("reset in cycle %0d after all %0d words delivered", cycle + 1, words_delivered));
                    end else begin
                        finish_run();
                    end
                end
            end
        endcase

        earlier_out_valid  = previous_out_valid;
        previous_out_valid = out_valid;
        previous_out_ready = out_ready;
        previous_out_data  = out_data;
        previous_in_valid  = in_valid;
        previous_in_ready  = in_ready;
        previous_freq_busy = freq_busy;
    endtask

    // SEGMENT END
    // Only a drained segment is checked here. A reset or memory test in traffic drops the words in flight.
    task automatic check_segment_end();
        if (words_delivered != out_count) begin
            fail($sformatf("%0d of %0d words delivered", words_delivered, out_count));
        end
        if (samples_seen != rp_count) begin
            fail($sformatf("%0d of %0d raised-power samples seen", samples_seen, rp_count));
        end
        if (phase_count > 0) begin
            if (sts_phase_x !== phases[phase_offset + phase_count - 1][7:0]) begin
                fail($sformatf("final sts_phase_x %02h, expected %02h", sts_phase_x,
                               phases[phase_offset + phase_count - 1][7:0]));
            end
            if (sts_phase_y !== phases[phase_offset + phase_count - 1][15:8]) begin
                fail($sformatf("final sts_phase_y %02h, expected %02h", sts_phase_y,
                               phases[phase_offset + phase_count - 1][15:8]));
            end
        end
        if (load_index != load_count) begin
            fail($sformatf("%0d of %0d loads sent", load_index, load_count));
        end
        if (change_index != change_count) begin
            fail($sformatf("%0d of %0d configuration changes made", change_index, change_count));
        end
        if (freq_busy !== 1'b0) begin
            fail("freq_busy still 1 at the end of the segment");
        end
    endtask

    // RUN END
    task automatic finish_run();
        real symbols_per_cycle;

        note($sformatf("%0d cycles, %0d stalled, %0d words delivered, %0d loads in a stall, %0d in the first free cycle, %0d ignored",
                 cycle, stall_cycles, total_deliveries, loads_in_stall, loads_first_free, loads_ignored));
        note($sformatf("%0d refusals in the cycle after out_valid rose; after %0d resets, %0d words accepted and %0d times out_ready 1 in the first cycle",
                 drops_after_rise, segment_count - 1, first_cycle_accepts, first_cycle_ready));
        if ((run_flags & RUN_THROUGHPUT) != 0 && window_deliveries > 1) begin
            symbols_per_cycle = 8.0 * window_deliveries / real'(last_delivery_cycle - first_delivery_cycle + 1);
            $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
            $display("FIGURE steady_start_ns %0d", first_delivery_ns);
            $display("FIGURE steady_end_ns %0d", last_delivery_ns);
            // Every stage from the input queue to the output register holds a word in this window.
            $display("FIGURE virus_start_ns %0.1f", virus_start_ns);
            $display("FIGURE virus_end_ns %0.1f", virus_end_ns);
        end
        if (total_deliveries > 0) begin
            $display("FIGURE latency_cycles %0d", latency_max);
            if (latency_max > LATENCY_LIMIT) begin
                fail($sformatf("latency %0d advances exceeds %0d", latency_max, LATENCY_LIMIT));
            end
        end
        if (errors > 0) begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish(0);
    endtask

    // CLOCK
    initial begin
        period_ns = 0.888888;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "power_virus";
        end
        case_path = {"tests/cases/subcarrier/", test_name, "/"};
        $readmemh({case_path, "control.mem"}, control);
        $readmemh({case_path, "schedule.mem"}, schedule);
        $readmemh({case_path, "in.mem"}, in_words);
        $readmemh({case_path, "out.mem"}, out_words);
        $readmemh({case_path, "rp.mem"}, rp_samples);
        $readmemh({case_path, "phase.mem"}, phases);
        $readmemh({case_path, "load.mem"}, loads);

        segment_count = int'(control[HEADER_SEGMENTS]);
        run_flags     = int'(control[HEADER_FLAGS]);
        fault_mask    = control[HEADER_FAULT_MASK][1:0];
        max_cycles    = longint'(control[HEADER_MAX_CYCLES]);
        random_state  = control[HEADER_SEED] | 32'h1;
        link_rate_segments = control[HEADER_LINK_RATE];
        fault_value   = 1;
        void'($value$plusargs("sram_fault_value=%d", fault_value));
        if (segment_count < 1 || segment_count > MAX_SEGMENTS) begin
            $display("BENCH FAIL %s: case data has %0d segments", test_name, segment_count);
            $finish(0);
        end

        errors               = 0;
        stopping             = 1'b0;
        cycle                = 0;
        mode                 = MODE_START;
        mode_cycles          = 0;
        segment              = 0;
        reset_cycles         = 0;
        checks_armed         = 1'b0;
        latency_max          = 0;
        latency_entry_known  = 1'b0;
        rp_lag_known         = 1'b0;
        first_delivery_cycle = -1;
        window_deliveries    = 0;
        total_deliveries     = 0;
        stall_cycles         = 0;
        loads_in_stall       = 0;
        loads_first_free     = 0;
        loads_ignored        = 0;
        drops_after_rise     = 0;
        first_cycle_accepts  = 0;
        first_cycle_ready    = 0;
        load_in_flight       = 1'b0;
        load_cycle           = -1;
        previous_out_valid   = 1'b0;
        previous_out_ready   = 1'b0;
        previous_out_data    = '0;
        last_delivered_data  = '0;
        previous_in_valid    = 1'b0;
        previous_in_ready    = 1'b0;
        previous_freq_busy   = 1'b0;
        earlier_out_valid    = 1'b0;
        virus_start_ns       = 0.0;
        virus_end_ns         = 0.0;
        rules_reported       = '0;
        start_segment(0);
        apply_config(0);

        rst_n         = 1'b0;
        next_rst_n    = 1'b0;
        next_bist_mode = 1'b0;
        bist_mode     = 1'b0;
        scan_en       = 1'b0;
        scan_in       = '0;
        in_valid      = 1'b0;
        in_data       = '0;
        out_ready     = 1'b0;
        freq_load     = 1'b0;
        freq_word     = '0;
        freq_restart  = 1'b0;
        drive_bist(-1);

        forever begin
            @(posedge clk);
            cycle++;
            #(period_ns / 4.0);
            rst_n     = next_rst_n;
            bist_mode = next_bist_mode;
            #(period_ns / 4.0);
            step();
            if (cycle >= max_cycles) begin
                $display("BENCH FAIL %s: watchdog after %0d cycles in mode %0d", test_name, cycle, mode);
                $finish(0);
            end
        end
    end

endmodule
