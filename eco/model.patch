--- a/model/frm_model.py
+++ b/model/frm_model.py
@@ -2,9 +2,11 @@
 """Bit-exact reference model of the Maesteg-FRM datapath.
 
 We model what the ports and the result store show: stimulus playback, the
-24-bit wrapping average, the tone-table fields that firmware derives from a
-bin, and the Goertzel recurrence with its final step. Everything is plain
-integer arithmetic, and every state is checked against its 30-bit range.
+24-bit average, the tone-table fields that firmware derives from a bin, and
+the Goertzel recurrence with its final step. Everything is plain integer
+arithmetic, and every state is checked against its 30-bit range. The average
+wraps in the base revision, and in the saturating revision it clamps at the
+24-bit limits and raises the sticky overflow flag.
 """
 
 import math
@@ -18,6 +20,11 @@
 FIELD_MAX = (1 << 17) - 1
 STATE_MAX = (1 << (STATE_BITS - 1)) - 1
 STATE_MIN = -(1 << (STATE_BITS - 1))
+SUM_MAX = (1 << (SUM_BITS - 1)) - 1
+SUM_MIN = -(1 << (SUM_BITS - 1))
+
+# Revisions of the accumulator write-back
+REVISIONS = ("base", "saturating")
 
 
 def wrap(value, bits):
@@ -58,19 +65,40 @@
 
 # Averaging
 
-def average(words, periods):
-    """Accumulator set after capturing periods x 512 words (I and Q sums)."""
+def accumulate(total, value, saturate):
+    """One write-back: the new sum and whether it saturated."""
+    total += value
+    if not saturate:
+        return wrap(total, SUM_BITS), False
+    if total > SUM_MAX:
+        return SUM_MAX, True
+    if total < SUM_MIN:
+        return SUM_MIN, True
+    return total, False
+
+
+def average_flagged(words, periods, saturate=False):
+    """Accumulator set after capturing periods x 512 words (I and Q sums), and
+    the overflow flag that the capture leaves set."""
     if len(words) < periods * WORDS_PER_PERIOD:
         raise ValueError("not enough captured words")
     sum_i = [0] * SAMPLES
     sum_q = [0] * SAMPLES
+    overflow = False
     for index in range(periods * WORDS_PER_PERIOD):
         word = words[index]
         n = (2 * index) % SAMPLES
         for sample, half in ((n, word & 0xFFFFFFFF), (n + 1, word >> 32)):
             i, q = split_sample(half)
-            sum_i[sample] = wrap(sum_i[sample] + i, SUM_BITS)
-            sum_q[sample] = wrap(sum_q[sample] + q, SUM_BITS)
+            sum_i[sample], clamped_i = accumulate(sum_i[sample], i, saturate)
+            sum_q[sample], clamped_q = accumulate(sum_q[sample], q, saturate)
+            overflow |= clamped_i or clamped_q
+    return sum_i, sum_q, overflow
+
+
+def average(words, periods, saturate=False):
+    """Accumulator set after capturing periods x 512 words (I and Q sums)."""
+    sum_i, sum_q, _ = average_flagged(words, periods, saturate)
     return sum_i, sum_q
 
 
@@ -254,6 +282,20 @@
     if sum_i[0] != wrap(600 * 0x7FFF, 24) or sum_q[1] != -600:
         failures.append("averaging")
 
+    # The saturating revision clamps each rail at its own limit
+    word = join_word(join_sample(0x7FFF, -0x8000), join_sample(-0x8000, 0x7FFF))
+    sum_i, sum_q, overflow = average_flagged([word] * WORDS_PER_PERIOD * 300, 300, saturate=True)
+    if (sum_i[0], sum_q[0], sum_i[1], sum_q[1]) != (SUM_MAX, SUM_MIN, SUM_MIN, SUM_MAX) or not overflow:
+        failures.append("saturation at 300 periods")
+    sum_i, sum_q, overflow = average_flagged([word] * WORDS_PER_PERIOD * 256, 256, saturate=True)
+    if sum_q[0] != SUM_MIN or sum_i[0] != 256 * 0x7FFF or overflow:
+        failures.append("saturation flag at 256 periods")
+    total = 0
+    for period in range(600):
+        total, _ = accumulate(total, 0x7FFF if period < 300 else -0x8000, True)
+    if total != -1441793:
+        failures.append("clamped sum of the plan's example")
+
     # Field derivation examples of the plan
     if tone_fields(256)["in_shift"] != 4 or tone_fields(1)["in_shift"] != 12:
         failures.append("in_shift examples")
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Writes the testbench's input data and expected results into tests/cases/."""
 
+import argparse
 import cmath
 import math
 import os
@@ -26,6 +27,25 @@
                  507, 508, 509, 510, 511, 250]
 REVIEW_BINS = [1, 2, 8, 256, 504, 511]
 
+# Saturation cases. Each holds two alternating periods, so 257 periods give
+# 129 of the first and 128 of the second, and these pairs land a sum exactly
+# on a limit or one past it.
+LIMIT_PERIODS = 257
+AT_MAX = (32767, 32513)
+PAST_MAX = (32640, 32641)
+AT_MIN = (-32768, -32512)
+PAST_MIN = (-32641, -32640)
+LIMIT_BINS = [37, 129, 256, 402]
+
+# Rail, then the samples that reach the upper and the lower limit. Samples
+# 100, 302, 517 and 771 lie in banks 0, 2, 1 and 3.
+LIMIT_RAILS = [("even_i", 100, 302), ("even_q", 302, 100), ("odd_i", 517, 771), ("odd_q", 771, 517)]
+
+# Word of the aimed case that carries its one nonzero sample
+AIMED_WORD = 20
+
+saturate = False
+
 generator = random.Random(20261225)
 
 
@@ -113,8 +133,18 @@
         handle.write("\n".join(lines) + "\n")
 
 
+def captured_word(rx_words, split, index):
+    """Captured word `index`. The rx words repeat, or with a split the first
+    half serves the first `split` periods and the second half the rest."""
+    if not split:
+        return rx_words[index % len(rx_words)]
+    half = len(rx_words) // 2
+    start = 0 if index < split * model.WORDS_PER_PERIOD else half
+    return rx_words[start + index % half]
+
+
 def write_case(name, note, periods, entries, rx_words, capture_delay, tones=None,
-               averaged=None):
+               averaged=None, split=0):
     """One measurement: header, tone entries, expected results and rx words.
 
     Captured word w is rx_words[w mod len(rx_words)], and an empty list means
@@ -122,11 +152,11 @@
     """
     tones = len(entries) if tones is None else tones
     if averaged is None:
-        captured = [rx_words[w % len(rx_words)] for w in range(periods * model.WORDS_PER_PERIOD)]
-        averaged = model.average(captured, periods)
-    sum_i, sum_q = averaged
+        captured = [captured_word(rx_words, split, w) for w in range(periods * model.WORDS_PER_PERIOD)]
+        averaged = model.average_flagged(captured, periods, saturate)
+    sum_i, sum_q, flag = averaged
     results, peak, overflow = model.analyse(sum_i, sum_q, entries, tones)
-    header = [periods, tones, len(rx_words), capture_delay, MAGIC, len(results)]
+    header = [periods, tones, len(rx_words), capture_delay, MAGIC, len(results), int(flag), split]
     lines = ["// %s" % note, "@%03x" % 0]
     lines += ["%016x" % value for value in header]
     lines.append("@%03x" % TONE_BASE)
@@ -138,7 +168,46 @@
         lines += ["%016x" % word for word in rx_words]
     assert RX_BASE + len(rx_words) <= CASE_WORDS
     write_file(name + ".hex", lines)
-    return peak, overflow
+    return peak, overflow, flag
+
+
+def limit_case(past_rail):
+    """Two periods of zeros but for the limit samples, with one rail past its limits."""
+    periods = [[[0, 0] for _ in range(model.SAMPLES)] for _ in range(2)]
+    for rail, upper, lower in LIMIT_RAILS:
+        part = 0 if rail.endswith("_i") else 1
+        high = PAST_MAX if rail == past_rail else AT_MAX
+        low = PAST_MIN if rail == past_rail else AT_MIN
+        for period in range(2):
+            periods[period][upper][part] = high[period]
+            periods[period][lower][part] = low[period]
+    return pack_words([complex(i, q) for period in periods for i, q in period])
+
+
+def full_scale_case():
+    """Two periods of square waves at bin 8, in which samples 10 and 5 of every
+    16 step back by 12,000 in the second period."""
+    periods = [[], []]
+    for n in range(model.SAMPLES):
+        angle = 2.0 * math.pi * 8 * n / model.SAMPLES
+        i = 32767 if math.cos(angle) >= 0 else -32768
+        q = 32767 if math.sin(angle) >= 0 else -32768
+        periods[0].append(complex(i, q))
+        if n % 16 in (5, 10):
+            i = -12000 if i > 0 else 12000
+            q = -12000 if q > 0 else 12000
+        periods[1].append(complex(i, q))
+    return pack_words(periods[0] + periods[1])
+
+
+def square_period(high, low):
+    """One period of square waves at bin 8, I from the cosine and Q from the sine."""
+    samples = []
+    for n in range(model.SAMPLES):
+        angle = 2.0 * math.pi * 8 * n / model.SAMPLES
+        samples.append(complex(high if math.cos(angle) >= 0 else low,
+                               high if math.sin(angle) >= 0 else low))
+    return samples
 
 
 def main():
@@ -199,7 +268,8 @@
             summary.append((name, write_case(name, "tone at %+d over 256 periods" % (sign * k), 256,
                                              review_entries, rx, 4)))
         if k == 8:
-            summary.append(("wrap", write_case("wrap", "tone at +8 over 260 periods, peaks wrap",
+            note = "peaks saturate" if saturate else "peaks wrap"
+            summary.append(("wrap", write_case("wrap", "tone at +8 over 260 periods, " + note,
                                                260, review_entries, rx, 4)))
 
     # Many passes: 64 tones, the largest sine shift in every lane of pass 4,
@@ -226,11 +296,11 @@
     played = [model.playback_word(stimulus, cycle) for cycle in range(2 * model.WORDS_PER_PERIOD)]
     summary.append(("loopback", write_case("loopback", "two periods of the stimulus, no rx data", 2,
                                            loop_entries, [], 37,
-                                           averaged=model.average(played, 2))))
+                                           averaged=model.average_flagged(played, 2, saturate))))
     summary.append(("loopback_settle", write_case("loopback_settle",
                                                   "one period after one period to settle", 1,
                                                   loop_entries, [], 37 + 512,
-                                                  averaged=model.average(played, 1))))
+                                                  averaged=model.average_flagged(played, 1, saturate))))
 
     # Short measurements for the reset and collision runs
     short_bins = [37, 402]
@@ -244,10 +314,59 @@
     summary.append(("short_other", write_case("short_other", "four tones, two periods", 2,
                                               derived_entries(other_bins), rx, 3)))
 
-    for name, (peak, overflow) in summary:
-        print("%-16s largest state 2^%.2f%s" % (name, math.log2(max(peak, 1)),
-                                                 ", wraps at tones %s" % overflow if overflow else ""))
+    # Sums at the 24-bit limits, and one past them on one rail at a time
+    limit_entries = [probe_entry(k) for k in LIMIT_BINS]
+    summary.append(("limit_inside", write_case("limit_inside", "every rail exactly at both limits",
+                                               LIMIT_PERIODS, limit_entries, limit_case(None), 5)))
+    for rail, _, _ in LIMIT_RAILS:
+        name = "limit_past_" + rail
+        summary.append((name, write_case(name, "%s one past both limits" % rail, LIMIT_PERIODS,
+                                         limit_entries, limit_case(rail), 5)))
+
+    # 1,024 full-scale periods, and a constant that pins every sum from period 257 on
+    summary.append(("full_scale", write_case("full_scale", "square waves at bin 8 over 1,024 periods",
+                                             1024, derived_entries([8, 24, 40, 300]),
+                                             full_scale_case(), 6)))
+    pinned = pack_words([complex(-32768, 32767)] * model.SAMPLES)
+    summary.append(("pinned", write_case("pinned", "I at -32,768 and Q at 32,767 over 270 periods",
+                                         270, derived_entries([37, 402]), pinned, 4)))
+
+    # One sample that saturates once in every period from period 257 on
+    aimed = [0j] * model.SAMPLES
+    aimed[2 * AIMED_WORD] = complex(32767, 0)
+    summary.append(("aimed", write_case("aimed", "sample %d at 32,767 over 1,024 periods" % (2 * AIMED_WORD),
+                                        1024, derived_entries([37, 402]), pack_words(aimed), 4)))
+
+    # Square waves at the limits of a long average
+    square_entries = derived_entries([8, 24, 40, 300])
+    full = square_period(32767, -32768)
+    for periods in (256, 257):
+        name = "square_%d" % periods
+        summary.append((name, write_case(name, "square waves at 32,767 and -32,768 over %d periods" % periods,
+                                         periods, square_entries, pack_words(full), 4)))
+    for high in (8191, 8192):
+        name = "level_%d" % high
+        summary.append((name, write_case(name, "square waves at %d and -8,192 over 1,024 periods" % high,
+                                         1024, square_entries, pack_words(square_period(high, -8192)), 4)))
+
+    # A set that still holds the sums of square_256 takes this capture next
+    summary.append(("reused_set", write_case("reused_set", "square waves at 1,000 and -1,000 over two periods",
+                                             2, square_entries, pack_words(square_period(1000, -1000)), 4)))
+
+    # 300 periods of full scale and then 300 of its inverse, clamped at every write-back
+    summary.append(("per_step", write_case("per_step", "square waves at full scale, inverted after 300 periods",
+                                           600, square_entries,
+                                           pack_words(full + square_period(-32768, 32767)), 4, split=300)))
+
+    for name, (peak, overflow, flag) in summary:
+        print("%-16s largest state 2^%.2f%s%s" % (name, math.log2(max(peak, 1)),
+                                                   ", wraps at tones %s" % overflow if overflow else "",
+                                                   ", saturates" if flag else ""))
 
 
 if __name__ == "__main__":
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--revision", choices=model.REVISIONS, default="base",
+                        help="accumulator write-back to model (default base)")
+    saturate = parser.parse_args().revision == "saturating"
     main()
