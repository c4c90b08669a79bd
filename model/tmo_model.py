"""Bit-exact reference model of the ictcp_tmo data path."""

from dataclasses import dataclass, field

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
BT2100_LMS = (6752, 8584, 1048, 2732, 11804, 1848, 396, 1236, 14752)
KNEE_POINTS = 17


def sat_s(bits, value):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(high, max(low, value))


def sat_u(bits, value):
    return min((1 << bits) - 1, max(0, value))


def signed(bits, word):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


@dataclass
class Tables:
    eotf: list
    oetf: list
    node: list
    vertex: list
    levels: list


@dataclass
class Knot:
    x: int
    r: int
    a: int
    b: int
    c: int
    d: int


@dataclass
class Params:
    coef: list
    knee_start: int
    knee_shift: int
    knee_gain: list
    knots: list = field(default_factory=list)


# Identity banks

def identity_knots(knots):
    positions = [4096 * k // knots for k in range(knots)] + [4096]
    result = []
    for k in range(knots):
        width = positions[k + 1] - positions[k]
        result.append(Knot(positions[k], min(65535, (1 << 20) // width), 16 * positions[k], 16 * width, 0, 0))
    return result


def identity_params(knots):
    return Params(list(BT2100_LMS), 4095, 0, [32768] * KNEE_POINTS, identity_knots(knots))


# Register map

COEF_BASE = 0x100
KNEE_START_ADDR = 0x180
KNEE_SHIFT_ADDR = 0x184
KNEE_GAIN_BASE = 0x1C0
KNOT_BASE = 0x400
KNOT_STRIDE = 32


def register_writes(params):
    writes = []
    for n, value in enumerate(params.coef):
        writes.append((COEF_BASE + 4 * n, value & 0xFFFFFFFF))
    writes.append((KNEE_START_ADDR, params.knee_start))
    writes.append((KNEE_SHIFT_ADDR, params.knee_shift))
    for j, value in enumerate(params.knee_gain):
        writes.append((KNEE_GAIN_BASE + 4 * j, value))
    for k, knot in enumerate(params.knots):
        base = KNOT_BASE + KNOT_STRIDE * k
        for offset, value in enumerate((knot.x, knot.r, knot.a, knot.b, knot.c, knot.d)):
            writes.append((base + 4 * offset, value & 0xFFFFFFFF))
    return writes


def params_from_writes(writes, knots):
    registers = dict(writes)
    coef = [signed(16, registers[COEF_BASE + 4 * n]) for n in range(9)]
    gains = [registers[KNEE_GAIN_BASE + 4 * j] & 0xFFFF for j in range(KNEE_POINTS)]
    knot_list = []
    for k in range(knots):
        base = KNOT_BASE + KNOT_STRIDE * k
        knot_list.append(Knot(registers[base] & 0xFFF,
                              registers[base + 4] & 0xFFFF,
                              signed(20, registers[base + 8]),
                              signed(20, registers[base + 12]),
                              signed(20, registers[base + 16]),
                              signed(20, registers[base + 20])))
    return Params(coef, registers[KNEE_START_ADDR] & 0xFFF, registers[KNEE_SHIFT_ADDR] & 0x7, gains, knot_list)


# PQ linearization

def eotf_entry(tables, code):
    word = tables.eotf[code >> 1]
    entry = (word >> 16) & 0xFFFF if code & 1 else word & 0xFFFF
    return entry >> 11, entry & 0x7FF


def linearize(tables, red, green, blue):
    entries = [eotf_entry(tables, code) for code in (red, green, blue)]
    emax = max(exponent for exponent, _ in entries)
    aligned = [(2 * mantissa) >> (emax - exponent) for exponent, mantissa in entries]
    return aligned, emax


# RGB to LMS

def lms_matrix(coef, aligned):
    result = []
    for row in range(3):
        total = sum(coef[3 * row + col] * aligned[col] for col in range(3))
        result.append(max(0, total))
    return result


# PQ re-encode

def reencode_index(value, emax):
    if value == 0:
        return 0, 0
    top = value.bit_length() - 1
    octave = top + emax - 25
    if octave >= 32:
        return 511, 255
    if octave >= 1:
        y = value << (12 - top) if top <= 12 else value >> (top - 12)
        return 16 * octave + ((y >> 8) & 0xF), y & 0xFF
    y = value << (emax - 14) if emax >= 14 else value >> (14 - emax)
    return (y >> 8) & 0xF, y & 0xFF


def reencode(tables, value, emax):
    index, fraction = reencode_index(value, emax)
    word = tables.oetf[index]
    start = word & 0xFFFF
    slope = (word >> 16) & 0xFFFF
    return sat_u(16, start + ((slope * fraction) >> 8))


# ICtCp matrix

def ictcp(p_l, p_m, p_s):
    intensity = sat_u(12, (p_l + p_m + 16) >> 5)
    ct = sat_s(12, (6610 * p_l - 13613 * p_m + 7003 * p_s + 32768) >> 16)
    cp = sat_s(12, (17933 * p_l - 17390 * p_m - 543 * p_s + 32768) >> 16)
    return intensity, ct, cp


# Intensity spline

def spline_segment(knots, i_in):
    return sum(1 for j in range(1, len(knots)) if knots[j].x <= i_in)


def spline_raw(knots, i_in):
    knot = knots[spline_segment(knots, i_in)]
    dt = i_in - knot.x if i_in >= knot.x else 0
    u = sat_u(16, (dt * knot.r) >> 4)
    p = knot.d
    p = knot.c + ((p * u) >> 16)
    p = knot.b + ((p * u) >> 16)
    p = knot.a + ((p * u) >> 16)
    return (p + 8) >> 4


def spline(knots, i_in):
    return min(4095, max(0, spline_raw(knots, i_in)))


# Hue and chroma

def cordic(ct, cp):
    x = ct << 6
    y = cp << 6
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z &= 0xFFFF
    chroma = min(4095, (x * 19898 + (1 << 20)) >> 21)
    return z, chroma


# Intensity ratio and chroma rescale

def intensity_ratio(i_in, i_out):
    if i_in < 16:
        return 8192
    return min(65535, i_out * 8192 // i_in)


def chroma_rescale(ct, cp, chroma, ratio):
    ct_s = sat_s(14, (ct * ratio + 4096) >> 13)
    cp_s = sat_s(14, (cp * ratio + 4096) >> 13)
    c_s = sat_u(14, (chroma * ratio + 4096) >> 13)
    return ct_s, cp_s, c_s


# Boundary search

NODES = 64
HUE_MAP_BASE = 64


def hue_node(tables, hue):
    word = tables.levels[HUE_MAP_BASE + (hue >> 11)]
    base = word & 0x3F
    split = (word >> 6) & 0x7
    position = hue & 0x7FF
    node = (base + (position >> (11 - split))) % NODES
    t = (position << split) & 0x7FF
    return node, t


def node_group(tables, node, group):
    word = tables.node[2 * node + group]
    return (word >> 11) & 0x3FF, word & 0x7FF, (word >> 21) & 0x7FF


def breakpoint(tables, node, n):
    if n == 0:
        return 0
    upper = tables.levels[node] & 0xFFF
    if n == 4:
        return upper
    lower = upper if n > 4 else 0
    return lower + node_group(tables, node, n >> 2)[(n & 3) - 1]


def node_segment(tables, node, i_out):
    upper = tables.levels[node] & 0xFFF
    b2 = int(i_out >= upper)
    offset = i_out - upper if b2 else i_out
    q1, q2, q3 = node_group(tables, node, b2)
    b1 = int(offset >= q2)
    b0 = int(offset >= (q3 if b1 else q1))
    lower = (q3 if b0 else q2) if b1 else (q1 if b0 else 0)
    return 4 * b2 + 2 * b1 + b0, offset - lower


def node_boundary(tables, node, i_out):
    segment, offset = node_segment(tables, node, i_out)
    word = tables.vertex[8 * node + segment]
    start = word & 0xFFFF
    slope = signed(16, word >> 16)
    return sat_u(16, start + ((slope * offset) >> 4))


def boundary(tables, hue, i_out):
    node, t = hue_node(tables, hue)
    low = node_boundary(tables, node, i_out)
    high = node_boundary(tables, (node + 1) % NODES, i_out)
    return max(1, low + (((high - low) * t) >> 11))


# Chroma over boundary and soft knee

def chroma_over_boundary(c_s, bound):
    return min(4095, c_s * 16384 // bound)


def knee_gain(params, r):
    if r <= params.knee_start:
        return 32768
    q = (r - params.knee_start) << params.knee_shift
    j = q >> 8
    gains = params.knee_gain
    if j >= 16:
        return gains[16]
    return gains[j] + (((gains[j + 1] - gains[j]) * (q & 0xFF)) >> 8)


def knee_apply(ct_s, cp_s, gain):
    ct_o = sat_s(12, (ct_s * gain + 16384) >> 15)
    cp_o = sat_s(12, (cp_s * gain + 16384) >> 15)
    return ct_o, cp_o


# Whole pixel

def process(tables, params, red, green, blue):
    aligned, emax = linearize(tables, red, green, blue)
    lms = lms_matrix(params.coef, aligned)
    p_l, p_m, p_s = (reencode(tables, value, emax) for value in lms)
    i_in, ct, cp = ictcp(p_l, p_m, p_s)
    hue, chroma = cordic(ct, cp)
    i_out = spline(params.knots, i_in)
    ratio = intensity_ratio(i_in, i_out)
    ct_s, cp_s, c_s = chroma_rescale(ct, cp, chroma, ratio)
    bound = boundary(tables, hue, i_out)
    r = chroma_over_boundary(c_s, bound)
    gain = knee_gain(params, r)
    ct_o, cp_o = knee_apply(ct_s, cp_s, gain)
    return dict(aligned=aligned, emax=emax, lms=lms, pq=(p_l, p_m, p_s), i_in=i_in, ct=ct, cp=cp,
                hue=hue, sector=hue >> 11, chroma=chroma, i_out=i_out, ratio=ratio, ct_s=ct_s, cp_s=cp_s, c_s=c_s,
                bound=bound, r=r, gain=gain, ct_o=ct_o, cp_o=cp_o)


def map_pixel(tables, params, red, green, blue):
    result = process(tables, params, red, green, blue)
    return result["i_out"], result["ct_o"], result["cp_o"]


def output_word(i_out, ct_o, cp_o):
    return ((cp_o & 0xFFF) << 24) | ((ct_o & 0xFFF) << 12) | (i_out & 0xFFF)


def map_tdata(tables, params, tdata):
    red = (tdata >> 20) & 0x3FF
    green = (tdata >> 10) & 0x3FF
    blue = tdata & 0x3FF
    return output_word(*map_pixel(tables, params, red, green, blue))
