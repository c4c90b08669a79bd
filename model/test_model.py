"""Checks of the reference model and the generated tables."""

import re
import sys
import traceback
from collections import Counter

import numpy as np

import tables
from gen_cases import CASES, read_knots
from tmo_model import (NODES, Params, Tables, boundary, breakpoint, chroma_over_boundary, cordic, hue_node,
                       identity_knots, identity_params, knee_gain, node_boundary, output_word, params_from_writes,
                       process, register_writes, signed, spline, spline_raw)

KNOTS = read_knots()
I_LIMIT = 2
CHROMA_LIMIT = 3
INSIDE_LIMIT = 15.0
OUTSIDE_TOLERANCE = 1 / 16


def build_tables():
    splits, breakpoints, vertices, _ = tables.gamut_tables()
    node, vertex, levels = tables.gamut_words(splits, breakpoints, vertices)
    return Tables(tables.eotf_words(), tables.oetf_words(), node, vertex, levels)


TABLES = build_tables()


def read_memh(path):
    return [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]


def vertex_fields(node, segment):
    word = TABLES.vertex[8 * node + segment]
    return word & 0xFFFF, signed(16, word >> 16)


def test_cases_current():
    for name in ("eotf", "oetf", "node", "vertex", "levels"):
        path = CASES / "tables" / f"{name}.memh"
        assert path.exists(), f"{path} missing, run model/gen_cases.py"
        assert read_memh(path) == getattr(TABLES, name), f"{path} differs from the generator"
    for name, params in tables.parameter_sets(KNOTS).items():
        words = read_memh(CASES / "params" / f"{name}.memh")
        assert words[-1] == 0xFFF00000000
        writes = [(word >> 32, word & 0xFFFFFFFF) for word in words[:-1]]
        assert writes == register_writes(params), f"params/{name}.memh differs from the generator"
        assert params_from_writes(writes, KNOTS) == params, f"params/{name}.memh does not read back"
    print(f"tests/cases tables and parameter sets match the generators (KNOTS {KNOTS})")


def test_identity_spline():
    for knots in range(8, 33):
        worst = max(abs(spline(identity_knots(knots), i) - i) for i in range(4096))
        print(f"identity spline KNOTS {knots:2d}: worst |I_out - I_in| {worst}")
        if knots & (knots - 1) == 0:
            assert worst == 0, f"identity spline not exact for KNOTS {knots}"
        else:
            assert worst <= 1, f"identity spline off by {worst} for KNOTS {knots}"


def reference_ictcp(rgb_codes):
    linear = tables.pq_eotf(tables.narrow_range(rgb_codes))
    lms = linear @ tables.RGB_TO_LMS.T
    encoded = tables.pq_inverse_eotf(lms)
    return encoded @ tables.ICTCP.T * 4096


def test_precision():
    params = identity_params(KNOTS)
    codes = np.arange(1024)
    zero = np.zeros(1024, dtype=int)
    ramps = {"grey": np.stack([codes, codes, codes], 1), "red": np.stack([codes, zero, zero], 1),
             "green": np.stack([zero, codes, zero], 1), "blue": np.stack([zero, zero, codes], 1)}
    worst_all = np.zeros(3)
    for name, rgb in ramps.items():
        model = np.array([[process(TABLES, params, *map(int, pixel))[key] for key in ("i_out", "ct_o", "cp_o")]
                          for pixel in rgb])
        error = np.abs(model - reference_ictcp(rgb))
        worst = error.max(axis=0)
        worst_all = np.maximum(worst_all, worst)
        codes_at = [int(codes[error[:, n].argmax()]) for n in range(3)]
        print(f"precision {name:5s}: worst |dI| {worst[0]:.3f} (code {codes_at[0]}), |dCt| {worst[1]:.3f} "
              f"(code {codes_at[1]}), |dCp| {worst[2]:.3f} (code {codes_at[2]})")
    print(f"precision all ramps: |dI| {worst_all[0]:.3f}, |dCt| {worst_all[1]:.3f}, |dCp| {worst_all[2]:.3f} "
          f"codes of 12 bits, limits {I_LIMIT}, {CHROMA_LIMIT}, {CHROMA_LIMIT}")
    assert worst_all[0] <= I_LIMIT, "I outside the precision limit"
    assert worst_all[1] <= CHROMA_LIMIT and worst_all[2] <= CHROMA_LIMIT, "Ct or Cp outside the precision limit"


def node_hue(node):
    """The hue angle at which a node applies alone, t = 0."""
    for sector in range(32):
        for position in range(0, 2048, 16):
            if hue_node(TABLES, 2048 * sector + position) == (node, 0):
                return 2048 * sector + position
    raise AssertionError(f"node {node} is never reached")


def test_boundary_continuity():
    worst_jump = 0
    worst_excess = 0.0
    checked = 0
    for n in range(NODES):
        hue = node_hue(n)
        points = [breakpoint(TABLES, n, k) for k in range(8)]
        assert all(points[k] < points[k + 1] for k in range(7)), f"node {n} breakpoints not ascending"
        for k in range(1, 8):
            start, slope = vertex_fields(n, k - 1)
            end = min(65535, max(0, start + ((slope * (points[k] - points[k - 1])) >> 4)))
            jump = abs(node_boundary(TABLES, n, points[k]) - end)
            worst_jump = max(worst_jump, jump)
            assert jump <= 1, f"node {n}: B steps by {jump}/16 code at breakpoint {k}"

            # Saturated gradient at constant chroma, 90% of the boundary: r at the breakpoint against r on the
            # segment below continued to it. Near white B falls by several percent a code, so r steps grow along
            # a segment and a comparison with the neighbouring steps would flag the kink itself.
            if boundary(TABLES, hue, points[k]) < 16 * 16:
                continue
            chroma = (9 * boundary(TABLES, hue, points[k])) // (10 * 16)
            continued = chroma_over_boundary(chroma, max(1, end))
            excess = abs(chroma_over_boundary(chroma, boundary(TABLES, hue, points[k])) - continued)
            worst_excess = max(worst_excess, excess)
            checked += 1
            assert excess <= 2, f"node {n}: r steps by {excess} at breakpoint {k} beyond the segment below"
    print(f"boundary continuity over I: worst B step at a breakpoint {worst_jump}/16 code; saturated gradients "
          f"across {checked} breakpoints: worst r step beyond the segment below {worst_excess} (r LSB 1/1024)")

    # Across hue, one step of the hue angle onto a node moves B by the blend's own slope, rounded up, plus at
    # most one LSB of rounding, so neighbouring sectors and parts of a sector meet at their shared node.
    top = int(np.ceil(tables.white_intensity()))
    worst_hue_excess = 0
    for n in range(NODES):
        hue = node_hue(n)
        before = (hue - 1) % 65536
        previous = (n - 1) % NODES
        for i_out in range(0, top + 40, 7):
            jump = abs(boundary(TABLES, hue, i_out) - boundary(TABLES, before, i_out))
            blend_step = abs(node_boundary(TABLES, n, i_out) - node_boundary(TABLES, previous, i_out))
            excess = jump - -(-(blend_step << hue_split(before)) // 2048)
            worst_hue_excess = max(worst_hue_excess, excess)
            assert excess <= 1, f"node {n}, I {i_out}: B steps by {jump}/16 code onto the node's hue"
    print(f"boundary continuity over hue: worst B step onto a node's hue beyond the blend slope "
          f"{worst_hue_excess}/16 code")


def hue_split(hue):
    return (TABLES.levels[64 + (hue >> 11)] >> 6) & 0x7


def test_cordic_hue_error():
    sample = np.random.default_rng(1).integers(-2048, 2048, size=(20000, 2))
    sample = np.concatenate([sample, [[-2048, -2048], [2047, 2047], [-2048, 0], [0, -2048], [-1003, 143]]])
    arrays = tables.cordic_array(sample[:, 0], sample[:, 1])
    assert all((int(arrays[0][k]), int(arrays[1][k])) == cordic(int(ct), int(cp))
               for k, (ct, cp) in enumerate(sample)), "array CORDIC differs from the model's cordic()"
    bound = tables.hue_error_bound()
    print("CORDIC hue error over every 12-bit Ct, Cp, worst |z - hue| in hue units (65536 a turn) at chroma at "
          "least " + ", ".join(f"{c}: {bound[c]:.2f}" for c in (16, 64, 256, 512, 1024, 2048)))
    assert bound[256] < 48 and bound[1024] < 16, "CORDIC hue error larger than the generator was built for"

    cp = np.arange(-2048, 2048)
    worst = 0.0
    for ct in range(-2048, 2048):
        _, chroma = tables.cordic_array(np.full(4096, ct), cp)
        worst = max(worst, float(np.abs(chroma - np.hypot(ct, cp)).max()))
    print(f"CORDIC chroma over every 12-bit Ct, Cp: worst |C - sqrt(Ct^2 + Cp^2)| {worst:.3f} codes (limit 1)")
    assert worst < 1, "CORDIC chroma more than one code from the vector's magnitude"


class LimitMiss(AssertionError):
    """A limit missed by a measured figure: a signoff/pending row can list it up to the figure that the row gives."""

    def __init__(self, figure, message):
        super().__init__(message)
        self.figure = figure


SURVEY = {}


def boundary_survey():
    """Worst figures of the tabulated boundary against the exact BT.709 boundary, computed once for the tables
    in TABLES and shared by the tests that judge them. The survey keeps the tables object that it was made for,
    so that tables put in TABLES later are surveyed anew."""
    if SURVEY.get("tables") is not TABLES:
        SURVEY.update(tables=TABLES, worst=survey_boundary())
    return SURVEY["worst"]


def survey_boundary():
    top = int(np.ceil(tables.white_intensity()))
    worst = dict(outside=0.0, inside=0.0, interpolation=0.0, end=0.0, end_interpolation=0.0)
    place = {}
    samples = 0
    beyond = 0
    checked = 0
    for h in range(32):
        # Integer pixels at and just beyond the exact boundary of 64 hues a sector, each judged at its own hue
        # with B from the hue that the CORDIC gives. Only a pixel whose chroma is at least the exact boundary at
        # its hue can be mapped outside, because the knee never raises chroma.
        hues = (h + (np.arange(64) + 0.5) / 64) * tables.SECTOR_DEGREES
        angles = 2048 * h + 32 * np.arange(64) + 16
        nodes = [hue_node(TABLES, int(angle)) for angle in angles]
        used = sorted({n for n, _ in nodes} | {(n + 1) % NODES for n, _ in nodes})
        points = np.unique([breakpoint(TABLES, n, k) for n in used for k in range(8)])
        grid = np.unique(np.concatenate([np.arange(0, top + 40, 3), points, points[1:] - 1]))
        at_hue = tables.exact_boundary(grid[None, :], hues[:, None])
        smallest = at_hue.min(axis=0)
        radians = np.radians(hues)[:, None]
        for to_integer, extra in ((np.rint, 0.0), (np.trunc, 0.0), (np.rint, 1.0)):
            ct = to_integer((at_hue + extra) * np.cos(radians)).astype(int)
            cp = to_integer((at_hue + extra) * np.sin(radians)).astype(int)
            intensity = np.broadcast_to(grid[None, :], ct.shape)
            narrow = np.broadcast_to(smallest[None, :] < tables.ERROR_FLOOR, ct.shape)
            keep = (ct != 0) | (cp != 0)
            ct, cp, intensity, narrow = ct[keep], cp[keep], intensity[keep], narrow[keep]
            z, _ = tables.cordic_array(ct, cp)
            exact = tables.exact_boundary(intensity, np.degrees(np.arctan2(cp, ct)))
            table = np.array([boundary(TABLES, int(angle), int(i)) for angle, i in zip(z, intensity)]) / 16
            table = np.where(table <= OUTSIDE_TOLERANCE, 0.0, table)
            beyond_boundary = np.hypot(ct, cp) >= exact
            worst["any_pixel"] = max(worst.get("any_pixel", 0.0), (table - exact).max())
            excess = np.where(beyond_boundary, table - exact, -np.inf)
            checked += int(beyond_boundary.sum())
            if excess.max() > worst["outside"]:
                k = excess.argmax()
                worst["outside"] = excess.max()
                place["outside"] = (ct[k], cp[k], intensity[k], z[k], exact[k], table[k])

            # percent inside where the boundary is wide, chroma codes in the end segments where it closes: a pixel
            # is in an end segment when either node that it blends is in its segment 0
            first = np.array([max(breakpoint(TABLES, n, 1), breakpoint(TABLES, (n + 1) % NODES, 1))
                              for n, _ in (hue_node(TABLES, int(angle)) for angle in z)])
            wide = (intensity >= first) & ~narrow & (exact >= tables.ERROR_FLOOR)
            inside = 100 * (exact - table) / np.maximum(exact, 1e-9)
            samples += int(wide.sum())
            beyond += int((inside[wide] > INSIDE_LIMIT).sum())
            masked = np.where(wide, inside, -np.inf)
            if masked.max() > worst["inside"]:
                k = masked.argmax()
                worst["inside"] = masked.max()
                place["inside"] = (h, np.degrees(np.arctan2(cp[k], ct[k])) % 360, intensity[k], exact[k], table[k])
            worst["end"] = max(worst["end"], (exact - table)[~wide].max())

    # the node boundaries alone, against the exact boundary at the node's own hue
    for n in range(NODES):
        hue = node_hue(n)
        points = np.array([breakpoint(TABLES, n, k) for k in range(8)])
        grid = np.arange(0, top + 1)
        exact = tables.exact_boundary(grid, np.full(len(grid), hue * 360 / 65536))
        table = np.array([node_boundary(TABLES, n, int(i)) for i in grid]) / 16
        wide = (grid >= points[1]) & (exact >= tables.ERROR_FLOOR)
        interpolation = 100 * (exact[wide] - table[wide]) / exact[wide]
        if interpolation.max() > worst["interpolation"]:
            i = interpolation.argmax()
            worst["interpolation"] = interpolation.max()
            place["interpolation"] = (n, hue * 360 / 65536, grid[wide][i], exact[wide][i], table[wide][i])
        worst["end_interpolation"] = max(worst["end_interpolation"], (exact[~wide] - table[~wide]).max())

    print("boundary outside BT.709: worst {:.4f} codes (tolerance {:.4f}) at Ct {}, Cp {}, I {}, z {}: exact {:.2f}, "
          "table {:.2f} codes, over {} pixels at or beyond the boundary".format(
              worst["outside"], OUTSIDE_TOLERANCE, *place.get("outside", (0,) * 6), checked))
    print(f"boundary over the exact boundary at any test pixel's own hue, inside pixels too: worst "
          f"{worst['any_pixel']:.4f} codes")
    print("boundary of a node over I against the exact boundary at its hue: worst {:.2f}% at node {} ({:.2f} deg), "
          "I {}: exact {:.1f}, table {:.1f} codes".format(worst["interpolation"], *place["interpolation"]))
    print(f"boundary end segments (segment 0 and chroma under {tables.ERROR_FLOOR:.0f} codes): worst inside "
          f"{worst['end']:.2f} chroma codes against the exact boundary, {worst['end_interpolation']:.2f} at the "
          "node hues")
    print("boundary inside error against the exact boundary: worst {:.2f}% at sector {}, hue {:.2f} deg, I {}: "
          "exact {:.1f}, table {:.1f} codes (limit {}%)".format(worst["inside"], *place["inside"], INSIDE_LIMIT))
    print(f"boundary inside error over {INSIDE_LIMIT}%: {beyond} of {samples} pixels ({100 * beyond / samples:.3f}%)")
    return worst


def test_boundary_outside():
    # Never outside BT.709: a plain assertion, which no signoff/pending row can list
    worst = boundary_survey()
    assert worst["outside"] <= OUTSIDE_TOLERANCE, f"tabulated boundary {worst['outside']:.3f} codes outside BT.709"
    print(f"boundary never outside BT.709 by more than {OUTSIDE_TOLERANCE:.4f} codes")


def test_boundary_accuracy():
    # At most INSIDE_LIMIT percent inside BT.709
    worst = boundary_survey()
    if worst["inside"] > INSIDE_LIMIT:
        raise LimitMiss(worst["inside"], f"boundary falls {worst['inside']:.2f}% inside BT.709 "
                                         f"(limit {INSIDE_LIMIT}%)")
    print(f"boundary at most {INSIDE_LIMIT}% inside BT.709")


def test_hue_map_splits():
    levels = list(TABLES.levels)
    for split in range(8):
        for base in (0, 37, 63):
            levels[64 + 5] = base | (split << 6)
            mapped = Tables(TABLES.eotf, TABLES.oetf, TABLES.node, TABLES.vertex, levels)
            for f in range(2048):
                part, fraction = divmod(f * 2 ** split, 2048)
                assert hue_node(mapped, 2048 * 5 + f) == ((base + part) % 64, fraction), \
                    f"SPLIT {split}, BASE {base}, f {f}: node or fraction differs from the rule"
    print("hue map: node and fraction follow one rule for SPLIT 0 to 7")


def test_breakpoint_fields():
    # flat to near white and then closing fast, so that unconstrained chords would end past the word fields
    intensity = np.arange(2083)
    bound = np.where(intensity < 2070, 600.0 - 0.01 * intensity, 600.0 * (2082 - intensity) / 12)
    points, _, _, _ = tables.node_vertices(bound)
    print(f"breakpoints of a bound that closes only at white: {points}")
    assert all(points[k] < points[k + 1] for k in range(7)), "breakpoints not ascending"
    assert tables.breakpoints_fit(points), "breakpoints do not fit the node word fields"


def test_knee_bound():
    for name, params in tables.parameter_sets(KNOTS).items():
        last = min(4095, params.knee_start + ((256 * 16) >> params.knee_shift))
        ratios = [knee_gain(params, r) * (r + 1) / 2 ** 25 for r in range(params.knee_start + 1, last + 1)]
        worst = max(ratios, default=0.0)
        top = knee_gain(params, 4095)
        print(f"knee {name}: worst g(r) (r + 1) up to r {last} is {worst:.6f}; g at r 4095 is {top / 32768:.4f}, "
              f"so output chroma passes B for r above {min(4095, (1 << 25) // top)}")
        assert worst <= 1, f"knee {name}: the gain takes the output chroma {worst:.4f} times past B"


def test_overshoot_clamp():
    knots = tables.overshoot_knots(KNOTS)
    raw = [spline_raw(knots, i) for i in range(4096)]
    clamped = [spline(knots, i) for i in range(4096)]
    print(f"overshoot knots: raw spline from {min(raw)} (I_in {raw.index(min(raw))}) to {max(raw)} "
          f"(I_in {raw.index(max(raw))}), clamped to {min(clamped)}..{max(clamped)}")
    assert min(raw) < 0 and max(raw) > 4095, "overshoot knots do not overshoot"
    assert clamped == [min(4095, max(0, value)) for value in raw]

    params = tables.parameter_sets(KNOTS)["overshoot"]
    flipped = 0
    for code in range(64, 1024, 3):
        for rgb in ((code, 64, 64), (64, code, 64), (64, 64, code)):
            result = process(TABLES, params, *rgb)
            assert 0 <= result["i_out"] <= 4095
            flipped += result["ct"] * result["ct_o"] < 0 or result["cp"] * result["cp_o"] < 0
    assert flipped == 0, f"{flipped} overshoot pixels changed the sign of Ct or Cp"

    # The tone cubics are monotone, but the truncating splits of Horner's rule can still step back one code.
    tone = tables.tone_knots(KNOTS)
    u = np.linspace(0, 1, 1025)
    for knot in tone:
        cubic = knot.a + knot.b * u + knot.c * u ** 2 + knot.d * u ** 3
        assert (np.diff(cubic) >= 0).all(), f"tone cubic at X {knot.x} not monotone"
    tone_raw = [spline_raw(tone, i) for i in range(4096)]
    reversals = [i for i in range(4095) if tone_raw[i + 1] < tone_raw[i]]
    print(f"tone spline: cubics monotone, I_out {tone_raw[0]}..{tone_raw[-1]}, {len(reversals)} one-code "
          f"reversals from rounding (first at I_in {reversals[0] if reversals else '-'})")
    assert all(tone_raw[i + 1] >= tone_raw[i] - 1 for i in range(4095)), "tone spline steps back"


def test_dark_linearization():
    linear = tables.pq_eotf(tables.narrow_range(np.arange(1024)))
    fixed = np.rint(linear * 65535).astype(int)
    entries = [(entry >> 11, entry & 0x7FF) for entry in tables.eotf_entries()]
    value = [mantissa * 2.0 ** (exponent - 42) for exponent, mantissa in entries]
    zero_codes = [code for code in range(64, 941) if fixed[code] == 0]
    print(f"16-bit fixed point maps codes {zero_codes[0]}..{zero_codes[-1]} ({len(zero_codes)} codes) to 0; "
          f"the table keeps codes 64..940 strictly increasing")
    assert zero_codes == list(range(64, 113)), "16-bit fixed point does not lose exactly codes 64..112"
    assert all(value[c] < value[c + 1] for c in range(64, 940)), "linearization not strictly increasing"


def stream_pixels(name):
    words = read_memh(CASES / "stimulus" / f"{name}.memh")
    return [((word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF) for word in words if word >> 32]


def test_lms_saturation():
    params = tables.parameter_sets(KNOTS)["boost"]
    assert all(-32768 <= value <= 32767 for value in params.coef), "boost coefficient outside 16 signed bits"

    # The re-encode tests each bit b of W with b + emax >= 57 for saturation, so on the ramp every lane must reach
    # each such top bit: bit 28 at emax 29, bits 27 and 28 at emax 30, bits 26 to 28 at emax 31.
    wanted = {(emax, top) for emax in range(29, 32) for top in range(57 - emax, 29)}
    reached = {lane: Counter() for lane in "LMS"}
    patterns = Counter()
    outputs = []
    for pixel in stream_pixels("ramp"):
        result = process(TABLES, params, *pixel)
        outputs.append(output_word(result["i_out"], result["ct_o"], result["cp_o"]))
        over = ""
        for lane, value in zip("LMS", result["lms"]):
            top = value.bit_length() - 1
            if value and top + result["emax"] - 25 >= 32:
                reached[lane][(result["emax"], top)] += 1
                over += lane
        patterns[over or "none"] += 1
    for lane in "LMS":
        counts = " ".join(f"{emax}/{top}:{n}" for (emax, top), n in sorted(reached[lane].items()))
        print(f"ramp.boost {lane}: {sum(reached[lane].values())} saturated samples (emax/top bit: {counts})")
    print("ramp.boost lanes over full scale per pixel: "
          + ", ".join(f"{name} {n}" for name, n in sorted(patterns.items())))
    expected = read_memh(CASES / "expected" / "ramp.boost.memh")
    assert expected == outputs, "expected/ramp.boost.memh differs from the model"
    for lane in "LMS":
        missing = sorted(wanted - set(reached[lane]))
        assert not missing, f"ramp.boost: {lane} misses emax/top bit {missing}"
        assert patterns[lane] > 0, f"ramp.boost: {lane} never saturates alone"


TESTS = [test_cases_current, test_identity_spline, test_precision, test_cordic_hue_error, test_hue_map_splits,
         test_boundary_continuity, test_boundary_outside, test_boundary_accuracy, test_breakpoint_fields,
         test_knee_bound, test_overshoot_clamp, test_dark_linearization, test_lms_saturation]


def listed_misses():
    """Model tests that signoff/pending lists as known misses, by the key model.TEST, with the row's text."""
    path = CASES.parent.parent / "signoff" / "pending"
    rows = path.read_text().splitlines() if path.exists() else []
    return {row.split()[0][len("model."):]: row for row in rows if row.startswith("model.")}


def listed_figure(row):
    """The figure up to which a pending row lists a miss: its first 'up to N%'."""
    found = re.search(r"\bup to (\d+(?:\.\d+)?)%", row)
    return float(found.group(1)) if found else None


def covered(name, error, listed):
    """Whether a pending row covers a failed test: only a LimitMiss, and only up to the row's figure."""
    if name not in listed:
        return False, "not listed"
    if not isinstance(error, LimitMiss):
        return False, "listed, but it fails a check that no row can list"
    figure = listed_figure(listed[name])
    if figure is None:
        return False, "listed, but the row gives no figure 'up to N%' (unparsed)"
    if round(error.figure, 2) > figure:
        return False, f"listed up to {figure}%, but the figure is {error.figure:.2f}%"
    return True, f"listed in signoff/pending, {error.figure:.2f}% within the row's {figure}%"


BAD_INPUTS = {
    # every boundary start raised by 40 chroma codes: outside BT.709
    "lift": lambda word: (word & ~0xFFFF) | min(0xFFFF, (word & 0xFFFF) + 40 * 16),
    # every boundary start and slope at 60%: 40% inside BT.709
    "shrink": lambda word: ((((signed(16, word >> 16) * 3) // 5) & 0xFFFF) << 16) | ((word & 0xFFFF) * 3 // 5),
}


def main():
    global TABLES
    tests = TESTS
    if len(sys.argv) == 3 and sys.argv[1] == "--bad" and sys.argv[2] in BAD_INPUTS:
        # Self-test of the boundary checks on a bad boundary table; it must fail
        change = BAD_INPUTS[sys.argv[2]]
        TABLES = Tables(TABLES.eotf, TABLES.oetf, TABLES.node, [change(word) for word in TABLES.vertex],
                        TABLES.levels)
        tests = [test_boundary_outside, test_boundary_accuracy]
        print(f"bad input {sys.argv[2]}: boundary table changed")
    elif len(sys.argv) > 1:
        print("usage: test_model.py [--bad " + "|".join(BAD_INPUTS) + "]")
        return 2
    failed = []
    for test in tests:
        print(f"== {test.__name__}")
        try:
            test()
        except AssertionError as error:
            failed.append((test.__name__, error))
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=1, file=sys.stdout)
    print(f"model: {len(tests) - len(failed)} passed, {len(failed)} failed")

    # A failing test stays in; it passes CI only while signoff/pending lists it up to the figure that its row
    # gives, and a listed test that passes again must have its row removed.
    listed = listed_misses()
    uncovered = 0
    for name, error in failed:
        ok, why = covered(name, error, listed)
        uncovered += not ok
        print(f"MISS {name} ({why})")
    stale = sorted(set(listed) - {name for name, _ in failed}) if tests is TESTS else []
    for name in stale:
        print(f"STALE signoff/pending row model.{name}: the test passes")
    return 1 if uncovered or stale else 0


if __name__ == "__main__":
    sys.exit(main())
