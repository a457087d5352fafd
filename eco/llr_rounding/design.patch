--- a/rtl/kd_demapper.v
+++ b/rtl/kd_demapper.v
@@ -148,15 +148,24 @@
         end
     endfunction
 
-    // sat127(floor(x / 2^12))
+    // sat127(floor((x + 2^11 - s) / 2^12)), s = 1 for a negative x
+    // The rounding increment goes into the quotient's low byte alone, beside the range check, so
+    // that no carry ripples through the upper bits of the late sum. A positive x rounds up from
+    // half an LSB, a negative one only above it, and quotients of 127 and -128 saturate either way.
     /* verilator lint_off UNUSEDSIGNAL */
     function [7:0] llr_of;
         input [32:0] x;
         reg   [20:0] quotient;
+        reg   [7:0]  up_positive;
+        reg   [7:0]  up_negative;
         begin
-            quotient = x[32:12];
-            if ((quotient[20:7] == 14'h0000) || ((quotient[20:7] == 14'h3fff) && (quotient[6:0] != 7'd0))) begin
-                llr_of = quotient[7:0];
+            quotient    = x[32:12];
+            up_positive = quotient[7:0] + {7'd0, x[11]};
+            up_negative = quotient[7:0] + {7'd0, x[11] & (x[10:0] != 11'd0)};
+            if ((quotient[20:7] == 14'h0000) && (quotient[6:0] != 7'h7f)) begin
+                llr_of = up_positive;
+            end else if ((quotient[20:7] == 14'h3fff) && (quotient[6:0] != 7'd0)) begin
+                llr_of = up_negative;
             end else if (quotient[20]) begin
                 llr_of = 8'h81;
             end else begin
@@ -188,10 +197,12 @@
 
     wire [32:0] d0i = {s1_pi_q[31], s1_pi_q};
     wire [32:0] d0q = {s1_pq_q[31], s1_pq_q};
-    wire [32:0] d1i = minus_abs({5'd0, s1_t1_q}, d0i);
-    wire [32:0] d1q = minus_abs({5'd0, s1_t1_q}, d0q);
-    wire [32:0] d2i = minus_abs({6'd0, t2_scaled}, d1i);
-    wire [32:0] d2q = minus_abs({6'd0, t2_scaled}, d1q);
+    // The terms keep their nets in synthesis, so that the rounding reads them as release 1.0's
+    // netlist does and the functional ECO's cones start at the terms.
+    (* keep *) wire [32:0] d1i = minus_abs({5'd0, s1_t1_q}, d0i);
+    (* keep *) wire [32:0] d1q = minus_abs({5'd0, s1_t1_q}, d0q);
+    (* keep *) wire [32:0] d2i = minus_abs({6'd0, t2_scaled}, d1i);
+    (* keep *) wire [32:0] d2q = minus_abs({6'd0, t2_scaled}, d1q);
 
     wire s3_advance;
 
@@ -228,8 +239,8 @@
     reg        s3_parity_q;
     reg [63:0] s3_llr_q;
 
-    wire [32:0] d3i = minus_abs({7'd0, s2_t3_q}, s2_d2i_q);
-    wire [32:0] d3q = minus_abs({7'd0, s2_t3_q}, s2_d2q_q);
+    (* keep *) wire [32:0] d3i = minus_abs({7'd0, s2_t3_q}, s2_d2i_q);
+    (* keep *) wire [32:0] d3q = minus_abs({7'd0, s2_t3_q}, s2_d2q_q);
 
     wire [1:0] s2_qm = s2_parity_q ? set1_qm : set0_qm;
     // lanes below Qm carry LLRs
--- a/model/kd_model.py
+++ b/model/kd_model.py
@@ -135,7 +135,9 @@
 
 
 def scale_llr(term, scale):
-    return saturate((term * scale) >> SCALE_SHIFT, -LLR_LIMIT, LLR_LIMIT)
+    product = term * scale
+    rounded = (product + (1 << (SCALE_SHIFT - 1)) - (product < 0)) >> SCALE_SHIFT
+    return saturate(rounded, -LLR_LIMIT, LLR_LIMIT)
 
 
 def demap(symbol_i, symbol_q, scale, qm):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 import pathlib
 import random
 import sys
+from fractions import Fraction
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
@@ -105,15 +106,20 @@
 
 
 def test_demap_hand_worked():
-    # 64QAM, I = 3000, Q = -500, scale 64: terms 3000, -500, -472, 2028, 792, -764
-    expect(km.demap(3000, -500, 64, 2), [46, -8, -8, 31, 12, -12])
+    # 64QAM, I = 3000, Q = -500, scale 64: terms 3000, -500, -472, 2028, 792, -764,
+    # which scale to 46.875, -7.8125, -7.375, 31.6875, 12.375 and -11.9375
+    expect(km.demap(3000, -500, 64, 2), [47, -8, -7, 32, 12, -12])
 
     # 256QAM on I = 700: terms 700, 1813, -556, 72 at scale 4096
     expect(km.demap(700, 0, 4096, 3)[0::2], [127, 127, -127, 72])
 
 
-def test_demap_floor_and_saturation():
-    expect(km.demap(-1, 1, 1, 0), [-1, 0])
+def test_demap_rounding_and_saturation():
+    expect(km.demap(-1, 1, 1, 0), [0, 0])
+    expect(km.demap(-1, 1, 2047, 0), [0, 0])
+    expect(km.demap(-1, 1, 2048, 0), [-1, 1])
+    expect(km.demap(-3, 3, 2048, 0), [-2, 2])
+    expect(km.demap(-255, 253, 2048, 0), [-127, 127])
     expect(km.demap(-128, 128, 4096, 0), [-127, 127])
     expect(km.demap(-32768, 32767, 65535, 0), [-127, 127])
     expect(km.demap(-32768, -32768, 65535, 3), [-127, -127, -127, -127, -127, -127, -127, -127])
@@ -127,6 +133,26 @@
                 f"LLR range {min(extremes)} to {max(extremes)}")
 
 
+def rounded_to_nearest(term, scale):
+    # ties away from zero, in exact fractions
+    value = Fraction(term * scale, 1 << km.SCALE_SHIFT)
+    magnitude = math.floor(abs(value) + Fraction(1, 2))
+    return max(-km.LLR_LIMIT, min(km.LLR_LIMIT, magnitude if value >= 0 else -magnitude))
+
+
+def test_llr_rounding_is_odd():
+    generator = random.Random(5)
+    scales = [0, 1, 2047, 2048, 2049, 4095, 4096, 65535] + [generator.randrange(1 << 16) for _ in range(200)]
+    for scale in scales:
+        terms = [0, 1, 2, 3, 2047, 2048, 32767, 32768] + [generator.randrange(1 << 15) for _ in range(50)]
+        for term in terms:
+            for signed in (term, -term):
+                expect_true(km.scale_llr(signed, scale) == rounded_to_nearest(signed, scale),
+                            f"term {signed} at scale {scale} gives {km.scale_llr(signed, scale)}")
+            expect_true(km.scale_llr(-term, scale) == -km.scale_llr(term, scale),
+                        f"term {term} at scale {scale} is not odd")
+
+
 def test_equalizer_products():
     half = km.pack_weight_row((1024, 0), (0, 0), (0, 1024), (0, 0), 0, 0)
     expect(km.equalize((1000, -3), (0, 0), half, 0), (500, -2))
@@ -333,9 +359,9 @@
 def test_wrong_expectation_is_reported():
     # a deliberately wrong expected value must be caught by the comparison used everywhere above
     observed = km.demap(3000, -500, 64, 2)
-    wrong = [46, -8, -7, 31, 12, -12]
+    wrong = [47, -8, -8, 32, 12, -12]
     problem = km.first_mismatch(wrong, observed)
-    expect_true(problem == "item 2: expected -7, observed -8", f"comparison returned {problem!r}")
+    expect_true(problem == "item 2: expected -8, observed -7", f"comparison returned {problem!r}")
     try:
         expect(observed, wrong)
     except Mismatch:
