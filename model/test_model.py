#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : model checks against an exact trace
# ----------------------------------------------------------------------------
import argparse
import math
import os
import random
import sys
import traceback

import kfp_model as kfp
import scanner

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# Tolerances against the exact trace, in voxels
VOXEL_TOLERANCE = 2.0 ** -8
CHORD_TOLERANCE = 2.0 ** -8

# Count bound of section 4.7: this fraction of the exact sum plus truncation
COUNT_RELATIVE = 5e-4

figures = {}


def note(name, value):
    figures[name] = max(figures.get(name, value), value)


def tally(name):
    figures[name] = figures.get(name, 0) + 1


# ----------------------------------------------------------------------------
# Sub-ray against the exact trace
# ----------------------------------------------------------------------------

def check_subray(subray):
    """One sub-ray of the bit-exact model against the exact trace."""
    chord, segments = kfp.exact_trace(subray["a"], subray["b"])
    detail = subray["detail"]
    record = detail["record"]

    assert all(length >= 0 for _, length in segments), "negative exact length"
    assert abs(sum(length for _, length in segments) - chord) < 1e-9, "exact lengths miss the chord"
    if record["empty"]:
        assert chord < 1e-9, "empty sub-ray with a chord of %g voxel" % chord
        return 0
    assert chord > 0, "sub-ray traced outside the sector"
    tally("subrays_checked")

    # Entry voxel: rough within one, corrected equal to the exact one
    first = segments[0][0]
    mirrored = [15 - first[k] if detail["mirror"][k] else first[k] for k in range(3)]
    for k in range(3):
        assert abs(detail["rough"][k] - mirrored[k]) <= 1, \
            "rough entry voxel %d on %s, exact %d" % (detail["rough"][k], kfp.AXES[k], mirrored[k])
    assert [record["ix"], record["iy"], record["iz"]] == mirrored, "entry voxel differs from exact"
    if detail["rough"] != mirrored:
        tally("rough_corrected")

    # Crossings: nonnegative, summing to the chord, each voxel's length
    crossings = kfp.trace(record)
    assert all(crossing["length"] >= 0 for crossing in crossings), "negative crossing length"
    assert sum(crossing["length"] for crossing in crossings) == record["tout"]
    model_lengths = {}
    for crossing in crossings:
        voxel = crossing["voxel"]
        model_lengths[voxel] = model_lengths.get(voxel, 0.0) + kfp.crossing_voxel_length(crossing, detail)
    exact_lengths = {}
    for voxel, length in segments:
        exact_lengths[voxel] = exact_lengths.get(voxel, 0.0) + length
    chord_error = abs(sum(model_lengths.values()) - chord)
    note("chord_error", chord_error)
    assert chord_error <= CHORD_TOLERANCE, "chord off by %g voxel" % chord_error
    for voxel in set(model_lengths) | set(exact_lengths):
        error = abs(model_lengths.get(voxel, 0.0) - exact_lengths.get(voxel, 0.0))
        note("voxel_error", error)
        assert error <= VOXEL_TOLERANCE, "voxel %s off by %g voxel" % (voxel, error)

    # Weight of the sub-ray: sum of q against the exact weighted chord
    exact_q = chord * subray["w12"] / 16
    model_q = sum(crossing["q"] for crossing in crossings)
    slack = COUNT_RELATIVE * exact_q + len(crossings) + CHORD_TOLERANCE * subray["w12"] / 16
    assert abs(model_q - exact_q) <= slack, "sub-ray weight %d against %g" % (model_q, exact_q)
    return 1


def check_pairs(pairs, response, table, sector):
    traced = 0
    for pair in pairs:
        crystal1, crystal2 = scanner.crystals(pair)
        for subray in kfp.pair_subrays(crystal1, crystal2, response, response, sector, table):
            traced += check_subray(subray)
    return traced


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def test_float_format(args):
    assert kfp.to_float(0) == (0, 0)
    assert kfp.to_float(1) == (1 << 15, -15)
    assert kfp.to_float(0xFFFF) == (0xFFFF, 0)
    assert kfp.to_float(0x1FFFF) == (0xFFFF, 1)
    assert kfp.fmul((1 << 15, 0), (1 << 15, 0)) == (1 << 15, 15)
    assert kfp.fmul((0xFFFF, 0), (0xFFFF, 0)) == (0xFFFE, 16)
    assert kfp.fmul((0, 0), (0xFFFF, 3)) == (0, 0)

    table = kfp.rsqrt_table()
    assert len(table) == 256 and table[0] == 65408 and table[128] == 46251
    assert all(32768 < entry < 65536 for entry in table)

    rng = random.Random(11)
    worst = 0.0
    for _ in range(args.operands):
        x = kfp.to_float(rng.randrange(1, 1 << rng.randrange(1, 100)))
        r = kfp.rsqrt(x, table)
        worst = max(worst, abs(kfp.float_value(r) * math.sqrt(kfp.float_value(x)) - 1))
    figures["rsqrt_error"] = worst
    assert worst < 1.2 * 2.0 ** -15, "reciprocal square root off by %g" % worst


def test_encodings(args):
    rng = random.Random(12)
    for _ in range(1000):
        record = {name: rng.randrange(1 << width) for name, _, width in kfp.RECORD_FIELDS}
        word = kfp.encode_record(record)
        assert word < 1 << kfp.RECORD_WIDTH and kfp.decode_record(word) == record
        x, y, z = (rng.randrange(-32768, 32768) for _ in range(3))
        angle, axis, sign = rng.randrange(64), rng.randrange(3), rng.randrange(2)
        fields = kfp.decode_beat(kfp.encode_crystal(x, y, z, angle, axis, sign))
        assert fields == {"kind": "crystal", "pos": (x, y, z), "angle": angle, "axis": axis, "sign": sign}
        sector = rng.randrange(4096)
        assert kfp.decode_beat(kfp.encode_bin_header(sector)) == {"kind": "bin", "sector": sector}
        depth, fu, fv, weight = rng.randrange(256), rng.randrange(-128, 128), rng.randrange(-128, 128), rng.randrange(256)
        assert kfp.decode_response(kfp.response_entry(depth, fu, fv, weight)) == \
            {"depth": depth, "fu": fu, "fv": fv, "weight": weight}
        a = tuple(rng.randrange(-(1 << 17), 1 << 17) for _ in range(3))
        b = tuple(rng.randrange(-(1 << 17), 1 << 17) for _ in range(3))
        w12 = rng.randrange(1 << 16)
        assert kfp.decode_points(kfp.encode_points(a, b, w12)) == (a, b, w12)
    assert kfp.decode_beat(kfp.encode_close_header()) == {"kind": "close"}
    assert kfp.decode_beat(kfp.encode_crystal(0, 0, 0, 0, 3, 0) | 3 << 54)["axis"] == 2
    header = kfp.encode_image_header(0xABC, 0x5)
    assert header == 0x50ABC and kfp.decode_image_header(header) == {"sector": 0xABC, "mask": 5}
    volume = scanner.random_volume(rng)
    words = kfp.encode_image(volume)
    assert kfp.decode_image(words) == volume
    assert words[kfp.word_address(5, 9, 13)] >> 16 & 0xFFFF == volume[13][9][5]


def test_random_pairs(args):
    """Random pairs over the whole image, sub-ray by sub-ray."""
    rng = random.Random(13)
    table = kfp.rsqrt_table()
    response = scanner.response_table(rng, spread=2.0)
    traced = 0
    for _ in range(args.pairs):
        sector = kfp.sector_id(rng.randrange(16), rng.randrange(16), rng.randrange(16))
        traced += check_pairs([scanner.pair_through(rng, sector)], response, table, sector)
    assert traced > (kfp.NSUB - 1) * args.pairs, "too few sub-rays traced"


def test_near_planes(args):
    """Entries within 2^-12 voxel of a plane on each axis and side (DR-04)."""
    rng = random.Random(14)
    table = kfp.rsqrt_table()
    response = scanner.response_table(rng, deep_bins=True)
    for category in scanner.PLANE_CATEGORIES:
        for _ in range(args.near):
            sector = kfp.sector_id(rng.randrange(1, 15), rng.randrange(1, 15), rng.randrange(1, 15))
            pair = scanner.plane_pair(rng, response, table, sector, category)
            crystal1, crystal2 = scanner.crystals(pair)
            subrays = kfp.pair_subrays(crystal1, crystal2, response, response, sector, table)
            assert any(category in scanner.plane_categories(s["detail"]) for s in subrays)
            for subray in subrays:
                check_subray(subray)
                tally("near_plane_subrays")


def test_deep_samples(args):
    """Samples 3 mm deeper in both crystals, sub-ray by sub-ray (DR-05)."""
    rng = random.Random(15)
    table = kfp.rsqrt_table()
    response = scanner.response_table(rng, deep_bins=True)
    spread = 0.0
    for _ in range(args.deep):
        sector = kfp.sector_id(rng.randrange(16), rng.randrange(16), rng.randrange(16))
        pair = scanner.pair_through(rng, sector, coarse=True)
        deep = dict(pair, beats=tuple(beat | 32 << 48 for beat in pair["beats"]))
        crystal1, crystal2 = scanner.crystals(deep)
        subrays = kfp.pair_subrays(crystal1, crystal2, response, response, sector, table)
        for subray in subrays:
            check_subray(subray)
        shallow = kfp.pair_subrays(*scanner.crystals(pair), response, response, sector, table)
        for near, far in zip(shallow, subrays):
            assert math.dist(far["a"], far["b"]) > math.dist(near["a"], near["b"]) + 2 * 96
        lengths = [math.dist(s["a"], s["b"]) for s in subrays]
        spread = max(spread, (max(lengths) - min(lengths)) / min(lengths))
    figures["deep_length_spread"] = spread


def test_counts(args):
    """Counts against the exact weighted sum (section 4.7)."""
    rng = random.Random(16)
    table = kfp.rsqrt_table()
    response = scanner.response_table(rng)
    volume = scanner.random_volume(rng)
    words = kfp.encode_image(volume)
    above = below = 0.0
    measured = 0
    for _ in range(args.count_pairs):
        sector = kfp.sector_id(rng.randrange(16), rng.randrange(16), rng.randrange(16))
        crystal1, crystal2 = scanner.crystals(scanner.pair_through(rng, sector))
        result = kfp.pair_count(crystal1, crystal2, response, response, sector, words, table)
        exact = 0.0
        truncation = 1.0
        for subray in result["subrays"]:
            for voxel, length in kfp.exact_trace(subray["a"], subray["b"])[1]:
                exact += length * subray["w12"] / 16 * volume[voxel[2]][voxel[1]][voxel[0]] / 16
            for crossing in subray["crossings"]:
                x, y, z = crossing["voxel"]
                truncation += volume[z][y][x] / 16
        if exact == 0:
            assert result["count"] == 0
            continue
        measured += 1
        error = result["count"] - exact
        allowance = COUNT_RELATIVE * exact + truncation
        above = max(above, error / allowance)
        below = max(below, -error / allowance)
        assert abs(error) < allowance, "count %d against exact %g" % (result["count"], exact)
    figures["count_pairs"] = measured
    figures["count_above_share"] = above
    figures["count_below_share"] = below


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines and lines[0] == "// generated by model/gen_cases.py", "%s lacks its banner" % path
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_cases(args):
    """Committed cases replayed through the model from their own files."""
    for name in ("workload", "rotate", "axis", "misses", "planes", "small"):
        folder = os.path.join(CASES, name)
        files = {f[:-4]: read_hex(os.path.join(folder, f)) for f in os.listdir(folder) if f.endswith(".hex")}
        sectors = files["sectors"]
        assert files["sizes"] == [len(sectors), len(files["lor"]), len(files["cnt"])]
        assert len(files["resp"]) == 512 and len(files["rsqrt"]) == 256
        assert files["rsqrt"] == kfp.rsqrt_table()
        assert len(files["image"]) == 1024 * len(sectors)
        images = {sector: files["image"][1024 * k:1024 * (k + 1)] for k, sector in enumerate(sectors)}
        results = kfp.run_stream(files["lor"], images, files["resp"], files["resp"], files["rsqrt"])
        assert [r["count"] for r in results] == files["cnt"], "%s counts differ" % name
        assert [r["reads"] for r in results] == files["reads"], "%s reads differ" % name
        records = [kfp.encode_record(s["record"]) for r in results for s in r["subrays"]]
        assert records == files["records"], "%s records differ" % name
        for word, record in zip(files["points"], files["records"]):
            a, b, w12 = kfp.decode_points(word)
            assert kfp.encode_record(kfp.setup_subray(a, b, w12, files["rsqrt"])) == record
    axis = read_hex(os.path.join(CASES, "axis", "reads.hex"))
    assert axis and all(reads == 4 * kfp.NSUB for reads in axis)


def test_sample_inside(args):
    """SAMPLE_INSIDE as a zero test of bits 17:9, and the cases' error files."""
    rng = random.Random(0x4B46_0107)
    values = [-1, 0, 511, 512] + [rng.randrange(-1 << 17, 1 << 17) for _ in range(2000)]
    for value in values:
        for axis in range(3):
            point = [100, 200, 300]
            point[axis] = value
            bits_clear = ((value & 0x3FFFF) >> 9) == 0
            assert kfp.inside_sector(point) == bits_clear, "inside test differs at %d" % value
    for name in sorted(os.listdir(CASES)):
        folder = os.path.join(CASES, name)
        if not os.path.exists(os.path.join(folder, "points.hex")):
            continue
        points = [kfp.decode_points(word) for word in read_hex(os.path.join(folder, "points.hex"))]
        inside = [kfp.inside_sector(a) or kfp.inside_sector(b) for a, b, _ in points]
        errors = [any(inside[n:n + kfp.NSUB]) for n in range(0, len(inside), kfp.NSUB)]
        path = os.path.join(folder, "error.hex")
        if not os.path.exists(path):
            assert not any(errors), "%s has samples inside and no error.hex" % name
            continue
        expected = [kfp.ERROR_SAMPLE_INSIDE if error else 0 for error in errors]
        assert read_hex(path) == expected, "%s error.hex differs" % name
        tally("inside_cases")


CHECKS = [test_float_format, test_encodings, test_random_pairs, test_near_planes,
          test_deep_samples, test_counts, test_cases, test_sample_inside]


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--pairs", type=int, default=3000)
    parser.add_argument("--near", type=int, default=8)
    parser.add_argument("--deep", type=int, default=500)
    parser.add_argument("--count-pairs", type=int, default=20000)
    parser.add_argument("--operands", type=int, default=100000)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    passed = failed = 0
    for check in CHECKS:
        if args.only and check.__name__ not in args.only:
            continue
        try:
            check(args)
        except Exception:
            failed += 1
            print("FAIL %s" % check.__name__)
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print("pass %s" % check.__name__)
    for name in sorted(figures):
        print("  %-20s %s" % (name, figures[name]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
