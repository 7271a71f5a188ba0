import math
import random

import pytest

from subcarrier import (COS_SIN, LATENCY_ADVANCES, OUTPUT_NCO_STAGE, PHASE_MASK, SubcarrierModel, SubcarrierPins,
                        axis_angle, block_phase, get_symbol, lane_slots, put_symbol, unwrap)

HZ_PER_LSB = 4.5e9 / (1 << 24)


def qpsk_words(count, phases, freq, seed, amplitude=70, noise=0.0):
    rng = random.Random(seed)
    words = []
    decisions = []
    for w in range(count):
        word = 0
        sent = []
        for slot in range(8):
            instant, pol = slot // 2, slot % 2
            d = rng.randrange(4)
            angle = math.pi / 4 + d * math.pi / 2 + phases[pol]
            angle += 2 * math.pi * freq * (4 * w + instant) / (1 << 24)
            i = round(amplitude * math.cos(angle) + rng.gauss(0, noise))
            q = round(amplitude * math.sin(angle) + rng.gauss(0, noise))
            word |= put_symbol(max(-128, min(127, i)), max(-128, min(127, q)), slot)
            sent.append(d)
        words.append(word)
        decisions.append(sent)
    return words, decisions


def decision(i, q):
    if q >= 0:
        return 0 if i >= 0 else 1
    return 2 if i < 0 else 3


def decision_errors(out_words, sent, skip):
    rotation = {}
    errors = 0
    for w in range(skip, len(out_words)):
        for slot in range(8):
            d = decision(*get_symbol(out_words[w], slot))
            r = (d - sent[w][slot]) % 4
            rotation.setdefault(slot % 2, r)
            errors += r != rotation[slot % 2]
    return errors


def run(words, freq=0, bubbles=0, seed=0, **kwargs):
    model = SubcarrierModel(**kwargs)
    if freq:
        model.load(freq, True)
    rng = random.Random(seed)
    for word in words:
        while rng.random() < bubbles:
            model.advance(None)
        model.advance(word)
    for _ in range(LATENCY_ADVANCES):
        model.advance(None)
    return model


def test_table_quarter_wave_symmetry():
    # The RTL folds the table into one octant and negates by quadrant.
    for a in range(1024):
        c, s = COS_SIN[a]
        r = a & 255
        rc, rs = COS_SIN[r]
        quadrant = [(rc, rs), (-rs, rc), (-rc, -rs), (rs, -rc)][a >> 8]
        assert (c, s) == quadrant
        if r > 128:
            assert (rc, rs) == (COS_SIN[256 - r][1], COS_SIN[256 - r][0])


def test_lane_placement():
    assert lane_slots(4) == [(0, 0, 0), (3, 1, 1), (4, 0, 2), (7, 1, 3)]
    assert lane_slots(2) == [(0, 0, 0), (3, 1, 1)]
    assert [slot for slot, _, _ in lane_slots(6)] == [0, 3, 2, 5, 4, 7]


def test_cordic_accuracy():
    rng = random.Random(5)
    worst = 0.0
    for _ in range(2000):
        a = rng.randrange(-(1 << 27), 1 << 27) >> rng.randrange(0, 26)
        b = rng.randrange(-(1 << 27), 1 << 27) >> rng.randrange(0, 26)
        sxx, syy, sxy = max(a, 0), max(-a, 0), b // 2
        z = axis_angle(sxx, syy, sxy)
        if z is None:
            continue
        exact = math.atan2(2 * sxy, sxx - syy) / (2 * math.pi) * 65536
        error = (z - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst < 8


def test_block_phase_and_unwrap():
    assert block_phase(0) == -(1 << 21)
    assert block_phase(1 << 15) == 0
    assert block_phase(0x7FFF) == (0x7FFF << 6) - (1 << 21)
    assert unwrap((1 << 21) - 64, 3 * (1 << 21)) == ((1 << 21) - 64 + (1 << 22)) & PHASE_MASK
    assert unwrap(-(1 << 21), 0) == (PHASE_MASK + 1 - (1 << 21))


@pytest.mark.parametrize("phases", [(0.3, -1.0), (1.2, 2.9), (-2.5, 0.0)])
def test_constant_phase_removed(phases):
    words, sent = qpsk_words(300, phases, 0, seed=1, noise=3.0)
    model = run(words)
    assert len(model.out_words) == len(words)
    assert decision_errors(model.out_words, sent, skip=32) == 0
    u_x, u_y, held = model.block_phases[3]
    assert not held
    for pol, u in enumerate((u_x, u_y)):
        residual = (phases[pol] / (2 * math.pi) - u / (1 << 24)) % 0.25
        assert min(residual, 0.25 - residual) < 0.01


@pytest.mark.parametrize("offset_hz", [50e6, -700e6, 2.1e9])
def test_frequency_offset_removed(offset_hz):
    freq = round(offset_hz / HZ_PER_LSB)
    words, sent = qpsk_words(400, (0.4, -0.7), freq, seed=2, noise=2.0)
    model = run(words, freq=freq, bubbles=0.2, seed=3)
    assert decision_errors(model.out_words, sent, skip=64) == 0


def test_residual_frequency_tracked_by_unwrap():
    # 200 kHz left over turns the phase by about half a turn over the run.
    freq = round(20e6 / HZ_PER_LSB)
    residual = round(200e3 / HZ_PER_LSB)
    words, sent = qpsk_words(3000, (0.1, 0.2), freq + residual, seed=4, noise=2.0)
    model = run(words, freq=freq)
    assert decision_errors(model.out_words, sent, skip=64) == 0
    spread = (model.block_phases[-4][0] - model.block_phases[2][0]) / (1 << 24)
    assert spread > 0.25


def test_bubbles_and_sparse_blocks_are_held():
    words, sent = qpsk_words(200, (0.5, 0.5), 0, seed=6)
    model = SubcarrierModel(min_valid=8)
    for word in words[:96]:
        model.advance(word)
    for word in words[96:103]:
        model.advance(word)
        for _ in range(4):
            model.advance(None)
    for _ in range(64):
        model.advance(None)
    for word in words[103:]:
        model.advance(word)
    for _ in range(LATENCY_ADVANCES):
        model.advance(None)
    held = [h for _, _, h in model.block_phases]
    assert held[:3] == [False, False, False]
    assert held[3] and held[4] and held[5]
    u_before = model.block_phases[2][:2]
    assert model.block_phases[4][:2] == u_before
    assert decision_errors(model.out_words, sent, skip=32) == 0


def test_load_busy_and_epoch():
    words, _ = qpsk_words(300, (0.0, 0.0), 0, seed=7)
    model = SubcarrierModel()
    for word in words[:10]:
        model.advance(word)
    assert model.load(1000, False)
    assert not model.load(2000, False)
    marked = None
    for n, word in enumerate(words[10:], start=10):
        model.advance(word)
        if marked is None and model.freq == 1000:
            marked = n
        if marked is not None and n < marked + OUTPUT_NCO_STAGE:
            assert model.busy
    assert marked == 32
    assert not model.busy
    epochs = [e for _, e in model.rp_samples]
    assert epochs[:32 - 0] == [0] * 32 and set(epochs[32:]) == {1}


def pins_run(words, seed, ready_rate, valid_rate, cycles):
    rng = random.Random(seed)
    pins = SubcarrierPins()
    accepted = []
    delivered = []
    advances = 0
    sent = 0
    for cycle in range(cycles):
        rst_n = int(cycle >= 2)
        in_valid = int(sent < len(words) and rng.random() < valid_rate)
        out_ready = int(rng.random() < ready_rate)
        advancing = rst_n and not pins.stall
        seen = pins.step(rst_n=rst_n, in_valid=in_valid, in_data=words[sent] if in_valid else 0,
                         out_ready=out_ready)
        advances += advancing
        if in_valid and seen["in_ready"]:
            accepted.append(advances)
            sent += 1
        if seen["out_valid"] and out_ready:
            delivered.append((advances, seen["out_data"]))
    return pins, accepted, delivered


def test_pins_latency_and_order():
    words, _ = qpsk_words(500, (0.3, 0.3), 0, seed=8)
    pins, accepted, delivered = pins_run(words, seed=9, ready_rate=0.7, valid_rate=0.9, cycles=1500)
    assert [w for _, w in delivered] == pins.model.out_words[:len(delivered)]
    latencies = {d - a for a, (d, _) in zip(accepted, delivered)}
    assert latencies <= {LATENCY_ADVANCES, LATENCY_ADVANCES + 1}
    assert LATENCY_ADVANCES in latencies


def test_pins_full_rate():
    words, _ = qpsk_words(400, (0.3, 0.3), 0, seed=10)
    pins, accepted, delivered = pins_run(words, seed=11, ready_rate=1.0, valid_rate=1.0, cycles=500)
    assert len(delivered) == 400
    assert {d - a for a, (d, _) in zip(accepted, delivered)} == {LATENCY_ADVANCES}


def pins_trace(words, ready_of, valid_of, cycles, rst_n_of=lambda c: int(c >= 2), bist_of=lambda c: 0):
    # One record per cycle: the pins as seen, the stall, and the words accepted and delivered.
    pins = SubcarrierPins()
    records = []
    sent = 0
    for cycle in range(cycles):
        rst_n, bist_mode = rst_n_of(cycle), bist_of(cycle)
        in_valid = int(sent < len(words) and valid_of(cycle))
        out_ready = ready_of(cycle, records)
        stalled = pins.stall
        seen = pins.step(rst_n=rst_n, bist_mode=bist_mode, in_valid=in_valid,
                         in_data=words[sent] if in_valid else 0, out_ready=out_ready)
        accepted = words[sent] if in_valid and seen["in_ready"] else None
        sent += accepted is not None
        live = rst_n and not bist_mode
        records.append(dict(seen, cycle=cycle, live=live, out_ready=out_ready, stalled=stalled,
                            accepted=accepted,
                            delivered=seen["out_data"] if seen["out_valid"] and out_ready else None))
    return pins, records


def check_links(records):
    waiting = 0
    for previous, record in zip(records, records[1:]):
        if not record["live"]:
            assert record["in_ready"] == 0 and record["out_valid"] == 0
            waiting = 0
            continue
        if not previous["live"]:
            assert record["in_ready"] == 1
        refused = previous["live"] and previous["out_valid"] and not previous["out_ready"]
        assert record["stalled"] == int(bool(refused))
        if refused:
            assert record["out_valid"] == 1
            assert record["out_data"] == previous["out_data"]
        assert record["in_ready"] == int(waiting <= 1)
        waiting -= int(not record["stalled"] and waiting > 0)
        waiting += record["accepted"] is not None


def delivered_words(records):
    return [r["delivered"] for r in records if r["delivered"] is not None]


def accepted_words(records):
    return [r["accepted"] for r in records if r["accepted"] is not None]


@pytest.mark.parametrize("pattern", ["random", "toggle", "fall_after_valid", "waiting"])
def test_pins_link_rules(pattern):
    words, _ = qpsk_words(300, (0.3, 0.3), 0, seed=12)
    rng = random.Random(13)

    def ready_of(cycle, records):
        if pattern == "random":
            return int(rng.random() < 0.5)
        if pattern == "toggle":
            return cycle % 2
        if pattern == "fall_after_valid":
            rose = len(records) >= 2 and records[-1]["out_valid"] and not records[-2]["out_valid"]
            return int(not rose)
        return int(bool(records) and records[-1]["out_valid"] and rng.random() < 0.6)

    pins, records = pins_trace(words, ready_of, lambda c: rng.random() < 0.9, 2000)
    check_links(records)
    delivered = delivered_words(records)
    assert len(delivered) > 200
    assert delivered == pins.model.out_words[:len(delivered)]
    assert accepted_words(records)[:len(delivered)] == words[:len(delivered)]


def test_pins_toggling_ready_moves_every_second_cycle():
    words, _ = qpsk_words(400, (0.3, 0.3), 0, seed=14)
    pins, records = pins_trace(words, lambda c, r: c % 2, lambda c: 1, 700)
    moved = [r["cycle"] for r in records if r["delivered"] is not None]
    assert len(moved) > 250
    assert {b - a for a, b in zip(moved, moved[1:])} == {2}


def test_pins_ready_falling_after_valid_rises():
    words, _ = qpsk_words(4, (0.3, 0.3), 0, seed=15)

    def ready_of(cycle, records):
        rose = len(records) >= 2 and records[-1]["out_valid"] and not records[-2]["out_valid"]
        return int(not rose)

    pins, records = pins_trace(words, ready_of, lambda c: 1, 120)
    check_links(records)
    first = next(r["cycle"] for r in records if r["out_valid"])
    assert records[first]["delivered"] is not None
    assert records[first + 1]["out_ready"] == 0 and records[first + 1]["delivered"] is None
    assert records[first + 2]["stalled"] == 1
    assert delivered_words(records) == pins.model.out_words[:4]


@pytest.mark.parametrize("ending", ["rst_n", "bist_mode"])
def test_pins_transfer_in_first_cycle_after_reset(ending):
    words, _ = qpsk_words(40, (0.3, 0.3), 0, seed=16)
    if ending == "rst_n":
        rst_n_of, bist_of = (lambda c: int(c < 30 or c >= 34)), (lambda c: 0)
    else:
        rst_n_of, bist_of = (lambda c: int(c >= 2)), (lambda c: int(30 <= c < 34))
    pins, records = pins_trace(words, lambda c, r: 1, lambda c: c >= 34 or c < 10, 160,
                               rst_n_of=rst_n_of, bist_of=bist_of)
    check_links(records)
    assert records[34]["in_ready"] == 1 and records[34]["accepted"] is not None
    delivered = [r for r in records if r["delivered"] is not None and r["cycle"] > 34]
    assert delivered[0]["cycle"] == 34 + LATENCY_ADVANCES
    assert delivered[0]["delivered"] == pins.model.out_words[0]
