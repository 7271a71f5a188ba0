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

endpackage
