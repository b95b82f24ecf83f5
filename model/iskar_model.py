# ----------------------------------------------------------------
# iskar_model.py    Bit-exact reference model of Iskar-PME
# ----------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------
# Sizes, codes and reset values
# ----------------------------------------------------------------

NUM_TILES = 6
DATA_BEATS = 1280
PIXELS = 256
CANDIDATES = 8
CHANNELS = 16
WINDOW = 32
POSITION_MAX = 495

TYPE_GLOBAL = 1
TYPE_CONFIG = 2
TYPE_DATA = 3

RESET_ITER = 2
RESET_WEIGHTS = (1, 1, 1, 1)
RESET_TERMS = (0,) * 16

# Below the lowest reachable score (37 bits signed), so an invalid
# candidate never wins over a valid one.
NO_SCORE = -(1 << 40)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def check_width(value, width, name):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if np.any(np.asarray(value) < low) or np.any(np.asarray(value) > high):
        raise AssertionError(f"{name} exceeds {width} bits signed")


# ----------------------------------------------------------------
# Configuration fields
# ----------------------------------------------------------------

def iteration_count(iter_field):
    return iter_field if iter_field else 1


def readout_field(iterations):
    return iterations % 2


def decode_global(payload):
    word0 = bits(payload, 0, 32)
    word1 = bits(payload, 32, 32)
    weights = tuple(bits(word1, 8 * g, 8) for g in range(4))
    return bits(word0, 0, 2), bits(word0, 2, 1), weights


def decode_terms(payload):
    return tuple(signed(bits(payload, 16 * n, 16), 16) for n in range(16))


# ----------------------------------------------------------------
# Projection
# ----------------------------------------------------------------

def position(base, step_x, step_y, step_q, x, y, q):
    total = base * 2**16 + step_x * x * 2**10 + step_y * y * 2**10 + step_q * q
    check_width(total, 36, "U")
    return total >> 16


def project(terms, view, x, y, q):
    u0, ux, uy, uq, v0, vx, vy, vq = terms[8 * view:8 * view + 8]
    u = position(u0, ux, uy, uq, x, y, q)
    v = position(v0, vx, vy, vq, x, y, q)
    check_width(u, 20, "u")
    check_width(v, 20, "v")
    return u, v


def clamp_view(u, v):
    inside = (u >= 0) & (u <= POSITION_MAX) & (v >= 0) & (v <= POSITION_MAX)
    u = np.minimum(np.maximum(u, 0), POSITION_MAX)
    v = np.minimum(np.maximum(v, 0), POSITION_MAX)
    return u, v, inside


# ----------------------------------------------------------------
# Banks and taps
# ----------------------------------------------------------------

def split_position(u):
    return u >> 4, u & 15


def bank_slot(wx, wy):
    return wy & 1, wx & 1, 16 * (wy >> 1) + (wx >> 1)


def window_banks(window):
    banks = np.zeros((2, 2, PIXELS, CHANNELS), np.int64)
    for wy in range(WINDOW):
        for wx in range(WINDOW):
            row_parity, column_parity, address = bank_slot(wx, wy)
            banks[row_parity, column_parity, address] = window[wy][wx]
    return banks


def fetch_taps(banks, ui, vi):
    taps = []
    for wx, wy in ((ui, vi), (ui + 1, vi), (ui, vi + 1), (ui + 1, vi + 1)):
        row_parity, column_parity, address = bank_slot(wx, wy)
        taps.append(banks[row_parity, column_parity, address])
    return taps


# ----------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------

def round_channel(s, rounding):
    r = s >> 8
    if not rounding:
        return r
    m = s & 255
    up = (m > 128) | ((m == 128) & ((r & 1) == 1))
    return r + up


def blend(t00, t01, t10, t11, fu, fv):
    a = t00 * (16 - fu) + t01 * fu
    b = t10 * (16 - fu) + t11 * fu
    return a * (16 - fv) + b * fv


def interpolate(t00, t01, t10, t11, fu, fv, rounding):
    return round_channel(blend(t00, t01, t10, t11, fu, fv), rounding)


# ----------------------------------------------------------------
# Correlation, score and winner
# ----------------------------------------------------------------

def group_sums(reference, channels):
    products = np.asarray(reference, np.int64) * np.asarray(channels, np.int64)
    sums = products.reshape(products.shape[:-1] + (4, 4)).sum(axis=-1)
    check_width(sums, 18, "C_g")
    return sums


def view_sum(reference, channels, weights):
    total = (group_sums(reference, channels) * np.asarray(weights, np.int64)).sum(axis=-1)
    check_width(total, 28, "S_v")
    return total


def candidate_score(sum_view0, sum_view1, vw0, vw1):
    score = vw0 * sum_view0 + vw1 * sum_view1
    check_width(score, 37, "score")
    return score


def choose_winner(scores, valid):
    ranked = np.where(valid, scores, NO_SCORE)

    # argmax returns the first of equal maxima, which is the lower candidate
    return np.argmax(ranked, axis=-1), np.any(valid, axis=-1)


def confidence(score):
    return np.minimum(np.maximum(score >> 16, 0), 65535)


# ----------------------------------------------------------------
# Tile data payload
# ----------------------------------------------------------------

class Memories:

    def __init__(self, payload):
        if len(payload) != DATA_BEATS:
            raise ValueError("a tile data payload holds 1,280 beats")
        raw = np.frombuffer(b"".join(beat.to_bytes(32, "little") for beat in payload), np.uint8)
        raw = raw.reshape(DATA_BEATS, 32)

        # windows, beat b of a view holds row b / 16, columns 2 (b mod 16) and one more
        windows = raw[:1024].view(np.int8).reshape(2, WINDOW, WINDOW, CHANNELS).astype(np.int64)
        self.banks = np.stack([window_banks(windows[view]) for view in range(2)])

        # pixel words
        words = raw[1024:]
        self.reference = words[:, 0:16].view(np.int8).astype(np.int64)
        offsets = words[:, 16:24].astype(np.int64)
        self.dx = ((offsets & 15) ^ 8) - 8
        self.dy = ((offsets >> 4) ^ 8) - 8
        hyp = words[:, 24:32].astype(np.int64)
        self.depth = [hyp[:, 0] | hyp[:, 1] << 8, hyp[:, 2] | hyp[:, 3] << 8]
        self.conf = hyp[:, 4] | hyp[:, 5] << 8
        self.vw0 = hyp[:, 6]
        self.vw1 = hyp[:, 7]


# ----------------------------------------------------------------
# Refinement of one tile packet
# ----------------------------------------------------------------

def refine(memories, terms, weights, iterations, rounding, trace=None):
    pixel = np.arange(PIXELS, dtype=np.int64)[:, None]
    x = pixel & 15
    y = pixel >> 4
    nx = np.clip(x + memories.dx, 0, 15)
    ny = np.clip(y + memories.dy, 0, 15)
    neighbour = 16 * ny + nx
    reference = memories.reference[:, None, :]
    depth = [field.copy() for field in memories.depth]

    for i in range(iterations):
        f = i % 2
        q = depth[f][neighbour]

        # both views
        sums = []
        valid = np.ones(q.shape, bool)
        for view in range(2):
            u_raw, v_raw = project(terms, view, x, y, q)
            u, v, inside = clamp_view(u_raw, v_raw)
            ui, fu = split_position(u)
            vi, fv = split_position(v)
            t00, t01, t10, t11 = fetch_taps(memories.banks[view], ui, vi)
            s = blend(t00, t01, t10, t11, fu[..., None], fv[..., None])
            channels = round_channel(s, rounding)
            sums.append(view_sum(reference, channels, weights))
            valid &= inside
            if trace is not None:
                trace.setdefault("u", []).append(u_raw)
                trace.setdefault("v", []).append(v_raw)
                trace.setdefault("s", []).append(s)
                trace.setdefault("inside", []).append(inside)

        # winner write
        score = candidate_score(sums[0], sums[1], memories.vw0[:, None], memories.vw1[:, None])
        winner, any_valid = choose_winner(score, valid)
        best_score = score[pixel[:, 0], winner]
        best_depth = q[pixel[:, 0], winner]
        depth[1 - f] = np.where(any_valid, best_depth, depth[f])
        conf = np.where(any_valid, confidence(best_score), 0)
        if trace is not None:
            trace.setdefault("q", []).append(q)
            trace.setdefault("score", []).append(score)
            trace.setdefault("valid", []).append(valid)
            trace.setdefault("winner", []).append(winner)
            trace.setdefault("any_valid", []).append(any_valid)
            trace.setdefault("conf", []).append(conf)

    return depth[readout_field(iterations)], conf


def east_beat(depth, conf, pixel, tile):
    return int(depth) | int(conf) << 16 | int(pixel) << 32 | int(tile) << 40


# ----------------------------------------------------------------
# West stream decoder
# ----------------------------------------------------------------

class IskarModel:

    def __init__(self, revision="A"):
        if revision not in ("A", "B"):
            raise ValueError("revision is A or B")
        self.revision = revision
        self.reset()

    def reset(self):
        self.iter_field = RESET_ITER
        self.round = 0
        self.weights = RESET_WEIGHTS
        self.terms = [RESET_TERMS] * NUM_TILES

    def run(self, beats, traces=None):
        east = []
        index = 0
        while index < len(beats):
            header, last = beats[index]
            index += 1
            packet_type = bits(header, 0, 4)
            tile = bits(header, 8, 4)
            known = packet_type in (TYPE_GLOBAL, TYPE_CONFIG)
            known |= packet_type == TYPE_DATA and tile < NUM_TILES

            # unknown type or tile index, consumed up to tlast
            if not known:
                while not last and index < len(beats):
                    last = beats[index][1]
                    index += 1
                continue

            # known type, framed by count alone
            length = DATA_BEATS if packet_type == TYPE_DATA else 1
            payload = [data for data, _ in beats[index:index + length]]
            index += length
            if len(payload) < length:
                break

            if packet_type == TYPE_GLOBAL:
                self.iter_field, self.round, self.weights = decode_global(payload[0])
            elif packet_type == TYPE_CONFIG:
                terms = decode_terms(payload[0])
                for t in range(NUM_TILES):
                    if bits(header, 16 + t, 1):
                        self.terms[t] = terms
            else:
                trace = None
                if traces is not None:
                    trace = {"tile": tile}
                    traces.append(trace)
                east += self.tile_results(tile, payload, trace)
        return east

    def tile_results(self, tile, payload, trace=None):
        rounding = self.revision == "B" and self.round == 1
        depth, conf = refine(Memories(payload), self.terms[tile], self.weights,
                             iteration_count(self.iter_field), rounding, trace)
        return [east_beat(depth[p], conf[p], p, tile) for p in range(PIXELS)]


# ----------------------------------------------------------------
# West stream encoders
# ----------------------------------------------------------------

def header_beat(packet_type, tile=0, mask=0, ignored=0):
    return packet_type | tile << 8 | mask << 16 | ignored


def global_payload(iter_field, weights, round_bit=0, reserved=0, words=(0,) * 6):
    word0 = iter_field | round_bit << 2 | reserved << 3
    word1 = sum(weight << 8 * g for g, weight in enumerate(weights))
    payload = word0 | word1 << 32
    for w, word in enumerate(words):
        payload |= word << 32 * (w + 2)
    return payload


def terms_payload(terms):
    return sum((term & 0xFFFF) << 16 * n for n, term in enumerate(terms))


def data_payload(windows, reference, offsets, hypotheses):
    """windows (2, 32, 32, 16), reference (256, 16), offsets (256, 8, 2) as
    (dx, dy), hypotheses (256, 5) as DEPTH0, DEPTH1, CONF, VW0, VW1."""
    windows = np.asarray(windows, np.int64).astype(np.uint8)
    window_bytes = windows.reshape(1024, 32)

    offsets = np.asarray(offsets, np.int64)
    offset_bytes = ((offsets[:, :, 0] & 15) | (offsets[:, :, 1] & 15) << 4).astype(np.uint8)
    hypotheses = np.asarray(hypotheses, np.int64)
    hyp_bytes = np.zeros((PIXELS, 8), np.uint8)
    for n in range(3):
        hyp_bytes[:, 2 * n] = hypotheses[:, n] & 255
        hyp_bytes[:, 2 * n + 1] = hypotheses[:, n] >> 8 & 255
    hyp_bytes[:, 6] = hypotheses[:, 3]
    hyp_bytes[:, 7] = hypotheses[:, 4]
    reference_bytes = np.asarray(reference, np.int64).astype(np.uint8)
    pixel_bytes = np.concatenate([reference_bytes, offset_bytes, hyp_bytes], axis=1)

    rows = np.concatenate([window_bytes, pixel_bytes])
    return [int.from_bytes(row.tobytes(), "little") for row in rows]
