import random

import pytest

import matcher

HEADER_SOURCE = random.Random(7)
HEADER = [HEADER_SOURCE.randrange(4) for _ in range(matcher.HEADER_LENGTH)]


def rotated(symbols, k, q, start=0):
    return [(s + k * (start + n) + q) % 4 for n, s in enumerate(symbols)]


# DECISIONS AND REGISTERS

def test_decision_quadrants():
    assert matcher.decision(0, 0) == 0
    assert matcher.decision(-1, 0) == 1
    assert matcher.decision(-1, -1) == 2
    assert matcher.decision(0, -1) == 3
    assert matcher.decision(127, -128) == 3


def test_stream_decisions_take_the_polarization_slots():
    symbols = [matcher.quadrant_point(slot % 4) for slot in range(8)]
    word = matcher.symbol_word(symbols)
    assert matcher.word_decisions(word) == [0, 1, 2, 3, 0, 1, 2, 3]
    assert matcher.stream_decisions([word, word], 0) == [0, 2, 0, 2] * 2
    assert matcher.stream_decisions([word], 1) == [1, 3, 1, 3]


def test_header_registers_round_trip():
    low, high = matcher.header_registers(HEADER)
    assert matcher.header_symbols(low, high) == HEADER
    assert matcher.header_symbols(0x0000000E, 0) == [2, 3] + [0] * 30


# CORRELATION

@pytest.mark.parametrize("k", range(4))
@pytest.mark.parametrize("q", range(4))
def test_rotated_header_counts_32_at_its_candidate(k, q):
    counts = matcher.correlation(rotated(HEADER, k, q), HEADER)
    assert counts[k][q] == 32
    assert all(sum(row) == 32 for row in counts)


def test_class_decomposition_equals_direct_count():
    generator = random.Random(3)
    for _ in range(500):
        window = [generator.randrange(4) for _ in range(32)]
        header = [generator.randrange(4) for _ in range(32)]
        table = matcher.class_counts(window, header)
        assert matcher.counts_from_classes(table) == matcher.correlation(window, header)


def test_ties_take_lowest_k_then_q():
    window = [0] * 32
    header = [0] * 32
    assert matcher.window_hit(window, header, 32) == (0, 0)
    # k = 2 and q = 0 agree with k = 0 and q = 0 on every even n, k = 1 on every fourth
    assert matcher.window_hit(window, header, 16) == (0, 0)
    assert matcher.window_hit(window, header, 16, ks=(1, 2, 3)) == (2, 0)
    assert matcher.window_hit(window, header, 8, ks=(1, 2, 3)) == (1, 0)


def test_threshold_above_32_never_hits():
    assert matcher.window_hit(HEADER, HEADER, 33) is None
    assert matcher.window_hit(HEADER, HEADER, 0) == (0, 0)


@pytest.mark.parametrize("position", [0, 1, 2, 3, 5, 97, 300, 992])
@pytest.mark.parametrize("k", range(4))
def test_match_finds_header_at_every_position(position, k):
    generator = random.Random(position * 4 + k)
    data = [generator.randrange(4) for _ in range(1024)]
    data[position:position + 32] = HEADER
    q0 = generator.randrange(4)
    stream = rotated(data, k, q0)
    hit = matcher.match(stream, HEADER, 28)
    assert hit == (position, k, (k * position + q0) % 4)


def test_search_window_holds_whole_windows_only():
    generator = random.Random(11)
    data = [generator.randrange(4) for _ in range(200)]
    data[100:132] = HEADER
    assert matcher.search(data, HEADER, 28, 132) == (100, 0, 0)
    assert matcher.search(data, HEADER, 28, 131) is None


def test_random_data_gives_no_hit_at_default_threshold():
    generator = random.Random(5)
    data = [generator.randrange(4) for _ in range(20000)]
    assert matcher.match(data, HEADER, 28) is None


# FREQUENCY STEPS

def test_word_steps():
    assert matcher.match_word(0xFFFFF0, 1) == 0x0FFFF0
    assert matcher.step_word(0x000100, 3, 3) == 0xF00100
    assert matcher.hz_from_word(matcher.K_STEP) == pytest.approx(1.125e9)
    assert matcher.hz_from_word(matcher.M_STEP) == pytest.approx(281.25e6)


@pytest.mark.parametrize("frequency, m, k", [
    (1.2e9, 0, 1), (2.2e9, 0, 2), (1.5e9, 1, 1), (-0.7e9, 2, 3), (-2.0e9, 1, 2), (0.3e9, 1, 0),
])
def test_alias_base_leaves_m_and_k(frequency, m, k):
    true_word = matcher.word_from_hz(frequency)
    base = matcher.alias_base(true_word)
    assert abs(matcher.hz_from_word(base)) <= 140.7e6
    residual = matcher.wrap(true_word - base)
    assert residual == m * matcher.M_STEP + k * matcher.K_STEP


# CONTROLLER

def test_late_round_never_undoes_a_matcher_step():
    controller = matcher.Controller(acq_rounds=1)
    controller.enable()
    assert controller.round_start()
    assert controller.round_start()
    assert not controller.round_start()
    assert controller.in_flight == [0, 0]
    assert controller.round_done(0x012345)
    assert controller.state == matcher.MATCH
    assert controller.in_flight == []
    assert not controller.round_done(0x054321)
    assert not controller.round_start()
    controller.match_done((1, 2))
    assert controller.state == matcher.QUAD
    controller.quad_done()
    assert controller.state == matcher.TRACK
    assert controller.round_start()
    assert controller.in_flight == [controller.word]
    assert controller.round_done(0x000001)
    assert controller.word == 0x000001


def test_every_load_abandons_the_rounds_in_flight():
    controller = matcher.Controller(acq_rounds=3)
    controller.enable()
    assert controller.round_start()
    assert controller.round_start()
    assert controller.round_done(0x000100)
    assert controller.in_flight == []
    assert not controller.round_done(0x000200)
    assert controller.round_start()
    assert controller.in_flight == [0x000100]
    assert controller.round_done(0x000180)
    assert controller.loads == [(0, True), (0x000100, False), (0x000180, False)]
    assert controller.rounds == 2


def test_round_from_before_a_re_enable_is_not_applied():
    controller = matcher.Controller(freq_init=0, acq_rounds=3)
    controller.enable()
    assert controller.round_start()
    controller.disable()
    assert controller.in_flight == []
    assert not controller.round_start()
    controller.enable()
    assert controller.word == 0
    assert not controller.round_done(0x0ABCDE)
    assert controller.loads == [(0, True), (0, True)]


def test_match_sequence_loads():
    controller = matcher.Controller(acq_rounds=1)
    controller.enable()
    assert controller.round_start()
    assert controller.round_done(0x0ABCDE)
    base = controller.word
    assert controller.loads == [(0, True), (base, False), (base, True)]
    for m in range(3):
        controller.match_done(None)
    controller.match_done(None)
    assert controller.state == matcher.ACQUIRE
    assert controller.loads[2:] == [(matcher.match_word(base, m), True) for m in range(4)] + [(base, True)]
    assert controller.expected_epoch == len(controller.loads) % 2


def test_restart_clears_quadrant_corrections():
    controller = matcher.Controller(acq_rounds=0, continuous=True)
    controller.enable()
    controller.match_done((0, 0))
    controller.quad_found(5, 3)
    assert controller.status()[2] == 3 << 10
    controller.quad_done()
    assert controller.state == matcher.MATCH
    assert controller.status()[2] == 0


def test_status_fields():
    controller = matcher.Controller(acq_rounds=0)
    controller.enable()
    controller.match_done(None)
    controller.match_done((3, 1))
    state, word, _ = controller.status()
    assert state == matcher.QUAD | (1 << 4) | (3 << 6) | (1 << 8)
    assert word == matcher.step_word(0, 1, 3)


# ACQUISITION THROUGH MATCH AND QUAD

@pytest.mark.parametrize("frequency", [1.2e9, 2.2e9, 1.5e9, -0.7e9, -2.0e9, 0.05e9])
@pytest.mark.parametrize("header_offset", [0, 3, 97, 250])
def test_acquisition_recovers_m_k_and_quadrants(frequency, header_offset):
    true_word = matcher.word_from_hz(frequency)
    base = matcher.alias_base(true_word)
    m, k = matcher.residual_steps(true_word, base)
    controller, channel, searches = matcher.acquire(true_word, HEADER, header_offset=header_offset,
                                                    seed=header_offset + 1)
    assert searches[:m] == [None] * m
    assert searches[m][1] == k
    assert controller.state == matcher.TRACK
    assert (controller.m, controller.k, controller.matched) == (m, k, True)
    assert controller.word == true_word
    quads = controller.quad_x, controller.quad_y
    for polarization in range(matcher.POLARIZATIONS):
        quad = [quads[p & 1][p >> 1] for p in range(matcher.POLARIZATIONS)]
        decisions = channel.decisions(controller.word, quad, polarization, 5000, 600)
        sent = [channel.transmitted(polarization, index) for index in range(5000, 5600)]
        assert decisions == sent


@pytest.mark.parametrize("frequency", [1.2e9, -0.7e9])
def test_matched_q_does_not_fit_after_an_odd_k_step(frequency):
    # After the k step the rotation of later symbols no longer follows the
    # window's q, so the quadrant must come from the second search.
    true_word = matcher.word_from_hz(frequency)
    misses = 0
    for offset in range(8):
        controller, channel, searches = matcher.acquire(true_word, HEADER, header_offset=offset,
                                                        seed=offset + 1)
        hit = searches[-1]
        if hit[2] != controller.quad_x[0]:
            misses += 1
    assert misses >= 4


def test_no_hit_returns_to_acquire_on_the_base_word():
    header = HEADER
    true_word = matcher.word_from_hz(0.9e9)
    channel_word = matcher.wrap(true_word + matcher.M_STEP // 2)
    controller, _, searches = matcher.acquire(channel_word, header, threshold=33)
    assert searches == [None] * 4
    assert controller.state == matcher.ACQUIRE
    assert controller.loads[-1] == (controller.base, True)
