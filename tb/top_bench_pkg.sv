package top_bench_pkg;

  localparam int SUBCARRIERS = 4;
  localparam int POLARIZATIONS = 8;
  localparam int MAX_ERRORS = 20;
  localparam int CASE_WORDS = 2048;

  // RANDOM STREAMS
  // Every process draws from its own stream, so that the numbers it sees do not
  // depend on the order in which the simulator runs processes of one time step.
  localparam int STREAM_RING_IDLE = 4;     // streams 0 to 3 belong to the symbol agents
  localparam int STREAM_RING_GAP = 5;
  localparam int STREAM_RING_OFFER = 6;
  localparam int STREAM_TEST = 7;
  localparam int STREAM_STALL = 8;
  localparam int STREAMS = 9;

  // PARAMETER WORDS OF A CASE FILE
  localparam int P_TRUE_WORD = 0;
  localparam int P_FREQ_INIT = 1;
  localparam int P_HEADER = 2;
  localparam int P_PERIOD = 3;
  localparam int P_OFFSET = 4;
  localparam int P_AMPLITUDE = 5;
  localparam int P_LENGTH = 6;
  localparam int P_M = 7;
  localparam int P_K = 8;
  localparam int P_TOLERANCE = 9;
  localparam int P_BASE = 10;
  localparam int P_WINDOW = 11;
  localparam int P_RESULT_COUNT = 12;
  localparam int P_PHASE = 13;
  localparam int P_PHASE_BYTE = 21;
  localparam int P_CHECK = 29;
  localparam int P_MODULATION = 61;
  localparam int P_PEAK_BIN = 62;
  localparam int P_RESULT = 63;
  localparam int P_THRESHOLD = 100;
  localparam int P_HIT = 101;
  localparam int P_QUAD = 102;
  localparam int P_Q = 103;

  typedef enum int {
    SOURCE_OFF,
    SOURCE_RANDOM,
    SOURCE_STREAM,
    SOURCE_ZERO
  } source_mode_t;

  typedef enum int {
    CHECK_NONE,
    CHECK_CONSTANT,                        // every polarization keeps one rotation
    CHECK_ZERO                             // decisions equal the transmitted symbols
  } check_mode_t;

  // CASE
  logic [127:0] case_parameter [0:127];
  logic [63:0]  case_data [0:CASE_WORDS-1];
  int           case_length;
  int           slots;                     // variable bounds keep these loops rolled
  int           check_words;

  // RUN STATE
  int unsigned random_state [STREAMS];
  longint cycle;
  int     errors;
  bit     ports_live;                      // the first reset has acted on the symbol ports

  // SUBCARRIER CONTROL
  source_mode_t source_mode [SUBCARRIERS];
  check_mode_t  check_mode [SUBCARRIERS];
  int           bubble_percent [SUBCARRIERS];
  int           ready_percent [SUBCARRIERS];
  int           stall_cycles [SUBCARRIERS];
  bit           discard_request [SUBCARRIERS];
  bit           restart_request [SUBCARRIERS];

  // SUBCARRIER RESULTS
  longint accepted [SUBCARRIERS];
  longint delivered [SUBCARRIERS];
  longint header_ends [SUBCARRIERS];       // delivered words that end a header
  int     latency_min;
  int     latency_max;
  int     latency_fixed;

  // POLARIZATION RESULTS
  int     run_value [POLARIZATIONS];
  longint run_length [POLARIZATIONS];
  int     previous_value [POLARIZATIONS];  // the run before the current one
  longint previous_length [POLARIZATIONS];
  int     reference_rotation [POLARIZATIONS];
  longint checked_decisions [POLARIZATIONS];

  // MACRO FAULT
  // sram_fault forces read data bit 0 of every fakeram_256x64 whose path contains
  // sram_force_target while sram_force_on is 1.
  string  sram_force_target;
  bit     sram_force_on;
  int     sram_force_matches;

  function automatic bit path_contains(string path, string text);
    if (text.len() == 0)
      return 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void seed_streams(int unsigned seed);
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = (seed * 32'h9E3779B9) ^ (32'(stream + 1) * 32'h85EBCA6B);
      if (random_state[stream] == 0)
        random_state[stream] = 32'h2545F491;
      repeat (8)
        void'(random_word(stream));
    end
  endfunction

  // xorshift32
  function automatic logic [31:0] random_word(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  // A number from low to high, both included
  function automatic int random_range(int stream, int high, int low = 0);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic int quadrant(logic signed [7:0] i_value, logic signed [7:0] q_value);
    if (q_value >= 0)
      return (i_value >= 0) ? 0 : 1;
    return (i_value >= 0) ? 3 : 2;
  endfunction

  function automatic int signed24(longint value);
    longint reduced;
    reduced = value & 64'hFFFFFF;
    return int'((reduced >= 64'h800000) ? reduced - 64'h1000000 : reduced);
  endfunction

  // PARTITION MODEL
  // The arithmetic of the specification's partition pipeline, as in the reference
  // model, with its cosine table and CORDIC angles read from the generated files.
  localparam int LANES = 2;                // COV_LANES of the design
  localparam int BLOCK_ADVANCES = 32;
  localparam int DELIVERY_STAGE = 72;      // word n is delivered in advance n+72
  localparam int SAMPLE_STAGE = 7;         // rp_valid with the sample of word n in advance n+7
  localparam int BUSY_STAGE = 68;          // output NCO takes the load of marked word n in advance n+68
  localparam int LANE_OPERAND_STAGE = 2;   // lane multiplier operands of word n in advance n+2
  localparam int DEROTATOR_OPERAND_STAGE = 70;
  localparam int CORDIC_ITERATIONS = 14;
  localparam int QUARTER_TURN = 1 << 22;
  localparam int PHASE_MASK = (1 << 24) - 1;

  typedef struct packed {
    logic [23:0]      theta;
    logic [23:0]      freq;
    logic [1:0][23:0] u;
    logic [1:0]       history;
    logic [1:0][1:0]  quad;
  } model_state_t;

  logic [17:0] cosine_table [0:1023];
  logic [15:0] cordic_angle [0:CORDIC_ITERATIONS-1];
  bit          tables_loaded;

  function automatic void load_tables();
    for (int a = 0; a < 1024; a++)
      cosine_table[a] = '0;
    for (int i = 0; i < CORDIC_ITERATIONS; i++)
      cordic_angle[i] = '0;
    $readmemh("tests/cases/top/cosine_table.mem", cosine_table);
    $readmemh("tests/cases/top/cordic_angles.mem", cordic_angle);
    tables_loaded = cosine_table[0] == 18'h000FF && cordic_angle[0] == 16'h2000;
    if (!tables_loaded)
      error("partition model tables could not be read from tests/cases/top");
  endfunction

  function automatic longint rounded_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint reduced;
    reduced = value & ((longint'(1) << bits) - 1);
    return (reduced >= (longint'(1) << (bits - 1))) ? reduced - (longint'(1) << bits) : reduced;
  endfunction

  function automatic void derotate(longint i_value, longint q_value, longint phase, int bits, output longint real_part,
                                   output longint imag_part);
    int     index;
    longint cosine;
    longint sine;
    index = int'(((phase & PHASE_MASK) + (1 << 13)) >> 14) & 1023;
    cosine = sign_extend(longint'(cosine_table[index][8:0]), 9);
    sine = sign_extend(longint'(cosine_table[index][17:9]), 9);
    real_part = saturate(rounded_shift(i_value * cosine + q_value * sine, 8), bits);
    imag_part = saturate(rounded_shift(q_value * cosine - i_value * sine, 8), bits);
  endfunction

  function automatic longint slot_i(logic [127:0] word, int slot);
    return sign_extend(longint'(word[16*slot +: 8]), 8);
  endfunction

  function automatic longint slot_q(logic [127:0] word, int slot);
    return sign_extend(longint'(word[16*slot+8 +: 8]), 8);
  endfunction

  // Lane i owns slot 2t+p with p = i%2 and t = (floor(i/2)*step + p) mod 4.
  function automatic int lane_slot(int lane);
    int step;
    int pol;
    step = 4 / ((LANES + 1) / 2);
    pol = lane % 2;
    return 2 * (((lane / 2) * step + pol) % 4) + pol;
  endfunction

  // CORDIC angle of (A, B), or -1 when both are 0
  function automatic int axis_angle(longint a_sum, longint b_sum);
    longint a;
    longint b;
    longint magnitude;
    longint x;
    longint y;
    longint z;
    int     length;
    a = sign_extend(a_sum, 32);
    b = sign_extend(2 * b_sum, 32);
    if (a == 0 && b == 0)
      return -1;
    magnitude = (a < 0 ? -a : a) > (b < 0 ? -b : b) ? (a < 0 ? -a : a) : (b < 0 ? -b : b);
    length = 0;
    while (magnitude >> length != 0)
      length++;
    if (length > 16) begin
      a = a >>> (length - 16);
      b = b >>> (length - 16);
    end
    else begin
      a = a <<< (16 - length);
      b = b <<< (16 - length);
    end
    if (a < 0) begin
      x = -a;
      y = -b;
      z = 1 << 15;
    end
    else begin
      x = a;
      y = b;
      z = 0;
    end
    for (int i = 0; i < CORDIC_ITERATIONS; i++) begin
      longint x_next;
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + longint'(cordic_angle[i]);
      end
      else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - longint'(cordic_angle[i]);
      end
      x = x_next;
      z = z & 16'hFFFF;
    end
    return int'(z);
  endfunction

  function automatic longint block_phase(int z);
    longint p;
    p = (sign_extend(longint'(z), 16) <<< 6) - (1 << 21);
    if (p < -(1 << 21))
      p += QUARTER_TURN;
    return p;
  endfunction

  // RECEIVED SYMBOLS
  // Symbol time n of polarization p is data index h turned by phase[p] + F*n. The
  // case generator does the same arithmetic in the same order, and the check words
  // of each case compare the two.

  function automatic logic [127:0] stream_word(int subcarrier, longint word, output logic [15:0] decisions);
    logic [127:0] result;
    logic [63:0]  data;
    real          amplitude;
    longint       true_word;
    result = '0;
    data = case_data[int'(word % longint'(case_length))];
    decisions = data[16*subcarrier +: 16];
    amplitude = real'(case_parameter[P_AMPLITUDE]) / 16.0 + real'(case_parameter[P_MODULATION]) / 16.0
                * $cos(6.283185307179586 * real'(word % longint'(case_length)) / real'(case_length));
    true_word = longint'(case_parameter[P_TRUE_WORD][23:0]);
    for (int slot = 0; slot < slots; slot++) begin
      int     polarization;
      longint phase_word;
      real    angle;
      real    cosine;
      real    sine;
      real    x_value;
      real    y_value;
      int     i_value;
      int     q_value;
      polarization = 2 * subcarrier + slot % 2;
      phase_word = (longint'(case_parameter[P_PHASE + polarization][23:0]) + true_word * (4 * word + slot / 2))
                   & 64'hFFFFFF;
      angle = 6.283185307179586 * real'(phase_word) / 16777216.0 + 0.7853981633974483;
      cosine = $cos(angle);
      sine = $sin(angle);
      case (decisions[2*slot +: 2])
        2'd0: begin x_value = cosine; y_value = sine; end
        2'd1: begin x_value = -sine; y_value = cosine; end
        2'd2: begin x_value = -cosine; y_value = -sine; end
        default: begin x_value = sine; y_value = -cosine; end
      endcase
      i_value = int'(amplitude * x_value);
      q_value = int'(amplitude * y_value);
      result[16*slot +: 8] = i_value[7:0];
      result[16*slot+8 +: 8] = q_value[7:0];
    end
    return result;
  endfunction

  function automatic void load_case(string name);
    string path;
    for (int i = 0; i < 128; i++)
      case_parameter[i] = '0;
    path = {"tests/cases/top/", name, ".mem"};
    $readmemh(path, case_parameter);
    case_length = int'(case_parameter[P_LENGTH]);
    if (case_length < 1 || case_length > CASE_WORDS) begin
      error($sformatf("case %s could not be read from %s", name, path));
      case_length = 1;
      return;
    end
    path = {"tests/cases/top/", name, "_data.mem"};
    $readmemh(path, case_data, 0, case_length - 1);
    for (int check = 0; check < check_words; check++) begin
      int           subcarrier;
      int           word;
      logic [15:0]  decisions;
      logic [127:0] expected;
      subcarrier = check / 8;
      word = check % 8;
      expected = case_parameter[P_CHECK + check];
      if (stream_word(subcarrier, word, decisions) !== expected)
        error($sformatf("case %s: bench word %0d of subcarrier %0d differs from the generator's", name, word,
                        subcarrier));
    end
  endfunction

  // Every variable is set here, because a gate-level run fills the bench's
  // uninitialised variables with random values.
  function automatic void clear_bench();
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_streams(seed);
    cycle = 0;
    errors = 0;
    ports_live = 1'b0;
    case_length = 1;
    slots = 8;
    check_words = 32;
    latency_min = 1 << 30;
    latency_max = 0;
    latency_fixed = -1;
    sram_force_target = "";
    sram_force_on = 1'b0;
    sram_force_matches = 0;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      source_mode[s] = SOURCE_OFF;
      check_mode[s] = CHECK_NONE;
      bubble_percent[s] = 0;
      ready_percent[s] = 100;
      stall_cycles[s] = 0;
      discard_request[s] = 1'b0;
      restart_request[s] = 1'b0;
      accepted[s] = 0;
      delivered[s] = 0;
      header_ends[s] = 0;
    end
    for (int p = 0; p < POLARIZATIONS; p++) begin
      checked_decisions[p] = 0;
    end
    for (int i = 0; i < 128; i++)
      case_parameter[i] = '0;
    for (int i = 0; i < CASE_WORDS; i++)
      case_data[i] = '0;
    clear_runs();
  endfunction

  function automatic void clear_runs();
    for (int p = 0; p < POLARIZATIONS; p++) begin
      run_value[p] = -1;
      run_length[p] = 0;
      previous_value[p] = -1;
      previous_length[p] = 0;
      reference_rotation[p] = -1;
    end
  endfunction

  function automatic void record_rotation(int polarization, int rotation);
    if (rotation == run_value[polarization]) begin
      run_length[polarization]++;
      return;
    end
    previous_value[polarization] = run_value[polarization];
    previous_length[polarization] = run_length[polarization];
    run_value[polarization] = rotation;
    run_length[polarization] = 1;
  endfunction


  // BIT-EXACT OUTPUT CHECK
  // Every delivered word is compared, all 128 bits, with the partition model run on the
  // words accepted at the same subcarrier's input. The model needs what the
  // controller sends each partition, which the ports do not show: the frequency word,
  // its restart flag, the block that takes it, and the quadrant corrections. The check
  // takes them from a closed set and requires one choice to fit every word exactly.
  // * A block with no load keeps the word. When its words do not fit, the check looks
  //   for one load in it or in up to SEARCH_BLOCKS - 1 blocks before it, since a step
  //   of a few LSBs shows only after some blocks.
  // * A loaded word must be a FREQ_INIT written, a FREQ value read, or the word before
  //   plus a multiple of 2^20 from -3 to 15 (the m and k steps of the matcher).
  // * Every subcarrier must take the same sequence of words, with the same restart
  //   flags where they show, and a round result (no m or k step) must not restart.
  // * A quadrant correction changes only to 0 or to a value read from QUAD.
  // When no choice fits, FREQ and QUAD are read and the block is tried again. Block
  // boundaries count advances from the partition's reset, by the stall rule and the
  // delivery stage of the specification. After a memory test the boundaries are not
  // known at the ports, so the check rests until the next core reset.
  localparam int SEARCH_BLOCKS = 6;
  localparam int LOOKAHEAD_BLOCKS = 3;
  localparam int PENDING_LIMIT = 8000;     // cycles a block may wait for a register read
  localparam int ADVANCE_HISTORY = 256;
  localparam int BLOCK_RING = 512;         // blocks held per subcarrier, checked and open

  // Blocks live in a ring by block number. Blocks done_first to open_first - 1 are
  // checked and kept for the search, open_first to next_block - 1 wait.
  logic [127:0]  block_in [SUBCARRIERS][BLOCK_RING][BLOCK_ADVANCES];
  logic [127:0]  block_out [SUBCARRIERS][BLOCK_RING][BLOCK_ADVANCES];
  int            block_words [SUBCARRIERS][BLOCK_RING];
  model_state_t  block_start [SUBCARRIERS][BLOCK_RING];
  longint        done_first [SUBCARRIERS];
  longint        open_first [SUBCARRIERS];
  longint        next_block [SUBCARRIERS];

  logic [127:0]  accepted_words [SUBCARRIERS][$];
  model_state_t  model_state [SUBCARRIERS];
  longint        advance_index [SUBCARRIERS];
  longint        advance_cycle [SUBCARRIERS][ADVANCE_HISTORY];
  bit            stall_next [SUBCARRIERS];
  longint        complete_through [SUBCARRIERS];
  longint        last_load_block [SUBCARRIERS];
  bit            last_load_restart [SUBCARRIERS];
  bit            check_live [SUBCARRIERS];
  bit            check_pending [SUBCARRIERS];
  longint        pending_since [SUBCARRIERS];
  int            pending_generation [SUBCARRIERS];
  int            pending_mark [SUBCARRIERS];
  longint        pending_block [SUBCARRIERS];
  int            search_mark [SUBCARRIERS];
  longint        search_since [SUBCARRIERS];
  longint        exact_words [SUBCARRIERS];
  longint        exact_loads [SUBCARRIERS];
  longint        unchecked_words [SUBCARRIERS];
  logic [23:0]   freq_changes [SUBCARRIERS][$];
  int            restart_changes [SUBCARRIERS][$];
  logic [23:0]   freq_candidates [$];
  logic [23:0]   freq_init_values [$];
  bit            quad_allowed [SUBCARRIERS][2][4];
  bit            candidate_request;
  int            candidate_generation;
  int            candidate_reads;          // reads made for the check
  bit            exact_paused;
  int            min_valid_now;
  int            min_valid_before;
  longint        min_valid_changed;

  // Load estimates of subcarrier 0 for the power-virus figures
  longint        load_cycles [$];
  bit            load_is_round [$];

  // Round timing: advance cycles over a whole round, sample cycles at the partition
  // pins and the blocks that took each word
  localparam int TIMING_HISTORY = 32768;
  longint        timing_cycle [SUBCARRIERS][TIMING_HISTORY];
  bit            timing_log;
  longint        sample_cycles [SUBCARRIERS][$];
  longint        load_blocks [SUBCARRIERS][$];
  logic [23:0]   load_words [SUBCARRIERS][$];

  // Lane and derotator operand cycles in a window
  longint        window_first;
  longint        window_last;
  longint        lane_operand_cycles [SUBCARRIERS];
  longint        derotator_operand_cycles [SUBCARRIERS];

  // The check's functions are class methods, which Verilator compiles as functions of
  // their own instead of copying them into the calling process.
  class exact_check;

    static function void start();
      freq_candidates.delete();
      freq_init_values.delete();
      load_cycles.delete();
      load_is_round.delete();
      candidate_request = 1'b0;
      candidate_generation = 0;
      candidate_reads = 0;
      exact_paused = 1'b0;
      timing_log = 1'b0;
      min_valid_now = 8;
      min_valid_before = 8;
      min_valid_changed = 0;
      window_first = -1;
      window_last = -1;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        exact_words[s] = 0;
        exact_loads[s] = 0;
        unchecked_words[s] = 0;
        lane_operand_cycles[s] = 0;
        derotator_operand_cycles[s] = 0;
        last_load_restart[s] = 1'b0;
        pending_since[s] = 0;
        pending_generation[s] = 0;
        pending_mark[s] = 0;
        search_since[s] = 0;
        for (int i = 0; i < ADVANCE_HISTORY; i++)
          advance_cycle[s][i] = 0;
        clear(s);
      end
    endfunction

    static function void clear(int s);
      accepted_words[s].delete();
      freq_changes[s].delete();
      restart_changes[s].delete();
      done_first[s] = 0;
      open_first[s] = 0;
      next_block[s] = 0;
      model_state[s] = '0;
      advance_index[s] = -1;
      stall_next[s] = 1'b0;
      complete_through[s] = -1;
      last_load_block[s] = -1;
      check_live[s] = 1'b1;
      check_pending[s] = 1'b0;
      search_mark[s] = -1;
      pending_block[s] = -1;
      for (int pol = 0; pol < 2; pol++)
        for (int v = 0; v < 4; v++)
          quad_allowed[s][pol][v] = (v == 0);
    endfunction

    // Steps of -3 to 15 times 2^20 cover every multiple of 2^20 in 24 bits.
    static function bit structured_step(logic [23:0] from, logic [23:0] to);
      logic [23:0] step;
      step = to - from;
      return step[19:0] == 20'd0;
    endfunction

    static function void add_candidate(logic [23:0] word);
      foreach (freq_candidates[i])
        if (freq_candidates[i] == word)
          return;
      freq_candidates.push_back(word);
      candidate_generation++;
    endfunction

    static function void note_quad(logic [31:0] value);
      for (int s = 0; s < SUBCARRIERS; s++)
        for (int pol = 0; pol < 2; pol++)
          quad_allowed[s][pol][value[4*s+2*pol +: 2]] = 1'b1;
      candidate_generation++;
    endfunction

    static function bit slot_fits(logic [127:0] in_word, logic [127:0] out_word, int slot, longint phase);
      longint real_part;
      longint imag_part;
      derotate(slot_i(in_word, slot), slot_q(in_word, slot), phase, 8, real_part, imag_part);
      return out_word[16*slot +: 16] == {8'(imag_part), 8'(real_part)};
    endfunction

    // Runs a block through the model from st, with a load at its start if asked, over
    // its first limit words.
    static function bit run_block(int s, inout model_state_t st, input longint block, input bit load,
                                  input logic [23:0] word, input bit restart, input int min_valid,
                                  input int limit = BLOCK_ADVANCES);
      int           index;
      int           count;
      longint       a_sum [2];
      longint       b_sum [2];
      logic [23:0]  theta_of [BLOCK_ADVANCES];
      index = int'(block % BLOCK_RING);
      count = (block_words[s][index] < limit) ? block_words[s][index] : limit;
      if (load) begin
        st.freq = word;
        if (restart)
          st.history = 2'b00;
      end
      a_sum = '{0, 0};
      b_sum = '{0, 0};
      for (int j = 0; j < count; j++) begin
        logic [127:0] in_word;
        in_word = block_in[s][index][j];
        theta_of[j] = st.theta;
        for (int lane = 0; lane < LANES; lane++) begin
          int     slot;
          longint zr;
          longint zi;
          longint xq;
          longint yq;
          slot = lane_slot(lane);
          derotate(slot_i(in_word, slot), slot_q(in_word, slot),
                   longint'(st.theta) + longint'(slot / 2) * longint'(st.freq), 9, zr, zi);
          xq = saturate(rounded_shift(zr * zr - zi * zi, 7), 11);
          yq = saturate(rounded_shift(2 * zr * zi, 7), 11);
          a_sum[slot % 2] += xq * xq - yq * yq;
          b_sum[slot % 2] += xq * yq;
        end
        st.theta = 24'(longint'(st.theta) + 4 * longint'(st.freq));
      end
      for (int pol = 0; pol < 2; pol++) begin
        int z;
        z = axis_angle(a_sum[pol], b_sum[pol]);
        if (count >= ((min_valid < 1) ? 1 : min_valid) && z >= 0) begin
          longint p;
          p = block_phase(z);
          if (st.history[pol])
            st.u[pol] = 24'(longint'(st.u[pol]) + sign_extend(p - longint'(st.u[pol]), 22));
          else
            st.u[pol] = 24'(p);
          st.history[pol] = 1'b1;
        end
      end
      for (int j = 0; j < count; j++) begin
        logic [127:0] in_word;
        logic [127:0] out_word;
        in_word = block_in[s][index][j];
        out_word = block_out[s][index][j];
        for (int pol = 0; pol < 2; pol++) begin
          bit fits;
          fits = 1'b0;
          for (int pass = 0; pass < 5; pass++) begin
            int quad;
            if (pass == 0)
              quad = int'(st.quad[pol]);
            else if (pass - 1 == int'(st.quad[pol]) || !quad_allowed[s][pol][pass-1])
              continue;
            else
              quad = pass - 1;
            fits = 1'b1;
            for (int instant = 0; instant < 4 && fits; instant++)
              fits = slot_fits(in_word, out_word, 2 * instant + pol,
                               longint'(theta_of[j]) + longint'(instant) * longint'(st.freq) + longint'(st.u[pol])
                               + longint'(quad) * QUARTER_TURN);
            if (fits) begin
              st.quad[pol] = 2'(quad);
              break;
            end
          end
          if (!fits)
            return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function void note_freq_change(int s, logic [23:0] from, logic [23:0] word, int restart, longint block);
      int index;
      bit round_result;
      index = freq_changes[s].size();
      freq_changes[s].push_back(word);
      restart_changes[s].push_back(restart);
      round_result = !structured_step(from, word);
      foreach (freq_init_values[i])
        round_result &= freq_init_values[i][23:0] != word;
      if (round_result && restart == 1)
        error($sformatf("subcarrier %0d took the round result %06x with a restart, block %0d", s, word, block));
      for (int t = 0; t < SUBCARRIERS; t++)
        if (t != s && freq_changes[t].size() > index) begin
          if (freq_changes[t][index] != word)
            error($sformatf("subcarrier %0d took %06x as frequency word %0d, subcarrier %0d took %06x", s, word,
                            index, t, freq_changes[t][index]));
          else if (restart_changes[t][index] != 2 && restart != 2 && restart_changes[t][index] != restart)
            error($sformatf("subcarrier %0d took frequency word %06x with restart %0d, subcarrier %0d with %0d", s,
                            word, restart, t, restart_changes[t][index]));
        end
      if (timing_log) begin
        load_blocks[s].push_back(block);
        load_words[s].push_back(word);
      end
      if (s == 0) begin
        longint first_cycle;
        first_cycle = advance_cycle[s][int'((block * BLOCK_ADVANCES) % ADVANCE_HISTORY)];
        load_cycles.push_back(first_cycle - 18);
        load_is_round.push_back(round_result);
      end
    endfunction

    // Records the states before and after block as checked.
    static function void commit_block(int s, longint block, model_state_t entry_state, model_state_t exit_state);
      block_start[s][int'(block % BLOCK_RING)] = entry_state;
      model_state[s] = exit_state;
      exact_words[s] += block_words[s][int'(block % BLOCK_RING)];
    endfunction

    // Blocks that fit a load at the start of the depth-th block before the first open
    // block: -1 when one of those earlier blocks does not fit, else the number of open
    // blocks from the first on that fit.
    static function int fit_length(int s, int depth, logic [23:0] word, bit restart, int available);
      model_state_t st;
      longint       base;
      base = open_first[s] - depth;
      st = (depth == 0) ? model_state[s] : block_start[s][int'(base % BLOCK_RING)];
      for (int k = 0; k < depth; k++)
        if (!run_block(s, st, base + k, k == 0, word, restart, min_valid_now))
          return -1;
      for (int k = 0; k < available; k++)
        if (!run_block(s, st, open_first[s] + k, depth == 0 && k == 0, word, restart, min_valid_now))
          return k;
      return available;
    endfunction

    // Rewrites the checked blocks from the load on and checks the first open block.
    static function void commit_load(int s, int depth, logic [23:0] word, bit restart);
      model_state_t st;
      model_state_t entry_state;
      longint       base;
      base = open_first[s] - depth;
      st = (depth == 0) ? model_state[s] : block_start[s][int'(base % BLOCK_RING)];
      for (int k = 0; k < depth; k++) begin
        block_start[s][int'((base + k) % BLOCK_RING)] = st;
        void'(run_block(s, st, base + k, k == 0, word, restart, min_valid_now));
      end
      entry_state = st;
      void'(run_block(s, st, open_first[s], depth == 0, word, restart, min_valid_now));
      commit_block(s, open_first[s], entry_state, st);
    endfunction

    // Runs the checked blocks from done position first on, then the open blocks, with
    // a load of word_a at position a and of word_b at position b (positions count
    // checked blocks from first, then open blocks). Gives the open blocks that fit, -1
    // when a checked block does not fit. With rewrite, the blocks are committed as run.
    static function int fit_two_loads(int s, int first, int a, logic [23:0] word_a, bit restart_a, int b,
                                      logic [23:0] word_b, bit restart_b, int available, bit rewrite);
      model_state_t st;
      int           done_count;
      done_count = int'(open_first[s] - done_first[s]);
      st = block_start[s][int'((done_first[s] + first) % BLOCK_RING)];
      for (int k = first; k < done_count; k++) begin
        int position;
        position = k - first;
        if (rewrite)
          block_start[s][int'((done_first[s] + k) % BLOCK_RING)] = st;
        if (!run_block(s, st, done_first[s] + k, position == a || position == b, (position == b) ? word_b : word_a,
                       (position == b) ? restart_b : restart_a, min_valid_now))
          return -1;
      end
      for (int k = 0; k < available; k++) begin
        int           position;
        model_state_t entry_state;
        position = done_count - first + k;
        entry_state = st;
        if (!run_block(s, st, open_first[s] + k, position == a || position == b, (position == b) ? word_b : word_a,
                       (position == b) ? restart_b : restart_a, min_valid_now))
          return k;
        if (rewrite) begin
          commit_block(s, open_first[s], entry_state, st);
          return 1;
        end
      end
      return available;
    endfunction

    // 1 when the first open block is checked, 0 when no choice fits it, 2 when several
    // loads fit every block so far and more blocks are needed to tell them apart.
    static function int check_block(int s, int available);
      model_state_t st;
      longint       record_block;
      int           done_count;
      int           best;
      int           ties;
      int           chosen_depth;
      logic [23:0]  chosen_word;
      int           chosen_restart;
      bit           restart_unknown;
      record_block = open_first[s];
      done_count = int'(open_first[s] - done_first[s]);
      st = model_state[s];
      if (run_block(s, st, record_block, 1'b0, '0, 1'b0, min_valid_now)) begin
        commit_block(s, record_block, model_state[s], st);
        return 1;
      end
      if (cycle - min_valid_changed < 2000) begin
        st = model_state[s];
        if (run_block(s, st, record_block, 1'b0, '0, 1'b0, min_valid_before)) begin
          commit_block(s, record_block, model_state[s], st);
          return 1;
        end
      end
      // A load is chosen only after FREQ and QUAD have been read once it showed, so that
      // a word sent since is among the candidates.
      if (search_mark[s] < 0) begin
        search_mark[s] = candidate_reads;
        search_since[s] = cycle;
        candidate_request = 1'b1;
        return 2;
      end
      if (candidate_reads <= search_mark[s])
        return (cycle - search_since[s] > PENDING_LIMIT) ? 0 : 2;
      best = 0;
      ties = 0;
      chosen_depth = 0;
      chosen_word = '0;
      chosen_restart = 0;
      restart_unknown = 1'b0;
      for (int depth = 0; depth < SEARCH_BLOCKS && depth <= done_count; depth++) begin
        longint       first;
        model_state_t start;
        logic [23:0]  words [$];
        first = record_block - depth;
        if (first <= last_load_block[s])
          break;
        start = (depth == 0) ? model_state[s] : block_start[s][int'(first % BLOCK_RING)];
        for (int i = -3; i <= 15; i++)
          words.push_back(24'(longint'(start.freq) + longint'(i) * (1 << 20)));
        for (int i = freq_candidates.size() - 1; i >= 0; i--)
          if (!structured_step(start.freq, freq_candidates[i]))
            words.push_back(freq_candidates[i]);
        foreach (words[w])
          for (int restart = 1; restart >= 0; restart--) begin
            int length;
            if (words[w] == start.freq && restart == 0)
              continue;
            length = fit_length(s, depth, words[w], restart[0], available);
            if (length < 1 || length < best)
              continue;
            if (length == best && depth == chosen_depth && words[w] == chosen_word) begin
              restart_unknown = 1'b1;
              continue;
            end
            if (length == best)
              ties++;
            else begin
              best = length;
              ties = 1;
              chosen_depth = depth;
              chosen_word = words[w];
              chosen_restart = restart;
              restart_unknown = 1'b0;
            end
          end
      end
      // The last load may sit a block or two away from where a small step put it.
      if (best < 1 && last_load_block[s] >= 0 && done_count > 0) begin
        int          last;
        int          first;
        int          best_a;
        int          best_b;
        logic [23:0] word_a;
        logic [23:0] word_b;
        bit          restart_a;
        bit          restart_b;
        bit          new_first;
        logic [23:0] words [$];
        logic [23:0] firsts [$];
        bit          first_restarts [$];
        last = (last_load_block[s] >= done_first[s] && last_load_block[s] < open_first[s])
               ? int'(last_load_block[s] - done_first[s]) : -1;
        // The first load is the last one moved, or a round result missed after it.
        first = (last > 2) ? last - 2 : 0;
        if (last >= 0)
          firsts.push_back((last + 1 < done_count)
                           ? block_start[s][int'((done_first[s] + last + 1) % BLOCK_RING)].freq : model_state[s].freq);
        else
          firsts.push_back(model_state[s].freq);
        first_restarts.push_back(last_load_restart[s]);
        for (int i = freq_candidates.size() - 1; i >= 0; i--)
          if (freq_candidates[i] != firsts[0]) begin
            firsts.push_back(freq_candidates[i]);
            first_restarts.push_back(1'b0);
          end
        foreach (firsts[f]) begin
          words.delete();
          for (int i = -3; i <= 15; i++)
            words.push_back(24'(longint'(firsts[f]) + longint'(i) * (1 << 20)));
          for (int i = freq_candidates.size() - 1; i >= 0; i--)
            if (!structured_step(firsts[f], freq_candidates[i]))
              words.push_back(freq_candidates[i]);
          if (f == 0 && last < 0)
            continue;
          for (int a = (f == 0 || last < 0) ? 0 : last - first + 1; a <= done_count - first && best < 1; a++)
            for (int b = a + 1; b <= done_count - first && best < 1; b++)
              foreach (words[w])
                for (int restart = 1; restart >= 0 && best < 1; restart--) begin
                  if (words[w] == firsts[f] && restart == 0)
                    continue;
                  if (f > 0 && a == 0 && last >= 0)
                    continue;
                  if (fit_two_loads(s, first, a, firsts[f], first_restarts[f], b, words[w], restart[0], available,
                                    1'b0) >= 1) begin
                    best = 1;
                    best_a = a;
                    best_b = b;
                    word_a = firsts[f];
                    restart_a = first_restarts[f];
                    word_b = words[w];
                    restart_b = restart[0];
                    new_first = f > 0;
                  end
                end
        end
        if (best >= 1) begin
          longint      base_block;
          logic [23:0] before_a;
          base_block = done_first[s] + longint'(first);
          before_a = block_start[s][int'(base_block % BLOCK_RING)].freq;
          void'(fit_two_loads(s, first, best_a, word_a, restart_a, best_b, word_b, restart_b, available, 1'b1));
          last_load_block[s] = base_block + longint'(best_b);
          last_load_restart[s] = restart_b;
          exact_loads[s] += new_first ? 2 : 1;
          search_mark[s] = -1;
          if (new_first && word_a != before_a)
            note_freq_change(s, before_a, word_a, restart_a, base_block + longint'(best_a));
          if (word_b != word_a)
            note_freq_change(s, word_a, word_b, restart_b, last_load_block[s]);
          return 1;
        end
      end
      if (best < 1)
        return 0;
      if (best == available && available <= LOOKAHEAD_BLOCKS
          && (ties > 1 || next_block[s] - open_first[s] > longint'(available)))
        return 2;
      search_mark[s] = -1;
      begin
        model_state_t start;
        longint       first;
        first = record_block - chosen_depth;
        start = (chosen_depth == 0) ? model_state[s] : block_start[s][int'(first % BLOCK_RING)];
        commit_load(s, chosen_depth, chosen_word, chosen_restart[0]);
        last_load_block[s] = first;
        last_load_restart[s] = chosen_restart[0];
        exact_loads[s]++;
        if (chosen_word != start.freq)
          note_freq_change(s, start.freq, chosen_word, restart_unknown ? 2 : chosen_restart, first);
      end
      return 1;
    endfunction

    static function void resolve_blocks(int s);
      while (check_live[s] && !check_pending[s] && open_first[s] < next_block[s]
             && open_first[s] <= complete_through[s]) begin
        int available;
        int result;
        available = int'(((complete_through[s] < next_block[s] - 1) ? complete_through[s] : next_block[s] - 1)
                         - open_first[s] + 1);
        result = check_block(s, available);
        if (result == 1) begin
          open_first[s]++;
          if (open_first[s] - done_first[s] > SEARCH_BLOCKS)
            done_first[s] = open_first[s] - SEARCH_BLOCKS;
        end
        else if (result == 2)
          break;
        else begin
          if (pending_block[s] != open_first[s]) begin
            pending_block[s] = open_first[s];
            pending_since[s] = cycle;
            pending_mark[s] = candidate_reads;
          end
          check_pending[s] = 1'b1;
          pending_generation[s] = candidate_generation;
          candidate_request = 1'b1;
        end
      end
    endfunction

    // Prints the first word of the first open block that the model without a load does
    // not give.
    static function void explain_block(int s);
      model_state_t st;
      model_state_t probe;
      longint       block;
      int           count;
      block = open_first[s];
      count = block_words[s][int'(block % BLOCK_RING)];
      st = model_state[s];
      $display("bit-exact: subcarrier %0d block %0d, %0d words, model theta %06x F %06x u %06x %06x history %b quad %0d %0d",
               s, block, count, st.theta, st.freq, st.u[0], st.u[1], st.history, st.quad[0], st.quad[1]);
      for (int j = 1; j <= count; j++) begin
        probe = st;
        if (!run_block(s, probe, block, 1'b0, '0, 1'b0, min_valid_now, j)) begin
          $display("bit-exact: word %0d of the block, in %032x out %032x", j - 1,
                   block_in[s][int'(block % BLOCK_RING)][j-1], block_out[s][int'(block % BLOCK_RING)][j-1]);
          break;
        end
      end
    endfunction

    static function longint open_words(int s);
      longint words;
      words = 0;
      for (longint block = open_first[s]; block < next_block[s]; block++)
        words += block_words[s][int'(block % BLOCK_RING)];
      return words;
    endfunction

    static function void lose_check(int s, string reason);
      if (open_first[s] < next_block[s])
        explain_block(s);
      error($sformatf("subcarrier %0d: %s (block %0d, %0d words checked before it)", s, reason,
                      (open_first[s] < next_block[s]) ? open_first[s] : -1, exact_words[s]));
      unchecked_words[s] += open_words(s);
      check_live[s] = 1'b0;
      open_first[s] = next_block[s];
      done_first[s] = next_block[s];
    endfunction

    static function void deliver(int s, logic [127:0] data);
      logic [127:0] word;
      longint       entry;
      longint       block;
      int           index;
      if (accepted_words[s].size() == 0)
        return;
      word = accepted_words[s].pop_front();
      entry = advance_index[s] - DELIVERY_STAGE;
      if (timing_log && entry >= 0)
        sample_cycles[s].push_back(timing_cycle[s][int'((entry + SAMPLE_STAGE) % TIMING_HISTORY)]);
      if (!check_live[s] || exact_paused) begin
        unchecked_words[s]++;
        return;
      end
      if (entry < 0) begin
        lose_check(s, $sformatf("word delivered in advance %0d, before its pipeline could fill", advance_index[s]));
        return;
      end
      block = entry / BLOCK_ADVANCES;
      if (block < open_first[s] || block <= complete_through[s]) begin
        lose_check(s, $sformatf("word of entry advance %0d delivered after its block ended", entry));
        return;
      end
      if (block - done_first[s] >= BLOCK_RING) begin
        lose_check(s, $sformatf("%0d blocks wait for the check, more than the bench holds", block - open_first[s]));
        return;
      end
      while (next_block[s] <= block) begin
        block_words[s][int'(next_block[s] % BLOCK_RING)] = 0;
        next_block[s]++;
      end
      index = int'(block % BLOCK_RING);
      block_in[s][index][block_words[s][index]] = word;
      block_out[s][index][block_words[s][index]] = data;
      block_words[s][index]++;
      if (window_first >= 0) begin
        longint lane_cycle;
        longint derotator_cycle;
        lane_cycle = advance_cycle[s][int'((entry + LANE_OPERAND_STAGE) % ADVANCE_HISTORY)];
        derotator_cycle = advance_cycle[s][int'((entry + DEROTATOR_OPERAND_STAGE) % ADVANCE_HISTORY)];
        if (lane_cycle >= window_first && (window_last < 0 || lane_cycle < window_last))
          lane_operand_cycles[s]++;
        if (derotator_cycle >= window_first && (window_last < 0 || derotator_cycle < window_last))
          derotator_operand_cycles[s]++;
      end
    endfunction

    // One core cycle of subcarrier s, between the agents' drive and the rising edge
    static function void advance(int s, bit reset_done, bit accept, logic [127:0] in_data, bit out_valid,
                                 bit out_ready, logic [127:0] out_data);
      if (!reset_done) begin
        clear(s);
        exact_paused = 1'b0;
        return;
      end
      if (!stall_next[s]) begin
        advance_index[s]++;
        advance_cycle[s][int'(advance_index[s] % ADVANCE_HISTORY)] = cycle;
        timing_cycle[s][int'(advance_index[s] % TIMING_HISTORY)] = cycle;
      end
      if (accept)
        accepted_words[s].push_back(in_data);
      if (out_valid && out_ready)
        deliver(s, out_data);
      if (!stall_next[s] && advance_index[s] >= BLOCK_ADVANCES + DELIVERY_STAGE
          && (advance_index[s] - DELIVERY_STAGE) % BLOCK_ADVANCES == 0) begin
        complete_through[s] = (advance_index[s] - DELIVERY_STAGE) / BLOCK_ADVANCES - 1;
        resolve_blocks(s);
      end
      stall_next[s] = out_valid && !out_ready;
      if (check_pending[s] && check_live[s]) begin
        if (candidate_generation != pending_generation[s]) begin
          check_pending[s] = 1'b0;
          resolve_blocks(s);
          if (check_pending[s])
            pending_generation[s] = candidate_generation;
        end
        if (check_pending[s] && (cycle - pending_since[s] > PENDING_LIMIT || candidate_reads > pending_mark[s] + 1))
          lose_check(s, "no frequency word, restart and quadrant held by the controller fits the block");
      end
    endfunction

    static function void report();
      for (int s = 0; s < SUBCARRIERS; s++) begin
        unchecked_words[s] += open_words(s);
        $display("bit-exact: subcarrier %0d %0d words checked, %0d loads, %0d words not checked", s, exact_words[s],
                 exact_loads[s], unchecked_words[s]);
        if (check_pending[s])
          error($sformatf("subcarrier %0d: block %0d matches no load at the end of the test", s, open_first[s]));
      end
    endfunction

  endclass

endpackage
