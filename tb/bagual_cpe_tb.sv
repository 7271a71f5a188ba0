module bagual_cpe_tb;
  import top_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTERS
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] FREQ_INIT = 8'h08;
  localparam logic [7:0] ACQ = 8'h0C;
  localparam logic [7:0] MATCH = 8'h10;
  localparam logic [7:0] HEADER_LO = 8'h14;
  localparam logic [7:0] HEADER_HI = 8'h18;
  localparam logic [7:0] BIST_CTRL = 8'h1C;
  localparam logic [7:0] BIST_STATUS = 8'h20;
  localparam logic [7:0] FREQ = 8'h24;
  localparam logic [7:0] STATE = 8'h28;
  localparam logic [7:0] QUAD = 8'h2C;
  localparam logic [7:0] PHASE0 = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'hBA6C0001;

  // CONTROLLER STATES
  localparam int IDLE = 0;
  localparam int ACQUIRE = 1;
  localparam int MATCHING = 2;
  localparam int QUADRANT = 3;
  localparam int TRACK = 4;

  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_MATCH = 2;
  localparam int CTRL_TRACK = 4;
  localparam int CTRL_CONTINUOUS = 8;
  localparam int RESET_SYNC = 3;           // core cycles before rst_n reaches the ports
  localparam int LATENCY = 73;             // advances for a word accepted into an empty queue

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  real period_ns = 0.888888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  bit scan_running = 1'b1;                 // 0 holds scan_clk low

  initial begin
    #1.7;
    forever #5.0 scan_clk = scan_running ? ~scan_clk : 1'b0;
  end

  always @(posedge clk)
    cycle++;

  // DUT
  logic [3:0]   in_valid;
  logic [127:0] in_data [4];
  logic [3:0]   in_ready;
  logic [3:0]   out_valid;
  logic [127:0] out_data [4];
  logic [3:0]   out_ready;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  bagual_cpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .sc0_in_valid(in_valid[0]),
    .sc0_in_data(in_data[0]),
    .sc0_in_ready(in_ready[0]),
    .sc0_out_valid(out_valid[0]),
    .sc0_out_data(out_data[0]),
    .sc0_out_ready(out_ready[0]),
    .sc1_in_valid(in_valid[1]),
    .sc1_in_data(in_data[1]),
    .sc1_in_ready(in_ready[1]),
    .sc1_out_valid(out_valid[1]),
    .sc1_out_data(out_data[1]),
    .sc1_out_ready(out_ready[1]),
    .sc2_in_valid(in_valid[2]),
    .sc2_in_data(in_data[2]),
    .sc2_in_ready(in_ready[2]),
    .sc2_out_valid(out_valid[2]),
    .sc2_out_data(out_data[2]),
    .sc2_out_ready(out_ready[2]),
    .sc3_in_valid(in_valid[3]),
    .sc3_in_data(in_data[3]),
    .sc3_in_ready(in_ready[3]),
    .sc3_out_valid(out_valid[3]),
    .sc3_out_data(out_data[3]),
    .sc3_out_ready(out_ready[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar s = 0; s < SUBCARRIERS; s++) begin : g_agent
    symbol_agent #(.SUBCARRIER(s)) u_agent (
      .clk(clk),
      .in_valid(in_valid[s]),
      .in_data(in_data[s]),
      .in_ready(in_ready[s]),
      .out_valid(out_valid[s]),
      .out_data(out_data[s]),
      .out_ready(out_ready[s])
    );
  end

  ring_agent u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // REGISTER MODEL

  logic [31:0] ring_model [logic [7:0]];

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      CTRL: return 32'h0000000F;
      FREQ_INIT: return 32'h00FFFFFF;
      ACQ: return 32'h003F0F0F;
      MATCH: return 32'hFFFFFF3F;
      HEADER_LO, HEADER_HI: return 32'hFFFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_ring_model();
    ring_model[CTRL] = 32'h0;
    ring_model[FREQ_INIT] = 32'h0;
    ring_model[ACQ] = 32'h00080503;
    ring_model[MATCH] = 32'h0400041C;
    ring_model[HEADER_LO] = 32'h0;
    ring_model[HEADER_HI] = 32'h0;
  endfunction

  // The output check reads registers from its own process, so every transfer holds
  // the ring agent until its response is taken.
  bit ring_owned = 1'b0;
  bit check_waiting = 1'b0;                // the output check waits for the ring

  task automatic ring_transfer(logic [7:0] operation, logic [7:0] station, logic [7:0] address, logic [31:0] data,
                               int gap, output logic [31:0] result, input bit for_check = 1'b0);
    if (for_check)
      check_waiting = 1'b1;
    while (ring_owned || u_ring.request || (check_waiting && !for_check))
      @(negedge ring_clk);
    if (for_check)
      check_waiting = 1'b0;
    ring_owned = 1'b1;
    u_ring.request_operation = operation;
    u_ring.request_station = station;
    u_ring.request_address = address;
    u_ring.request_data = data;
    u_ring.request_gap = gap;
    u_ring.request = 1'b1;
    while (u_ring.request)
      @(negedge ring_clk);
    result = u_ring.response;
    ring_owned = 1'b0;
    if (station == 8'h2A)
      note_transfer(operation, address, data, result);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    ring_transfer(8'h01, 8'h2A, address, data, 0, unused);
    if (register_mask(address) != 0)
      ring_model[address] = data & register_mask(address);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    ring_transfer(8'h02, 8'h2A, address, random_word(STREAM_TEST), 0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      error($sformatf("%s: register %02x reads %08x, expected %08x", label, address, value, expected));
  endtask

  task automatic expect_configuration(string label);
    foreach (ring_model[address])
      expect_register(address, ring_model[address], label);
  endtask

  task automatic read_state(output int state, output int m, output int k, output bit matched, output int rounds);
    logic [31:0] value;
    ring_read(STATE, value);
    state = int'(value[2:0]);
    m = int'(value[5:4]);
    k = int'(value[7:6]);
    matched = value[8];
    rounds = int'(value[23:16]);
  endtask

  task automatic wait_state(int wanted, int limit, string label);
    int state;
    int m;
    int k;
    int rounds;
    bit matched;
    longint start;
    start = cycle;
    do begin
      read_state(state, m, k, matched, rounds);
      if (state == wanted)
        return;
    end while (cycle - start < limit);
    error($sformatf("%s: state %0d, expected %0d within %0d cycles", label, state, wanted, limit));
  endtask

  // BIT-EXACT OUTPUT CHECK
  // The check and its state are in the bench package (exact_check). The module feeds
  // it the port transfers of every cycle and the register transfers of the ring.
  logic [3:0] reset_seen = '0;

  function automatic void note_transfer(logic [7:0] operation, logic [7:0] address, logic [31:0] data,
                                        logic [31:0] result);
    if (operation == 8'h02 && address == FREQ) begin
      exact_check::add_candidate(result[23:0]);
      candidate_generation++;
    end
    if (operation == 8'h02 && address == QUAD)
      exact_check::note_quad(result);
    if (operation == 8'h01 && address == FREQ_INIT) begin
      freq_init_values.push_back(data[23:0]);
      exact_check::add_candidate(data[23:0]);
    end
    // Every configuration write copies the whole set to the core shadows.
    if (operation == 8'h01 && register_mask(address) != 0) begin
      int min_valid;
      min_valid = (address == ACQ) ? int'(data[21:16]) : int'(ring_model[ACQ][21:16]);
      if (min_valid != min_valid_now) begin
        min_valid_before = min_valid_now;
        min_valid_now = min_valid;
        min_valid_changed = cycle;
      end
    end
    if (operation == 8'h01 && address == BIST_CTRL && data[0] && !exact_paused) begin
      exact_paused = 1'b1;
      $display("bit-exact: paused from the memory test start at cycle %0d until the next core reset", cycle);
    end
  endfunction

  // Inputs and outputs settle between the falling edge, where the agents drive, and the
  // rising edge, where the transfer happens.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (!test_mode) begin
      reset_seen = {reset_seen[2:0], rst_n};
      for (int s = 0; s < SUBCARRIERS; s++)
        exact_check::advance(s, reset_seen[3], in_valid[s] && in_ready[s], in_data[s], out_valid[s], out_ready[s],
                             out_data[s]);
    end
  end

  // Register reads for the output check, while no test needs the ring in a fixed rhythm
  bit     candidate_reads_enabled = 1'b1;
  longint last_candidate_read = -1000;

  initial begin
    forever begin
      @(negedge clk);
      if (candidate_request && candidate_reads_enabled && cycle - last_candidate_read > 400) begin
        logic [31:0] unused;
        candidate_request = 1'b0;
        ring_transfer(8'h02, 8'h2A, FREQ, 32'h0, 0, unused, 1'b1);
        ring_transfer(8'h02, 8'h2A, QUAD, 32'h0, 0, unused, 1'b1);
        candidate_reads++;
        last_candidate_read = cycle;
      end
    end
  end

  // CASES
  // One process loads every case, so that the loader is built once.
  string case_request = "";

  initial begin
    case_request = "";
    forever begin
      @(negedge clk);
      if (case_request != "") begin
        load_case(case_request);
        case_request = "";
      end
    end
  end

  task automatic use_case(string name);
    case_request = name;
    while (case_request != "")
      @(negedge clk);
  endtask

  // CORE SIDE

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void traffic(source_mode_t mode, int bubbles, int ready);
    for (int s = 0; s < SUBCARRIERS; s++) begin
      source_mode[s] = mode;
      bubble_percent[s] = bubbles;
      ready_percent[s] = ready;
    end
  endfunction

  function automatic void checking(check_mode_t mode);
    for (int s = 0; s < SUBCARRIERS; s++)
      check_mode[s] = mode;
    for (int p = 0; p < POLARIZATIONS; p++)
      reference_rotation[p] = -1;
  endfunction

  function automatic void restart_streams();
    for (int s = 0; s < SUBCARRIERS; s++)
      restart_request[s] = 1'b1;
  endfunction

  function automatic void discard_in_flight();
    for (int s = 0; s < SUBCARRIERS; s++)
      discard_request[s] = 1'b1;
  endfunction

  // No transfer while rst_n or its synchronizer holds the core in reset. The
  // core_reset test checks the configuration in force after the reload.
  bit     core_reset_check = 1'b0;
  longint core_reset_fall = 0;
  longint core_reset_rise = 0;

  always @(negedge clk) begin
    if (core_reset_check && !rst_n && cycle >= core_reset_fall + RESET_SYNC && (in_ready != 0 || out_valid != 0))
      error($sformatf("in_ready %b out_valid %b during rst_n", in_ready, out_valid));
    if (core_reset_check && rst_n && cycle < core_reset_rise + RESET_SYNC && in_ready != 0)
      error($sformatf("in_ready %b %0d cycles after rst_n, inside its synchronizer", in_ready,
                      cycle - core_reset_rise));
  end

  // Discards the words in flight once a memory test has taken the ports.
  task automatic discard_when_quiet(int limit);
    longint start;
    int     quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 16 && cycle - start < limit) begin
      @(negedge clk);
      quiet = (in_ready == 0 && out_valid == 0) ? quiet + 1 : 0;
    end
    if (quiet < 16)
      error("the ports never went quiet for the memory test");
    discard_in_flight();
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = cycle;
    core_reset_check = 1'b1;
    core_cycles(length);
    if (in_ready != 0 || out_valid != 0)
      error("ports still active at the end of rst_n");
    discard_in_flight();
    rst_n = 1'b1;
    core_reset_rise = cycle;
  endtask

  // Waits for in_ready on every subcarrier after a reset or memory test.
  task automatic wait_ready(int limit, string label);
    longint start;
    start = cycle;
    while (in_ready != 4'hF && cycle - start < limit)
      @(negedge clk);
    if (in_ready != 4'hF)
      error($sformatf("%s: in_ready %b after %0d cycles", label, in_ready, limit));
    else
      $display("%s: in_ready after %0d cycles", label, cycle - start);
  endtask

  // CONFIGURATION

  function automatic logic [31:0] acq_value(int rounds, int rp_shift, int min_valid);
    return (32'(min_valid) << 16) | (32'(rp_shift) << 8) | 32'(rounds);
  endfunction

  function automatic logic [31:0] match_value(int threshold, int settle, int window);
    return (32'(window) << 16) | (32'(settle) << 8) | 32'(threshold);
  endfunction

  task automatic stop_controller();
    ring_write(CTRL, 0);
    wait_state(IDLE, 20000, "disable");
  endtask

  task automatic write_case_configuration(int rounds, int settle, logic [31:0] freq_init);
    ring_write(ACQ, acq_value(rounds, 5, 8));
    ring_write(MATCH, match_value(28, settle, int'(case_parameter[P_WINDOW])));
    ring_write(HEADER_LO, case_parameter[P_HEADER][31:0]);
    ring_write(HEADER_HI, case_parameter[P_HEADER][63:32]);
    ring_write(FREQ_INIT, freq_init);
  endtask

  function automatic int word_distance(logic [31:0] a, logic [31:0] b);
    int d;
    d = signed24(longint'(a) - longint'(b));
    return d < 0 ? -d : d;
  endfunction

  function automatic bit result_allowed(logic [31:0] word);
    for (int i = 0; i < int'(case_parameter[P_RESULT_COUNT]); i++)
      if (word[23:0] == case_parameter[P_RESULT + i][23:0])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [7:0] expected_phase(int polarization);
    return case_parameter[P_PHASE_BYTE + polarization][7:0];
  endfunction

  task automatic check_phases(bit zero, int slack, string label);
    for (int s = 0; s < SUBCARRIERS; s++) begin
      logic [31:0] value;
      ring_read(PHASE0 + 8'(4 * s), value);
      for (int pol = 0; pol < 2; pol++) begin
        logic [7:0] got;
        logic [7:0] want;
        logic [7:0] difference;
        got = value[8*pol +: 8];
        want = zero ? 8'h00 : expected_phase(2 * s + pol);
        difference = got - want;
        if (difference > 8'(slack) && difference < 8'(256 - slack))
          error($sformatf("%s: PHASE of subcarrier %0d polarization %0d is %02x, expected %02x",
                          label, s, pol, got, want));
      end
    end
  endtask

  // ACQUISITION
  // DR-3, DR-6 and the late-round case: the rounds settle on the alias of the true
  // offset and stay there, the matcher steps m and k, then every polarization
  // finds its quadrant. FREQ must never leave the true offset after the step.

  // With at_header, the stall starts as a header leaves the stalled subcarrier. With
  // header_write, the header registers change during the search that must hit.
  // With track_round, decisions are checked until a round in TRACK has been applied.
  task automatic acquisition(string name, int rounds, int stall_subcarrier, int stall_length, bit at_header,
                             bit header_write = 1'b0, bit track_round = 1'b0);
    int          state;
    int          m;
    int          k;
    int          rounds_applied;
    bit          matched;
    logic [31:0] freq;
    logic [31:0] quad;
    logic [31:0] last_freq;
    logic [31:0] freq_init;
    logic [31:0] base;
    logic [31:0] truth;
    int          tolerance;
    int          last_state;
    bit          left_init;
    bit          stalled_once;
    bit          seen_match;
    bit          header_written;
    bit          header_restored;
    int          acquire_reads;
    longint      start;
    longint      checked_before [POLARIZATIONS];

    // A round still in flight from the previous case may have recorded the same
    // word as FREQ_INIT, and the controller would apply it. The reset ends it.
    stop_controller();
    core_reset(16);
    wait_ready(3000, "reset between cases");
    use_case(name);
    checking(CHECK_NONE);
    clear_runs();
    restart_streams();
    traffic(SOURCE_STREAM, 5, 98);
    freq_init = case_parameter[P_FREQ_INIT][31:0];
    base = case_parameter[P_BASE][31:0];
    truth = case_parameter[P_TRUE_WORD][31:0];
    tolerance = int'(case_parameter[P_TOLERANCE]);
    write_case_configuration(rounds, (at_header || header_write) ? 60 : 4, freq_init);
    core_cycles(200);
    ring_write(CTRL, CTRL_ENABLE | CTRL_MATCH | CTRL_TRACK);
    $display("%s: enabled at cycle %0d, true word %06x, alias %06x, m %0d k %0d", name, cycle,
             truth[23:0], base[23:0], case_parameter[P_M], case_parameter[P_K]);

    start = cycle;
    last_state = -1;
    last_freq = '1;
    left_init = 1'b0;
    stalled_once = 1'b0;
    seen_match = 1'b0;
    header_written = 1'b0;
    header_restored = 1'b0;
    acquire_reads = 0;
    forever begin
      read_state(state, m, k, matched, rounds_applied);
      if (header_written && !header_restored && state != MATCHING) begin
        ring_write(HEADER_LO, case_parameter[P_HEADER][31:0]);
        header_restored = 1'b1;
      end
      ring_read(FREQ, freq);
      ring_read(QUAD, quad);
      if (state != last_state || freq != last_freq)
        $display("%s: cycle %0d state %0d m %0d k %0d rounds %0d FREQ %06x QUAD %04x", name, cycle, state, m, k,
                 rounds_applied, freq[23:0], quad[15:0]);
      last_state = state;
      last_freq = freq;
      case (state)
        IDLE:
          if (cycle - start > 2000)
            error($sformatf("%s: controller back in IDLE", name));
        ACQUIRE: begin
          acquire_reads++;
          if (seen_match)
            error($sformatf("%s: back in ACQUIRE after MATCH, the header is in every pass", name));
          if (word_distance(freq, base) <= tolerance)
            left_init = 1'b1;
          else if (left_init || freq[23:0] != freq_init[23:0])
            error($sformatf("%s: FREQ %06x in ACQUIRE, expected %06x or the alias %06x", name, freq[23:0],
                            freq_init[23:0], base[23:0]));
        end
        MATCHING: begin
          bit near;
          near = 1'b0;
          for (int j = 0; j < 16; j++)
            near |= word_distance(freq, base + 32'(j << 20)) <= tolerance;
          if (!near)
            error($sformatf("%s: FREQ %06x in MATCH is not the alias plus m steps", name, freq[23:0]));
          if (m > int'(case_parameter[P_M]))
            error($sformatf("%s: MATCH went on to m %0d, the header hits at m %0d", name, m, case_parameter[P_M]));
          seen_match = 1'b1;
          if (header_write && !header_written && m == int'(case_parameter[P_M]))
            write_header_during_search(name);
          header_written |= header_write && m == int'(case_parameter[P_M]);
          if (stall_subcarrier >= 0 && !stalled_once && !at_header) begin
            stall_cycles[stall_subcarrier] = stall_length;
            stalled_once = 1'b1;
            $display("%s: subcarrier %0d stalled for %0d cycles during MATCH", name, stall_subcarrier, stall_length);
          end
          if (stall_subcarrier >= 0 && !stalled_once && at_header) begin
            stall_after_hit(name, stall_subcarrier, stall_length);
            stalled_once = 1'b1;
          end
        end
        default:
          if (word_distance(freq, truth) > tolerance)
            error($sformatf("%s: FREQ %06x in state %0d, true word %06x", name, freq[23:0], state, truth[23:0]));
      endcase
      if (state == TRACK)
        break;
      if (cycle - start > 200000) begin
        error($sformatf("%s: no acquisition within 200000 cycles (state %0d)", name, state));
        return;
      end
    end

    // DR-6: decisions after the quadrant search
    core_cycles(400);
    for (int p = 0; p < POLARIZATIONS; p++)
      checked_before[p] = checked_decisions[p];
    checking(CHECK_ZERO);
    core_cycles(1000);
    if (track_round) begin
      int rounds_before;
      read_state(state, m, k, matched, rounds_before);
      do
        read_state(state, m, k, matched, rounds_applied);
      while (rounds_applied == rounds_before && cycle - start < 300000);
      if (rounds_applied == rounds_before)
        error($sformatf("%s: no round applied in TRACK", name));
      core_cycles(1000);
      $display("%s: decisions checked through a round applied in TRACK, cycle %0d", name, cycle);
    end
    read_state(state, m, k, matched, rounds_applied);
    ring_read(FREQ, freq);
    ring_read(QUAD, quad);
    checking(CHECK_NONE);
    if (state != TRACK || !matched || m != int'(case_parameter[P_M]) || k != int'(case_parameter[P_K]))
      error($sformatf("%s: STATE %0d matched %0d m %0d k %0d, expected TRACK, m %0d k %0d", name, state, matched,
                      m, k, case_parameter[P_M], case_parameter[P_K]));
    if (word_distance(freq, truth) > tolerance)
      error($sformatf("%s: FREQ %06x, true word %06x", name, freq[23:0], truth[23:0]));
    // A correction q turns the output from q quarter turns to none, so the run
    // before the final one shows it.
    for (int p = 0; p < POLARIZATIONS; p++) begin
      int q;
      q = int'(quad[2*p +: 2]);
      if (q != 0 && (q != previous_value[p] || previous_length[p] < 32))
        error($sformatf("%s: QUAD of polarization %0d is %0d, the output was turned by %0d for %0d symbols before",
                        name, p, q, previous_value[p], previous_length[p]));
      if (checked_decisions[p] - checked_before[p] < 2000)
        error($sformatf("%s: only %0d decisions of polarization %0d checked", name,
                        checked_decisions[p] - checked_before[p], p));
    end
    $display("%s: acquired at cycle %0d (%0d cycles), FREQ %06x (error %0d), QUAD %04x, %0d ACQUIRE reads", name,
             cycle, cycle - start, freq[23:0], signed24(longint'(freq[23:0]) - longint'(truth[23:0])), quad[15:0],
             acquire_reads);

    // Leaving IDLE clears m, k, matched, rounds and QUAD, and loads FREQ_INIT.
    ring_write(CTRL, 0);
    wait_state(IDLE, 3000, name);
    ring_write(CTRL, CTRL_ENABLE);
    wait_state(ACQUIRE, 3000, name);
    read_state(state, m, k, matched, rounds_applied);
    ring_read(FREQ, freq);
    ring_read(QUAD, quad);
    if (state != ACQUIRE || m != 0 || k != 0 || matched || rounds_applied != 0)
      error($sformatf("%s: after a re-enable STATE %0d m %0d k %0d matched %0d rounds %0d, expected ACQUIRE and 0",
                      name, state, m, k, matched, rounds_applied));
    if (freq[23:0] != freq_init[23:0] || quad != 0)
      error($sformatf("%s: after a re-enable FREQ %06x QUAD %04x, expected %06x and 0", name, freq[23:0],
                      quad[15:0], freq_init[23:0]));
  endtask

  // The search set-up is taken when the search starts. The matcher's source is
  // stalled through the end of the settle time, the header changes while the search
  // waits for words, and the search must still hit once the words come.
  task automatic write_header_during_search(string name);
    stall_cycles[0] = 3000;
    core_cycles(1300);
    ring_write(HEADER_LO, ~case_parameter[P_HEADER][31:0]);
    $display("%s: HEADER_LO changed during the search at cycle %0d", name, cycle);
    while (stall_cycles[0] > 0)
      @(negedge clk);
  endtask

  // TESTS

  task automatic test_power_virus();
    logic [31:0] value;
    longint      window_start;
    longint      window_end;
    longint      words_start;
    longint      words_end;
    int          visits [5];
    int          last_state;
    real         rate;
    realtime     start_ns;
    realtime     end_ns;

    ring_write(ACQ, acq_value(1, 5, 8));
    ring_write(MATCH, match_value(28, 1, 4096));
    ring_write(HEADER_LO, random_word(STREAM_TEST));
    ring_write(HEADER_HI, random_word(STREAM_TEST));
    // A word near -1.83 GHz keeps every derotator's sine and cosine turning.
    ring_write(FREQ_INIT, 32'h0097_E4B1);
    traffic(SOURCE_RANDOM, 0, 100);
    ring_write(CTRL, CTRL_ENABLE | CTRL_MATCH | CTRL_TRACK | CTRL_CONTINUOUS);
    core_cycles(1000);

    window_start = cycle;
    start_ns = $realtime;
    window_first = window_start;
    window_last = -1;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      lane_operand_cycles[s] = 0;
      derotator_operand_cycles[s] = 0;
    end
    words_start = 0;
    for (int s = 0; s < SUBCARRIERS; s++)
      words_start += delivered[s];
    last_state = -1;
    foreach (visits[i])
      visits[i] = 0;
    while (cycle - window_start < 90000) begin
      int state;
      ring_read(STATE, value);
      state = int'(value[2:0]);
      if (state < 5 && state != last_state) begin
        visits[state]++;
        $display("power_virus: cycle %0d state %0d", cycle, state);
      end
      last_state = state;
      core_cycles(200);
    end
    window_end = cycle;
    end_ns = $realtime;
    window_last = window_end;
    words_end = 0;
    for (int s = 0; s < SUBCARRIERS; s++)
      words_end += delivered[s];
    rate = 8.0 * real'(words_end - words_start) / real'(window_end - window_start);
    $display("power_virus: ACQUIRE entered %0d times, MATCH %0d times over %0d cycles", visits[ACQUIRE],
             visits[MATCHING], window_end - window_start);
    if (visits[ACQUIRE] < 2 || visits[MATCHING] < 2)
      error("power_virus: the rounds and the matcher did not both run repeatedly");
    if (rate < 31.99)
      error($sformatf("power_virus: %0.3f symbols per cycle, expected 32", rate));
    $display("FIGURE symbols_per_cycle %0.2f", rate);
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", end_ns);
    core_cycles(DEROTATOR_OPERAND_STAGE + 8);
    virus_activity(window_start, window_end, match_value(28, 1, 4096));
  endtask

  // ACTIVITY IN THE WINDOW
  // A partition's multipliers take new operands in the cycle in which a word reaches
  // the lanes' C, S and Booth registers (stage 2) or the derotators' (stage 70). Both
  // load on every advance, so a cycle counts when it is the advance that brings a word
  // there, and not a bubble or a stall. The FFT and the matcher cannot be seen at the
  // ports. Their busy time is placed from the loads that subcarrier 0 took, with the
  // specification's timing at full rate: a round result is loaded one cycle after
  // round_done, which follows the four transforms and spectrum passes by the peak
  // search and the interpolation, and each matcher step is loaded two cycles after
  // its search ends, whose pass takes MATCH.window/4 cycles and 6 more.
  localparam int FFT_BUSY = 4 * (4170 + 521);
  localparam int FFT_TO_LOAD = 262 + 54 + 1;
  localparam int SEARCH_TO_LOAD = 2;

  function automatic longint overlap(longint first, longint last, longint window_start, longint window_end);
    longint low;
    longint high;
    low = first > window_start ? first : window_start;
    high = last < window_end ? last : window_end;
    return high > low ? high - low : 0;
  endfunction

  task automatic virus_activity(longint window_start, longint window_end, logic [31:0] match_setting);
    longint length;
    longint fft_cycles;
    longint search_cycles;
    int     rounds;
    int     steps;
    int     search_length;
    length = window_end - window_start;
    search_length = int'(match_setting[31:16]) / 4 + 6;
    fft_cycles = 0;
    search_cycles = 0;
    rounds = 0;
    steps = 0;
    foreach (load_cycles[i]) begin
      if (load_is_round[i]) begin
        fft_cycles += overlap(load_cycles[i] - FFT_TO_LOAD - FFT_BUSY, load_cycles[i] - FFT_TO_LOAD, window_start,
                              window_end);
        rounds++;
      end
      else begin
        search_cycles += overlap(load_cycles[i] - SEARCH_TO_LOAD - search_length, load_cycles[i] - SEARCH_TO_LOAD,
                                 window_start, window_end);
        steps++;
      end
      $display("power_virus: subcarrier 0 took a %s load near cycle %0d", load_is_round[i] ? "round" : "matcher",
               load_cycles[i]);
    end
    for (int s = 0; s < SUBCARRIERS; s++) begin
      $display("FIGURE sc%0d_lane_operand_fraction %0.4f", s, real'(lane_operand_cycles[s]) / real'(length));
      $display("FIGURE sc%0d_derotator_operand_fraction %0.4f", s, real'(derotator_operand_cycles[s]) / real'(length));
    end
    $display("FIGURE fft_busy_fraction %0.4f", real'(fft_cycles) / real'(length));
    $display("FIGURE matcher_busy_fraction %0.4f", real'(search_cycles) / real'(length));
    $display("FIGURE estimator_and_matcher_busy_fraction %0.4f", real'(fft_cycles + search_cycles) / real'(length));
    $display("power_virus: %0d round results and %0d matcher steps placed in a window of %0d cycles", rounds, steps,
             length);
  endtask

  // The matcher's source is stalled right after each header it delivers, until
  // the matcher hits on one. MATCH.settle is 60 (960 cycles), so no QUAD search
  // can start before every stall has ended, and the restart of the hit has
  // cleared every correction: QUAD must read 0 throughout.
  task automatic stall_after_hit(string name, int subcarrier, int length);
    logic [31:0] value;
    logic [31:0] quad;
    longint      headers;
    longint      start;
    bit          hit;
    start = cycle;
    hit = 1'b0;
    while (!hit && cycle - start < 20000) begin
      headers = header_ends[subcarrier];
      while (header_ends[subcarrier] == headers)
        @(negedge clk);
      stall_cycles[subcarrier] = length;
      while (stall_cycles[subcarrier] > 0) begin
        ring_read(STATE, value);
        ring_read(QUAD, quad);
        if (int'(value[2:0]) == QUADRANT && !hit) begin
          $display("%s: hit while subcarrier %0d is stalled, cycle %0d", name, subcarrier, cycle);
          hit = 1'b1;
        end
        if (quad[15:0] != 0)
          error($sformatf("%s: QUAD %04x in state %0d while subcarrier %0d is stalled after a header", name,
                          quad[15:0], value[2:0], subcarrier));
      end
    end
    if (!hit)
      error($sformatf("%s: no hit while subcarrier %0d was stalled after a header", name, subcarrier));
  endtask

  // DR-3 and DR-6: odd and even k, m from 0 to 2, header periods of 256 to 1024
  // symbols starting inside a word.
  task automatic test_acquire();
    traffic(SOURCE_STREAM, 5, 98);
    acquisition("acq_plus_1g2", 2, -1, 0, 1'b0, 1'b1);
    acquisition("acq_minus_0g55", 1, -1, 0, 1'b0);
    acquisition("acq_plus_2g2", 3, -1, 0, 1'b0);
    acquisition("acq_minus_1g7", 1, -1, 0, 1'b0);
  endtask

  // R-2 and R-4: one partition stalled while the matcher sends its loads, first a
  // neighbour of the matcher's source for the whole search and then the source
  // itself right after the header it hits on. Every later load waits for the
  // stalled partition, and the round that was in flight when the matcher stepped
  // F is discarded.
  task automatic test_late_round();
    traffic(SOURCE_STREAM, 5, 98);
    acquisition("acq_plus_0g8", 1, 2, 3000, 1'b0, 1'b0, 1'b1);
    acquisition("acq_plus_0g1", 1, 0, 600, 1'b1);
  endtask

  // DR-7 with rst_n alone: the core reloads every shadow, in_ready waits for it.
  task automatic test_core_reset();
    logic [31:0] value;
    int          state;
    int          m;
    int          k;
    int          rounds;
    bit          matched;

    use_case("steady");
    clear_runs();
    restart_streams();
    ring_write(ACQ, acq_value(15, 5, 8));
    ring_write(MATCH, match_value(20, 2, 512));
    ring_write(FREQ_INIT, 0);
    traffic(SOURCE_STREAM, 0, 95);
    ring_write(CTRL, CTRL_ENABLE);
    core_cycles(300);
    checking(CHECK_CONSTANT);
    core_cycles(1200);
    check_phases(1'b0, 1, "estimates with min_valid 8");

    // every block held from now on
    ring_write(ACQ, acq_value(15, 5, 63));
    core_cycles(600);
    check_phases(1'b0, 1, "held estimates");

    // transfer offered in the first cycle after rst_n
    core_reset(24);
    if (in_valid != 4'hF)
      error("no transfer offered at the end of rst_n");
    wait_ready(3000, "core reset");
    core_cycles(1500);
    check_phases(1'b1, 0, "after rst_n with min_valid 63");
    read_state(state, m, k, matched, rounds);
    if (state != ACQUIRE)
      error($sformatf("after rst_n the controller is in state %0d, CTRL.enable is 1", state));
    expect_configuration("ring registers after rst_n");

    ring_write(ACQ, acq_value(15, 5, 8));
    core_cycles(1500);
    check_phases(1'b0, 1, "estimates after min_valid 8 again");
    if (checked_decisions[0] < 1000)
      error("too few decisions checked");
  endtask

  // DR-7 with ring_rst_n alone: ring registers return to reset values, the core
  // keeps its shadows until the ring writes again.
  task automatic test_ring_reset();
    logic [31:0] value;
    logic [7:0]  bytes [7];
    logic [7:0]  partial [7];
    int          state;
    int          m;
    int          k;
    int          rounds;
    bit          matched;
    longint      ready_low;

    use_case("steady");
    clear_runs();
    restart_streams();
    ring_write(ACQ, acq_value(15, 5, 63));
    ring_write(FREQ_INIT, 0);
    traffic(SOURCE_STREAM, 0, 100);
    ring_write(CTRL, CTRL_ENABLE);
    core_reset(16);
    wait_ready(3000, "core reset before ring_rst_n");
    core_cycles(300);
    checking(CHECK_CONSTANT);
    core_cycles(1200);
    check_phases(1'b1, 0, "min_valid 63 before ring_rst_n");

    // reset in the middle of a foreign packet, bytes offered while it is held
    candidate_reads_enabled = 1'b0;
    ready_low = 0;
    partial = '{8'h01, 8'h11, 8'h04, 8'hAA, 8'hBB, 8'hCC, 8'hDD};
    fork
      begin
        u_ring.send_unfinished(partial);
        u_ring.assert_reset();
        u_ring.offer_during_reset(6);
        u_ring.wait_cycles(2);
        bytes = '{8'h02, 8'h2A, ID, 8'h00, 8'h00, 8'h00, 8'h00};
        u_ring.release_reset_with(bytes, 2, value);
      end
      begin
        repeat (600) begin
          @(negedge clk);
          if (in_ready != 4'hF)
            ready_low++;
        end
      end
    join
    reset_ring_model();
    candidate_reads_enabled = 1'b1;
    if (value !== ID_VALUE)
      error($sformatf("read of ID in the first cycle after ring_rst_n gave %08x", value));
    if (ready_low != 0)
      error($sformatf("in_ready fell in %0d cycles around ring_rst_n", ready_low));
    expect_configuration("ring registers after ring_rst_n");
    core_cycles(1500);
    read_state(state, m, k, matched, rounds);
    if (state != ACQUIRE)
      error($sformatf("after ring_rst_n the controller is in state %0d, its CTRL shadow has enable", state));
    check_phases(1'b1, 0, "shadows kept after ring_rst_n");

    // the next write copies the reset values
    ring_write(MATCH, 32'h0400041C);
    core_cycles(300);
    wait_state(IDLE, 3000, "shadows after the first write");
    core_cycles(1500);
    check_phases(1'b0, 1, "min_valid 8 after the first write");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0]  unused [11] = '{8'h40, 8'h44, 8'h7C, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h3F};
    logic [7:0]  writable [6] = '{CTRL, FREQ_INIT, ACQ, MATCH, HEADER_LO, HEADER_HI};
    logic [7:0]  readonly [9] = '{ID, BIST_STATUS, FREQ, STATE, QUAD, PHASE0, 8'h34, 8'h38, 8'h3C};

    // reset values
    expect_register(ID, ID_VALUE, "reset");
    expect_configuration("reset");
    foreach (readonly[i])
      if (readonly[i] != ID)
        expect_register(readonly[i], 32'h0, "reset");
    expect_register(BIST_CTRL, 32'h0, "reset");

    // every writable register, with gaps inside the packets
    for (int round = 0; round < 3; round++)
      foreach (writable[i]) begin
        logic [31:0] data;
        logic [31:0] unused_result;
        data = random_word(STREAM_TEST);
        if (writable[i] == CTRL)
          data[0] = 1'b0;
        ring_transfer(8'h01, 8'h2A, writable[i], data, 30, unused_result);
        ring_model[writable[i]] = data & register_mask(writable[i]);
        ring_transfer(8'h02, 8'h2A, writable[i], random_word(STREAM_TEST), 30, value);
        if (value !== ring_model[writable[i]])
          error($sformatf("register %02x reads %08x after a write of %08x", writable[i], value, data));
      end

    // writes to read-only and unused addresses change nothing
    foreach (readonly[i])
      ring_write(readonly[i], random_word(STREAM_TEST));
    foreach (unused[i]) begin
      ring_write(unused[i], random_word(STREAM_TEST));
      expect_register(unused[i], 32'h0, "unused address");
    end
    expect_register(ID, ID_VALUE, "after writes to read-only registers");
    foreach (readonly[i])
      if (readonly[i] != ID)
        expect_register(readonly[i], 32'h0, "after writes to read-only registers");
    expect_configuration("after writes to read-only and unused addresses");
    ring_read(BIST_STATUS, value);
    if (value[31:30] != 0)
      error($sformatf("a write to BIST_STATUS started a memory test (%08x)", value));

    // packets of other stations and done packets pass unchanged
    for (int i = 0; i < 60; i++) begin
      logic [7:0]  operation;
      logic [7:0]  station;
      logic [31:0] result;
      operation = 8'(random_word(STREAM_TEST));
      station = 8'(random_word(STREAM_TEST));
      case (i % 4)
        0: operation = 8'h01;
        1: operation = 8'h02;
        2: begin operation = 8'h81 + 8'(i & 1); station = 8'h2A; end
        default: ;
      endcase
      if (station == 8'h2A && (operation == 8'h01 || operation == 8'h02))
        station = 8'h2B;
      ring_transfer(operation, station, 8'(random_word(STREAM_TEST)), random_word(STREAM_TEST), 40, result);
    end
    expect_configuration("after foreign packets");

    // a gap after the operation byte leaves a packet unclaimed
    foreach (writable[i]) begin
      logic [31:0] result;
      ring_transfer(8'h01, 8'h2A, writable[i], random_word(STREAM_TEST), -1, result);
      ring_transfer(8'h02, 8'h2A, writable[i], random_word(STREAM_TEST), -1, result);
    end
    expect_configuration("after packets with a gap after byte 0");
    $display("registers: %0d bytes forwarded", u_ring.forwarded);

    // writes racing the reload after rst_n
    ring_write(ACQ, acq_value(15, 5, 8));
    for (int delay = 0; delay < 8; delay++) begin
      logic [31:0] first;
      logic [31:0] last;
      first = 32'h100000 + 32'(delay);
      last = 32'h200000 + 32'(delay);
      ring_write(CTRL, 0);
      ring_write(FREQ_INIT, first);
      wait_state(IDLE, 3000, "race setup");
      if (delay % 2 == 1) begin
        ring_write(CTRL, CTRL_ENABLE);
        wait_state(ACQUIRE, 3000, "race setup");
      end
      core_reset(10);
      u_ring.wait_cycles(delay);
      if (delay % 2 == 0) begin
        ring_write(FREQ_INIT, last);
        ring_write(CTRL, CTRL_ENABLE);
        core_cycles(400);
        ring_read(FREQ, value);
        if (value[23:0] != last[23:0])
          error($sformatf("race %0d: FREQ %06x, the last FREQ_INIT written was %06x", delay, value[23:0],
                          last[23:0]));
        wait_state(ACQUIRE, 1000, "race enable");
      end
      else begin
        ring_write(CTRL, 0);
        core_cycles(400);
        wait_state(IDLE, 1000, "race disable");
      end
    end
    expect_configuration("after the races");

    // test_mode hands both clock trees to scan_clk, held low here: a packet sent on
    // ring_clk meanwhile is neither executed nor forwarded.
    scan_running = 1'b0;
    wait (!scan_clk);
    u_ring.wait_cycles(1);
    @(negedge clk);
    test_mode = 1'b1;
    begin
      logic [7:0] bytes [7];
      bytes = '{8'h01, 8'h2A, CTRL, 8'h0F, 8'h00, 8'h00, 8'h00};
      u_ring.offer_bytes(bytes);
    end
    u_ring.wait_cycles(5);
    @(negedge clk);
    test_mode = 1'b0;
    scan_running = 1'b1;
    u_ring.wait_cycles(4);
    expect_configuration("after a packet in test mode");
  endtask

  task automatic run_bist(int limit, output logic [31:0] status, output longint duration);
    logic [31:0] value;
    longint      start;
    bit          running;
    start = cycle;
    ring_write(BIST_CTRL, 1);
    running = 1'b0;
    do begin
      ring_read(BIST_STATUS, value);
      running |= value[30];
    end while (!(running && value[31] && !value[30]) && cycle - start < limit);
    status = value;
    duration = cycle - start;
    if (!running)
      error($sformatf("BIST_STATUS never showed the test running (%08x)", value));
    if (!value[31] || value[30])
      error($sformatf("memory test not done after %0d cycles (%08x)", limit, value));
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] value;
    longint      duration;
    longint      second;
    longint      start;
    longint      quiet_start;
    longint      quiet_length;

    // idle pass, BIST_CTRL is write-only
    run_bist(40000, status, duration);
    if (status[12:0] != 0)
      error($sformatf("memory test failed on good macros: %08x", status));
    expect_register(BIST_CTRL, 32'h0, "BIST_CTRL");
    $display("bist: idle run took %0d cycles to be seen done", duration);

    // a second start while running is ignored
    start = cycle;
    ring_write(BIST_CTRL, 1);
    core_cycles(int'(duration / 3));
    ring_write(BIST_CTRL, 1);
    do
      ring_read(BIST_STATUS, value);
    while (!value[30] && cycle - start < 40000);
    do
      ring_read(BIST_STATUS, value);
    while (!(value[31] && !value[30]) && cycle - start < 40000);
    second = cycle - start;
    if (second > duration + duration / 4 || value[12:0] != 0)
      error($sformatf("memory test with a second start: %0d cycles against %0d, status %08x", second, duration, value));

    // DR-9: every output stalled, the pipelines frozen behind their clock gates
    use_case("steady");
    restart_streams();
    traffic(SOURCE_STREAM, 0, 100);
    core_cycles(300);
    for (int s = 0; s < SUBCARRIERS; s++)
      stall_cycles[s] = 1 << 30;
    core_cycles(300);
    fork
      run_bist(40000, status, duration);
      discard_when_quiet(20000);
    join
    if (status[12:0] != 0)
      error($sformatf("memory test with out_ready low failed: %08x", status));
    for (int s = 0; s < SUBCARRIERS; s++)
      stall_cycles[s] = 0;
    wait_ready(3000, "after the memory test with out_ready low");

    // BIST in traffic: ports quiet, controller restarts from IDLE, results kept
    ring_write(FREQ_INIT, 32'h000400);
    ring_write(CTRL, CTRL_ENABLE);
    wait_state(ACQUIRE, 3000, "enable before the memory test");
    ring_write(FREQ_INIT, 32'h000C00);
    traffic(SOURCE_STREAM, 3, 95);
    core_cycles(500);
    expect_register(FREQ, 32'h000400, "FREQ before the memory test");
    fork
      ring_write(BIST_CTRL, 1);
      discard_when_quiet(5000);
    join
    quiet_start = cycle - 16;
    while (in_ready == 0 && out_valid == 0 && cycle - quiet_start < 50000)
      @(negedge clk);
    quiet_length = cycle - quiet_start;
    if (quiet_length < 1024)
      error($sformatf("ports were quiet for only %0d cycles of the memory test", quiet_length));
    ring_read(BIST_STATUS, value);
    if (!value[31] || value[30] || value[12:0] != 0)
      error($sformatf("memory test in traffic: status %08x", value));
    ring_read(FREQ, value);
    if (value[23:0] != 24'h000C00)
      error($sformatf("after the memory test FREQ is %06x, expected FREQ_INIT 000C00", value[23:0]));
    wait_state(ACQUIRE, 3000, "after the memory test");
    core_cycles(2000);
    ring_write(MATCH, 32'h0400041C);
    expect_register(BIST_STATUS, 32'h80000000, "results kept");
    $display("bist: ports quiet for %0d cycles in traffic", quiet_length);

    // block boundaries are known at the ports again after a core reset
    core_reset(16);
    wait_ready(3000, "core reset after the memory tests");
    core_cycles(3000);
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    longint      duration;
    logic [31:0] expected;
    if (!$value$plusargs("bist_expect=%h", expected))
      error("bist_fault needs +bist_expect=MASK");
    run_bist(40000, status, duration);
    if (status[12:0] != expected[12:0])
      error($sformatf("memory test with an injected fault: status %08x, expected fails %04x", status, expected[12:0]));
    $display("bist_fault: status %08x", status);
  endtask

  // A macro that fails one memory test and passes the next. The collars clear their
  // fail bits in the first cycle of bist_mode, so the second result must show every
  // macro passing, whether or not a round or a reset came between.
  localparam string RETEST_MACRO = "u_capture_a.";
  localparam logic [12:0] RETEST_FAIL = 13'h0100;  // capture buffer A

  task automatic retest_first(string label);
    logic [31:0] status;
    longint      duration;
    sram_force_target = RETEST_MACRO;
    sram_force_matches = 0;
    sram_force_on = 1'b1;
    core_cycles(2);
    if (sram_force_matches != 1)
      error($sformatf("%s: the stuck bit reached %0d macros, expected 1", label, sram_force_matches));
    run_bist(40000, status, duration);
    sram_force_on = 1'b0;
    if (status[12:0] != RETEST_FAIL)
      error($sformatf("%s: first memory test with a stuck bit: status %08x, expected fails %04x", label, status,
                      RETEST_FAIL));
    $display("%s: first memory test status %08x", label, status);
  endtask

  task automatic retest_second(string label);
    logic [31:0] status;
    longint      duration;
    run_bist(40000, status, duration);
    if (status[12:0] != 0)
      error($sformatf("%s: second memory test on good macros: status %08x, expected no fails", label, status));
    $display("%s: second memory test status %08x", label, status);
    wait_ready(3000, {label, ": after the second memory test"});
  endtask

  task automatic test_bist_retest();
    retest_first("bist_retest");
    retest_second("bist_retest");
  endtask

  // The reset is one clk cycle long and comes while every estimator gate is off, with
  // the controller in IDLE and no round running.
  task automatic test_bist_retest_reset();
    logic [31:0] value;
    retest_first("bist_retest_reset");
    wait_ready(3000, "bist_retest_reset: after the first memory test");
    core_cycles(200);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = cycle;
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(2);
    if (in_ready != 0 || out_valid != 0)
      error($sformatf("bist_retest_reset: in_ready %b out_valid %b after the third edge of a one-cycle reset",
                      in_ready, out_valid));
    wait_ready(3000, "bist_retest_reset: after the one-cycle reset");
    ring_read(BIST_STATUS, value);
    if (value != 0)
      error($sformatf("bist_retest_reset: BIST_STATUS %08x after the core reset, expected its reset value 0", value));
    retest_second("bist_retest_reset");
  endtask

  // DR-4: the stalled subcarrier's round is unchanged, and so is another's.
  task automatic estimate_once(string label);
    logic [31:0] value;
    logic [31:0] state;
    wait_state(TRACK, 60000, label);
    ring_read(FREQ, value);
    ring_read(STATE, state);
    if (!result_allowed(value))
      error($sformatf("%s: FREQ %06x is not a result of the round", label, value[23:0]));
    if (state[23:16] != 8'd1 || state[31:24] != case_parameter[P_PEAK_BIN][7:0])
      error($sformatf("%s: STATE %08x, expected one round applied with peak bin %0d", label, state,
                      $signed(case_parameter[P_PEAK_BIN][7:0])));
    $display("%s: FREQ %06x STATE %08x", label, value[23:0], state);
  endtask

  task automatic stall_pattern(int subcarrier, int length);
    longint start;
    start = cycle;
    while (cycle - start < length) begin
      core_cycles(int'(random_range(STREAM_STALL, 30, 8)));
      stall_cycles[subcarrier] = int'(random_range(STREAM_STALL, 5, 1));
    end
  endtask

  task automatic test_capture_stall();
    use_case("tone_bin16");
    restart_streams();
    ring_write(ACQ, acq_value(1, 5, 8));
    ring_write(FREQ_INIT, 0);
    traffic(SOURCE_ZERO, 0, 100);
    source_mode[1] = SOURCE_STREAM;
    core_cycles(200);
    ring_write(CTRL, CTRL_ENABLE);
    fork
      stall_pattern(1, 6000);
      estimate_once("tone on the stalled subcarrier");
    join

    // no round runs in TRACK while CTRL.track_enable is 0
    begin
      logic [31:0] freq_before;
      logic [31:0] state_before;
      logic [31:0] freq_after;
      logic [31:0] state_after;
      ring_read(FREQ, freq_before);
      ring_read(STATE, state_before);
      core_cycles(22000);
      ring_read(FREQ, freq_after);
      ring_read(STATE, state_after);
      if (freq_after !== freq_before || state_after !== state_before)
        error($sformatf("TRACK with track_enable 0: FREQ %06x STATE %08x became FREQ %06x STATE %08x",
                        freq_before[23:0], state_before, freq_after[23:0], state_after));
    end

    // the ramp returns to 0 with the reset
    traffic(SOURCE_ZERO, 0, 100);
    source_mode[2] = SOURCE_STREAM;
    restart_streams();
    core_reset(16);
    wait_state(ACQUIRE, 5000, "after rst_n");
    fork
      stall_pattern(1, 6000);
      estimate_once("tone beside the stalled subcarrier");
    join
    abandoned_capture();
    discarded_round();
    round_timing();
  endtask

  // ROUNDS THAT END UNAPPLIED
  // A capture abandoned half way by a return to IDLE leaves nothing behind. The
  // controller is stopped one ring write after it starts, inside the first capture,
  // and the next round must give an allowed result. The core reset first returns the
  // ramp to 0, for which the allowed results hold.
  task automatic abandoned_capture();
    stop_controller();
    traffic(SOURCE_ZERO, 0, 100);
    source_mode[1] = SOURCE_STREAM;
    restart_streams();
    ring_write(ACQ, acq_value(1, 5, 8));
    ring_write(FREQ_INIT, 0);
    core_reset(16);
    wait_ready(3000, "before the abandoned capture");
    ring_write(CTRL, CTRL_ENABLE);
    ring_write(CTRL, 0);
    wait_state(IDLE, 3000, "abandoned capture");
    ring_write(CTRL, CTRL_ENABLE);
    estimate_once("round after an abandoned capture");
  endtask

  // A round that ends while CTRL.track_enable is 0 is not applied and sends no load, so
  // nothing resets the square root before the next round, which must still give an
  // allowed result. Subcarrier 3 is stalled so that the first capture cannot end
  // before track_enable is cleared again.
  localparam int UNAPPLIED_CHECK = 22000;    // cycles from the release to the first round's end
  localparam int APPLIED_RELEASE = 25000;

  task automatic release_stall(int subcarrier, longint at);
    while (cycle < at)
      @(negedge clk);
    stall_cycles[subcarrier] = 0;
  endtask

  task automatic discarded_round();
    logic [31:0] value;
    logic [31:0] state;
    longint      first_release;
    longint      start;
    stop_controller();
    ring_write(ACQ, acq_value(0, 5, 8));
    ring_write(FREQ_INIT, 0);
    // the reset clears the last peak bin, which then shows the unapplied round's end
    core_reset(16);
    wait_ready(3000, "before the unapplied round");
    ring_write(CTRL, CTRL_ENABLE);
    wait_state(TRACK, 5000, "no rounds in ACQUIRE");
    // after the load of FREQ_INIT, which a stalled partition would hold up
    stall_cycles[3] = 1 << 30;
    ring_write(CTRL, CTRL_ENABLE | CTRL_TRACK);
    ring_write(CTRL, CTRL_ENABLE);
    core_cycles(600);
    stall_cycles[3] = 0;
    first_release = cycle;
    core_cycles(2000);
    stall_cycles[3] = 1 << 30;
    while (cycle < first_release + UNAPPLIED_CHECK)
      @(negedge clk);
    ring_read(STATE, state);
    ring_read(FREQ, value);
    if (state[23:16] != 8'd0 || state[31:24] != case_parameter[P_PEAK_BIN][7:0] || value[23:0] != 24'h0)
      error($sformatf("round with track_enable 0: STATE %08x FREQ %06x, expected peak bin %0d, no round applied",
                      state, value[23:0], case_parameter[P_PEAK_BIN][7:0]));
    ring_write(CTRL, CTRL_ENABLE | CTRL_TRACK);
    release_stall(3, first_release + APPLIED_RELEASE);
    start = cycle;
    do
      ring_read(STATE, state);
    while (state[23:16] == 8'd0 && cycle - start < 30000);
    ring_read(FREQ, value);
    if (state[23:16] != 8'd1 || !result_allowed(value))
      error($sformatf("round after an unapplied one: STATE %08x FREQ %06x, expected one round with an allowed result",
                      state, value[23:0]));
    $display("round after an unapplied one: FREQ %06x STATE %08x", value[23:0], state);
    ring_write(CTRL, CTRL_ENABLE);
  endtask

  // ROUND TIMING
  // The capture writer's turn and the cycles from the last capture write to the load,
  // checked at the block that takes each round's word. Subcarrier 3 gets bubbles, so
  // its last word ends the capture and its turn sets the cycle. Once the capture is
  // over, subcarrier 1 is stalled so that one of its blocks starts in the first cycle
  // after the predicted load at the partition pins, and subcarrier 2 so that one starts
  // in the cycle of the load. A load one cycle late moves subcarrier 1's new word a
  // block later, and one cycle early moves subcarrier 2's a block earlier. The first
  // round follows the FREQ_INIT load. The second follows the first round's load, which
  // subcarrier 2 takes 32 cycles after it reached the pins, so that round starts at a
  // known distance from the load.
  localparam int SETTLE_STAGE = 2;         // every freq_busy 0 at the pins to the round start
  localparam int RETURN_STAGE = 1;         // partition pins to the estimator's ports
  localparam int LOAD_STAGE = 19086;       // last capture write to freq_load at the partition pins
  localparam logic [23:0] TIMING_INIT = 24'h00C000;
  localparam int HALF_BIN = 1 << 11;       // a bin is 2^12 in the frequency word

  function automatic longint advance_at(int s, longint index);
    return timing_cycle[s][int'(index % TIMING_HISTORY)];
  endfunction

  function automatic longint block_at(int s, longint block);
    return advance_at(s, block * BLOCK_ADVANCES);
  endfunction

  // Waits for the index-th word change of subcarrier s and gives its block.
  task automatic wait_load(int s, int index, int limit, string label, output longint block,
                           output logic [23:0] word);
    longint start;
    start = cycle;
    while (load_blocks[s].size() <= index && cycle - start < limit)
      @(negedge clk);
    block = -1;
    word = '0;
    if (load_blocks[s].size() <= index)
      error($sformatf("%s: subcarrier %0d took no new word within %0d cycles", label, s, limit));
    else begin
      block = load_blocks[s][index];
      word = load_words[s][index];
    end
  endtask

  // Stalls subcarrier s until its blocks start in cycles congruent to target modulo 32.
  task automatic align_blocks(int s, longint target);
    for (int attempt = 0; attempt < 4; attempt++) begin
      longint first;
      int     delay;
      core_cycles(BLOCK_ADVANCES + 8);
      first = block_at(s, advance_index[s] / BLOCK_ADVANCES);
      delay = int'((target - first) % BLOCK_ADVANCES);
      if (delay < 0)
        delay += BLOCK_ADVANCES;
      if (delay == 0)
        return;
      stall_cycles[s] = delay;
      core_cycles(delay);
    end
    error($sformatf("round timing: subcarrier %0d blocks not aligned to cycle %0d", s, target));
  endtask

  // One round, from the blocks that took the load before it to the blocks that take its
  // own load.
  task automatic timed_round(string label, int index, inout longint block [SUBCARRIERS]);
    longint      busy_free;
    longint      start;
    longint      last_write;
    int          last_subcarrier;
    longint      load_cycle;
    logic [23:0] word;

    // round start
    busy_free = 0;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      longint free;
      free = advance_at(s, block[s] * BLOCK_ADVANCES + BUSY_STAGE) + 1;
      if (free > busy_free)
        busy_free = free;
    end
    start = busy_free + SETTLE_STAGE;

    // last write of every subcarrier
    last_write = 0;
    last_subcarrier = -1;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      longint wait_start;
      int     count;
      longint last_sample;
      longint write;
      wait_start = cycle;
      count = 0;
      last_sample = -1;
      while (last_sample < 0 && cycle - wait_start < 3000) begin
        @(negedge clk);
        while (sample_cycles[s].size() > 0 && sample_cycles[s][0] + RETURN_STAGE < start)
          void'(sample_cycles[s].pop_front());
        count = sample_cycles[s].size();
        if (count >= 256)
          last_sample = sample_cycles[s][255] + RETURN_STAGE;
      end
      if (last_sample < 0) begin
        error($sformatf("%s: subcarrier %0d gave %0d samples of the round", label, s, count));
        return;
      end
      write = last_sample + 2;
      while ((write - start - 1) % SUBCARRIERS != s)
        write++;
      if (write > last_write) begin
        last_write = write;
        last_subcarrier = s;
      end
    end
    load_cycle = last_write + LOAD_STAGE;
    $display("%s: round start cycle %0d, last capture write cycle %0d (subcarrier %0d), load at the pins in cycle %0d",
             label, start, last_write, last_subcarrier, load_cycle);
    if (last_subcarrier != 3)
      error($sformatf("%s: subcarrier %0d ends the capture, the bubbles should make it subcarrier 3", label,
                      last_subcarrier));

    // the load at the edge of a block
    align_blocks(1, load_cycle + 1);
    align_blocks(2, load_cycle);
    if (cycle > load_cycle - 1000)
      error($sformatf("%s: blocks aligned too late", label));

    for (int s = 0; s < SUBCARRIERS; s++) begin
      longint first;
      longint previous;
      wait_load(s, index, 25000, label, block[s], word);
      if (block[s] < 1)
        return;
      first = block_at(s, block[s]);
      previous = block_at(s, block[s] - 1);
      $display("%s: subcarrier %0d took %06x in the block from cycle %0d, the one before started in cycle %0d",
               label, s, word, first, previous);
      if (first <= load_cycle || previous > load_cycle)
        error($sformatf("%s: subcarrier %0d took the round's word in the block from cycle %0d, the load reached the pins in cycle %0d",
                        label, s, first, load_cycle));
      // The word lies within half a bin of the case's true word, the bound that
      // the case generator asserts for every allowed result of the case. Those
      // results are of a capture at a ramp of 0 with one subcarrier active, and
      // the timed rounds run from FREQ_INIT TIMING_INIT with four.
      if (word_distance({8'h00, word}, case_parameter[P_TRUE_WORD][31:0]) > HALF_BIN)
        error($sformatf("%s: subcarrier %0d took FREQ word %06x, more than half a bin from the true word %06x",
                        label, s, word, case_parameter[P_TRUE_WORD][23:0]));
    end
    if ((block_at(1, block[1]) - load_cycle - 1) % BLOCK_ADVANCES != 0
        || (block_at(2, block[2]) - load_cycle) % BLOCK_ADVANCES != 0)
      error($sformatf("%s: the blocks of subcarrier 1 or 2 moved after they were aligned", label));
  endtask

  task automatic round_timing();
    longint      block [SUBCARRIERS];
    logic [23:0] word;
    stop_controller();
    use_case("tone_bin16");
    ring_write(ACQ, acq_value(2, 5, 8));
    ring_write(FREQ_INIT, {8'h00, TIMING_INIT});
    traffic(SOURCE_STREAM, 0, 100);
    bubble_percent[3] = 40;
    restart_streams();
    core_reset(16);
    wait_ready(3000, "before the timed rounds");
    for (int s = 0; s < SUBCARRIERS; s++) begin
      sample_cycles[s].delete();
      load_blocks[s].delete();
      load_words[s].delete();
    end
    timing_log = 1'b1;
    ring_write(CTRL, CTRL_ENABLE);
    for (int s = 0; s < SUBCARRIERS; s++) begin
      wait_load(s, 0, 6000, "FREQ_INIT before the timed rounds", block[s], word);
      if (block[s] < 0)
        return;
    end
    timed_round("first timed round", 1, block);
    timed_round("second timed round", 2, block);
    timing_log = 1'b0;
  endtask

  // DR-11: four full-scale spectra at zero offset saturate bin 0, then raised
  // power just inside full scale a quarter bin away.
  task automatic test_full_scale();
    logic [31:0] value;
    use_case("full_scale");
    restart_streams();
    clear_runs();
    ring_write(ACQ, acq_value(1, 5, 8));
    ring_write(FREQ_INIT, 0);
    traffic(SOURCE_STREAM, 0, 100);
    core_cycles(200);
    checking(CHECK_CONSTANT);
    ring_write(CTRL, CTRL_ENABLE);
    estimate_once("full scale");

    checking(CHECK_NONE);
    use_case("full_scale_ramp");
    restart_streams();
    ring_write(FREQ_INIT, case_parameter[P_FREQ_INIT][31:0]);
    core_reset(16);
    wait_state(ACQUIRE, 5000, "after rst_n");
    wait_state(TRACK, 60000, "full scale a quarter bin away");
    ring_read(FREQ, value);
    if (word_distance(value, 0) > int'(case_parameter[P_TOLERANCE]))
      error($sformatf("full scale a quarter bin away: FREQ %06x, expected 0 within %0d", value[23:0],
                      case_parameter[P_TOLERANCE]));
    $display("full scale a quarter bin away: FREQ %06x", value[23:0]);
  endtask

  // MATCHER AT ITS THRESHOLD
  // Zero offset, no rounds in ACQUIRE, and streams whose one designed window matches
  // the header in exactly threshold or threshold-1 positions. MATCH.settle is 32
  // (512 cycles), so after a miss at m = 0 the controller is stopped before the
  // search at m = 1 starts, whose decisions turn with the offset.
  localparam int THRESHOLD_SETTLE = 32;

  task automatic threshold_case(string name);
    int          state;
    int          m;
    int          k;
    int          rounds;
    bit          matched;
    int          threshold;
    bit          hit;
    int          expected_k;
    logic [31:0] freq;
    logic [31:0] quad;
    logic [31:0] expected_quad;
    longint      start;

    stop_controller();
    core_reset(16);
    wait_ready(3000, name);
    use_case(name);
    checking(CHECK_NONE);
    clear_runs();
    restart_streams();
    traffic(SOURCE_STREAM, 3, 98);
    threshold = int'(case_parameter[P_THRESHOLD]);
    hit = case_parameter[P_HIT][0];
    expected_k = int'(case_parameter[P_K]);
    expected_quad = case_parameter[P_QUAD][31:0];
    ring_write(ACQ, acq_value(0, 5, 8));
    ring_write(MATCH, match_value(threshold, THRESHOLD_SETTLE, int'(case_parameter[P_WINDOW])));
    ring_write(HEADER_LO, case_parameter[P_HEADER][31:0]);
    ring_write(HEADER_HI, case_parameter[P_HEADER][63:32]);
    ring_write(FREQ_INIT, 0);
    core_cycles(200);
    ring_write(CTRL, CTRL_ENABLE | CTRL_MATCH);
    $display("%s: threshold %0d, %0s expected with k %0d q %0d", name, threshold, hit ? "hit" : "miss", expected_k,
             case_parameter[P_Q]);

    // until the search at m = 0 has ended
    start = cycle;
    do begin
      read_state(state, m, k, matched, rounds);
      if (cycle - start > 30000) begin
        error($sformatf("%s: state %0d m %0d after 30000 cycles", name, state, m));
        return;
      end
    end while (state == IDLE || state == ACQUIRE || (state == MATCHING && m == 0) || state == QUADRANT);
    if (hit) begin
      ring_read(FREQ, freq);
      ring_read(QUAD, quad);
      if (state != TRACK || !matched || m != 0 || k != expected_k)
        error($sformatf("%s: STATE %0d matched %0d m %0d k %0d, expected TRACK after a hit at m 0 with k %0d", name,
                        state, matched, m, k, expected_k));
      if (freq[23:0] != 24'(expected_k << 22))
        error($sformatf("%s: FREQ %06x, expected %06x", name, freq[23:0], expected_k << 22));
      if (quad !== expected_quad)
        error($sformatf("%s: QUAD %04x, expected %04x", name, quad[15:0], expected_quad[15:0]));
    end
    else begin
      ring_write(CTRL, 0);
      wait_state(IDLE, 3000, name);
      read_state(state, m, k, matched, rounds);
      ring_read(FREQ, freq);
      ring_read(QUAD, quad);
      if (matched || m == 0 || k != 0)
        error($sformatf("%s: STATE m %0d k %0d matched %0d, expected a miss at m 0", name, m, k, matched));
      if (freq[23:0] != 24'(m << 20) || quad != 0)
        error($sformatf("%s: FREQ %06x QUAD %04x, expected %06x and 0", name, freq[23:0], quad[15:0], m << 20));
    end
    $display("%s: cycle %0d STATE m %0d k %0d matched %0d FREQ %06x QUAD %04x", name, cycle, m, k, matched,
             freq[23:0], quad[15:0]);
  endtask

  task automatic test_threshold();
    string names [10] = '{"threshold_20_miss", "threshold_20_hit", "threshold_24_hit", "threshold_24_miss",
                          "threshold_28_hit", "threshold_28_miss", "threshold_22_miss", "threshold_26_miss",
                          "threshold_18_hit", "threshold_30_hit"};
    foreach (names[i])
      threshold_case(names[i]);
  endtask

  // STATE INTO TRACK
  // Only an entry into MATCH and leaving IDLE clear STATE.m, STATE.k and
  // STATE.matched, so all three must reach TRACK unchanged when ACQUIRE goes on to
  // TRACK with CTRL.match_enable at 0. The first case misses at every m, the second
  // hits and returns to ACQUIRE in continuous mode.
  localparam int STATE_ROUND_LIMIT = 30000;     // cycles from entering ACQUIRE to its round applied
  localparam int STATE_MATCH_LIMIT = 40000;     // cycles for four steps that miss

  function automatic logic [31:0] state_value(int state, int m, int k, bit matched, int rounds);
    return {8'h00, 8'(rounds), 7'h00, matched, 2'(k), 2'(m), 1'b0, 3'(state)};
  endfunction

  // The peak bin in bits 31:24 is that of the last round and is not compared.
  function automatic void expect_state(string label, logic [31:0] value, logic [31:0] expected);
    if (value[23:0] !== expected[23:0])
      error($sformatf("%s: STATE %08x, expected state %0d m %0d k %0d matched %0d rounds %0d (%06x in bits 23:0)",
                      label, value, expected[2:0], expected[5:4], expected[7:6], expected[8], expected[23:16],
                      expected[23:0]));
    $display("%s: cycle %0d STATE %08x", label, cycle, value);
  endfunction

  task automatic poll_state(int wanted, int limit, string label, output logic [31:0] value);
    longint start;
    start = cycle;
    do
      ring_read(STATE, value);
    while (int'(value[2:0]) != wanted && cycle - start < limit);
    if (int'(value[2:0]) != wanted)
      error($sformatf("%s: STATE %08x, expected state %0d within %0d cycles", label, value, wanted, limit));
  endtask

  // The carrier and phases of the case with fresh random QPSK data, so that the
  // stream holds no frame header.
  function automatic void drop_header();
    for (int i = 0; i < case_length; i++)
      case_data[i] = {random_word(STREAM_TEST), random_word(STREAM_TEST)};
    case_parameter[P_PERIOD] = '0;
  endfunction

  // CTRL.match_enable is cleared while the controller is in MATCH. Every m misses,
  // and ACQUIRE goes on to TRACK after ACQ.rounds rounds, straight from the load of
  // Fb with rounds 0.
  task automatic state_after_miss(int rounds);
    string       label;
    logic [31:0] value;
    longint      start;
    label = $sformatf("miss at every m, ACQ.rounds %0d", rounds);
    stop_controller();
    core_reset(16);
    wait_ready(3000, label);
    use_case("steady");
    drop_header();
    checking(CHECK_NONE);
    clear_runs();
    restart_streams();
    traffic(SOURCE_STREAM, 0, 100);
    ring_write(ACQ, acq_value(rounds, 5, 8));
    // The longest settle keeps each step over 4,000 cycles, so that MATCH
    // outlasts a ring read and write at either grade's clock.
    ring_write(MATCH, match_value(28, 255, 64));
    ring_write(HEADER_LO, case_parameter[P_HEADER][31:0]);
    ring_write(HEADER_HI, case_parameter[P_HEADER][63:32]);
    ring_write(FREQ_INIT, 32'h000400);          // a quarter bin from the carrier
    core_cycles(200);
    ring_write(CTRL, CTRL_ENABLE | CTRL_MATCH);

    poll_state(MATCHING, STATE_ROUND_LIMIT, label, value);
    ring_write(CTRL, CTRL_ENABLE);
    ring_read(STATE, value);
    if (int'(value[2:0]) != MATCHING)
      error($sformatf("%s: STATE %08x after the write of CTRL, expected MATCH", label, value));
    $display("%s: CTRL.match_enable cleared in MATCH at cycle %0d, STATE %08x", label, cycle, value);

    // With rounds 0 the controller may reach TRACK before a poll sees ACQUIRE.
    start = cycle;
    do
      ring_read(STATE, value);
    while (int'(value[2:0]) == MATCHING && cycle - start < STATE_MATCH_LIMIT);
    if (int'(value[2:0]) == ACQUIRE) begin
      expect_state({label, ", ACQUIRE"}, value, state_value(ACQUIRE, 3, 0, 1'b0, rounds));
      poll_state(TRACK, STATE_ROUND_LIMIT, label, value);
    end
    expect_state({label, ", TRACK"}, value, state_value(TRACK, 3, 0, 1'b0, 2 * rounds));
  endtask

  // The search hits, QUAD returns to ACQUIRE in continuous mode, and
  // CTRL.match_enable is cleared there before the round of that ACQUIRE applies.
  task automatic state_after_hit(string name);
    string       label;
    logic [31:0] value;
    logic [31:0] freq;
    logic [31:0] truth;
    int          m;
    int          k;
    bit          searched;
    longint      start;
    label = {name, ", hit and continuous mode"};
    stop_controller();
    core_reset(16);
    wait_ready(3000, label);
    use_case(name);
    checking(CHECK_NONE);
    clear_runs();
    restart_streams();
    traffic(SOURCE_STREAM, 0, 100);
    m = int'(case_parameter[P_M]);
    k = int'(case_parameter[P_K]);
    truth = case_parameter[P_TRUE_WORD][31:0];
    write_case_configuration(1, 4, case_parameter[P_FREQ_INIT][31:0]);
    core_cycles(200);
    ring_write(CTRL, CTRL_ENABLE | CTRL_MATCH | CTRL_TRACK | CTRL_CONTINUOUS);

    // until the controller is back in ACQUIRE after a search
    start = cycle;
    searched = 1'b0;
    do begin
      ring_read(STATE, value);
      searched |= int'(value[2:0]) == MATCHING || int'(value[2:0]) == QUADRANT || value[8];
    end while (!(searched && int'(value[2:0]) == ACQUIRE) && cycle - start < 2 * STATE_ROUND_LIMIT);
    expect_state({label, ", ACQUIRE"}, value, state_value(ACQUIRE, m, k, 1'b1, 1));
    ring_write(CTRL, CTRL_ENABLE | CTRL_TRACK);
    ring_read(STATE, value);
    expect_state({label, ", ACQUIRE after the write of CTRL"}, value, state_value(ACQUIRE, m, k, 1'b1, 1));

    poll_state(TRACK, STATE_ROUND_LIMIT, label, value);
    ring_read(FREQ, freq);
    expect_state({label, ", TRACK"}, value, state_value(TRACK, m, k, 1'b1, 2));
    if (word_distance(freq, truth) > int'(case_parameter[P_TOLERANCE]))
      error($sformatf("%s: FREQ %06x in TRACK, true word %06x", label, freq[23:0], truth[23:0]));
  endtask

  task automatic test_state_into_track();
    state_after_miss(1);
    state_after_miss(0);
    state_after_hit("acq_minus_1g7");
  endtask

  // SEQUENCE

  task automatic run_test(string test);
    case (test)
      "power_virus": test_power_virus();
      "acquire": test_acquire();
      "late_round": test_late_round();
      "resets": begin
        test_core_reset();
        test_ring_reset();
      end
      "registers": test_registers();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bist_retest": test_bist_retest();
      "bist_retest_reset": test_bist_retest_reset();
      "capture_stall": test_capture_stall();
      "full_scale": test_full_scale();
      "threshold": test_threshold();
      "state_into_track": test_state_into_track();
      default: error($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    string  test;
    longint limit;
    int     first;
    if (!$value$plusargs("test=%s", test))
      test = "power_virus";
    limit = 1000000;
    clear_bench();
    load_tables();
    exact_check::start();
    reset_ring_model();
    core_reset_check = 1'b0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    fork
      begin
        #(real'(limit) * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", limit, test);
        $finish;
      end
    join_none

    core_cycles(20);
    u_ring.wait_cycles(3);
    u_ring.release_reset();
    ports_live = 1'b1;
    rst_n = 1'b1;
    core_reset_rise = cycle;
    core_reset_check = 1'b1;
    u_ring.wait_cycles(4);

    // A run may name several tests, separated by commas, to run one after another.
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        run_test(test.substr(first, i - 1));
        first = i + 1;
      end

    core_cycles(200);
    exact_check::report();
    for (int s = 0; s < SUBCARRIERS; s++)
      if (accepted[s] > 2000 && exact_words[s] == 0)
        error($sformatf("subcarrier %0d: %0d words accepted and none checked bit-exactly", s, accepted[s]));
    if (latency_fixed >= 0) begin
      if (latency_fixed + 1 != LATENCY)
        error($sformatf("%0d advances for a word accepted into an empty queue, the specification gives %0d",
                        latency_fixed + 1, LATENCY));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("%s: latency %0d to %0d advances from acceptance, %0d from the input queue", test, latency_min,
               latency_max, latency_fixed);
    end
    $display("%s: %0d cycles, %0d errors", test, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
