#!/usr/bin/env python3
# ----------------------------------------------------------------
# test_model.py    Hand-worked checks of the reference model
# ----------------------------------------------------------------

import importlib.util
import pathlib
import sys

import numpy as np

MODEL_PATH = pathlib.Path(__file__).resolve().parent / "iskar_model.py"

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def load_model(name="iskar_model"):
    spec = importlib.util.spec_from_file_location(name, MODEL_PATH)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ----------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------

@check
def projection_floor(m):
    assert m.position(0, 0, 0, -1, 0, 0, 1) == -1
    assert m.position(-1, 0, 0, 0, 0, 0, 0) == -1
    assert m.position(0, -1, 0, 0, 1, 0, 0) == -1
    assert m.position(0, 0, -3, 0, 0, 5, 0) == -1
    assert m.position(-8, 0, 0, 16384, 0, 0, 31) == -1
    assert m.position(-8, 0, 0, 16384, 0, 0, 32) == 0
    assert m.position(72, 0, 0, 16384, 0, 0, 81) == 92
    assert m.position(0, 1024, 0, 0, 15, 0, 0) == 240
    assert m.position(503, 0, 0, -16384, 0, 0, 2013) == -1


@check
def position_clamp(m):
    assert tuple(m.clamp_view(495, 0)) == (495, 0, True)
    assert tuple(m.clamp_view(0, 495)) == (0, 495, True)
    assert tuple(m.clamp_view(496, 10)) == (495, 10, False)
    assert tuple(m.clamp_view(-1, 495)) == (0, 495, False)
    assert tuple(m.clamp_view(20, -7000)) == (20, 0, False)
    assert tuple(m.clamp_view(100000, 3)) == (495, 3, False)
    assert tuple(m.clamp_view(7, 496)) == (7, 495, False)


@check
def taps_at_window_edge(m):
    assert tuple(m.split_position(495)) == (30, 15)
    assert tuple(m.split_position(488)) == (30, 8)
    assert tuple(m.bank_slot(31, 31)) == (1, 1, 255)
    assert tuple(m.bank_slot(30, 4)) == (0, 0, 47)
    assert tuple(m.bank_slot(5, 3)) == (1, 1, 18)
    window = np.zeros((32, 32, 16), np.int64)
    for wy in range(32):
        for wx in range(32):
            window[wy, wx, 0] = 32 * wy + wx
    taps = m.fetch_taps(m.window_banks(window), 30, 30)
    assert [int(tap[0]) for tap in taps] == [990, 991, 1022, 1023]
    taps = m.fetch_taps(m.window_banks(window), 3, 0)
    assert [int(tap[0]) for tap in taps] == [3, 4, 35, 36]


@check
def interpolation_floor(m):
    assert m.interpolate(-1, 0, 0, 0, 8, 0, False) == -1
    assert m.interpolate(-1, -1, -1, -1, 0, 0, False) == -1
    assert m.interpolate(-1, 0, 0, 0, 1, 15, False) == -1
    assert m.interpolate(10, 20, 30, 40, 4, 12, False) == 27
    assert m.interpolate(127, 127, 127, 127, 5, 9, False) == 127
    assert m.interpolate(-128, -128, -128, -128, 15, 15, False) == -128
    assert m.interpolate(100, -50, 0, 0, 15, 0, False) == -41
    assert m.interpolate(3, 0, 0, 0, 8, 0, False) == 1
    assert m.interpolate(0, 1, 0, 0, 9, 0, False) == 0


@check
def round_half_to_even(m):
    assert m.interpolate(-1, 0, 0, 0, 8, 0, True) == 0
    assert m.interpolate(-2, -1, 0, 0, 8, 0, True) == -2
    assert m.interpolate(1, 0, 0, 0, 8, 0, True) == 0
    assert m.interpolate(3, 0, 0, 0, 8, 0, True) == 2
    assert m.interpolate(10, 20, 30, 40, 4, 12, True) == 28
    assert m.interpolate(0, 1, 0, 0, 9, 0, True) == 1
    assert m.interpolate(0, 1, 0, 0, 7, 0, True) == 0
    assert m.interpolate(100, -50, 0, 0, 15, 0, True) == -41
    assert m.round_channel(128, True) == 0
    assert m.round_channel(384, True) == 2
    assert m.round_channel(-128, True) == 0
    assert m.round_channel(-384, True) == -2
    assert m.round_channel(32512, True) == 127
    assert m.round_channel(-32768, True) == -128
    assert m.round_channel(129, True) == 1
    assert m.round_channel(383, True) == 1


@check
def correlation_and_score(m):
    reference = [1, 2, 3, 4, -1, -2, -3, -4, 5, 0, 0, 0, 0, 0, 0, 127]
    channels = [5, 6, 7, 8, 1, 1, 1, 1, -3, 9, 9, 9, 0, 0, 0, -128]
    assert list(m.group_sums(reference, channels)) == [70, -10, -15, -16256]
    assert m.view_sum(reference, channels, (3, 200, 7, 1)) == -18151
    assert m.candidate_score(-18151, 1000, 2, 255) == 218698


@check
def winner_ties_and_invalid(m):
    everything = np.ones(8, bool)
    winner, found = m.choose_winner(np.array([5, 7, 7, 3, 0, 0, 0, 0]), everything)
    assert (winner, found) == (1, True)
    winner, found = m.choose_winner(np.array([-9, 100, -9, 4, 4, 4, 4, 4]),
                                    np.array([1, 0, 1, 0, 0, 0, 0, 0], bool))
    assert (winner, found) == (0, True)
    winner, found = m.choose_winner(np.array([1, 1, 1, 1, 1, 1, 1, 2]), everything)
    assert (winner, found) == (7, True)
    winner, found = m.choose_winner(np.array([3, 3, 3, 3, 3, 3, 3, 3]), ~everything)
    assert not found


@check
def confidence_clamp(m):
    assert m.confidence(65535 * 65536) == 65535
    assert m.confidence(65536 * 65536) == 65535
    assert m.confidence(2**36 - 1) == 65535
    assert m.confidence(131071) == 1
    assert m.confidence(65535) == 0
    assert m.confidence(-1) == 0
    assert m.confidence(-2**36) == 0


@check
def iteration_fields(m):
    assert m.iteration_count(0) == 1
    assert m.iteration_count(1) == 1
    assert m.iteration_count(3) == 3
    assert m.readout_field(1) == 1
    assert m.readout_field(2) == 0
    assert m.readout_field(3) == 1


# ----------------------------------------------------------------
# One pixel worked through the whole model
# ----------------------------------------------------------------

def worked_packet():
    windows = np.zeros((2, 32, 32, 16), np.int64)
    for wx, value in ((4, 10), (5, 21), (6, 11), (30, 100), (31, -50)):
        windows[0, 3, wx, 0] = value
    reference = np.zeros((256, 16), np.int64)
    reference[0, 0] = 127
    offsets = np.zeros((256, 8, 2), np.int64)
    offsets[0] = [(0, 0), (1, 0), (-1, 0), (0, 1), (-8, -8), (7, 7), (-8, 7), (7, -8)]
    hypotheses = np.zeros((256, 5), np.int64)
    hypotheses[:, 1] = 12345
    hypotheses[:, 2] = 777
    for pixel, depth in ((1, 64), (16, 81), (119, 2000), (112, 1692), (7, 1696), (255, 40000)):
        hypotheses[pixel, 0] = depth
    hypotheses[0, 3:5] = (255, 9)
    return windows, reference, offsets, hypotheses


def worked_stream(m, word0, tile=5):
    view_terms = (72, 0, 0, 16384, 48, 0, 0, 0)
    payload = m.data_payload(*worked_packet())
    beats = [(m.header_beat(m.TYPE_GLOBAL), 0), (word0 | 0x090909FF << 32, 1)]
    beats += [(m.header_beat(m.TYPE_CONFIG, mask=1 << tile), 0),
              (m.terms_payload(view_terms * 2), 1)]
    beats += [(m.header_beat(m.TYPE_DATA, tile=tile), 0)]
    beats += [(data, int(b == 1279)) for b, data in enumerate(payload)]
    return beats


def beat(depth, conf, pixel, tile):
    return depth | conf << 16 | pixel << 32 | tile << 40


@check
def worked_pixel_revision_a(m):
    east = m.IskarModel("A").run(worked_stream(m, 1))
    assert len(east) == 256
    assert east[0] == beat(64, 2016, 0, 5)
    assert east[1] == beat(64, 0, 1, 5)
    assert east[255] == beat(40000, 0, 255, 5)


@check
def worked_pixel_reserved_round_bit(m):
    east = m.IskarModel("A").run(worked_stream(m, 0xFFFFFFFD))
    assert east[0] == beat(64, 2016, 0, 5)


@check
def worked_pixel_revision_b(m):
    east = m.IskarModel("B").run(worked_stream(m, 5))
    assert east[0] == beat(0, 2016, 0, 5)
    east = m.IskarModel("B").run(worked_stream(m, 1))
    assert east[0] == beat(64, 2016, 0, 5)


@check
def worked_pixel_iter_zero_and_two(m):
    east = m.IskarModel("A").run(worked_stream(m, 0, tile=2))
    assert east[0] == beat(64, 2016, 0, 2)
    assert east[255] == beat(40000, 0, 255, 2)
    east = m.IskarModel("A").run(worked_stream(m, 2, tile=4))
    assert east[0] == beat(64, 2016, 0, 4)
    assert east[16] == beat(81, 0, 16, 4)


# ----------------------------------------------------------------
# Packet framing
# ----------------------------------------------------------------

def data_beats(m, tile, payload, early=None, final_last=1, header_last=0):
    beats = [(m.header_beat(m.TYPE_DATA, tile=tile), header_last)]
    for b, data in enumerate(payload):
        last = final_last if b == 1279 else int(b == early)
        beats.append((data, last))
    return beats


@check
def framing_of_malformed_packets(m):
    payload = m.data_payload(*worked_packet())
    disguised = m.header_beat(m.TYPE_DATA, tile=4)
    beats = [(m.header_beat(0), 0), (disguised, 0), (disguised, 1)]
    beats += data_beats(m, 2, payload, early=5, final_last=0, header_last=1)
    beats += [(m.header_beat(m.TYPE_DATA, tile=9), 1)]
    beats += [(m.header_beat(m.TYPE_DATA, tile=12), 0), (disguised, 0), (disguised, 1)]
    beats += [(m.header_beat(4), 1)]
    beats += [(m.header_beat(m.TYPE_CONFIG, mask=0), 1), (m.terms_payload([300] * 16), 1)]
    beats += data_beats(m, 3, payload)
    east = m.IskarModel("A").run(beats)
    assert len(east) == 512
    assert [e >> 40 for e in east] == [2] * 256 + [3] * 256
    assert [e >> 32 & 255 for e in east] == list(range(256)) * 2
    assert east[0] == beat(0, 0, 0, 2)
    assert east[256 + 255] == beat(40000, 0, 255, 3)


@check
def stream_cut_inside_a_packet(m):
    payload = m.data_payload(*worked_packet())
    east = m.IskarModel("A").run(data_beats(m, 1, payload)[:1000])
    assert east == []


# ----------------------------------------------------------------
# Straight loops from the arithmetic, against the model
# ----------------------------------------------------------------

def straight_results(windows, reference, offsets, hypotheses, terms, weights, iterations, rounding):
    windows = np.asarray(windows).tolist()
    reference = np.asarray(reference).tolist()
    offsets = np.asarray(offsets).tolist()
    hypotheses = np.asarray(hypotheses).tolist()
    depth = [[h[0] for h in hypotheses], [h[1] for h in hypotheses]]
    conf = [h[2] for h in hypotheses]

    for i in range(iterations):
        f = i % 2
        for p in range(256):
            x, y = p % 16, p // 16
            best = None
            for k in range(8):
                dx, dy = offsets[p][k]
                n = 16 * min(max(y + dy, 0), 15) + min(max(x + dx, 0), 15)
                q = depth[f][n]
                valid = True
                sums = []
                for view in range(2):
                    t = terms[8 * view:8 * view + 8]
                    u = (t[0] * 65536 + t[1] * x * 1024 + t[2] * y * 1024 + t[3] * q) // 65536
                    v = (t[4] * 65536 + t[5] * x * 1024 + t[6] * y * 1024 + t[7] * q) // 65536
                    valid = valid and 0 <= u <= 495 and 0 <= v <= 495
                    u = min(max(u, 0), 495)
                    v = min(max(v, 0), 495)
                    ui, fu, vi, fv = u // 16, u % 16, v // 16, v % 16
                    w = windows[view]
                    total = 0
                    for g in range(4):
                        group = 0
                        for c in range(4 * g, 4 * g + 4):
                            top = w[vi][ui][c] * (16 - fu) + w[vi][ui + 1][c] * fu
                            bottom = w[vi + 1][ui][c] * (16 - fu) + w[vi + 1][ui + 1][c] * fu
                            s = top * (16 - fv) + bottom * fv
                            value = s // 256
                            if rounding and (s % 256 > 128 or (s % 256 == 128 and value % 2 == 1)):
                                value += 1
                            group += reference[p][c] * value
                        total += weights[g] * group
                    sums.append(total)
                score = hypotheses[p][3] * sums[0] + hypotheses[p][4] * sums[1]
                if valid and (best is None or score > best[0]):
                    best = (score, q)
            if best is None:
                depth[1 - f][p] = depth[f][p]
                conf[p] = 0
            else:
                depth[1 - f][p] = best[1]
                conf[p] = min(max(best[0] // 65536, 0), 65535)

    field = iterations % 2
    return [depth[field][p] | conf[p] << 16 | p << 32 for p in range(256)]


def random_packet(seed):
    rng = np.random.default_rng(seed)
    windows = rng.integers(-128, 128, (2, 32, 32, 16))
    reference = rng.integers(-128, 128, (256, 16))
    offsets = rng.integers(-8, 8, (256, 8, 2))
    hypotheses = np.stack([rng.integers(0, 3000, 256), rng.integers(0, 65536, 256),
                           rng.integers(0, 65536, 256), rng.integers(0, 256, 256),
                           rng.integers(0, 256, 256)], axis=1)
    terms = []
    for view in range(2):
        terms += [int(rng.integers(-20, 200)), int(rng.integers(900, 1100)),
                  int(rng.integers(-100, 100)), int(rng.integers(-3000, 3000)),
                  int(rng.integers(-20, 200)), int(rng.integers(-100, 100)),
                  int(rng.integers(900, 1100)), int(rng.integers(-3000, 3000))]
    return (windows, reference, offsets, hypotheses), terms


def compare_straight(m, seed, iter_field, round_bit, revision, configure=True):
    packet, terms = random_packet(seed)
    weights = (17, 255, 0, 96) if configure else (1, 1, 1, 1)
    if not configure:
        terms = [0] * 16
    tile = seed % 8
    beats = []
    if configure:
        beats += [(m.header_beat(m.TYPE_GLOBAL), 0),
                  (m.global_payload(iter_field, weights, round_bit), 1),
                  (m.header_beat(m.TYPE_CONFIG, mask=1 << tile), 0),
                  (m.terms_payload(terms), 1)]
    beats += data_beats(m, tile, m.data_payload(*packet))
    east = m.IskarModel(revision).run(beats)
    iterations = iter_field if iter_field else 1
    expected = straight_results(*packet, terms, weights, iterations,
                                revision == "B" and round_bit == 1)
    assert east == [e | tile << 40 for e in expected]


@check
def straight_loops_reset_values(m):
    compare_straight(m, 11, 2, 0, "A", configure=False)


@check
def straight_loops_three_iterations_rounding(m):
    compare_straight(m, 12, 3, 1, "B")


@check
def straight_loops_one_iteration_reserved_round(m):
    compare_straight(m, 13, 1, 1, "A")


# ----------------------------------------------------------------
# Deliberately wrong models
# ----------------------------------------------------------------

def truncating_position(base, step_x, step_y, step_q, x, y, q):
    total = base * 2**16 + step_x * x * 2**10 + step_y * y * 2**10 + step_q * q
    return np.trunc(np.asarray(total) / 65536).astype(np.int64)


def ties_to_higher(scores, valid):
    ranked = np.where(valid, scores, -(1 << 40))[..., ::-1]
    return 7 - np.argmax(ranked, axis=-1), np.any(valid, axis=-1)


MUTANTS = {
    "revision A rounds to nearest": ("round_channel", lambda s, rounding: (s + 128) >> 8),
    "revision B rounds half up": ("round_channel", lambda s, rounding: (s + 128 * rounding) >> 8),
    "projection truncates toward zero": ("position", truncating_position),
    "ties go to the higher candidate": ("choose_winner", ties_to_higher),
    "inside up to 496": ("POSITION_MAX", 496),
    "confidence not clamped at 0": ("confidence", lambda score: np.minimum(score >> 16, 65535)),
    "readout of the field read last": ("readout_field", lambda iterations: (iterations + 1) % 2),
    "ITER 0 runs two iterations": ("iteration_count", lambda value: value if value else 2),
}


def run_checks(module, verbose):
    failures = []
    for function in CHECKS:
        try:
            function(module)
        except AssertionError as error:
            failures.append(f"{function.__name__}: {error}")
            if verbose:
                print(f"FAIL  {function.__name__} {error}")
            continue
        if verbose:
            print(f"pass  {function.__name__}")
    return failures


def main():
    failures = run_checks(load_model(), verbose=True)
    passed = len(CHECKS) - len(failures)
    failed = len(failures)

    # every wrong model must fail at least one check
    for number, (name, (attribute, replacement)) in enumerate(MUTANTS.items()):
        mutant = load_model(f"iskar_model_mutant_{number}")
        setattr(mutant, attribute, replacement)
        caught = run_checks(mutant, verbose=False)
        if caught:
            passed += 1
            print(f"pass  wrong model caught ({name}) by {len(caught)} checks")
        else:
            failed += 1
            print(f"FAIL  wrong model not caught ({name})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
