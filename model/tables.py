"""Generators of the ictcp_tmo table contents and parameter sets."""

import functools
import math

import numpy as np

from tmo_model import BT2100_LMS, CORDIC_ANGLES, KNEE_POINTS, Knot, Params, identity_knots, knee_gain

# BT.2100 PQ constants
M1 = 2610 / 16384
M2 = 2523 / 4096 * 128
C1 = 3424 / 4096
C2 = 2413 / 4096 * 32
C3 = 2392 / 4096 * 32

SDR_WHITE = 0.01
SECTOR_DEGREES = 360 / 32


def pq_eotf(encoded):
    encoded = np.clip(np.asarray(encoded, dtype=float), 0.0, 1.0)
    power = encoded ** (1 / M2)
    return (np.maximum(power - C1, 0.0) / (C2 - C3 * power)) ** (1 / M1)


def pq_inverse_eotf(linear):
    linear = np.clip(np.asarray(linear, dtype=float), 0.0, 1.0)
    power = linear ** M1
    return ((C1 + C2 * power) / (1 + C3 * power)) ** M2


def narrow_range(code):
    return np.clip((np.asarray(code, dtype=float) - 64) / 876, 0.0, 1.0)


# Linearization table

def eotf_entry(linear):
    if linear <= 0:
        return 0
    fraction, power = math.frexp(linear)
    exponent = power + 31
    mantissa = round(linear * 2.0 ** (42 - exponent))
    if mantissa == 2048:
        exponent += 1
        mantissa = 1024
    if exponent > 31:
        exponent = 31
        mantissa = min(2047, round(linear * 2.0 ** 11))
    if exponent < 0:
        exponent = 0
        mantissa = round(linear * 2.0 ** 42)
    return (exponent << 11) | mantissa


def eotf_entries():
    linear = pq_eotf(narrow_range(np.arange(1024)))
    return [eotf_entry(float(value)) for value in linear]


def eotf_words():
    entries = eotf_entries()
    return [entries[2 * n] | (entries[2 * n + 1] << 16) for n in range(512)]


# Re-encode table

def segment_start(index):
    if index < 16:
        return index / 16 * 2.0 ** -31
    octave = index >> 4
    return 2.0 ** (octave - 32) * (1 + (index & 15) / 16)


def oetf_words():
    starts = [segment_start(i) for i in range(512)] + [1.0]
    values = [round(float(pq_inverse_eotf(start)) * 65536) for start in starts]
    return [values[i] | ((values[i + 1] - values[i]) << 16) for i in range(512)]


# Spline knots

def knot_positions(knots):
    return [4096 * k // knots for k in range(knots)] + [4096]


def hermite_knots(positions, values, slopes):
    result = []
    for k in range(len(positions) - 1):
        width = positions[k + 1] - positions[k]
        rise = values[k + 1] - values[k]
        start_slope = slopes[k] * width
        end_slope = slopes[k + 1] * width
        coefficients = [round(16 * values[k]),
                        round(16 * start_slope),
                        round(16 * (3 * rise - 2 * start_slope - end_slope)),
                        round(16 * (start_slope + end_slope - 2 * rise))]
        for value in coefficients:
            assert -(1 << 19) <= value < (1 << 19), "spline coefficient exceeds 20 bits"
        result.append(Knot(positions[k], min(65535, (1 << 20) // width), *coefficients))
    return result


def tone_curve(intensity):
    """PQ roll-off from 1000 cd/m2 content to 100 cd/m2, after the BT.2390 EETF, in I codes."""
    source_peak = float(pq_inverse_eotf(0.1)) * 4096
    target_peak = float(pq_inverse_eotf(SDR_WHITE)) * 4096
    peak_ratio = target_peak / source_peak
    knee = 1.5 * peak_ratio - 0.5
    e = intensity / source_peak
    if e < knee:
        return intensity, 1.0
    if e > 1:
        return target_peak, 0.0
    t = (e - knee) / (1 - knee)
    value = ((2 * t ** 3 - 3 * t ** 2 + 1) * knee + (t ** 3 - 2 * t ** 2 + t) * (1 - knee)
             + (-2 * t ** 3 + 3 * t ** 2) * peak_ratio)
    slope = ((6 * t ** 2 - 6 * t) * knee + (3 * t ** 2 - 4 * t + 1) * (1 - knee)
             + (-6 * t ** 2 + 6 * t) * peak_ratio) / (1 - knee)
    return value * source_peak, slope


def monotone_slopes(positions, values, slopes):
    """Fritsch-Carlson limit on Hermite slopes, so that every cubic of a rising curve rises too."""
    limited = list(slopes)
    for k in range(len(positions) - 1):
        secant = (values[k + 1] - values[k]) / (positions[k + 1] - positions[k])
        if secant <= 0:
            limited[k] = limited[k + 1] = 0.0
            continue
        alpha = limited[k] / secant
        beta = limited[k + 1] / secant
        if alpha * alpha + beta * beta > 9:
            scale = 3 / math.hypot(alpha, beta)
            limited[k] = scale * alpha * secant
            limited[k + 1] = scale * beta * secant
    return limited


def tone_knots(knots):
    positions = knot_positions(knots)
    points = [tone_curve(x) for x in positions]
    values = [p[0] for p in points]
    slopes = monotone_slopes(positions, values, [p[1] for p in points])
    return hermite_knots(positions, values, slopes)


def overshoot_knots(knots):
    positions = knot_positions(knots)
    values = [0.0] * (knots + 1)
    low = positions[2]
    high = positions[knots - 2]
    for k in range(2, knots - 1):
        values[k] = 1024 + 2048 * (positions[k] - low) / (high - low)
    values[knots - 1] = 4096.0
    values[knots] = 4096.0
    slopes = [0.0] * (knots + 1)
    for k in range(1, knots):
        slopes[k] = (values[k + 1] - values[k - 1]) / (positions[k + 1] - positions[k - 1])
    return hermite_knots(positions, values, slopes)


# Soft knee and matrix

def tone_knee(shift=0):
    start = 819
    limit = start / 1024
    gains = []
    for j in range(KNEE_POINTS):
        r = (start + (256 >> shift) * j) / 1024
        compressed = limit + (1 - limit) * math.tanh((r - limit) / (1 - limit))
        gains.append(round(32768 * compressed / r))

    # Lower the far gain of a segment until g(r) (r + 1) <= 2^25 along it, so that the interpolated gain never
    # takes the output chroma past B while r resolves it. The product of two falling lines bulges between knots.
    params = Params([], start, shift, gains)
    for j in range(KNEE_POINTS - 1):
        end = min(4095, start + ((256 * (j + 1)) >> shift))
        for r in range(start + ((256 * j) >> shift) + 1, end + 1):
            while knee_gain(params, r) * (r + 1) > 1 << 25:
                gains[j + 1] -= 1
    return start, shift, gains


def crosstalk_coef():
    # BT.2100 matrix followed by a 4% desaturating crosstalk inverse, so some entries go negative
    amount = 0.04
    crosstalk = np.full((3, 3), -amount) + np.eye(3) * (1 + 3 * amount)
    matrix = np.array(BT2100_LMS, dtype=float).reshape(3, 3) / 16384 @ crosstalk
    coef = []
    for row in matrix:
        codes = [round(16384 * value) for value in row]
        codes[int(np.argmax(row))] += 16384 - sum(codes)
        coef.extend(codes)
    return coef


def boost_coef():
    # Row gains of 5.25, 5.0 and 4.15 take white past four times full scale, which sets the top bit of W. Each
    # lane's largest coefficient (R' for L, G' for M, B' for S) takes a rising primary past full scale in its own
    # lane before the other two. Every coefficient stays under the register's limit of 2.
    rows = ((1.95, 1.7, 1.6), (1.3, 1.95, 1.75), (0.9, 1.3, 1.95))
    return [round(16384 * value) for row in rows for value in row]


def parameter_sets(knots):
    identity_knee = (4095, 0, [32768] * KNEE_POINTS)
    start, shift, gains = tone_knee()

    # SHIFT 1 in the crosstalk set makes its gain segments half as wide, so r above 2867 takes G_16
    steep = tone_knee(1)
    return {
        "identity": Params(list(BT2100_LMS), *identity_knee, identity_knots(knots)),
        "tone": Params(list(BT2100_LMS), start, shift, gains, tone_knots(knots)),
        "overshoot": Params(list(BT2100_LMS), *identity_knee, overshoot_knots(knots)),
        "crosstalk": Params(crosstalk_coef(), *steep, tone_knots(knots)),

        # identity spline and knee, so that the saturated re-encode reaches the output unscaled
        "boost": Params(boost_coef(), *identity_knee, identity_knots(knots)),
    }


# BT.709 gamut in ICtCp

def primaries_to_xyz(primaries, white=(0.3127, 0.3290)):
    columns = np.array([[x / y, 1.0, (1 - x - y) / y] for x, y in primaries]).T
    white_xyz = np.array([white[0] / white[1], 1.0, (1 - white[0] - white[1]) / white[1]])
    return columns * np.linalg.solve(columns, white_xyz)


BT709_XYZ = primaries_to_xyz([(0.640, 0.330), (0.300, 0.600), (0.150, 0.060)])
BT2020_XYZ = primaries_to_xyz([(0.708, 0.292), (0.170, 0.797), (0.131, 0.046)])
RGB_TO_LMS = np.array(BT2100_LMS, dtype=float).reshape(3, 3) / 16384
LMS_TO_BT709 = np.linalg.inv(BT709_XYZ) @ BT2020_XYZ @ np.linalg.inv(RGB_TO_LMS)
ICTCP = np.array([[2048, 2048, 0], [6610, -13613, 7003], [17933, -17390, -543]], dtype=float) / 4096
ICTCP_INVERSE = np.linalg.inv(ICTCP)


def inside_bt709(intensity, ct, cp):
    encoded = np.tensordot(ICTCP_INVERSE, np.stack([intensity, ct, cp]), 1)
    valid = (encoded >= 0).all(axis=0) & (encoded <= 1).all(axis=0)
    rgb = np.tensordot(LMS_TO_BT709, pq_eotf(encoded), 1)
    return valid & (rgb >= -1e-12).all(axis=0) & (rgb <= SDR_WHITE * (1 + 1e-12)).all(axis=0)


def exact_boundary(intensity_codes, hue_degrees, steps=32):
    """Largest chroma in codes that stays inside BT.709 at 0..100 cd/m2, by bisection."""
    intensity = np.asarray(intensity_codes, dtype=float) / 4096
    hue = np.radians(np.asarray(hue_degrees, dtype=float))
    intensity, hue = np.broadcast_arrays(intensity, hue)
    low = np.zeros(intensity.shape)
    high = np.full(intensity.shape, 0.6)
    cos_hue = np.cos(hue)
    sin_hue = np.sin(hue)
    for _ in range(steps):
        middle = (low + high) / 2
        inside = inside_bt709(intensity, middle * cos_hue, middle * sin_hue)
        low = np.where(inside, middle, low)
        high = np.where(inside, high, middle)
    return low * 4096


def white_intensity():
    return float(pq_inverse_eotf(SDR_WHITE)) * 4096


# CORDIC hue error

def cordic_array(ct, cp):
    """The model's CORDIC on arrays of Ct and Cp, for the exhaustive error sweep."""
    x = np.asarray(ct, dtype=np.int64) << 6
    y = np.asarray(cp, dtype=np.int64) << 6
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 0x8000, 0).astype(np.int64)
    for i, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + angle, z - angle) & 0xFFFF)
    return z, np.minimum(4095, (x * 19898 + (1 << 20)) >> 21)


@functools.lru_cache(maxsize=1)
def hue_error_bound():
    """Largest |z - true hue| in hue units over every 12-bit Ct, Cp whose chroma is at least c, indexed by c."""
    cp = np.arange(-2048, 2048)
    worst = np.zeros(2900)
    for ct in range(-2048, 2048):
        z, _ = cordic_array(np.full(4096, ct), cp)
        true = np.arctan2(cp, ct) * 32768 / np.pi
        error = np.abs((z - true + 32768) % 65536 - 32768)
        np.maximum.at(worst, np.floor(np.hypot(ct, cp)).astype(int), error)
    return np.maximum.accumulate(worst[::-1])[::-1]


# Boundary nodes, breakpoints and vertices

# The generator works on a grid of 128 hues per 11.25-degree sector and every I code up to white, which contains
# the hues of the model's accuracy test. Each grid value is the smallest exact boundary over the hues that the
# CORDIC can report as the grid hue, which is sampled on a grid four times finer.
HUE_STEPS = 128
FINE_STEPS = 4
NODES = 64
NODE_SEGMENTS = 8
MAX_SPLIT = 5

# window half-widths in fine rows (4 hue units each), grown by at most 2k + 1 rows per step
WINDOW_ROWS = list(range(33)) + list(range(36, 129, 4)) + [160, 192, 256, 320, 384, 448, 512]

# Chord errors are relative to the chroma but never to less than this many codes, so that the segments where the
# boundary closes at black and white are held to an error in codes.
ERROR_FLOOR = 16.0


def window_minimum(fine, bound):
    """Smallest value over the hue window that the CORDIC error allows at the chroma of that smallest value."""
    rows_z = 2048 // (HUE_STEPS * FINE_STEPS)
    result = np.full(fine.shape, np.nan)
    current = fine
    previous = 0
    for k in WINDOW_ROWS:
        step = k - previous
        if step:
            current = np.minimum(current, np.minimum(np.roll(current, step, 0), np.roll(current, -step, 0)))
        previous = k
        chroma = np.minimum(np.floor(current).astype(int), len(bound) - 1)
        settled = np.isnan(result) & (rows_z * k >= bound[chroma])
        result[settled] = current[settled]

    # wider windows only where the chroma is a few codes, so the smallest over every hue stands in
    return np.where(np.isnan(result), fine.min(axis=0)[None, :], result)


@functools.lru_cache(maxsize=1)
def boundary_grid():
    top = math.ceil(white_intensity())
    steps = HUE_STEPS * FINE_STEPS
    fine = np.zeros((32 * steps, top + 1))
    intensity = np.arange(top + 1)[None, :]
    for sector in range(32):
        rows = slice(sector * steps, (sector + 1) * steps)
        hues = (sector + np.arange(steps)[:, None] / steps) * SECTOR_DEGREES
        fine[rows] = exact_boundary(intensity, hues, steps=24)
    return window_minimum(fine, hue_error_bound())[::FINE_STEPS]


def hue_rows(grid, start, end):
    return grid[np.arange(start, end + 1) % len(grid)]


def chord_error(grid, start, end):
    """Worst relative inside error of the straight blend across hue between two grid rows."""
    exact = hue_rows(grid, start, end)
    t = np.linspace(0.0, 1.0, end - start + 1)[:, None]
    chord = (1 - t) * exact[0] + t * exact[-1]
    wide = exact.min(axis=0) >= ERROR_FLOOR
    if not wide.any():
        return 0.0
    return float(((exact[:, wide] - chord[:, wide]) / exact[:, wide]).max())


def node_positions(splits):
    return [HUE_STEPS * h + (HUE_STEPS >> splits[h]) * k for h in range(32) for k in range(1 << splits[h])]


def hue_splits(grid):
    """Splits each sector into 2^SPLIT equal parts, 64 nodes in all, where the blend across hue errs most."""
    splits = [0] * 32

    def sector_error(h):
        width = HUE_STEPS >> splits[h]
        starts = [HUE_STEPS * h + width * k for k in range(1 << splits[h])]
        return max(chord_error(grid, start, start + width) for start in starts)

    errors = [sector_error(h) for h in range(32)]
    while sum(1 << s for s in splits) < NODES:
        room = NODES - sum(1 << s for s in splits)
        candidates = [h for h in range(32) if splits[h] < MAX_SPLIT and (1 << splits[h]) <= room]
        h = max(candidates, key=lambda n: errors[n])
        splits[h] += 1
        errors[h] = sector_error(h)
    return splits


def lowered_nodes(grid, positions):
    """Node boundaries over I, each lowered until the blend to its neighbours stays under the exact boundary."""
    values = grid[positions].copy()
    ends = positions[1:] + [positions[0] + len(grid)]
    for _ in range(50):
        scale = np.ones_like(values)
        for n, (start, end) in enumerate(zip(positions, ends)):
            t = np.linspace(0.0, 1.0, end - start + 1)[:, None]
            blend = (1 - t) * values[n] + t * values[(n + 1) % NODES]
            ratio = np.where(blend > 0, hue_rows(grid, start, end) / np.maximum(blend, 1e-12), 1.0)
            ratio = np.minimum(ratio.min(axis=0), 1.0)
            scale[n] = np.minimum(scale[n], ratio)
            scale[(n + 1) % NODES] = np.minimum(scale[(n + 1) % NODES], ratio)
        if (scale >= 1.0).all():
            return values
        # a margin of one part in 10^9 makes the next pass find no excess from rounding
        values = values * np.where(scale < 1.0, scale * (1 - 1e-9), 1.0)
    raise AssertionError("node boundaries do not settle under the exact boundary")


def segment_end_limit(chain, start):
    """Last breakpoint that the next chord may end on, so that q1 to q3 of both node words fit their fields."""
    if len(chain) < 3:
        return (1023, 2046, 2047)[len(chain)]
    if 4 <= len(chain) < 7:
        return chain[3][1] + (1023, 2046, 2047)[len(chain) - 4]
    return 1 << 20


def breakpoints_fit(points):
    fields = ((1, 0, 1024), (3, 0, 2048), (5, 4, 1024), (7, 4, 2048))
    return all(points[k] - points[lower] < size for k, lower, size in fields if k < len(points))


def cover(bound, tolerance, limit):
    """Greedy chain of chords under bound, each within tolerance, from I = 0 to the end of bound."""
    lower = bound - tolerance * np.maximum(bound, ERROR_FLOOR)
    last = len(bound) - 1
    start = 0
    value = float(bound[0])
    chain = []
    while start < last:
        if len(chain) == limit:
            return None
        span = np.arange(1, last - start + 1)
        highest = np.minimum.accumulate((bound[start + 1:] - value) / span)
        lowest = np.maximum.accumulate((lower[start + 1:] - value) / span)
        feasible = np.nonzero(lowest <= highest)[0]
        reach = int(feasible[-1]) if len(feasible) else 0
        reach = min(reach, segment_end_limit(chain, start) - start - 1)
        if start + reach + 1 < last:
            # a breakpoint below white must not go negative, or the chain would rise above the chord after it
            ends = highest[:reach + 1] * span[:reach + 1] + value
            reach = int(np.nonzero(ends >= 0)[0][-1])
        end = start + reach + 1
        end_value = value + highest[reach] * (reach + 1)
        chain.append((start, end, value, end_value))
        start = end
        value = end_value
    return chain


def node_vertices(bound):

    # smallest tolerance that the chords meet
    low, high = 0.0, 1.0
    best = cover(bound, high, NODE_SEGMENTS)
    for _ in range(30):
        middle = (low + high) / 2
        chain = cover(bound, middle, NODE_SEGMENTS)
        if chain is None:
            low = middle
        else:
            high = middle
            best = chain
    while len(best) < NODE_SEGMENTS:
        # split the widest segment that keeps the word fields when the bound is covered in fewer chords
        for n in sorted(range(len(best)), key=lambda n: best[n][0] - best[n][1]):
            start, end, value, end_value = best[n]
            middle = (start + end) // 2
            middle_value = value + (end_value - value) * (middle - start) / (end - start)
            candidate = best[:n] + [(start, middle, value, middle_value), (middle, end, middle_value, end_value)]
            candidate += best[n + 1:]
            if breakpoints_fit([segment[0] for segment in candidate]):
                best = candidate
                break
        else:
            raise AssertionError("no split of a segment keeps the node word fields")

    # Each B0 is exactly the end value of the segment below, so B is continuous at every breakpoint. Slopes are
    # rounded down, and saturated ones only lower B, so every segment stays under its chord. The last segment
    # runs on above white, where B falls below zero and is clamped.
    points = [segment[0] for segment in best]
    starts = []
    slopes = []
    current = 0
    for start, end, _, end_value in best:
        width = end - start
        target = math.floor(16 * end_value)
        slope = max(-32768, min(32767, (16 * (target - current)) // width))
        starts.append(current)
        slopes.append(slope)
        current = max(0, current + ((slope * width) >> 4))
    return points, starts, slopes, high


def gamut_tables():
    grid = boundary_grid()
    splits = hue_splits(grid)
    nodes = lowered_nodes(grid, node_positions(splits))
    breakpoints = []
    vertices = []
    errors = []
    for bound in nodes:
        points, starts, slopes, error = node_vertices(bound)
        breakpoints.append(points)
        vertices.append(list(zip(starts, slopes)))
        errors.append(error)
    return splits, breakpoints, vertices, errors


def gamut_words(splits, breakpoints, vertices):
    node = [0] * 512
    vertex = [0] * 512
    levels = [0] * 128
    base = 0
    for h in range(32):
        levels[64 + h] = base | (splits[h] << 6)
        base += 1 << splits[h]
    for n in range(NODES):
        points = breakpoints[n]
        levels[n] = points[4]
        for group in range(2):
            lower = points[4 * group]
            q1, q2, q3 = (points[4 * group + j] - lower for j in (1, 2, 3))
            assert 0 < q1 < q2 < q3 and q1 < 1024 and q3 < 2048, f"node {n} group {group} breakpoints do not fit"
            node[2 * n + group] = q2 | (q1 << 11) | (q3 << 21)
        for s, (start, slope) in enumerate(vertices[n]):
            vertex[8 * n + s] = start | ((slope & 0xFFFF) << 16)
    return node, vertex, levels
