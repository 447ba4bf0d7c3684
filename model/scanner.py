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
