# ----------------------------------------------------------------------------
# scanner.py : preclinical panel geometry, response tables, random pairs
# ----------------------------------------------------------------------------
import math

import kfp_model as kfp

VOXEL = 32
IMAGE = 256 * VOXEL
GAP = 24 * VOXEL
PITCH = 112
CRYSTALS = 73
CRYSTAL_DEPTH = 20 * VOXEL
DEEP = 96

# Panels: (face axis, face sign, face coordinate)
PANELS = {
    "x-": (0, 1, -GAP),
    "x+": (0, 0, IMAGE + GAP),
    "y-": (1, 1, -GAP),
    "y+": (1, 0, IMAGE + GAP),
}
OPPOSITE = {"x-": "x+", "x+": "x-", "y-": "y+", "y+": "y-"}

# Sample pattern on the crystal face, 1/32 voxel
PATTERN = [(-20, -8), (8, -20), (20, 8), (-8, 20), (0, 0), (-14, 14), (14, -14), (0, 24)]


def other_axes(axis):
    return [k for k in range(3) if k != axis]


def crystal_centre(panel, iu, iv):
    axis, sign, face = PANELS[panel]
    centre = [0, 0, 0]
    centre[axis] = face
    u, v = other_axes(axis)
    centre[u] = PITCH // 2 + PITCH * iu
    centre[v] = PITCH // 2 + PITCH * iv
    return centre


def angle_bin(panel, centre, other, coarse=False):
    """Incidence bin {bu, bv} from the tangents toward the other crystal.

    Fine bins are 1/4 wide in tangent (three bits each), coarse bins 1/2
    (two bits each, angle bins 0 to 15).
    """
    axis = PANELS[panel][0]
    u, v = other_axes(axis)
    normal = abs(other[axis] - centre[axis])
    steps, bits = (2, 2) if coarse else (4, 3)
    bins = []
    for k in (u, v):
        tangent = (other[k] - centre[k]) / normal
        bins.append(min(max(int(math.floor(tangent * steps)) + steps, 0), 2 * steps - 1))
    return bins[0] << bits | bins[1]


def bin_tangents(angle, coarse=False):
    if coarse:
        return ((angle >> 2 & 3) - 1.5) / 2, ((angle & 3) - 1.5) / 2
    return ((angle >> 3 & 7) - 3.5) / 4, ((angle & 7) - 3.5) / 4


def crystal_beat(panel, centre, angle):
    axis, sign, _ = PANELS[panel]
    return kfp.encode_crystal(centre[0], centre[1], centre[2], angle, axis, sign)


def crystal_fields(panel, centre, angle):
    return kfp.decode_beat(crystal_beat(panel, centre, angle))


# ----------------------------------------------------------------------------
# Response tables
# ----------------------------------------------------------------------------

def response_table(rng, spread=1.0, deep_bins=False):
    """512 entries: depth, lateral shift with obliquity, attenuation weight.

    With deep_bins the angle bins are coarse, and bins 32 to 47 repeat bins
    0 to 15 with every sample 96/16 voxel (3 mm) deeper.
    """
    table = [0] * 512
    for angle in range(64):
        tangent_u, tangent_v = bin_tangents(angle, deep_bins)
        for j in range(8):
            depth = 32 + 24 * (j & 3) + rng.randrange(0, 17)
            shift_u = -0.4 * 2 * depth * tangent_u
            shift_v = -0.4 * 2 * depth * tangent_v
            fu = min(max(int(round(PATTERN[j][0] * spread + shift_u)), -127), 127)
            fv = min(max(int(round(PATTERN[j][1] * spread + shift_v)), -127), 127)
            if fu == 0:
                fu = 1
            if fv == 0:
                fv = -1
            obliquity = abs(tangent_u) + abs(tangent_v)
            weight = 255 - 9 * (j & 3) - int(round(24 * obliquity)) - rng.randrange(0, 24)
            weight = min(max(weight, 128), 255)
            table[kfp.response_address(angle, j)] = kfp.response_entry(depth, fu, fv, weight)

    if deep_bins:
        for angle in range(32, 48):
            for j in range(8):
                entry = table[kfp.response_address(angle & 15, j)]
                table[kfp.response_address(angle, j)] = entry + DEEP
    return table


# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

def sector_box(sector):
    origin = kfp.sector_index(sector)
    return [512 * origin[k] for k in range(3)]


def pair_through(rng, sector, panel=None, target=None, coarse=False):
    """A crystal pair on opposite panels whose face centres' line meets the point."""
    low = sector_box(sector)
    while True:
        first = panel or rng.choice(sorted(PANELS))
        second = OPPOSITE[first]
        axis = PANELS[first][0]
        u, v = other_axes(axis)
        point = target or [low[k] + rng.randrange(0, 512) for k in range(3)]
        centre1 = crystal_centre(first, rng.randrange(CRYSTALS), rng.randrange(CRYSTALS))
        face2 = PANELS[second][2]
        scale = (face2 - centre1[axis]) / (point[axis] - centre1[axis])
        hit = [centre1[k] + scale * (point[k] - centre1[k]) for k in range(3)]
        iu = int(round((hit[u] - PITCH // 2) / PITCH))
        iv = int(round((hit[v] - PITCH // 2) / PITCH))
        if not (0 <= iu < CRYSTALS and 0 <= iv < CRYSTALS):
            continue
        centre2 = crystal_centre(second, iu, iv)
        return make_pair(first, centre1, second, centre2, coarse=coarse)


def make_pair(first, centre1, second, centre2, angle1=None, angle2=None, coarse=False):
    if angle1 is None:
        angle1 = angle_bin(first, centre1, centre2, coarse)
    if angle2 is None:
        angle2 = angle_bin(second, centre2, centre1, coarse)
    return {
        "beats": (crystal_beat(first, centre1, angle1), crystal_beat(second, centre2, angle2)),
        "panels": (first, second),
        "centres": (centre1, centre2),
    }


def crystals(pair):
    return kfp.decode_beat(pair["beats"][0]), kfp.decode_beat(pair["beats"][1])


def centre_line_hits(pair, sector):
    low = sector_box(sector)
    a = [pair["centres"][0][k] - low[k] for k in range(3)]
    b = [pair["centres"][1][k] - low[k] for k in range(3)]
    return kfp.exact_trace(a, b)[0] > 0


def random_volume(rng):
    return [[[rng.randrange(0, 65536) for _ in range(16)] for _ in range(16)] for _ in range(16)]


# ----------------------------------------------------------------------------
# Entries near a plane
# ----------------------------------------------------------------------------

NEAR = 1 << 7
PLANE_CATEGORIES = [(axis, kind, side) for axis in kfp.AXES for kind in ("inner", "face")
                    for side in ("above", "below")]


def plane_categories(detail):
    """(axis, inner or face, side) of every plane within 2^-12 voxel of the entry."""
    found = set()
    if detail["empty"]:
        return found
    for axis in range(3):
        if not detail["active"][axis]:
            continue
        inc = detail["inc"][axis]
        for plane in range(17):
            distance = detail["s_in"] - (32 * plane - detail["ap"][axis]) * inc
            if distance == 0 or abs(distance) * NEAR >= inc:
                continue
            above = (distance > 0) != bool(detail["mirror"][axis])
            image_plane = 16 - plane if detail["mirror"][axis] else plane
            kind = "face" if image_plane in (0, 16) else "inner"
            found.add((kfp.AXES[axis], kind, "above" if above else "below"))
    return found


def plane_pair(rng, response, table, sector, category):
    """A pair one of whose sub-rays enters within 2^-12 voxel of a plane.

    Crystal 1 sits on the crystal pitch. Crystal 2 is moved off the pitch
    along the plane's axis, in 1/32 voxel steps, until the entry lands that
    close to the plane, on the wanted side.
    """
    axis_name, kind, side = category
    along = kfp.AXES.index(axis_name)
    low = sector_box(sector)
    for _ in range(20000):
        face_axis = rng.choice([k for k in (0, 1) if k != along])
        third = 3 - face_axis - along
        first = rng.choice([p for p in sorted(PANELS) if PANELS[p][0] == face_axis])
        second = OPPOSITE[first]
        u, v = other_axes(face_axis)
        centre1 = crystal_centre(first, rng.randrange(CRYSTALS), rng.randrange(CRYSTALS))

        # Target on the entry face
        if kind == "inner":
            plane = rng.randrange(1, 16)
        else:
            plane = 0 if side == "above" else 16
        target = [0, 0, 0]
        target[face_axis] = low[face_axis] + (512 if PANELS[first][2] > low[face_axis] else 0)
        target[along] = low[along] + 32 * plane
        target[third] = low[third] + rng.randrange(32, 480)
        scale = (PANELS[second][2] - centre1[face_axis]) / (target[face_axis] - centre1[face_axis])
        centre2 = [int(round(centre1[k] + scale * (target[k] - centre1[k]))) for k in range(3)]
        if not all(0 <= centre2[k] < IMAGE for k in (u, v)):
            continue
        angle1 = angle_bin(first, centre1, centre2, True)
        angle2 = angle_bin(second, centre2, centre1, True)
        j = rng.randrange(kfp.NSUB)

        # Solve for the offset of crystal 2 along the plane's axis
        crystal1 = crystal_fields(first, centre1, angle1)
        crystal2 = crystal_fields(second, centre2, angle2)
        a, b, _ = kfp.sample_points(crystal1, crystal2, response, response, sector, j)
        span = b[face_axis] - a[face_axis]
        reach = target[face_axis] - low[face_axis] - a[face_axis]
        ideal = (32 * plane - a[along]) * span / reach
        best = None
        for step in range(-2000, 2001):
            d_along = int(round(ideal)) + step
            residue = (a[along] - 32 * plane) * span + reach * d_along
            if residue == 0 or abs(residue) * NEAR >= abs(span):
                continue
            if (residue * span > 0) == (side == "above"):
                best = d_along
                break
        if best is None:
            continue
        centre2[along] += best - (b[along] - a[along])
        pair = make_pair(first, centre1, second, centre2, angle1, angle2)
        crystal1, crystal2 = crystals(pair)
        subrays = kfp.pair_subrays(crystal1, crystal2, response, response, sector, table)
        if category in plane_categories(subrays[j]["detail"]):
            return pair
    raise AssertionError("no pair enters sector %03x near a plane as %s" % (sector, category))


# ----------------------------------------------------------------------------
# Exits near a plane
# ----------------------------------------------------------------------------

EXIT_NEAR = 16


def exit_margin(record, axis):
    """Tracer units from the last step over a plane of the axis to the exit, or None.

    The tracer steps over the plane 1 to EXIT_NEAR units ahead of the exit,
    so its last crossing is that short. Without truncation the plane would
    be the sector's edge itself.
    """
    if record["empty"]:
        return None
    voxel = [record["ix"], record["iy"], record["iz"]]
    nxt = [record["nx"], record["ny"], record["nz"]]
    inc = [record["dx"], record["dy"], record["dz"]]
    tout = record["tout"]
    previous = None
    while True:
        m = min(nxt)
        step = nxt.index(m)
        if m >= tout or voxel[step] == 15:
            break
        previous = (step, m)
        voxel[step] += 1
        nxt[step] = min(nxt[step] + inc[step], kfp.TRACE_MAX)
    if previous is None or previous[0] != axis or not 1 <= tout - previous[1] <= EXIT_NEAR:
        return None
    return tout - previous[1]


def line_exit(a, b):
    """Exit parameter and face axis of the line a + alpha (b - a) through the sector."""
    alpha_in, alpha_out, face = -math.inf, math.inf, None
    for k in range(3):
        d = b[k] - a[k]
        if d == 0:
            if not 0 <= a[k] < 512:
                return None
            continue
        low = -a[k] / d
        high = (512 - a[k]) / d
        alpha_in = max(alpha_in, min(low, high))
        if max(low, high) < alpha_out:
            alpha_out, face = max(low, high), k
    if not alpha_in < alpha_out:
        return None
    return alpha_out, face


def exit_pair(rng, response, table, sector, axis, j, coarse=True):
    """A pair whose sub-ray j leaves the sector just after a plane of the axis.

    The line is aimed at an edge where the far face meets an inner plane of
    the axis. Both crystals are then moved off the pitch along the axis in
    1/32 voxel steps, and the lines that pass nearest the edge are traced.
    """
    low = sector_box(sector)
    panels = [k for k in (0, 1) if k != axis]
    for _ in range(500):
        face_axis = rng.choice(panels)
        third = 3 - face_axis - axis
        first = rng.choice([p for p in sorted(PANELS) if PANELS[p][0] == face_axis])
        second = OPPOSITE[first]
        u, v = other_axes(face_axis)
        centre1 = crystal_centre(first, rng.randrange(CRYSTALS), rng.randrange(CRYSTALS))
        far = 512 if PANELS[second][2] > low[face_axis] else 0
        target = [0, 0, 0]
        target[face_axis] = low[face_axis] + far
        target[axis] = low[axis] + 32 * rng.randrange(2, 15)
        target[third] = low[third] + rng.randrange(64, 448)
        scale = (PANELS[second][2] - centre1[face_axis]) / (target[face_axis] - centre1[face_axis])
        centre2 = [int(round(centre1[k] + scale * (target[k] - centre1[k]))) for k in range(3)]
        if not all(100 <= centre2[k] < IMAGE - 100 for k in (u, v)):
            continue
        angle1 = angle_bin(first, centre1, centre2, coarse)
        angle2 = angle_bin(second, centre2, centre1, coarse)
        crystal1 = crystal_fields(first, centre1, angle1)
        crystal2 = crystal_fields(second, centre2, angle2)
        a0, b0, _ = kfp.sample_points(crystal1, crystal2, response, response, sector, j)

        # Candidates by the length from the last plane of the axis to the exit, in voxels
        candidates = []
        for shift1 in range(-24, 25):
            for shift2 in range(-96, 97):
                a = list(a0)
                b = list(b0)
                a[axis] += shift1
                b[axis] += shift2
                found = line_exit(a, b)
                if found is None or found[1] != face_axis:
                    continue
                alpha = found[0]
                d = [b[k] - a[k] for k in range(3)]
                if d[axis] == 0:
                    continue
                along = a[axis] + alpha * d[axis]
                plane = math.floor(along / 32) if d[axis] > 0 else math.ceil(along / 32)
                if not 1 <= plane <= 15:
                    continue
                gap = (alpha - (32 * plane - a[axis]) / d[axis]) * math.sqrt(sum(x * x for x in d)) / 32
                if gap < 2.0 ** -10:
                    candidates.append((gap, shift1, shift2))
        candidates.sort()

        for _, shift1, shift2 in candidates[:16]:
            moved1 = list(centre1)
            moved2 = list(centre2)
            moved1[axis] += shift1
            moved2[axis] += shift2
            pair = make_pair(first, moved1, second, moved2, angle1, angle2)
            crystal1, crystal2 = crystals(pair)
            subrays = kfp.pair_subrays(crystal1, crystal2, response, response, sector, table)
            if exit_margin(subrays[j]["record"], axis) is not None:
                return pair
    raise AssertionError("no pair leaves sector %03x just after a plane of %s" % (sector, kfp.AXES[axis]))


# ----------------------------------------------------------------------------
# Nearly axis-parallel sub-rays
# ----------------------------------------------------------------------------

def grazing_pair(rng, response, table, sector, axes, j, steps, coarse=True):
    """A pair whose sub-ray j moves only steps[k] (1/32 voxel) along axes[k].

    Such a sub-ray crosses the planes of those axes more than 128 voxels
    apart, so their crossing values reach the tracer's clamp. The line's
    other coordinates fall inside the sector.
    """
    low = sector_box(sector)
    panels = [k for k in (0, 1) if k not in axes]
    for _ in range(2000):
        face_axis = rng.choice(panels)
        first = rng.choice([p for p in sorted(PANELS) if PANELS[p][0] == face_axis])
        second = OPPOSITE[first]
        u, v = other_axes(face_axis)
        spots = [(k, rng.randrange(low[k] // PITCH + 1, (low[k] + 512) // PITCH)) for k in (u, v)]
        centre1 = crystal_centre(first, spots[0][1], spots[1][1])
        centre2 = crystal_centre(second, spots[0][1], spots[1][1])
        for k in (u, v):
            if k not in axes:
                centre2[k] += rng.randrange(-96, 97)
        angle1 = angle_bin(first, centre1, centre2, coarse)
        angle2 = angle_bin(second, centre2, centre1, coarse)
        crystal1 = crystal_fields(first, centre1, angle1)
        crystal2 = crystal_fields(second, centre2, angle2)
        a, b, _ = kfp.sample_points(crystal1, crystal2, response, response, sector, j)
        for k, step in zip(axes, steps):
            centre2[k] += step - (b[k] - a[k])
        pair = make_pair(first, centre1, second, centre2, angle1, angle2)
        crystal1, crystal2 = crystals(pair)
        subrays = kfp.pair_subrays(crystal1, crystal2, response, response, sector, table)
        subray = subrays[j]
        if subray["record"]["empty"]:
            continue
        assert all(subray["b"][k] - subray["a"][k] == step for k, step in zip(axes, steps))
        return pair
    raise AssertionError("no grazing pair through sector %03x" % sector)


# ----------------------------------------------------------------------------
# Sub-rays that run ahead
# ----------------------------------------------------------------------------

def record_words(record):
    """Words of a sub-ray's records and the crossing that ends each, in tracer order."""
    words = []
    for index, crossing in enumerate(kfp.trace(record)):
        x, y, z = crossing["voxel"]
        word = kfp.word_address(x, y, z)
        if words and words[-1][0] == word:
            words[-1] = (word, index)
        else:
            words.append((word, index))
    return words


def lead(subrays, leader):
    """Crossings by which sub-ray leader names a shared word before another sub-ray does."""
    ends = [dict(record_words(subray["record"])) for subray in subrays]
    best = None
    for word, index in ends[leader].items():
        for k, other in enumerate(ends):
            if k != leader and word in other:
                gap = other[word] - index
                best = gap if best is None else max(best, gap)
    return best


def lead_pairs(rng, response, table, sector, leader, coarse=True):
    """Two pairs: in the first, sub-ray leader runs ahead; the second starts on its last word.

    The leading sub-ray names four words within its first five crossings,
    and one of them at least five crossings before another sub-ray does, so
    all its records are emitted while the others still trace. The first
    record of the second pair's lowest other sub-ray names the leader's
    fourth word, and its own sub-ray leader starts elsewhere.
    """
    low = sector_box(sector)
    starter = min(k for k in range(kfp.NSUB) if k != leader)
    for _ in range(20000):
        first = pair_through(rng, sector, coarse=coarse)
        subrays = kfp.pair_subrays(*crystals(first), response, response, sector, table)
        if any(subray["record"]["empty"] for subray in subrays):
            continue
        words = record_words(subrays[leader]["record"])
        if len(words) != 4 or words[-1][1] > 4 or (lead(subrays, leader) or 0) < 5:
            continue
        word = words[3][0]
        voxel = (4 * (word & 3), (word >> 2) & 15, word >> 6)
        for _ in range(400):
            target = [low[k] + 32 * voxel[k] + rng.randrange(0, 128 if k == 0 else 32) for k in range(3)]
            second = pair_through(rng, sector, target=target, coarse=coarse)
            following = kfp.pair_subrays(*crystals(second), response, response, sector, table)
            if any(subray["record"]["empty"] for subray in following):
                continue
            starts = [record_words(subray["record"])[0][0] for subray in following]
            if starts[starter] == word and starts[leader] != word:
                return first, second
    raise AssertionError("no leading pair through sector %03x for sub-ray %d" % (sector, leader))
