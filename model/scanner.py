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


def angle_bin(panel, centre, other):
    """Incidence bin {bu, bv} from the tangents toward the other crystal."""
    axis = PANELS[panel][0]
    u, v = other_axes(axis)
    normal = abs(other[axis] - centre[axis])
    bins = []
    for k in (u, v):
        tangent = (other[k] - centre[k]) / normal
        bins.append(min(max(int(math.floor(tangent * 4)) + 4, 0), 7))
    return bins[0] << 3 | bins[1]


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

    With deep_bins, angle bins 32 to 63 repeat bins 0 to 31 with every
    sample 96/16 voxel deeper.
    """
    table = [0] * 512
    for angle in range(64):
        base = angle & 31 if deep_bins else angle
        bu, bv = base >> 3, base & 7
        tangent_u = (bu - 3.5) / 4
        tangent_v = (bv - 3.5) / 4
        for j in range(8):
            depth = 32 + 24 * (j & 3) + rng.randrange(0, 17)
            if deep_bins and angle >= 32:
                depth += DEEP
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
    return table


# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

def sector_box(sector):
    origin = kfp.sector_index(sector)
    return [512 * origin[k] for k in range(3)]


def pair_through(rng, sector, panel=None, target=None):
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
        return make_pair(first, centre1, second, centre2)


def make_pair(first, centre1, second, centre2, angle1=None, angle2=None):
    if angle1 is None:
        angle1 = angle_bin(first, centre1, centre2)
    if angle2 is None:
        angle2 = angle_bin(second, centre2, centre1)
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
