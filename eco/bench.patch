diff -ru a/tb/bagual_cpe_tb.sv b/tb/bagual_cpe_tb.sv
--- a/tb/bagual_cpe_tb.sv
+++ b/tb/bagual_cpe_tb.sv
@@ -147,7 +147,7 @@
     case (address)
       CTRL: return 32'h0000000F;
       FREQ_INIT: return 32'h00FFFFFF;
-      ACQ: return 32'h003F0F0F;
+      ACQ: return 32'h0F3F0F0F;
       MATCH: return 32'hFFFFFF3F;
       HEADER_LO, HEADER_HI: return 32'hFFFFFFFF;
       default: return 32'h0;
@@ -411,8 +411,8 @@
 
   // CONFIGURATION
 
-  function automatic logic [31:0] acq_value(int rounds, int rp_shift, int min_valid);
-    return (32'(min_valid) << 16) | (32'(rp_shift) << 8) | 32'(rounds);
+  function automatic logic [31:0] acq_value(int rounds, int rp_shift, int min_valid, int track_limit = 0);
+    return (32'(track_limit) << 24) | (32'(min_valid) << 16) | (32'(rp_shift) << 8) | 32'(rounds);
   endfunction
 
   function automatic logic [31:0] match_value(int threshold, int settle, int window);
@@ -1839,6 +1839,349 @@
     state_after_hit("acq_minus_1g7");
   endtask
 
+  // TRACK LIMIT
+  // The rounds measure a bare carrier: every symbol index is 0, and both the offset
+  // and FREQ_INIT are multiples of 8 bins. The raised-power samples then repeat every
+  // 128 advances, so the first butterfly stage leaves every odd bin exactly 0 and the
+  // interpolated fraction is 0. A round's result is the recorded word plus exactly
+  // the offset in bins, which gives steps of exactly L bins.
+  localparam int BIN_STEP = 1 << 12;
+  localparam int ROUND_LIMIT = 30000;      // cycles from an enable or a judged round to the next result
+  localparam int LOAD_SETTLE = 2000;       // cycles for the output check to place a load
+  localparam int DESIGN_LIMIT = 205;       // the estimator's 0.05 bin in the frequency word
+
+  int taken_words [SUBCARRIERS];           // frequency words the output check has seen taken
+
+  function automatic logic [31:0] bins_word(int count);
+    return 32'(24'(count * BIN_STEP));
+  endfunction
+
+  function automatic void carrier_tone(logic [31:0] word);
+    for (int i = 0; i < case_length; i++)
+      case_data[i] = '0;
+    case_parameter[P_PERIOD] = '0;
+    case_parameter[P_TRUE_WORD] = 128'(word[23:0]);
+  endfunction
+
+  function automatic void note_taken_words();
+    for (int s = 0; s < SUBCARRIERS; s++)
+      taken_words[s] = freq_changes[s].size();
+  endfunction
+
+  function automatic void expect_no_load(string label);
+    for (int s = 0; s < SUBCARRIERS; s++)
+      if (freq_changes[s].size() != taken_words[s])
+        error($sformatf("%s: subcarrier %0d took %0d new frequency words after a stopped round", label, s,
+                        freq_changes[s].size() - taken_words[s]));
+  endfunction
+
+  task automatic wait_until(longint target);
+    while (cycle < target)
+      @(negedge clk);
+  endtask
+
+  // Enables TRACK with the carrier at tone and F at init. STATE must show rejected
+  // and rounds cleared once the controller has left IDLE.
+  task automatic limit_case(string label, logic [31:0] tone, logic [31:0] init, int track_limit, int rounds,
+                            output logic [31:0] state, output longint enabled);
+    stop_controller();
+    carrier_tone(tone);
+    ring_write(ACQ, acq_value(rounds, 5, 8, track_limit));
+    ring_write(FREQ_INIT, init);
+    ring_write(CTRL, CTRL_ENABLE | CTRL_TRACK);
+    enabled = cycle;
+    $display("%s: carrier %06x, FREQ_INIT %06x, track_limit %0d, ACQ.rounds %0d, enabled at cycle %0d", label,
+             tone[23:0], init[23:0], track_limit, rounds, enabled);
+    core_cycles(200);
+    ring_read(STATE, state);
+    if (state[9] || state[23:16] != 0 || (int'(state[2:0]) != ACQUIRE && int'(state[2:0]) != TRACK))
+      error($sformatf("%s: STATE %08x after leaving IDLE, expected ACQUIRE or TRACK with rejected and rounds 0",
+                      label, state));
+  endtask
+
+  // Polls STATE until rounds or rejected change.
+  task automatic wait_judged(string label, logic [31:0] earlier, output logic [31:0] state, output longint judged);
+    longint start;
+    start = cycle;
+    do
+      ring_read(STATE, state);
+    while (state[23:16] == earlier[23:16] && state[9] == earlier[9] && cycle - start < ROUND_LIMIT);
+    judged = cycle;
+    $display("%s: STATE %08x at cycle %0d", label, state, judged);
+    if (state[23:16] == earlier[23:16] && state[9] == earlier[9])
+      error($sformatf("%s: no round applied or stopped within %0d cycles, STATE %08x", label, ROUND_LIMIT, state));
+  endtask
+
+  // STATE is read again, since a round applied in ACQUIRE may show before the state
+  // that follows it.
+  task automatic expect_judged(string label, bit rejected, int rounds, logic [31:0] expected, int tolerance,
+                               int peak_bin);
+    logic [31:0] state;
+    logic [31:0] freq;
+    ring_read(FREQ, freq);
+    ring_read(STATE, state);
+    if (int'(state[2:0]) != TRACK || state[9] != rejected || int'(state[23:16]) != rounds
+        || state[31:24] != 8'(peak_bin) || word_distance(freq, expected) > tolerance)
+      error($sformatf("%s: STATE %08x FREQ %06x, expected TRACK, rejected %0d, rounds %0d, peak bin %0d, FREQ %06x within %0d",
+                      label, state, freq[23:0], rejected, rounds, peak_bin, expected[23:0], tolerance));
+    $display("%s: cycle %0d STATE %08x FREQ %06x", label, cycle, state, freq[23:0]);
+  endtask
+
+  // A stopped round followed by a write of ACQ that lands while the next round,
+  // which recorded the same F, is in flight and governs it. With hold_load, subcarrier
+  // 3 is stalled from then on, so the load of that round stays in flight there and a
+  // re-enable must wait in IDLE, where rejected holds.
+  task automatic stop_then_write(string label, int tone_bins, int stop_limit, int apply_limit, bit hold_load,
+                                 output longint first_result);
+    logic [31:0] state;
+    logic [31:0] stopped;
+    longint      enabled;
+    longint      judged;
+    longint      applied;
+    limit_case(label, bins_word(tone_bins), 0, stop_limit, 0, state, enabled);
+    core_cycles(LOAD_SETTLE);
+    note_taken_words();
+    wait_judged(label, state, stopped, judged);
+    expect_judged({label, ", stopped"}, 1'b1, 0, 0, 0, tone_bins);
+    first_result = judged - enabled;
+    wait_until(judged + LOAD_SETTLE);
+    expect_no_load(label);
+    ring_write(ACQ, acq_value(0, 5, 8, apply_limit));
+    $display("%s: track_limit %0d written at cycle %0d", label, apply_limit, cycle);
+    if (hold_load)
+      stall_cycles[3] = 1 << 30;
+    wait_judged(label, stopped, state, applied);
+    expect_judged({label, ", next round"}, 1'b1, 1, bins_word(tone_bins), 0, tone_bins);
+    $display("%s: results seen %0d cycles after the enable and %0d cycles apart", label, first_result,
+             applied - judged);
+    if (hold_load) begin
+      ring_write(CTRL, 0);
+      wait_state(IDLE, 3000, label);
+      ring_write(CTRL, CTRL_ENABLE | CTRL_TRACK);
+      core_cycles(300);
+      expect_register(STATE, {8'(tone_bins), 8'd1, 16'h0200}, {label, ", enabled with a load in flight"});
+      stall_cycles[3] = 0;
+      core_cycles(600);
+      ring_read(STATE, state);
+      if (state[9] || state[23:16] != 0 || int'(state[2:0]) == IDLE)
+        error($sformatf("%s: STATE %08x once the load was taken, expected rejected and rounds 0 outside IDLE",
+                        label, state));
+    end
+  endtask
+
+  task automatic step_case(string label, int tone_bins, int init_bins, int track_limit, bit stop);
+    off_grid_case(label, bins_word(tone_bins), bins_word(init_bins), track_limit, stop, 0);
+  endtask
+
+  // A carrier off the bin grid gives a result within the estimator's design limit of
+  // 0.05 bin, which tolerance allows for when the round is applied.
+  task automatic off_grid_case(string label, logic [31:0] tone, logic [31:0] init, int track_limit, bit stop,
+                               int tolerance);
+    logic [31:0] state;
+    logic [31:0] earlier;
+    longint      enabled;
+    longint      judged;
+    int          peak_bin;
+    peak_bin = (signed24(longint'(tone[23:0]) - longint'(init[23:0])) + BIN_STEP / 2) >>> 12;
+    limit_case(label, tone, init, track_limit, 0, earlier, enabled);
+    core_cycles(LOAD_SETTLE);
+    note_taken_words();
+    wait_judged(label, earlier, state, judged);
+    if (stop) begin
+      expect_judged(label, 1'b1, 0, init, 0, peak_bin);
+      wait_until(judged + LOAD_SETTLE);
+      expect_no_load(label);
+    end
+    else
+      expect_judged(label, 1'b0, 1, tone, tolerance, peak_bin);
+  endtask
+
+  task automatic test_track_limit();
+    logic [31:0] state;
+    logic [31:0] earlier;
+    logic [31:0] status;
+    longint      enabled;
+    longint      judged;
+    longint      first_result;
+    longint      other_result;
+    longint      duration;
+
+    use_case("steady");
+    checking(CHECK_NONE);
+    traffic(SOURCE_STREAM, 0, 100);
+
+    // over the limit, then exactly at it
+    stop_then_write("step +8 limit 7 then 8", 8, 7, 8, 1'b1, first_result);
+    stop_then_write("step -16 limit 15 then 0", -16, 15, 0, 1'b0, other_result);
+    if (other_result < first_result)
+      first_result = other_result;
+
+    // exactly at the limit, and beyond it with a step whose magnitude has bit 16 set
+    step_case("step -8 limit 8", -8, 0, 8, 1'b0);
+    step_case("step +16 limit 15", 16, 0, 15, 1'b1);
+
+    // rejected holds in IDLE and a memory test clears it
+    ring_write(CTRL, 0);
+    wait_state(IDLE, 3000, "IDLE after a stopped round");
+    expect_register(STATE, 32'h1000_0200, "IDLE after a stopped round");
+    // The output check needs whole blocks, and a memory test cuts the one in flight.
+    traffic(SOURCE_OFF, 0, 100);
+    core_cycles(400);
+    fork
+      run_bist(40000, status, duration);
+      discard_when_quiet(20000);
+    join
+    if (status[12:0] != 0)
+      error($sformatf("memory test after a stopped round: status %08x", status));
+    expect_register(STATE, 32'h0, "after the memory test");
+    core_reset(16);
+    wait_ready(3000, "core reset after the memory test");
+    traffic(SOURCE_STREAM, 0, 100);
+
+    // ACQUIRE whatever the limit
+    limit_case("ACQUIRE round +16 limit 1", bins_word(16), 0, 1, 1, earlier, enabled);
+    wait_judged("ACQUIRE round +16 limit 1", earlier, state, judged);
+    expect_judged("ACQUIRE round +16 limit 1", 1'b0, 1, bins_word(16), 0, 16);
+
+    // A write that lands shortly before the round is judged governs it. Polls see a
+    // round 100 to 500 cycles after it is judged, so the write starts 1000 cycles
+    // before the earliest result seen above and its copy lands at least 400 cycles
+    // before the judgement.
+    limit_case("limit 8 written late in the round", bins_word(8), 0, 7, 0, earlier, enabled);
+    wait_until(enabled + first_result - 1000);
+    ring_write(ACQ, acq_value(0, 5, 8, 8));
+    $display("limit 8 written late in the round: written %0d cycles after the enable", cycle - enabled);
+    wait_judged("limit 8 written late in the round", earlier, state, judged);
+    expect_judged("limit 8 written late in the round", 1'b0, 1, bins_word(8), 0, 8);
+
+    // A round that ends with CTRL.track_enable at 0 is not applied, so the limit does
+    // not judge it. Its peak bin shows that it has ended.
+    limit_case("step -8 limit 7 without track_enable", bins_word(-8), 0, 7, 0, earlier, enabled);
+    core_cycles(LOAD_SETTLE);
+    ring_write(CTRL, CTRL_ENABLE);
+    do
+      ring_read(STATE, state);
+    while (state[31:24] != 8'hF8 && cycle - enabled < ROUND_LIMIT);
+    $display("step -8 limit 7 without track_enable: STATE %08x at cycle %0d", state, cycle);
+    expect_register(STATE, 32'hF800_0004, "step -8 limit 7 without track_enable");
+    expect_register(FREQ, 32'h0, "step -8 limit 7 without track_enable");
+  endtask
+
+  // Ring transfers at the edge of a reset own the ring while the reset runs.
+  task automatic take_ring();
+    candidate_reads_enabled = 1'b0;
+    while (ring_owned || u_ring.request)
+      @(negedge ring_clk);
+    ring_owned = 1'b1;
+  endtask
+
+  task automatic release_ring();
+    ring_owned = 1'b0;
+    candidate_reads_enabled = 1'b1;
+  endtask
+
+  function automatic void packet_bytes(logic [7:0] operation, logic [7:0] address, logic [31:0] data,
+                                       output logic [7:0] bytes [7]);
+    bytes = '{operation, 8'h2A, address, data[7:0], data[15:8], data[23:16], data[31:24]};
+  endfunction
+
+  // The packet's first byte is driven in the first ring cycle after rst_n rises.
+  task automatic core_reset_with_write(logic [7:0] address, logic [31:0] data);
+    logic [7:0] bytes [7];
+    int         id;
+    take_ring();
+    core_reset(16);
+    packet_bytes(8'h01, address, data, bytes);
+    id = u_ring.queue_packet(bytes, 0);
+    u_ring.wait_packet(id);
+    release_ring();
+    ring_model[address] = data & register_mask(address);
+    note_transfer(8'h01, address, data, 32'h0);
+  endtask
+
+  // The packet meets the station's first cycles out of ring_rst_n.
+  task automatic ring_reset_with(logic [7:0] operation, logic [7:0] address, logic [31:0] data,
+                                 output logic [31:0] result);
+    logic [7:0] bytes [7];
+    take_ring();
+    u_ring.assert_reset();
+    u_ring.wait_cycles(4);
+    packet_bytes(operation, address, data, bytes);
+    u_ring.release_reset_with(bytes, 2, result);
+    release_ring();
+    reset_ring_model();
+    if (operation == 8'h01)
+      ring_model[address] = data & register_mask(address);
+    note_transfer(operation, address, data, result);
+  endtask
+
+  task automatic test_track_limit_resets();
+    logic [31:0] state;
+    logic [31:0] earlier;
+    logic [31:0] value;
+    longint      enabled;
+    longint      judged;
+
+    // every field of ACQ
+    expect_register(ACQ, 32'h0008_0503, "ACQ reset value");
+    ring_write(ACQ, 32'hFFFF_FFFF);
+    expect_register(ACQ, 32'h0F3F_0F0F, "ACQ written with ones");
+    ring_write(ACQ, 32'hA5C3_5AA6);
+    expect_register(ACQ, 32'h0503_0A06, "ACQ written with a pattern");
+    ring_write(ACQ, 32'h5A2A_A559);
+    expect_register(ACQ, 32'h0A2A_0509, "ACQ written with the inverse pattern");
+    expect_configuration("configuration after the ACQ writes");
+
+    use_case("steady");
+    checking(CHECK_NONE);
+    traffic(SOURCE_STREAM, 0, 100);
+
+    // rst_n in traffic after a stopped round, ACQ written in the first ring cycle after it
+    step_case("step -8 limit 7 before rst_n", -8, 0, 7, 1'b1);
+    ring_write(CTRL, 0);
+    wait_state(IDLE, 3000, "IDLE before rst_n");
+    expect_register(STATE, 32'hF800_0200, "IDLE before rst_n");
+    core_reset_with_write(ACQ, acq_value(0, 5, 8, 8));
+    expect_register(STATE, 32'h0, "STATE after rst_n");
+    expect_register(ACQ, acq_value(0, 5, 8, 8), "ACQ written in the first ring cycle after rst_n");
+    wait_ready(3000, "rst_n with an ACQ write");
+    ring_write(CTRL, CTRL_ENABLE | CTRL_TRACK);
+    core_cycles(200);
+    ring_read(STATE, earlier);
+    wait_judged("step -8 limit 8 after rst_n", earlier, state, judged);
+    expect_judged("step -8 limit 8 after rst_n", 1'b0, 1, bins_word(-8), 0, -8);
+
+    // ring_rst_n during a round: the core keeps its shadows, ACQ is read in the first
+    // ring cycle after the reset
+    limit_case("step +8.25 limit 8 across ring_rst_n", bins_word(8) + 32'(BIN_STEP / 4), 0, 8, 0, earlier,
+               enabled);
+    core_cycles(LOAD_SETTLE);
+    ring_reset_with(8'h02, ACQ, 32'h0, value);
+    if (value !== 32'h0008_0503)
+      error($sformatf("ACQ read in the first ring cycle after ring_rst_n gave %08x, expected 00080503", value));
+    expect_configuration("ring registers after ring_rst_n");
+    wait_judged("step +8.25 limit 8 across ring_rst_n", earlier, state, judged);
+    expect_judged("step +8.25 limit 8 across ring_rst_n", 1'b1, 0, 0, 0, 8);
+
+    // ACQ written in the first ring cycle after ring_rst_n. The copy carries the
+    // reset value of CTRL, so the controller stops.
+    ring_reset_with(8'h01, ACQ, acq_value(0, 5, 8, 7), value);
+    expect_register(ACQ, acq_value(0, 5, 8, 7), "ACQ written in the first ring cycle after ring_rst_n");
+    wait_state(IDLE, 3000, "IDLE after the copy of the reset values");
+    expect_register(STATE, 32'h0800_0200, "IDLE after the copy of the reset values");
+    carrier_tone(bins_word(8));
+    ring_write(CTRL, CTRL_ENABLE | CTRL_TRACK);
+    core_cycles(200);
+    ring_read(STATE, earlier);
+    if (earlier[9] || earlier[23:16] != 0)
+      error($sformatf("STATE %08x after leaving IDLE, expected rejected and rounds 0", earlier));
+    wait_judged("step +8 limit 7 after ring_rst_n", earlier, state, judged);
+    expect_judged("step +8 limit 7 after ring_rst_n", 1'b1, 0, 0, 0, 8);
+
+    // a quarter bin inside the limit
+    off_grid_case("step -6.75 limit 7", bins_word(-7) + 32'(BIN_STEP / 4), 0, 7, 1'b0, DESIGN_LIMIT);
+  endtask
+
   // SEQUENCE
 
   task automatic run_test(string test);
@@ -1859,6 +2202,8 @@
       "full_scale": test_full_scale();
       "threshold": test_threshold();
       "state_into_track": test_state_into_track();
+      "track_limit": test_track_limit();
+      "track_limit_resets": test_track_limit_resets();
       default: error($sformatf("unknown test %s", test));
     endcase
   endtask
