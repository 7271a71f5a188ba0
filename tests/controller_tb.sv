// Controller bench of bagual_cpe: cases of the frequency controller seen at the
// ports of bagual_cpe, beside the top bench and with its package and agents.
//
// +test=search_dropped: CTRL.enable is cleared while the header matcher searches
// for m 0, and the search in progress must be dropped (specification, Frequency
// controller and header matcher implementation). The stream holds no header, so
// the pass of m 0 runs its whole window. After the next enable, the first search
// of MATCH must end and step m, which it cannot if the matcher still holds the
// dropped request and its result.
//
// The last line is BENCH PASS or BENCH FAIL.
module controller_tb;
  import top_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTERS AND STATES (specification, Register map)
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] FREQ_INIT = 8'h08;
  localparam logic [7:0] ACQ = 8'h0C;
  localparam logic [7:0] MATCH = 8'h10;
  localparam logic [7:0] HEADER_LO = 8'h14;
  localparam logic [7:0] HEADER_HI = 8'h18;
  localparam logic [7:0] STATE = 8'h28;
  localparam logic [7:0] STATION = 8'h2A;
  localparam int IDLE = 0;
  localparam int MATCHING = 2;
  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_MATCH = 2;

  localparam int WINDOW = 8192;            // symbols of a pass: 2048 cycles at full rate
  localparam int PASS = WINDOW / 4;
  localparam int STATE_LIMIT = 30000;      // cycles from enable to MATCH, and from disable to IDLE
  localparam longint WATCHDOG = 200000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 0.888888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #1.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk)
    cycle++;

  // DUT, with scan held off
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
  logic [7:0]   scan_out;

  bagual_cpe dut (
    .clk, .rst_n,
    .sc0_in_valid(in_valid[0]), .sc0_in_data(in_data[0]), .sc0_in_ready(in_ready[0]),
    .sc0_out_valid(out_valid[0]), .sc0_out_data(out_data[0]), .sc0_out_ready(out_ready[0]),
    .sc1_in_valid(in_valid[1]), .sc1_in_data(in_data[1]), .sc1_in_ready(in_ready[1]),
    .sc1_out_valid(out_valid[1]), .sc1_out_data(out_data[1]), .sc1_out_ready(out_ready[1]),
    .sc2_in_valid(in_valid[2]), .sc2_in_data(in_data[2]), .sc2_in_ready(in_ready[2]),
    .sc2_out_valid(out_valid[2]), .sc2_out_data(out_data[2]), .sc2_out_ready(out_ready[2]),
    .sc3_in_valid(in_valid[3]), .sc3_in_data(in_data[3]), .sc3_in_ready(in_ready[3]),
    .sc3_out_valid(out_valid[3]), .sc3_out_data(out_data[3]), .sc3_out_ready(out_ready[3]),
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .test_mode(1'b0), .scan_clk, .scan_en(1'b0), .scan_in(8'h00), .scan_out
  );

  for (genvar s = 0; s < SUBCARRIERS; s++) begin : g_agent
    symbol_agent #(.SUBCARRIER(s)) u_agent (
      .clk,
      .in_valid(in_valid[s]),
      .in_data(in_data[s]),
      .in_ready(in_ready[s]),
      .out_valid(out_valid[s]),
      .out_data(out_data[s]),
      .out_ready(out_ready[s])
    );
  end

  ring_agent u_ring (.ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data);

  // RING ACCESS: one process uses the ring, so a transfer waits only for the agent.
  task automatic transfer(logic [7:0] operation, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    while (u_ring.request)
      @(negedge ring_clk);
    u_ring.request_operation = operation;
    u_ring.request_station = STATION;
    u_ring.request_address = address;
    u_ring.request_data = data;
    u_ring.request_gap = 0;
    u_ring.request = 1'b1;
    while (u_ring.request)
      @(negedge ring_clk);
    result = u_ring.response;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    transfer(8'h01, address, data, unused);
  endtask

  task automatic read_state(output logic [31:0] value);
    transfer(8'h02, STATE, random_word(STREAM_TEST), value);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Reads STATE until it shows the wanted state with STATE.m at step or above, or
  // limit cycles have passed.
  task automatic poll_state(int wanted, int step, int limit, output logic [31:0] value);
    longint start;
    start = cycle;
    do
      read_state(value);
    while (!(int'(value[2:0]) == wanted && int'(value[5:4]) >= step) && cycle - start < limit);
  endtask

  // STATE.state, STATE.m and STATE.k must be as given (bits 7:0; the rest hold
  // rounds, matched and the peak bin, which these cases do not judge).
  function automatic void expect_state(string label, logic [31:0] value, int state, int m);
    if (int'(value[2:0]) != state || int'(value[5:4]) != m || value[7:6] != 2'd0)
      error($sformatf("%s: STATE %08x, expected state %0d m %0d k 0", label, value, state, m));
    $display("%s: cycle %0d STATE %08x", label, cycle, value);
  endfunction

  // CASE

  task automatic search_dropped();
    logic [31:0] value;

    // The steady case's carrier and phases with fresh random QPSK data, so that the
    // stream holds no frame header, at full rate.
    load_case("steady");
    for (int i = 0; i < case_length; i++)
      case_data[i] = {random_word(STREAM_TEST), random_word(STREAM_TEST)};
    case_parameter[P_PERIOD] = '0;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      source_mode[s] = SOURCE_STREAM;
      restart_request[s] = 1'b1;
    end

    write_register(ACQ, (32'd8 << 16) | (32'd5 << 8));     // rounds 0, rp_shift 5, min_valid 8
    write_register(MATCH, (32'(WINDOW) << 16) | 32'd28);   // threshold 28, settle 0
    write_register(HEADER_LO, case_parameter[P_HEADER][31:0]);
    write_register(HEADER_HI, case_parameter[P_HEADER][63:32]);
    write_register(FREQ_INIT, 32'h000400);
    core_cycles(200);
    write_register(CTRL, CTRL_ENABLE | CTRL_MATCH);

    // With ACQ.rounds 0 the controller is in MATCH one cycle after ACQUIRE. Half a
    // pass later the search of m 0 runs, and STATE.m 0 in IDLE shows that it had
    // not ended when enable fell.
    poll_state(MATCHING, 0, STATE_LIMIT, value);
    expect_state("search_dropped, MATCH", value, MATCHING, 0);
    core_cycles(PASS / 2);
    write_register(CTRL, 0);
    poll_state(IDLE, 0, STATE_LIMIT, value);
    expect_state("search_dropped, IDLE", value, IDLE, 0);

    // A wait longer than the rest of the dropped pass, then the first search of the
    // next MATCH must miss and step m within four pass lengths of the enable.
    core_cycles(2 * PASS);
    write_register(CTRL, CTRL_ENABLE | CTRL_MATCH);
    poll_state(MATCHING, 1, 4 * PASS, value);
    expect_state("search_dropped, MATCH after the first search", value, MATCHING, 1);
  endtask

  // SEQUENCE

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "search_dropped";
    clear_bench();
    load_tables();
    fork
      begin
        #(real'(WATCHDOG) * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles in test %s", WATCHDOG, test);
        $finish;
      end
    join_none

    core_cycles(20);
    u_ring.wait_cycles(3);
    u_ring.release_reset();
    ports_live = 1'b1;
    rst_n = 1'b1;
    u_ring.wait_cycles(4);
    while (in_ready != 4'hF && cycle < 5000)
      @(negedge clk);
    if (in_ready != 4'hF)
      error($sformatf("in_ready %b 5000 cycles after reset", in_ready));

    case (test)
      "search_dropped": search_dropped();
      default: error($sformatf("unknown test %s", test));
    endcase

    core_cycles(200);
    $display("%s: %0d cycles, %0d errors", test, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
