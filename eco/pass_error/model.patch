--- a/model/attn_ref.py
+++ b/model/attn_ref.py
@@ -14,6 +14,7 @@
 BLOCK_TOKENS = 16
 BLOCK_BEATS = 64
 RESULT_BEATS = 17
+PASS_ERROR_FLAG = 1 << 61
 
 SCORE_MAX = 32767
 SCORE_MIN = -32768
@@ -174,6 +175,7 @@
     key_scales: np.ndarray
     values: np.ndarray
     value_scales: np.ndarray
+    error: bool = False
 
     @property
     def blocks(self):
@@ -209,6 +211,7 @@
     row_sum_flag: np.ndarray
     probabilities: np.ndarray
     shifts: np.ndarray
+    error: bool = False
 
 
 def run_pass(work, tiles=SLOTS, state=None):
@@ -248,7 +251,7 @@
 
     state.accumulators, state.flags = accumulators, flags
     state.row_sum, state.row_sum_flag = row_sum, row_sum_flag
-    return PassResult(work.head, accumulators, row_sum, maximum, flags, row_sum_flag, probabilities, shifts)
+    return PassResult(work.head, accumulators, row_sum, maximum, flags, row_sum_flag, probabilities, shifts, work.error)
 
 
 # result link
@@ -268,6 +271,8 @@
         data |= tile << 48
         data |= (result.head & 0xFF) << 52
         data |= int(result.row_sum_flag[tile]) << 60
+        if result.error:
+            data |= PASS_ERROR_FLAG
         for dimension in range(DIMENSIONS):
             data |= int(result.flags[tile, dimension]) << (64 + dimension)
         beats.append(data)
@@ -293,6 +298,13 @@
         self.previous = None
         self.finished = []
         self.errors = 0
+        self.error_seen = False
+
+    # a pulse belongs to the pass whose banks are captured next, and the
+    # capturing beat's own pulse counts in
+    def reject(self):
+        self.errors += 1
+        self.error_seen = True
 
     def config(self, side):
         head = (side >> 8) & 0xFF
@@ -308,6 +320,8 @@
         row = (self.previous.blocks - 1) * BLOCK_TOKENS + token
         self.previous.values[row, quarter * LANES:(quarter + 1) * LANES] = values
         if self.position == BLOCK_BEATS - 1:
+            self.previous.error = self.error_seen
+            self.error_seen = False
             self.finished.append(self.previous)
             self.previous = None
 
@@ -318,13 +332,13 @@
         if self.state == "between" and kind == TAIL:
             expected = TAIL
         if kind != expected:
-            self.errors += 1
+            self.reject()
             return
 
         if kind == CONFIG:
             new = self.config(side)
             if new is None:
-                self.errors += 1
+                self.reject()
                 return
             if self.state == "between":
                 self.previous = self.current
@@ -343,7 +357,7 @@
             slot = self.position // QUARTERS
             quarter = self.position % QUARTERS
             if ((side >> 18) & 15) != slot or ((side >> 22) & 3) != quarter:
-                self.errors += 1
+                self.reject()
             self.current.queries[slot, quarter * LANES:(quarter + 1) * LANES] = key
             if quarter == 0:
                 self.current.query_scales[slot] = (side >> 2) & 0xFFFF
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -278,47 +278,61 @@
         return cases.pack(ref.CONFIG, side=cases.field(0x42, 8, 8) | cases.field(length, 16, 16) |
                           cases.field(blocks, 32, 16))
 
+    # each beat sets the pass error flag of the pass given last, or of none
     keys = 65
     between = keys + 2 * 64
     tail = between + 65 + 64
     inserted = {
-        "KEY before CONFIG": (0, bad(ref.KEY)),
-        "QLOAD before CONFIG": (0, bad(ref.QLOAD)),
-        "TAIL before CONFIG": (0, bad(ref.TAIL)),
-        "TAIL after the series": (len(clean), bad(ref.TAIL)),
-        "CONFIG with L = 0": (0, config(0, 0)),
-        "CONFIG with B too small": (0, config(33, 2)),
-        "CONFIG with B too large": (0, config(32, 3)),
-        "CONFIG among QLOAD beats": (1 + 10, config(16, 1)),
-        "TAIL among QLOAD beats": (1 + 63, bad(ref.TAIL)),
-        "KEY among QLOAD beats": (1 + 1, bad(ref.KEY)),
-        "CONFIG among KEY beats": (keys + 64, config(16, 1)),
-        "TAIL among KEY beats": (keys + 5, bad(ref.TAIL)),
-        "QLOAD among KEY beats": (keys + 127, bad(ref.QLOAD)),
-        "KEY after the last block": (between, bad(ref.KEY)),
-        "QLOAD after the last block": (between, bad(ref.QLOAD)),
-        "bad CONFIG after the last block": (between, config(9, 2)),
-        "bad CONFIG before the TAIL": (tail, config(0, 0)),
-        "KEY in the TAIL block": (tail + 1, bad(ref.KEY)),
-        "CONFIG in the TAIL block": (tail + 63, config(16, 1)),
-        "KEY in the last value block": (between + 1 + 20, bad(ref.KEY)),
+        "KEY before CONFIG": (0, bad(ref.KEY), 0),
+        "QLOAD before CONFIG": (0, bad(ref.QLOAD), 0),
+        "TAIL before CONFIG": (0, bad(ref.TAIL), 0),
+        "TAIL after the series": (len(clean), bad(ref.TAIL), None),
+        "CONFIG with L = 0": (0, config(0, 0), 0),
+        "CONFIG with B too small": (0, config(33, 2), 0),
+        "CONFIG with B too large": (0, config(32, 3), 0),
+        "CONFIG among QLOAD beats": (1 + 10, config(16, 1), 0),
+        "TAIL among QLOAD beats": (1 + 63, bad(ref.TAIL), 0),
+        "KEY among QLOAD beats": (1 + 1, bad(ref.KEY), 0),
+        "CONFIG among KEY beats": (keys + 64, config(16, 1), 0),
+        "TAIL among KEY beats": (keys + 5, bad(ref.TAIL), 0),
+        "QLOAD among KEY beats": (keys + 127, bad(ref.QLOAD), 0),
+        "KEY after the last block": (between, bad(ref.KEY), 0),
+        "QLOAD after the last block": (between, bad(ref.QLOAD), 0),
+        "bad CONFIG after the last block": (between, config(9, 2), 0),
+        "bad CONFIG before the TAIL": (tail, config(0, 0), 1),
+        "KEY in the TAIL block": (tail + 1, bad(ref.KEY), 1),
+        "CONFIG in the TAIL block": (tail + 63, config(16, 1), 1),
+        "KEY in the last value block": (between + 1 + 20, bad(ref.KEY), 0),
     }
-    streams = {name: clean[:at] + [beat] + clean[at:] for name, (at, beat) in inserted.items()}
+    streams = {name: clean[:at] + [beat] + clean[at:] for name, (at, beat, _) in inserted.items()}
+    owners = {name: owner for name, (_, _, owner) in inserted.items()}
     streams["QLOAD slot"] = clean[:1 + 8] + [clean[1 + 8] ^ (5 << 210)] + clean[1 + 9:]
     streams["QLOAD quarter"] = clean[:1 + 8] + [clean[1 + 8] ^ (2 << 214)] + clean[1 + 9:]
-    return clean, streams
+    owners["QLOAD slot"] = owners["QLOAD quarter"] = 0
+    return clean, streams, owners
+
+
+def with_flags(results, passes, tiles=16):
+    flagged = list(results)
+    for number in passes:
+        for tile in range(tiles):
+            n = ref.RESULT_BEATS * (tiles * number + tile) + ref.RESULT_BEATS - 1
+            last, data = flagged[n]
+            flagged[n] = (last, data | ref.PASS_ERROR_FLAG)
+    return flagged
 
 
 @check
 def decode_outcomes():
-    clean, streams = decode_variants(cases.Random(70))
+    clean, streams, owners = decode_variants(cases.Random(70))
     expected, errors = ref.run_stream(clean, 16)
     expect(errors, 0, "clean stream")
     for name, beats in streams.items():
         results, errors = ref.run_stream(beats, 16)
         expect(errors, 1, f"seq_error for {name}")
-        if results != expected:
-            raise Mismatch(f"results changed by {name}")
+        owner = [] if owners[name] is None else [owners[name]]
+        if results != with_flags(expected, owner):
+            raise Mismatch(f"results changed by {name} beyond the pass error flag of passes {owner}")
 
     results, errors = ref.run_stream(clean[:-1], 16)
     expect([len(results), errors], [272, 0], "series without its last TAIL beat")
@@ -327,6 +341,60 @@
         raise Mismatch("two series in a row")
 
 
+# Three passes of one token in a series, then a pass of 20 tokens in a
+# series of its own. A CONFIG with L = 0 is rejected wherever it stands.
+@check
+def pass_error_flag():
+    rng = cases.Random(91)
+    passes = [cases.random_pass(rng, length, 0x60 + n) for n, length in enumerate((1, 1, 1, 20))]
+    filler = cases.Filler(cases.Random(92))
+    clean = cases.series_beats(passes[:3], filler) + cases.series_beats(passes[3:], filler)
+    rejected = cases.pack(ref.CONFIG, side=cases.field(0x6F, 8, 8))
+    tail = 3 * 129
+    second = tail + 64
+
+    def pass_at(number):
+        return 129 * number
+
+    def inserted(*positions):
+        beats = list(clean)
+        for at in sorted(positions, reverse=True):
+            beats.insert(at, rejected)
+        return beats
+
+    def mislabelled(at):
+        beats = list(clean)
+        beats[at] ^= 1 << 210
+        return beats
+
+    variants = {
+        "before any CONFIG": (inserted(0), [0]),
+        "mislabelled QLOAD beat 17 of the first pass": (mislabelled(1 + 17), [0]),
+        "mislabelled QLOAD beat 63 of the first pass": (mislabelled(1 + 63), [0]),
+        "mislabelled QLOAD beat 0 of the second pass": (mislabelled(pass_at(1) + 1), [0]),
+        "mislabelled QLOAD beat 63 of the third pass": (mislabelled(pass_at(2) + 64), [1]),
+        "before the last key beat": (inserted(pass_at(1) + 65 + 63), [1]),
+        "after the key section": (inserted(pass_at(2)), [1]),
+        "before each capture": (inserted(pass_at(1) + 64, pass_at(2) + 64, tail + 63), [0, 1, 2]),
+        "after the first capture": (inserted(pass_at(1) + 65), [1]),
+        "before the TAIL": (inserted(tail), [2]),
+        "before TAIL beat 1": (inserted(tail + 1), [2]),
+        "between series": (inserted(second), [3]),
+        "in the QLOAD section of a lone pass": (inserted(second + 1 + 40), [3]),
+        "before the last TAIL beat": (inserted(len(clean) - 1), [3]),
+        "after the last series": (inserted(len(clean)), []),
+    }
+
+    expected, errors = ref.run_stream(clean, 16)
+    expect(errors, 0, "clean stream")
+    for name, (beats, owners) in variants.items():
+        results, _ = ref.run_stream(beats, 16)
+        flags = [int(data & ref.PASS_ERROR_FLAG != 0) for _, data in results[ref.RESULT_BEATS - 1::ref.RESULT_BEATS]]
+        expect(flags, [int(number in owners) for number in range(len(passes)) for _ in range(16)], f"flags {name}")
+        if results != with_flags(expected, owners):
+            raise Mismatch(f"results {name} differ beyond the pass error flag")
+
+
 # comparison with arithmetic on real numbers
 
 settings = argparse.Namespace(passes=48, long=2, figures=False)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -315,7 +315,13 @@
         (clean, beats, errors), _ = made
         results, counted = ref.run_stream(beats, TILES)
         expected, clean_errors = ref.run_stream(clean, TILES)
-        assert clean_errors == 0 and counted == errors and results == expected
+        summaries = slice(ref.RESULT_BEATS - 1, None, ref.RESULT_BEATS)
+        unflagged = list(results)
+        unflagged[summaries] = [(last, data & ~ref.PASS_ERROR_FLAG) for last, data in results[summaries]]
+        assert clean_errors == 0 and counted == errors and unflagged == expected
+
+        # every pass has an inserted beat before its capture
+        assert all(data & ref.PASS_ERROR_FLAG for _, data in results[summaries])
         return beats, results, errors
     passes, filler = made
     beats = series_beats(passes, filler)
