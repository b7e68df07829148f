--- a/model/icic_model/formats.py
+++ b/model/icic_model/formats.py
@@ -45,7 +45,7 @@
 #   "release": 16 bits, frac 6, saturating at 65535 / 64 (releases 1.0 and 1.1)
 #   "eco1": a 16-bit mantissa and a 1-bit exponent, value m * 2^(6 e) / 64 (ECO 1)
 #   "unbounded": frac 6 with no saturation, for measuring the other two
-RHO_FORMAT = "release"
+RHO_FORMAT = "eco1"
 LLR_W, LLR_FRAC = 12, 4
 OUT_LLR_W = 6
 NOISE_W, NOISE_FRAC = 16, 16
