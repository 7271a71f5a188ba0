diff -ru a/rtl/top/bagual_cpe.sv b/rtl/top/bagual_cpe.sv
--- a/rtl/top/bagual_cpe.sv
+++ b/rtl/top/bagual_cpe.sv
@@ -172,6 +172,7 @@
     logic [1:0]  controller_m;
     logic [1:0]  controller_k;
     logic        controller_matched;
+    logic        controller_rejected;
     logic [7:0]  controller_rounds;
     logic [7:0]  round_peak_bin;
     logic [23:0] controller_freq;
@@ -197,6 +198,7 @@
         .cfg_continuous      (core_config.continuous),
         .cfg_freq_init       (core_config.freq_init),
         .cfg_acq_rounds      (core_config.acq_rounds),
+        .cfg_track_limit     (core_config.track_limit),
         .cfg_match_threshold (core_config.match_threshold),
         .cfg_match_settle    (core_config.match_settle),
         .cfg_match_window    (core_config.match_window),
@@ -228,6 +230,7 @@
         .sts_m               (controller_m),
         .sts_k               (controller_k),
         .sts_matched         (controller_matched),
+        .sts_rejected        (controller_rejected),
         .sts_rounds          (controller_rounds),
         .sts_freq            (controller_freq)
     );
@@ -504,6 +507,7 @@
     assign core_status.peak_bin     = round_peak_bin;
     assign core_status.rounds       = controller_rounds;
     assign core_status.matched      = controller_matched;
+    assign core_status.rejected     = controller_rejected;
     assign core_status.k            = controller_k;
     assign core_status.m            = controller_m;
     assign core_status.state        = controller_state;
diff -ru a/rtl/top/frequency_controller.sv b/rtl/top/frequency_controller.sv
--- a/rtl/top/frequency_controller.sv
+++ b/rtl/top/frequency_controller.sv
@@ -11,6 +11,7 @@
     input  logic        cfg_continuous,
     input  logic [23:0] cfg_freq_init,
     input  logic [3:0]  cfg_acq_rounds,
+    input  logic [3:0]  cfg_track_limit,     // bins, 0 for no limit
     input  logic [5:0]  cfg_match_threshold,
     input  logic [7:0]  cfg_match_settle,    // units of 16 cycles
     input  logic [15:0] cfg_match_window,
@@ -50,6 +51,7 @@
     output logic [1:0]  sts_m,
     output logic [1:0]  sts_k,
     output logic        sts_matched,
+    output logic        sts_rejected,
     output logic [7:0]  sts_rounds,
     output logic [23:0] sts_freq
 );
@@ -85,12 +87,17 @@
     logic        restore;                    // the last m missed, load the base word back
     logic [3:0]  acquire_count;
     logic [7:0]  rounds;
+    logic        rejected;
     logic [3:0]  guard;
     logic [11:0] settle_count;
 
     logic        load_idle;
     logic        round_applies;
     logic        acquire_done;
+    logic [23:0] track_step;
+    logic [22:0] track_magnitude;
+    logic        track_within;
+    logic        track_stopped;
     logic [23:0] match_word;
     logic [23:0] step_word;
 
@@ -120,6 +127,17 @@
     assign round_applies = round_done && round_word == freq_word && load_idle;
     assign acquire_done = acquire_count >= cfg_acq_rounds;
 
+    // TRACK STEP LIMIT
+    // A negative step is measured by its one's complement, one less than its magnitude,
+    // so it must stay below the limit, not reach it. That also keeps -2^23 out of every
+    // limit without a 25th bit.
+    assign track_step = round_result - freq_word;
+    assign track_magnitude = track_step[22:0] ^ {23{track_step[23]}};
+    assign track_within = track_magnitude[22:16] == 7'd0
+                          && (track_magnitude[15:12] < cfg_track_limit
+                              || (track_magnitude[15:12] == cfg_track_limit && !track_step[23] && track_magnitude[11:0] == 12'd0));
+    assign track_stopped = cfg_track_limit != 4'd0 && !track_within;
+
     // LOAD SELECT
     always_comb begin
         send = 1'b0;
@@ -147,7 +165,7 @@
                     send_restart = 1'b1;
                 end
                 default: begin                                   // TRACK
-                    send = cfg_track_enable && round_applies;
+                    send = cfg_track_enable && round_applies && !track_stopped;
                     send_word = round_result;
                 end
             endcase
@@ -261,6 +279,17 @@
         end
     end
 
+    // REJECTED FLAG
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            rejected <= 1'b0;
+        end else if (cfg_enable && state == IDLE && send) begin
+            rejected <= 1'b0;
+        end else if (cfg_enable && state == TRACK && cfg_track_enable && round_applies && track_stopped) begin
+            rejected <= 1'b1;
+        end
+    end
+
     // SEARCH SETUP
     // Taken when a search starts, so a ring write during a search does not disturb it.
     always_ff @(posedge clk) begin
@@ -336,6 +365,7 @@
     assign sts_m = m;
     assign sts_k = k;
     assign sts_matched = matched;
+    assign sts_rejected = rejected;
     assign sts_rounds = rounds;
     assign sts_freq = freq_word;
 
diff -ru a/rtl/top/register_map_pkg.sv b/rtl/top/register_map_pkg.sv
--- a/rtl/top/register_map_pkg.sv
+++ b/rtl/top/register_map_pkg.sv
@@ -6,6 +6,7 @@
         logic [15:0] match_window;
         logic [7:0]  match_settle;
         logic [5:0]  match_threshold;
+        logic [3:0]  track_limit;
         logic [5:0]  acq_min_valid;
         logic [3:0]  acq_rp_shift;
         logic [3:0]  acq_rounds;
@@ -22,6 +23,7 @@
         16'h0400,
         8'h04,
         6'h1C,
+        4'h0,
         6'h08,
         4'h5,
         4'h3,
@@ -36,6 +38,7 @@
         logic [23:0] freq;
         logic [7:0]  peak_bin;
         logic [7:0]  rounds;
+        logic        rejected;
         logic        matched;
         logic [1:0]  k;
         logic [1:0]  m;
diff -ru a/rtl/top/ring_station.sv b/rtl/top/ring_station.sv
--- a/rtl/top/ring_station.sv
+++ b/rtl/top/ring_station.sv
@@ -79,15 +79,16 @@
             8'h04: read_value = {28'h0, config_registers.continuous, config_registers.track_enable,
                                  config_registers.match_enable, config_registers.enable};
             8'h08: read_value = {8'h0, config_registers.freq_init};
-            8'h0C: read_value = {10'h0, config_registers.acq_min_valid, 4'h0, config_registers.acq_rp_shift,
-                                 4'h0, config_registers.acq_rounds};
+            8'h0C: read_value = {4'h0, config_registers.track_limit, 2'h0, config_registers.acq_min_valid, 4'h0,
+                                 config_registers.acq_rp_shift, 4'h0, config_registers.acq_rounds};
             8'h10: read_value = {config_registers.match_window, config_registers.match_settle, 2'h0,
                                  config_registers.match_threshold};
             8'h14: read_value = config_registers.header[31:0];
             8'h18: read_value = config_registers.header[63:32];
             8'h20: read_value = {status.bist_done, status.bist_running, 17'h0, status.bist_fail};
             8'h24: read_value = {8'h0, status.freq};
-            8'h28: read_value = {status.peak_bin, status.rounds, 7'h0, status.matched, status.k, status.m, 1'b0, status.state};
+            8'h28: read_value = {status.peak_bin, status.rounds, 6'h0, status.rejected, status.matched, status.k, status.m,
+                                 1'b0, status.state};
             8'h2C: read_value = {16'h0, status.quad};
             8'h30: read_value = {16'h0, status.phase[15:0]};
             8'h34: read_value = {16'h0, status.phase[31:16]};
@@ -166,6 +167,7 @@
                         config_registers.acq_rounds    <= write_value[3:0];
                         config_registers.acq_rp_shift  <= write_value[11:8];
                         config_registers.acq_min_valid <= write_value[21:16];
+                        config_registers.track_limit   <= write_value[27:24];
                         config_written                 <= 1'b1;
                     end
                     8'h10: begin
