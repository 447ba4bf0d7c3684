# ----------------------------------------------------------------------------
# kfp_model.py : bit-exact reference model of kakapo-fp
# ----------------------------------------------------------------------------
import math

NSUB = 3
SECTOR = 16
TRACE_MAX = (1 << 20) - 1
U_MAX = (1 << 20) - 1
AXES = "xyz"

# ERROR register bits
ERROR_UNPAIRED = 1 << 0
ERROR_NO_BIN = 1 << 1
ERROR_IMG_FRAME = 1 << 2
ERROR_SAMPLE_INSIDE = 1 << 3


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Sector identifiers
# ----------------------------------------------------------------------------

def sector_id(sx, sy, sz):
    return (sz << 8) | (sy << 4) | sx


def sector_index(sector):
    return (sector & 15, (sector >> 4) & 15, (sector >> 8) & 15)


# ----------------------------------------------------------------------------
# LOR beats
# ----------------------------------------------------------------------------

def encode_bin_header(sector):
    return (1 << 63) | (sector & 0xFFF)


def encode_close_header():
    return (1 << 63) | (1 << 62)


def encode_crystal(x, y, z, angle, axis, sign):
    check(all(fits_signed(v, 16) for v in (x, y, z)), "crystal position out of range")
    check(0 <= angle < 64 and 0 <= axis < 4 and sign in (0, 1), "crystal field out of range")
    return ((x & 0xFFFF)
            | (y & 0xFFFF) << 16
            | (z & 0xFFFF) << 32
            | angle << 48
            | axis << 54
            | sign << 56)


def decode_beat(beat):
    if beat >> 63:
        if (beat >> 62) & 1:
            return {"kind": "close"}
        return {"kind": "bin", "sector": beat & 0xFFF}
    return {
        "kind": "crystal",
        "pos": (signed(beat, 16), signed(beat >> 16, 16), signed(beat >> 32, 16)),
        "angle": (beat >> 48) & 63,
        "axis": min((beat >> 54) & 3, 2),
        "sign": (beat >> 56) & 1,
    }


# ----------------------------------------------------------------------------
# Image loads
# ----------------------------------------------------------------------------

def encode_image_header(sector, mask):
    return (sector & 0xFFF) | (mask & 15) << 16


def decode_image_header(beat):
    return {"sector": beat & 0xFFF, "mask": (beat >> 16) & 15}


def word_address(x, y, z):
    return (z << 6) | (y << 2) | (x >> 2)


def encode_image(volume):
    """volume[z][y][x] of 16-bit voxels to 1024 words."""
    words = []
    for w in range(1024):
        x0, y, z = 4 * (w & 3), (w >> 2) & 15, w >> 6
        word = 0
        for k in range(4):
            value = int(volume[z][y][x0 + k])
            check(0 <= value < 65536, "voxel out of range")
            word |= value << (16 * k)
        words.append(word)
    return words


def decode_image(words):
    volume = [[[0] * 16 for _ in range(16)] for _ in range(16)]
    for w, word in enumerate(words):
        x0, y, z = 4 * (w & 3), (w >> 2) & 15, w >> 6
        for k in range(4):
            volume[z][y][x0 + k] = (word >> (16 * k)) & 0xFFFF
    return volume


# ----------------------------------------------------------------------------
# Response entries
# ----------------------------------------------------------------------------

def response_entry(depth, fu, fv, weight):
    check(0 <= depth < 256 and 0 <= weight < 256, "response field out of range")
    check(-128 <= fu < 128 and -128 <= fv < 128, "face offset out of range")
    return depth | (fu & 0xFF) << 8 | (fv & 0xFF) << 16 | weight << 24


def decode_response(word):
    return {
        "depth": word & 0xFF,
        "fu": signed(word >> 8, 8),
        "fv": signed(word >> 16, 8),
        "weight": (word >> 24) & 0xFF,
    }


def response_address(angle, j):
    return (angle << 3) | j


# ----------------------------------------------------------------------------
# Sample points
# ----------------------------------------------------------------------------

def sample_point(crystal, entry, sector):
    """Sample point of one crystal, relative to the sector (4.1)."""
    fields = decode_response(entry)
    axis = crystal["axis"]
    others = [k for k in range(3) if k != axis]
    point = list(crystal["pos"])
    depth = 2 * fields["depth"]
    point[axis] += -depth if crystal["sign"] else depth
    point[others[0]] += fields["fu"]
    point[others[1]] += fields["fv"]
    origin = sector_index(sector)
    relative = tuple(point[k] - 512 * origin[k] for k in range(3))
    check(all(fits_signed(v, 18) for v in relative), "sample point out of 18-bit range")
    return relative


def inside_sector(point):
    """A sector-relative point in the half-open cube that the sector's voxels tile."""
    return all(0 <= v < 32 * SECTOR for v in point)


def sample_points(crystal1, crystal2, response_a, response_b, sector, j):
    """Both sample points of sub-ray j and its weight product."""
    entry_a = response_a[response_address(crystal1["angle"], j)]
    entry_b = response_b[response_address(crystal2["angle"], j)]
    a = sample_point(crystal1, entry_a, sector)
    b = sample_point(crystal2, entry_b, sector)
    w12 = (entry_a >> 24) * (entry_b >> 24)
    return a, b, w12


def encode_points(a, b, w12):
    """Setup inputs {w12, b, a}, each point {z, y, x} of 18-bit fields."""
    word = w12 << 108
    for k in range(3):
        word |= (a[k] & 0x3FFFF) << (18 * k)
        word |= (b[k] & 0x3FFFF) << (54 + 18 * k)
    return word


def decode_points(word):
    a = tuple(signed(word >> (18 * k), 18) for k in range(3))
    b = tuple(signed(word >> (54 + 18 * k), 18) for k in range(3))
    return a, b, (word >> 108) & 0xFFFF


# ----------------------------------------------------------------------------
# Float format (4.3)
# ----------------------------------------------------------------------------

def to_float(n):
    check(n >= 0, "F of a negative value")
    if n == 0:
        return (0, 0)
    k = n.bit_length()
    if k >= 16:
        return (n >> (k - 16), k - 16)
    return (n << (16 - k), k - 16)


def fmul(a, b):
    if a[0] == 0 or b[0] == 0:
        return (0, 0)
    p = a[0] * b[0]
    if p >= 1 << 31:
        return (p >> 16, a[1] + b[1] + 16)
    return (p >> 15, a[1] + b[1] + 15)


def float_value(f):
    return math.ldexp(f[0], f[1])


def float_to_int(f):
    """Magnitude truncated to an integer."""
    if f[1] >= 0:
        return f[0] << f[1]
    return f[0] >> -f[1]


def rsqrt_table():
    table = []
    for index in range(256):
        odd, k = index >> 7, index & 127
        g = (1 + odd) * (1 + (k + 0.5) / 128)
        table.append(min(65535, int(math.floor(65536 / math.sqrt(g) + 0.5))))
    return table


def rsqrt(x, table):
    m, e = x
    check(m != 0, "reciprocal square root of zero")
    exponent = e + 15
    odd = exponent & 1
    f = 2 * m if odd else m
    half = exponent >> 1
    y0 = table[(odd << 7) | ((m >> 8) & 127)]
    q = (y0 * y0) >> 16
    t = max(0, 3 * (1 << 16) - ((f * q) >> 15))
    y1 = (y0 * t) >> 17
    r = to_float(y1)
    if r[0] == 0:
        return r
    return (r[0], r[1] - 16 - half)


# ----------------------------------------------------------------------------
# Siddon setup (4.4)
# ----------------------------------------------------------------------------

EMPTY_RECORD = {
    "empty": 1, "ix": 0, "iy": 0, "iz": 0, "mx": 0, "my": 0, "mz": 0,
    "nx": 0, "ny": 0, "nz": 0, "dx": 0, "dy": 0, "dz": 0, "tout": 0, "wf": 0,
}


def tracer_scale(value, shift):
    if shift >= 0:
        value >>= shift
    else:
        value <<= -shift
    return min(max(value, 0), TRACE_MAX)


def setup_detail(a, b, w12, table):
    """Every intermediate value of 4.4 for one sub-ray, and its record."""
    check(0 <= w12 < 1 << 16, "w12 out of range")
    d = [b[k] - a[k] for k in range(3)]
    check(all(fits_signed(v, 18) for v in d), "direction out of 18-bit range")

    # Mirror
    mirror = [int(v < 0) for v in d]
    ap = [512 - a[k] if mirror[k] else a[k] for k in range(3)]
    e = [abs(v) for v in d]
    active = [v != 0 for v in e]
    factor = [v if v else 1 for v in e]

    # Increments
    inc = [factor[1] * factor[2], factor[0] * factor[2], factor[0] * factor[1]]

    def plane(k, axis):
        return (32 * k - ap[axis]) * inc[axis]

    detail = {"d": d, "mirror": mirror, "ap": ap, "e": e, "active": active, "inc": inc}

    # Entry and exit
    empty = not any(active)
    for k in range(3):
        if not active[k] and not 0 <= ap[k] < 512:
            empty = True
    if not empty:
        s_in = max(plane(0, k) for k in range(3) if active[k])
        s_out = min(plane(16, k) for k in range(3) if active[k])
        check(fits_signed(s_in, 53) and fits_signed(s_out, 53), "crossing out of 53-bit range")
        detail.update(s_in=s_in, s_out=s_out)
        if s_in >= s_out:
            empty = True
    detail["empty"] = empty
    if empty:
        detail["record"] = dict(EMPTY_RECORD)
        return detail

    # Length over P
    p = fmul(to_float(inc[0]), to_float(factor[0]))
    l2 = d[0] ** 2 + d[1] ** 2 + d[2] ** 2
    check(l2 < 1 << 36, "L2 out of 36-bit range")
    x = fmul(fmul(p, p), to_float(l2))
    r = rsqrt(x, table)
    lp = fmul(r, to_float(l2))
    ip = fmul(fmul(lp, r), p)
    detail.update(P=p, L2=l2, X=x, R=r, LP=lp, IP=ip)

    # Tracer scale
    shift = -lp[1] - 24
    detail["sh"] = shift

    # Rough entry voxel
    ti = fmul(to_float(abs(s_in)), ip)
    rough = []
    for k in range(3):
        if active[k]:
            u = min(float_to_int(fmul(ti, to_float(e[k]))), U_MAX)
            if s_in < 0:
                u = -u
            rough.append(min(max((ap[k] + u) >> 5, 0), 15))
        else:
            rough.append(ap[k] >> 5)
    detail["rough"] = list(rough)

    # Exact correction
    voxel = list(rough)
    for k in range(3):
        if active[k]:
            if plane(voxel[k], k) > s_in:
                voxel[k] -= 1
            elif plane(voxel[k] + 1, k) <= s_in:
                voxel[k] += 1
            voxel[k] = min(max(voxel[k], 0), 15)
    detail["voxel"] = voxel

    # Rough voxel within one of the exact entry voxel
    for k in range(3):
        if active[k]:
            exact = min(max(exact_entry_index(ap[k], inc[k], s_in), 0), 15)
            check(abs(rough[k] - exact) <= 1,
                  "rough entry voxel %d on %s is more than one from %d" % (rough[k], AXES[k], exact))
            check(voxel[k] == exact, "corrected entry voxel differs from the exact one")
    detail["exact_voxel"] = list(voxel)

    # Record
    record = {"empty": 0}
    for k, name in enumerate(AXES):
        record["i" + name] = voxel[k]
        record["m" + name] = mirror[k]
        if active[k]:
            record["n" + name] = tracer_scale(plane(voxel[k] + 1, k) - s_in, shift)
            record["d" + name] = tracer_scale(32 * inc[k], shift)
        else:
            record["n" + name] = TRACE_MAX
            record["d" + name] = TRACE_MAX
    record["tout"] = tracer_scale(s_out - s_in, shift)
    record["wf"] = (lp[0] * w12) >> 16
    detail["record"] = record
    return detail


def exact_entry_index(ap, inc, s_in):
    """Largest k with (32k - ap) * inc <= s_in, in integers."""
    return (s_in // inc + ap) // 32


def setup_subray(a, b, w12, table):
    return setup_detail(a, b, w12, table)["record"]


# ----------------------------------------------------------------------------
# Sub-ray records
# ----------------------------------------------------------------------------

RECORD_FIELDS = [
    ("empty", 0, 1), ("ix", 1, 4), ("iy", 5, 4), ("iz", 9, 4),
    ("mx", 13, 1), ("my", 14, 1), ("mz", 15, 1),
    ("nx", 16, 20), ("ny", 36, 20), ("nz", 56, 20),
    ("dx", 76, 20), ("dy", 96, 20), ("dz", 116, 20),
    ("tout", 136, 20), ("wf", 156, 16),
]
RECORD_WIDTH = 172


def encode_record(record):
    word = 0
    for name, low, width in RECORD_FIELDS:
        value = record[name]
        check(0 <= value < 1 << width, "record field %s out of range" % name)
        word |= value << low
    return word


def decode_record(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}


# ----------------------------------------------------------------------------
# Tracer (4.5)
# ----------------------------------------------------------------------------

def trace(record):
    """Crossings of one record: voxel (image frame), length, q, last."""
    if record["empty"]:
        return []
    voxel = [record["ix"], record["iy"], record["iz"]]
    mirror = [record["mx"], record["my"], record["mz"]]
    nxt = [record["nx"], record["ny"], record["nz"]]
    inc = [record["dx"], record["dy"], record["dz"]]
    tout = record["tout"]
    wf = record["wf"]
    t = 0
    crossings = []
    while True:
        m = min(nxt)
        axis = nxt.index(m)
        image = tuple(15 - voxel[k] if mirror[k] else voxel[k] for k in range(3))
        last = m >= tout or voxel[axis] == 15
        length = tout - t if last else m - t
        check(length >= 0, "negative crossing length")
        q = (length * wf) >> 17
        check(q < 1 << 14, "crossing weight exceeds 14 bits")
        crossings.append({"voxel": image, "length": length, "q": q, "last": last})
        if last:
            return crossings
        voxel[axis] += 1
        nxt[axis] = min(nxt[axis] + inc[axis], TRACE_MAX)
        t = m


def fold(crossings):
    """Records of one sub-ray: (word, four per-voxel weights)."""
    records = []
    for crossing in crossings:
        x, y, z = crossing["voxel"]
        word = word_address(x, y, z)
        if not records or records[-1][0] != word:
            records.append((word, [0, 0, 0, 0]))
        records[-1][1][x & 3] += crossing["q"]
    return records


# ----------------------------------------------------------------------------
# Merge and count (4.6)
# ----------------------------------------------------------------------------

def segment_count(subray_records, words):
    """Count and merged reads of one segment from its folded records."""
    summed = {}
    for records in subray_records:
        for word, weights in records:
            total = summed.setdefault(word, [0, 0, 0, 0])
            for k in range(4):
                total[k] += weights[k]
    accumulator = 0
    for word, weights in summed.items():
        for k in range(4):
            check(weights[k] < 1 << 16, "summed voxel weight exceeds 16 bits")
            accumulator += weights[k] * ((words[word] >> (16 * k)) & 0xFFFF)
    check(accumulator < 1 << 36, "accumulator exceeds 36 bits")
    return accumulator >> 4, len(summed)


def pair_subrays(crystal1, crystal2, response_a, response_b, sector, table, nsub=NSUB):
    """Sample points, setup detail and record of every sub-ray of a pair."""
    subrays = []
    for j in range(nsub):
        a, b, w12 = sample_points(crystal1, crystal2, response_a, response_b, sector, j)
        detail = setup_detail(a, b, w12, table)
        subrays.append({"a": a, "b": b, "w12": w12, "detail": detail, "record": detail["record"],
                        "inside": inside_sector(a) or inside_sector(b)})
    return subrays


def pair_count(crystal1, crystal2, response_a, response_b, sector, words, table, nsub=NSUB):
    """Records, crossings, merged reads and count of one pair."""
    subrays = pair_subrays(crystal1, crystal2, response_a, response_b, sector, table, nsub)
    folded = []
    for subray in subrays:
        subray["crossings"] = trace(subray["record"])
        subray["folded"] = fold(subray["crossings"])
        folded.append(subray["folded"])
    count, reads = segment_count(folded, words)
    error = ERROR_SAMPLE_INSIDE if any(subray["inside"] for subray in subrays) else 0
    return {"count": count, "reads": reads, "error": error, "subrays": subrays}


# ----------------------------------------------------------------------------
# LOR stream
# ----------------------------------------------------------------------------

def run_stream(beats, images, response_a, response_b, table, nsub=NSUB):
    """Results of a LOR stream whose bins' sectors are all resident."""
    results = []
    sector = None
    crystal1 = None
    for beat in beats:
        fields = decode_beat(beat)
        if fields["kind"] != "crystal":
            crystal1 = None
            sector = fields.get("sector")
        elif crystal1 is None:
            crystal1 = fields
        else:
            if sector is not None:
                results.append(pair_count(crystal1, fields, response_a, response_b,
                                          sector, images[sector], table, nsub))
            crystal1 = None
    return results


# ----------------------------------------------------------------------------
# Exact trace in double precision
# ----------------------------------------------------------------------------

def exact_trace(a, b):
    """Voxel lengths of the line through a and b, clipped to the sector.

    Returns the chord and a list of (voxel, length), both in voxels.
    """
    d = [float(b[k] - a[k]) for k in range(3)]
    length = math.sqrt(d[0] ** 2 + d[1] ** 2 + d[2] ** 2)
    alpha_in, alpha_out = -math.inf, math.inf
    for k in range(3):
        if d[k] == 0.0:
            if not 0 <= a[k] < 512:
                return 0.0, []
            continue
        low = (0.0 - a[k]) / d[k]
        high = (512.0 - a[k]) / d[k]
        alpha_in = max(alpha_in, min(low, high))
        alpha_out = min(alpha_out, max(low, high))
    if not alpha_in < alpha_out:
        return 0.0, []

    alphas = [alpha_in, alpha_out]
    for k in range(3):
        if d[k] != 0.0:
            for plane in range(1, 16):
                alpha = (32.0 * plane - a[k]) / d[k]
                if alpha_in < alpha < alpha_out:
                    alphas.append(alpha)
    alphas.sort()

    segments = []
    for start, end in zip(alphas, alphas[1:]):
        if end <= start:
            continue
        middle = 0.5 * (start + end)
        voxel = tuple(min(max(int(math.floor((a[k] + middle * d[k]) / 32.0)), 0), 15)
                      for k in range(3))
        segments.append((voxel, (end - start) * length / 32.0))
    return (alpha_out - alpha_in) * length / 32.0, segments


def crossing_voxel_length(crossing, detail):
    """Length of a bit-exact crossing in voxels."""
    return math.ldexp(crossing["length"] * detail["LP"][0], -29)
