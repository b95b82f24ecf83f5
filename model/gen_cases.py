#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_cases.py    Writes the test vectors in tests/cases
# ----------------------------------------------------------------

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import iskar_model as im  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
LISTED_HEADER_BITS = 0x00FF0F0F


# ----------------------------------------------------------------
# Packets
# ----------------------------------------------------------------

def global_packet(iter_field, weights, **fields):
    return [(im.header_beat(im.TYPE_GLOBAL), 0), (im.global_payload(iter_field, weights, **fields), 1)]


def config_packet(mask, terms):
    return [(im.header_beat(im.TYPE_CONFIG, mask=mask), 0), (im.terms_payload(terms), 1)]


def data_packet(tile, packet):
    payload = im.data_payload(*packet)
    return [(im.header_beat(im.TYPE_DATA, tile=tile), 0)] + [(data, int(b == 1279)) for b, data in enumerate(payload)]


def junk(rng, width=256):
    return int.from_bytes(rng.bytes(width // 8), "little")


# ----------------------------------------------------------------
# Synthetic scene
# ----------------------------------------------------------------

class Texture:
    SPACING = 3.0
    ORIGIN = -48.0
    SIZE = 40

    def __init__(self, rng):
        self.lattice = rng.integers(-100, 101, (self.SIZE, self.SIZE, 16)).astype(float)

    def sample(self, x, y):
        gx = np.clip((np.asarray(x, float) - self.ORIGIN) / self.SPACING, 0, self.SIZE - 1.001)
        gy = np.clip((np.asarray(y, float) - self.ORIGIN) / self.SPACING, 0, self.SIZE - 1.001)
        ix = np.floor(gx).astype(int)
        iy = np.floor(gy).astype(int)
        fx = (gx - ix)[..., None]
        fy = (gy - iy)[..., None]
        top = self.lattice[iy, ix] * (1 - fx) + self.lattice[iy, ix + 1] * fx
        bottom = self.lattice[iy + 1, ix] * (1 - fx) + self.lattice[iy + 1, ix + 1] * fx
        return top * (1 - fy) + bottom * fy


def scene_terms(rng):
    q_center = float(rng.uniform(9000, 15000))
    terms = []
    for sign in (1, -1):
        ux = int(round(1024 * (1 + rng.uniform(-0.04, 0.04))))
        uy = int(round(1024 * rng.uniform(-0.04, 0.04)))
        vx = int(round(1024 * rng.uniform(-0.04, 0.04)))
        vy = int(round(1024 * (1 + rng.uniform(-0.04, 0.04))))
        uq = sign * int(rng.integers(700, 1100))
        vq = int(rng.integers(-80, 81))

        # tile centre onto the window centre at the mean depth
        u0 = int(round(16 * (15.5 - (ux + uy) * 7.5 / 1024 - uq * q_center / 2**20)))
        v0 = int(round(16 * (15.5 - (vx + vy) * 7.5 / 1024 - vq * q_center / 2**20)))
        terms += [u0, ux, uy, uq, v0, vx, vy, vq]
    return tuple(terms), q_center


def true_depth_function(rng, q_center):
    slope_x = rng.uniform(-180, 180)
    slope_y = rng.uniform(-180, 180)
    bump = rng.uniform(-2000, 2000)
    bump_x, bump_y = rng.uniform(2, 13, 2)

    def depth(x, y):
        radius = ((x - bump_x) ** 2 + (y - bump_y) ** 2) / 16.0
        return q_center + slope_x * (x - 7.5) + slope_y * (y - 7.5) + bump / (1 + radius)
    return depth


def warped_window(texture, depth, terms, view, rng):
    u0, ux, uy, uq, v0, vx, vy, vq = terms[8 * view:8 * view + 8]
    matrix = np.array([[ux, uy], [vx, vy]]) / 1024.0
    inverse = np.linalg.inv(matrix)
    wy, wx = np.mgrid[0:32, 0:32].astype(float)

    # source position back to reference coordinates through the true depth
    x = np.full(wx.shape, 7.5)
    y = np.full(wy.shape, 7.5)
    for _ in range(30):
        q = depth(x, y)
        du = wx - u0 / 16.0 - uq * q / 2**20
        dv = wy - v0 / 16.0 - vq * q / 2**20
        x = inverse[0, 0] * du + inverse[0, 1] * dv
        y = inverse[1, 0] * du + inverse[1, 1] * dv

    noise = rng.normal(0, 3, wx.shape + (16,))
    return np.clip(np.rint(texture.sample(x, y) + noise), -128, 127).astype(np.int64)


def scene_packet(rng, terms, q_center):
    texture = Texture(rng)
    depth = true_depth_function(rng, q_center)
    windows = np.stack([warped_window(texture, depth, terms, view, rng) for view in range(2)])

    # reference features
    py, px = np.mgrid[0:16, 0:16].astype(float)
    px = px.reshape(256)
    py = py.reshape(256)
    noise = rng.normal(0, 3, (256, 16))
    reference = np.clip(np.rint(texture.sample(px, py) + noise), -128, 127).astype(np.int64)

    # learned offsets, near ones first
    offsets = np.zeros((256, 8, 2), np.int64)
    offsets[:, 1:5] = rng.integers(-2, 3, (256, 4, 2))
    offsets[:, 5:8] = rng.integers(-8, 8, (256, 3, 2))

    # initial hypotheses, about half near the true depth
    q_true = depth(px, py)
    near = rng.random(256) < 0.55
    guess = np.where(near, q_true + rng.normal(0, 150, 256),
                     rng.uniform(q_center - 14000, q_center + 14000, 256))
    hypotheses = np.stack([np.clip(np.rint(guess), 0, 65535),
                           rng.integers(0, 65536, 256),
                           rng.integers(0, 65536, 256),
                           rng.integers(64, 256, 256),
                           rng.integers(64, 256, 256)], axis=1).astype(np.int64)
    return windows, reference, offsets, hypotheses


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------

def workload_case():
    rng = np.random.default_rng(1001)
    beats = global_packet(2, (64, 96, 128, 80))
    for tile in range(im.NUM_TILES):
        terms, q_center = scene_terms(rng)
        beats += config_packet(1 << tile, terms)
        beats += data_packet(tile, scene_packet(rng, terms, q_center))
    return beats


def config_case():
    rng = np.random.default_rng(1002)
    terms_a, centre_a = scene_terms(rng)
    terms_b, centre_b = scene_terms(rng)
    terms_c, centre_c = scene_terms(rng)

    # first round with two halves
    beats = global_packet(1, (90, 40, 120, 70))
    beats += config_packet(0x0F, terms_a)
    beats += config_packet(0xF0, terms_b)
    for tile in range(im.NUM_TILES):
        terms, centre = (terms_a, centre_a) if tile < 4 else (terms_b, centre_b)
        beats += data_packet(tile, scene_packet(rng, terms, centre))

    # global change and a partial mask
    beats += global_packet(3, (30, 200, 60, 110))
    beats += config_packet(0x24, terms_c)
    beats += data_packet(2, scene_packet(rng, terms_c, centre_c))
    beats += data_packet(5, scene_packet(rng, terms_c, centre_c))
    beats += data_packet(0, scene_packet(rng, terms_a, centre_a))

    # ITER 0 runs one iteration
    beats += global_packet(0, (255, 1, 17, 64))
    beats += data_packet(1, scene_packet(rng, terms_a, centre_a))
    return beats


EDGE_TERMS = (-8, 0, 0, 16384, 0, 0, 2048, 0,
              48, 1024, 0, 0, 503, 0, 0, -16384)
EDGE_DEPTHS = (0, 28, 31, 32, 33, 1000, 1984, 2012, 2013, 2015, 2016, 30000, 65535)


def edge_packet(rng):
    windows = np.stack([rng.integers(-128, 128, (32, 32, 16)), rng.integers(64, 128, (32, 32, 16))])
    reference = rng.integers(-128, 128, (256, 16))
    offsets = rng.integers(-8, 8, (256, 8, 2))
    hypotheses = np.stack([rng.integers(40, 2001, 256), rng.integers(0, 65536, 256),
                           rng.integers(0, 65536, 256), rng.integers(0, 256, 256),
                           rng.integers(0, 256, 256)], axis=1)

    # learned offsets at their limits on the border
    for p in range(256):
        x, y = p % 16, p // 16
        if x in (0, 15) or y in (0, 15):
            offsets[p, 4:8] = [(-8, -8), (7, 7), (-8, 7), (7, -8)]

    # depths that project onto the window limits
    special = rng.choice(256, 3 * len(EDGE_DEPTHS), replace=False)
    hypotheses[special, 0] = np.repeat(EDGE_DEPTHS, 3)

    # saturated and negative scores
    strong = rng.choice(256, 24, replace=False)
    reference[strong[:12]] = 127
    reference[strong[12:]] = -128
    hypotheses[strong, 3] = 0
    hypotheses[strong, 4] = 255

    # block whose every candidate is outside
    for y in range(9, 12):
        for x in range(5, 8):
            hypotheses[16 * y + x, 0] = 30000
            offsets[16 * y + x] = 0
    offsets[16 * 10 + 6] = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1), (1, -1)]

    # equal scores from different depths, the lower candidate wins
    tied = 16 * 3 + 11
    for (dx, dy), depth in (((1, 0), 30000), ((0, 1), 103), ((-1, 0), 101), ((0, -1), 102)):
        hypotheses[tied + 16 * dy + dx, 0] = depth
        offsets[tied + 16 * dy + dx] = 0
    offsets[tied] = [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 0), (1, 0), (1, 0), (1, 0)]
    return windows, reference, offsets, hypotheses


def edge_case():
    rng = np.random.default_rng(1003)
    beats = global_packet(2, (255, 0, 128, 255))
    beats += config_packet(1 | 1 << (im.NUM_TILES - 1), EDGE_TERMS)
    beats += data_packet(0, edge_packet(rng))
    beats += data_packet(im.NUM_TILES - 1, edge_packet(rng))
    return beats


# View 0 puts every candidate with q >= 1 at u = 0, just above the floor
# boundary, and view 1 puts column 0 at u = -1, just below it.
ZERO_TERMS = (1, 0, 0, -1, 128, 0, 1024, 64,
              0, 64, 0, -1, 128, 0, 1024, 64)


def zero_packet(rng):
    windows = rng.integers(-4, 5, (2, 32, 32, 16))
    reference = rng.integers(-4, 5, (256, 16))
    offsets = rng.integers(-8, 8, (256, 8, 2))
    depth = np.concatenate([rng.integers(57345, 65536, (2, 128)), rng.integers(0, 4, (2, 64)),
                            rng.integers(0, 65536, (2, 64))], axis=1)
    depth = rng.permuted(depth, axis=1)
    hypotheses = np.stack([depth[0], depth[1], rng.integers(0, 65536, 256),
                           rng.integers(0, 256, 256), rng.integers(0, 256, 256)], axis=1)
    return windows, reference, offsets, hypotheses


def limits_case():
    rng = np.random.default_rng(1007)
    every_tile = (1 << im.NUM_TILES) - 1

    # the edge data in every tile
    beats = global_packet(2, (255, 0, 128, 255))
    beats += config_packet(every_tile, EDGE_TERMS)
    for tile in range(im.NUM_TILES):
        beats += data_packet(tile, edge_packet(rng))

    # positions and scores on both sides of zero
    beats += global_packet(2, (1, 2, 1, 3))
    beats += config_packet(every_tile, ZERO_TERMS)
    for tile in range(im.NUM_TILES):
        beats += data_packet(tile, zero_packet(rng))
    return beats


def malformed_case():
    rng = np.random.default_rng(1004)
    terms, centre = scene_terms(rng)
    disguised = im.header_beat(im.TYPE_DATA, tile=2)

    # unknown type whose payload looks like a header
    beats = [(im.header_beat(0, ignored=junk(rng) & ~LISTED_HEADER_BITS), 0), (disguised, 0), (disguised, 1)]

    # known types ignore tlast on the header
    beats += [(im.header_beat(im.TYPE_GLOBAL, tile=13, mask=0x5A) | 0xF0, 1),
              (im.global_payload(1, (70, 110, 90, 50)), 1)]
    beats += [(im.header_beat(im.TYPE_CONFIG, mask=0x00, tile=3), 0), (junk(rng), 1)]
    beats += [(im.header_beat(im.TYPE_CONFIG, mask=0x13, tile=9), 0), (im.terms_payload(terms), 1)]
    beats += [(im.header_beat(4), 1)]
    beats += [(im.header_beat(im.TYPE_DATA, tile=8), 0), (junk(rng), 0),
              (im.header_beat(im.TYPE_GLOBAL), 0), (junk(rng), 0), (junk(rng), 1)]
    beats += data_packet(0, scene_packet(rng, terms, centre))
    beats[-1281] = (beats[-1281][0] | 0xC3 << 16 | junk(rng) & ~LISTED_HEADER_BITS, 0)
    beats += [(im.header_beat(im.TYPE_DATA, tile=15), 1)]
    for tile in (9, 10, 11, 13, 14):
        beats += [(im.header_beat(im.TYPE_DATA, tile=tile), 0)]
        beats += [(disguised, 0) for _ in range(tile - 9)] + [(junk(rng), 1)]

    # indices and mask bits between NUM_TILES and the field's reach of 8
    for tile in range(im.NUM_TILES, 8):
        beats += [(im.header_beat(im.TYPE_DATA, tile=tile), 0), (disguised, 0), (junk(rng), 1)]
    high_mask = 0xFF & ~((1 << im.NUM_TILES) - 1)
    if high_mask:
        beats += [(im.header_beat(im.TYPE_CONFIG, mask=high_mask), 0), (junk(rng), 1)]
    beats += [(im.header_beat(15), 0)] + [(junk(rng), 0) for _ in range(5)] + [(junk(rng), 1)]

    # tlast early in the payload and missing at its end
    packet = data_packet(1, scene_packet(rng, terms, centre))
    packet[701] = (packet[701][0], 1)
    packet[-1] = (packet[-1][0], 0)
    beats += packet

    beats += [(im.header_beat(im.TYPE_DATA, tile=12), 0), (disguised, 0), (disguised, 1)]
    beats += [(im.header_beat(0), 0)] + [(junk(rng), 0) for _ in range(38)] + [(disguised, 1)]
    beats += [(im.header_beat(im.TYPE_CONFIG, mask=0x00), 0), (junk(rng), 1)]
    beats += data_packet(4, scene_packet(rng, terms, centre))
    return beats


def noconfig_case():
    rng = np.random.default_rng(1005)
    beats = []
    for tile in (3, im.NUM_TILES - 1):
        windows = rng.integers(-128, 128, (2, 32, 32, 16))
        reference = np.clip(windows[0, 0, 0] + rng.integers(-60, 61, (256, 16)), -128, 127)
        reference[rng.random(256) < 0.2] *= -1
        offsets = rng.integers(-8, 8, (256, 8, 2))
        hypotheses = np.stack([rng.integers(0, 65536, 256), rng.integers(0, 65536, 256),
                               rng.integers(0, 65536, 256), rng.integers(0, 256, 256),
                               rng.integers(0, 256, 256)], axis=1)
        beats += data_packet(tile, (windows, reference, offsets, hypotheses))
    return beats


ROUND_TERMS = (136, 1024, 0, 16384, 128, 0, 1024, 0,
               104, 1024, 0, -16384, 120, 0, 1024, 0)


def round_case():
    rng = np.random.default_rng(1006)
    reserved_words = tuple(int(word) for word in rng.integers(0, 2**32, 6, dtype=np.uint64))
    beats = global_packet(2, (200, 150, 100, 50), round_bit=1, reserved=0x5A5A5A5E >> 3,
                          words=reserved_words)
    beats += config_packet(1 << (im.NUM_TILES - 1), ROUND_TERMS)

    # depths in steps of 64 keep every fraction at one half
    texture = Texture(rng)
    wy, wx = np.mgrid[0:32, 0:32]
    windows = np.stack([np.rint(texture.sample(wx + shift, wy)).astype(np.int64) for shift in (0.0, 1.0)])
    py, px = np.mgrid[0:16, 0:16]
    steps = np.clip(np.rint(2 + (px.reshape(256) - 7.5) / 6 + rng.normal(0, 0.7, 256)), 0, 4)
    reference = np.rint(texture.sample(px.reshape(256) + 8.5 + steps, py.reshape(256) + 8.0))
    reference = np.clip(reference + rng.normal(0, 4, (256, 16)), -128, 127).astype(np.int64)
    offsets = rng.integers(-3, 4, (256, 8, 2))
    guess = np.where(rng.random(256) < 0.5, steps, rng.integers(0, 5, 256))
    hypotheses = np.stack([64 * guess, rng.integers(0, 65536, 256), rng.integers(0, 65536, 256),
                           rng.integers(64, 256, 256), rng.integers(64, 256, 256)], axis=1)
    beats += data_packet(im.NUM_TILES - 1, (windows, reference, offsets, hypotheses.astype(np.int64)))
    return beats


# ----------------------------------------------------------------
# Coverage of each case
# ----------------------------------------------------------------

def gather(traces, key):
    return np.concatenate([np.stack(trace[key]).reshape(-1) for trace in traces])


def require(condition, text):
    if not condition:
        raise SystemExit(f"gen_cases: {text}")


def workload_summary(traces):
    valid = gather(traces, "valid")
    winner = gather(traces, "winner")
    found = gather(traces, "any_valid")
    conf = gather(traces, "conf")
    final_depths = set()
    for trace in traces:
        q = trace["q"][-1]
        final_depths |= set(q[np.arange(256), trace["winner"][-1]][trace["any_valid"][-1]].tolist())
    counts = np.bincount(winner[found], minlength=8)
    require(valid.mean() > 0.7, "workload has too few valid candidates")
    require(np.count_nonzero(counts) == 8, "workload does not use every candidate as a winner")
    return [f"valid candidates {valid.mean():.4f}",
            f"winner candidate k=0..7 {counts.tolist()}",
            f"distinct winning depths in the last iteration {len(final_depths)}",
            f"pixels without a valid candidate {np.count_nonzero(~found)} of {found.size}",
            f"confidence saturated {np.count_nonzero(conf == 65535)}, zero {np.count_nonzero(conf == 0)}, "
            f"median {int(np.median(conf))}"]


def edge_summary(traces):
    u = np.concatenate([gather(traces, "u"), gather(traces, "v")])
    for value in (0, 495, 496, -1):
        require(np.any(u == value), f"edge has no position at {value}")
    require(np.any(u > 5000) and np.any(u < -5000), "edge has no position far outside")
    valid = np.stack([np.stack(trace["valid"]) for trace in traces])
    u_view0 = np.stack([np.stack(trace["u"][0::2]) for trace in traces])
    v_view0 = np.stack([np.stack(trace["v"][0::2]) for trace in traces])
    require(np.any(valid & (u_view0 == 495)), "edge has no valid tap at ui = 30, fu = 15")
    require(np.any(valid & (v_view0 >> 4 == 30)), "edge has no valid tap at vi = 30")
    found = gather(traces, "any_valid")
    require(np.any(~found), "edge has no pixel without a valid candidate")

    # ties between different depths decided for the lower candidate
    ties = 0
    negative = 0
    for trace in traces:
        for score, valid_now, winner, q in zip(trace["score"], trace["valid"], trace["winner"], trace["q"]):
            ranked = np.where(valid_now, score, im.NO_SCORE)
            best = ranked.max(axis=1, keepdims=True)
            tied_depths = np.where((ranked == best) & valid_now, q, -1)
            spread = np.array([len(set(row[row >= 0].tolist())) for row in tied_depths])
            ties += np.count_nonzero(spread > 1)
            negative += np.count_nonzero(valid_now.any(axis=1) & (best[:, 0] < 0))
    require(ties > 0, "edge has no tie between different depths")
    require(negative > 0, "edge has no winner with a negative score")
    conf = gather(traces, "conf")
    require(np.any(conf == 65535), "edge has no saturated confidence")
    return [f"ties between different depths {ties}, negative winning scores {negative}",
            f"pixels without a valid candidate {np.count_nonzero(~found)}",
            f"saturated confidence {np.count_nonzero(conf == 65535)}"]


def limits_summary(traces):
    require(len(traces) == 2 * im.NUM_TILES, "limits does not load every tile twice")
    empty = [int(np.count_nonzero(~np.stack(trace["any_valid"]))) for trace in traces[:im.NUM_TILES]]
    require(min(empty) > 0, "limits has a tile whose edge data leaves no pixel without a valid candidate")

    # winners at u = 0 and negative winning scores in the second round
    at_zero = []
    negative = []
    for trace in traces[im.NUM_TILES:]:
        found = np.stack(trace["any_valid"])
        winner = np.stack(trace["winner"])[..., None]
        u_view0 = np.take_along_axis(np.stack(trace["u"][0::2]), winner, axis=-1)[..., 0]
        u_view1 = np.take_along_axis(np.stack(trace["u"][1::2]), winner, axis=-1)[..., 0]
        best = np.take_along_axis(np.stack(trace["score"]), winner, axis=-1)[..., 0]
        at_zero.append(int(np.count_nonzero(found & (u_view0 == 0) & (u_view1 == 0))))
        negative.append(int(np.count_nonzero(found & (best < 0))))
    require(min(at_zero) > 0 and min(negative) > 0, "limits has a tile without winners at u = 0 or below zero")
    return [f"pixels without a valid candidate in the edge round by tile {empty}",
            f"winners at u = 0 in both views by tile {at_zero}",
            f"negative winning scores by tile {negative}"]


def round_summary(traces, expect_a, expect_b):
    inside = np.repeat(gather(traces, "inside"), 16)
    s = gather(traces, "s")[inside]
    halves = np.count_nonzero((s & 255) == 128) / s.size
    require(halves > 0.3, "round has too few channels at m = 128")
    changed = sum(a != b for a, b in zip(expect_a, expect_b))
    changed_depth = sum((a & 0xFFFF) != (b & 0xFFFF) for a, b in zip(expect_a, expect_b))
    require(changed_depth > 0, "round gives the same depths in both revisions")
    return [f"channels at m = 128 in views inside {halves:.3f}",
            f"beats that differ between revisions {changed}, in depth {changed_depth}"]


# ----------------------------------------------------------------
# Output
# ----------------------------------------------------------------

def write_hex(path, lines):
    text = f"// {path.name} generated by model/gen_cases.py, do not edit\n"
    path.write_text(text + "".join(line + "\n" for line in lines))


def write_case(directory, name, beats, revision_b=False, summary=None):
    traces = []
    expect = im.IskarModel("A").run(beats, traces)
    write_hex(directory / f"{name}.stream.hex", [f"{last << 256 | data:065x}" for data, last in beats])
    write_hex(directory / f"{name}.expect.hex", [f"{east:016x}" for east in expect])
    lines = []
    if revision_b:
        expect_b = im.IskarModel("B").run(beats)
        write_hex(directory / f"{name}.expect_b.hex", [f"{east:016x}" for east in expect_b])
        lines = round_summary(traces, expect, expect_b)
    elif summary:
        lines = summary(traces)
    print(f"{name}: {len(beats)} west beats, {len(expect)} east beats")
    for line in lines:
        print(f"    {line}")


def main():
    directory = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else REPOSITORY / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)
    write_case(directory, "workload", workload_case(), summary=workload_summary)
    write_case(directory, "config", config_case())
    write_case(directory, "edge", edge_case(), summary=edge_summary)
    write_case(directory, "limits", limits_case(), summary=limits_summary)
    write_case(directory, "malformed", malformed_case())
    write_case(directory, "noconfig", noconfig_case())
    write_case(directory, "round", round_case(), revision_b=True)


if __name__ == "__main__":
    main()
