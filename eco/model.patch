diff -ru a/model/matcher.py b/model/matcher.py
--- a/model/matcher.py
+++ b/model/matcher.py
@@ -6,6 +6,7 @@
 WORD_BITS = 24
 WORD_MASK = (1 << WORD_BITS) - 1
 M_STEP = 1 << 20            # 281.25 MHz, the alias spacing of the raised-power FFT
+BIN_STEP = 1 << 12          # one FFT bin
 K_STEP = 1 << 22            # 1.125 GHz, a quarter turn per symbol
 SYMBOL_RATE = 4.5e9
 POLARIZATIONS = 8           # index 2s + p for subcarrier s, p = 0 for X and 1 for Y
@@ -205,22 +206,25 @@
     Events are the calls below; every load sent is appended to `loads` as
     (word, restart). Every load, and IDLE, abandons the estimation rounds in
     flight, which then report nothing. Timing (busy, settle, window budgets,
-    search time-outs) is left to the RTL.
+    search time-outs) is left to the RTL. track_limit may be changed between
+    calls, and the value at round_done judges the round.
     """
 
     def __init__(self, freq_init=0, acq_rounds=3, match_enable=True, track_enable=True,
-                 continuous=False):
+                 continuous=False, track_limit=0):
         self.freq_init = wrap(freq_init)
         self.acq_rounds = acq_rounds
         self.match_enable = match_enable
         self.track_enable = track_enable
         self.continuous = continuous
+        self.track_limit = track_limit
         self.state = IDLE
         self.word = 0
         self.base = 0
         self.m = 0
         self.k = 0
         self.matched = False
+        self.rejected = False
         self.rounds = 0
         self.acquire_count = 0
         self.quad_x = [0] * 4
@@ -264,6 +268,7 @@
         self.m = 0
         self.k = 0
         self.matched = False
+        self.rejected = False
         self.rounds = 0
         self._load(self.freq_init, True)
         self._enter_acquire()
@@ -275,6 +280,13 @@
     def round_enable(self):
         return self.state == ACQUIRE or (self.state == TRACK and self.track_enable)
 
+    def step_within_limit(self, round_result):
+        """A tracking step of at most track_limit bins, either way; 0 is no limit."""
+        if self.track_limit == 0:
+            return True
+        step = signed(round_result - self.word)
+        return -self.track_limit * BIN_STEP <= step <= self.track_limit * BIN_STEP
+
     def round_start(self):
         """A round starts and records F; the estimator holds at most two."""
         if not self.round_enable() or len(self.in_flight) == 2:
@@ -293,6 +305,9 @@
         self.in_flight.pop(0)
         if not self.round_enable():
             return False
+        if self.state == TRACK and not self.step_within_limit(round_result):
+            self.rejected = True
+            return False
         self._load(round_result, False)
         self.rounds = (self.rounds + 1) & 0xFF
         if self.state == ACQUIRE:
@@ -330,7 +345,7 @@
     def status(self):
         """STATE, FREQ and QUAD register values."""
         state = (self.state | (self.m << 4) | (self.k << 6) | (int(self.matched) << 8)
-                 | (self.rounds << 16))
+                 | (int(self.rejected) << 9) | (self.rounds << 16))
         quad = 0
         for s in range(4):
             quad |= (self.quad_x[s] << (4 * s)) | (self.quad_y[s] << (4 * s + 2))
diff -ru a/model/test_matcher.py b/model/test_matcher.py
--- a/model/test_matcher.py
+++ b/model/test_matcher.py
@@ -204,6 +204,126 @@
     assert word == matcher.step_word(0, 1, 3)
 
 
+# TRACK STEP LIMIT
+
+def tracking_controller(track_limit, word=0):
+    controller = matcher.Controller(freq_init=word, acq_rounds=0, match_enable=False,
+                                    track_limit=track_limit)
+    controller.enable()
+    assert controller.state == matcher.TRACK
+    return controller
+
+
+def tracked_round(controller, round_result):
+    assert controller.round_start()
+    return controller.round_done(round_result)
+
+
+@pytest.mark.parametrize("word", [0x000000, 0x7FF000, 0x800000, 0xFFF800])
+@pytest.mark.parametrize("limit", [1, 3, 15])
+def test_track_limit_bounds(word, limit):
+    bound = limit * matcher.BIN_STEP
+    for step, applied in [(bound, True), (-bound, True), (bound + 1, False), (-bound - 1, False),
+                          (0, True), (1 << 23, False)]:
+        controller = tracking_controller(limit, word)
+        result = matcher.wrap(word + step)
+        assert tracked_round(controller, result) == applied, (step, applied)
+        assert controller.rejected == (not applied)
+        assert controller.word == (result if applied else word)
+        assert controller.rounds == int(applied)
+        assert len(controller.loads) == 1 + int(applied)
+
+
+def test_track_limit_zero_applies_every_step():
+    for step in [0, 1, 15 * matcher.BIN_STEP + 1, 100 * matcher.BIN_STEP, 1 << 23, (1 << 23) + 1]:
+        controller = tracking_controller(0)
+        assert tracked_round(controller, step)
+        assert controller.word == step
+        assert not controller.rejected
+
+
+def test_most_negative_step_is_stopped_at_every_limit():
+    for limit in range(1, 16):
+        controller = tracking_controller(limit, 0x123456)
+        assert not tracked_round(controller, matcher.wrap(0x123456 - (1 << 23)))
+        assert controller.rejected
+
+
+def test_stopped_round_leaves_the_next_round_in_flight():
+    controller = tracking_controller(2, 0x000400)
+    assert controller.round_start()
+    assert controller.round_start()
+    assert not controller.round_done(0x000400 + 3 * matcher.BIN_STEP)
+    assert controller.in_flight == [0x000400]
+    assert controller.round_done(0x000400 + matcher.BIN_STEP)
+    assert controller.word == 0x000400 + matcher.BIN_STEP
+    assert controller.loads == [(0x000400, True), (0x000400 + matcher.BIN_STEP, False)]
+    assert controller.rounds == 1
+
+
+def test_rejected_stays_until_the_controller_leaves_idle():
+    controller = tracking_controller(1)
+    assert not tracked_round(controller, 2 * matcher.BIN_STEP)
+    assert tracked_round(controller, matcher.BIN_STEP)
+    state, word, _ = controller.status()
+    assert state == matcher.TRACK | (1 << 9) | (1 << 16)
+    assert word == matcher.BIN_STEP
+    controller.disable()
+    assert controller.rejected
+    controller.enable()
+    assert not controller.rejected
+    assert controller.status()[0] & (1 << 9) == 0
+
+
+def test_track_limit_does_not_act_in_acquire():
+    controller = matcher.Controller(acq_rounds=2, match_enable=False, track_limit=1)
+    controller.enable()
+    assert tracked_round(controller, 100 * matcher.BIN_STEP)
+    assert tracked_round(controller, 200 * matcher.BIN_STEP)
+    assert controller.state == matcher.TRACK
+    assert not controller.rejected
+    assert not tracked_round(controller, 202 * matcher.BIN_STEP)
+    assert controller.rejected
+
+
+def test_track_limit_at_round_done_judges_the_round():
+    controller = tracking_controller(1)
+    assert controller.round_start()
+    controller.track_limit = 4
+    assert controller.round_done(4 * matcher.BIN_STEP)
+    assert controller.round_start()
+    controller.track_limit = 1
+    assert not controller.round_done(6 * matcher.BIN_STEP)
+    assert controller.word == 4 * matcher.BIN_STEP
+
+
+def test_round_ending_with_track_disabled_is_not_judged():
+    controller = tracking_controller(1)
+    assert controller.round_start()
+    controller.track_enable = False
+    assert not controller.round_done(3 * matcher.BIN_STEP)
+    assert not controller.rejected
+    assert controller.rounds == 0
+    controller.track_enable = True
+    assert not tracked_round(controller, 3 * matcher.BIN_STEP)
+    assert controller.rejected
+    controller.track_enable = False
+    controller.track_enable = True
+    assert controller.rejected
+
+
+def test_stopped_round_keeps_the_rounds_count_through_its_wrap():
+    controller = tracking_controller(1)
+    for _ in range(255):
+        assert tracked_round(controller, matcher.wrap(controller.word + matcher.BIN_STEP))
+    assert controller.rounds == 255
+    assert not tracked_round(controller, matcher.wrap(controller.word + matcher.BIN_STEP + 1))
+    assert controller.rounds == 255
+    assert tracked_round(controller, matcher.wrap(controller.word - matcher.BIN_STEP))
+    assert controller.rounds == 0
+    assert controller.rejected
+
+
 # ACQUISITION THROUGH MATCH AND QUAD
 
 @pytest.mark.parametrize("frequency", [1.2e9, 2.2e9, 1.5e9, -0.7e9, -2.0e9, 0.05e9])
