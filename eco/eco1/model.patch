--- a/model/tmo_model.py
+++ b/model/tmo_model.py
@@ -332,3 +332,33 @@
     green = (tdata >> 10) & 0x3FF
     blue = tdata & 0x3FF
     return output_word(*map_pixel(tables, params, red, green, blue))
+
+
+# Out-of-gamut count
+
+R_ONE = 1024
+COUNT_MAX = (1 << 21) - 1
+
+
+def pixel_outside(tables, params, tdata):
+    red = (tdata >> 20) & 0x3FF
+    green = (tdata >> 10) & 0x3FF
+    blue = tdata & 0x3FF
+    return int(process(tables, params, red, green, blue)["r"] > R_ONE)
+
+
+def frame_counts(words, outside):
+    counts = []
+    count = 0
+    opened = False
+    for word, flag in zip(words, outside, strict=True):
+        if not (word >> 32) & 1:
+            continue
+        # the first start of frame only opens a frame, so pixels before it are never reported
+        if (word >> 31) & 1:
+            if opened:
+                counts.append(count)
+            opened = True
+            count = 0
+        count = min(COUNT_MAX, count + flag)
+    return counts
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
-"""Writes the testbench's tables, parameter sets, stimulus and expected outputs into tests/cases/."""
+"""Writes the testbench's tables, parameter sets, stimulus, expected outputs and outside flags into
+tests/cases/."""
 
 import math
 import re
@@ -8,7 +9,7 @@
 import numpy as np
 
 import tables
-from tmo_model import Tables, map_tdata, register_writes
+from tmo_model import Tables, map_tdata, pixel_outside, register_writes
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -31,6 +32,11 @@
     path.write_text("\n".join(lines) + "\n")
 
 
+def outside_words(outside):
+    # 32 flags a word, the first in bit 0
+    return [sum(flag << k for k, flag in enumerate(outside[w:w + 32])) for w in range(0, len(outside), 32)]
+
+
 # Stimulus streams
 
 def stream_word(valid, user, last, red, green, blue):
@@ -138,6 +144,8 @@
                 expected.append(cache[tdata])
             source = f"stimulus/{stream}.memh, params/{name}.memh and tables/"
             write_memh(CASES / "expected" / f"{stream}.{name}.memh", source, expected, 9)
+            outside = [pixel_outside(table_set, params, word & 0x3FFFFFFF) if word >> 32 else 0 for word in words]
+            write_memh(CASES / "outside" / f"{stream}.{name}.memh", source, outside_words(outside), 8)
     print(f"wrote {CASES} with KNOTS {knots}")
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,10 +8,10 @@
 import numpy as np
 
 import tables
-from gen_cases import CASES, read_knots
-from tmo_model import (NODES, Params, Tables, boundary, breakpoint, chroma_over_boundary, cordic, hue_node,
-                       identity_knots, identity_params, knee_gain, node_boundary, output_word, params_from_writes,
-                       process, register_writes, signed, spline, spline_raw)
+from gen_cases import CASES, read_knots, stream_word
+from tmo_model import (COUNT_MAX, NODES, Params, Tables, boundary, breakpoint, chroma_over_boundary, cordic,
+                       frame_counts, hue_node, identity_knots, identity_params, knee_gain, node_boundary, output_word,
+                       params_from_writes, pixel_outside, process, register_writes, signed, spline, spline_raw)
 
 KNOTS = read_knots()
 I_LIMIT = 2
@@ -407,9 +407,69 @@
         assert patterns[lane] > 0, f"ramp.boost: {lane} never saturates alone"
 
 
+def count_stream(pattern):
+    """Words and outside flags, one letter a word: S a start of frame, P a pixel, G a gap word with tvalid low
+    that carries tuser. Upper case is outside, lower case inside."""
+    words = [stream_word(int(letter in "SsPp"), int(letter in "SsGg"), 0, 0, 0, 0) for letter in pattern]
+    return words, [int(letter.isupper()) for letter in pattern]
+
+
+def test_gamut_count():
+    cases = [
+        ("frames split by start of frame", "sPpP" "spp" "SPP" "sP", [2, 0, 3]),
+        ("tvalid gaps", "sPGPgP" "GsGG" "s", [3, 0]),
+        ("own flag of a start of frame", "Spp" "Sp" "spP" "S", [1, 1, 1]),
+        ("no start of frame", "PPPp", []),
+        ("one start of frame", "PPPs", []),
+        ("pixels before the first start", "PpPs" "pPs", [1]),
+        ("gaps before the first start", "GGsP" "s", [1]),
+    ]
+    for label, pattern, expected in cases:
+        counts = frame_counts(*count_stream(pattern))
+        assert counts == expected, f"{label}, {pattern}: counts {counts} against {expected}"
+
+    # one frame of COUNT_MAX + 1 outside pixels, then a frame of two
+    words = [stream_word(1, 1, 0, 0, 0, 0)] + [stream_word(1, 0, 0, 0, 0, 0)] * COUNT_MAX
+    words += [stream_word(1, 1, 0, 0, 0, 0), stream_word(1, 0, 0, 0, 0, 0), stream_word(1, 1, 0, 0, 0, 0)]
+    counts = frame_counts(words, [1] * len(words))
+    assert counts == [COUNT_MAX, 2], f"saturating frame: counts {counts} against {[COUNT_MAX, 2]}"
+    print(f"gamut count: {len(cases)} streams of starts of frame, gaps and pixels before the first start, and a "
+          f"frame of {COUNT_MAX + 1} outside pixels reported as {counts[0]}")
+
+
+def test_outside_cases():
+    generator = np.random.default_rng(3)
+    checked = Counter()
+    for name, params in tables.parameter_sets(KNOTS).items():
+        for stream in ("ramp", "gradient", "random", "workload"):
+            words = read_memh(CASES / "stimulus" / f"{stream}.memh")
+            path = CASES / "outside" / f"{stream}.{name}.memh"
+            assert path.exists(), f"{path} missing, run model/gen_cases.py"
+            packed = read_memh(path)
+            assert len(packed) == (len(words) + 31) // 32, f"outside/{stream}.{name}.memh has {len(packed)} words"
+            outside = [(packed[k >> 5] >> (k & 31)) & 1 for k in range(32 * len(packed))]
+            assert not any(outside[len(words):]), f"outside/{stream}.{name}.memh: padding not zero"
+            assert not any(flag for word, flag in zip(words, outside) if not word >> 32), \
+                f"outside/{stream}.{name}.memh: flag on a word with tvalid low"
+
+            # a sample of the flagged pixels and of the others
+            for flag in (0, 1):
+                chosen = [k for k, word in enumerate(words) if word >> 32 and outside[k] == flag]
+                for k in generator.permutation(chosen)[:20]:
+                    assert pixel_outside(TABLES, params, words[k] & 0x3FFFFFFF) == flag, \
+                        f"outside/{stream}.{name}.memh: word {k} differs from the model"
+                    checked[flag] += 1
+            counts = frame_counts(words, outside[:len(words)])
+            print(f"outside/{stream}.{name}.memh: {sum(outside)} of {sum(1 for word in words if word >> 32)} pixels "
+                  f"outside, reported frame counts {counts}")
+    print(f"outside flags: {checked[1]} outside and {checked[0]} inside pixels agree with the model")
+    assert checked[0] and checked[1], "the outside files do not hold both kinds of pixel"
+
+
 TESTS = [test_cases_current, test_identity_spline, test_precision, test_cordic_hue_error, test_hue_map_splits,
          test_boundary_continuity, test_boundary_outside, test_boundary_accuracy, test_breakpoint_fields,
-         test_knee_bound, test_overshoot_clamp, test_dark_linearization, test_lms_saturation]
+         test_knee_bound, test_overshoot_clamp, test_dark_linearization, test_lms_saturation, test_gamut_count,
+         test_outside_cases]
 
 
 def listed_misses():
