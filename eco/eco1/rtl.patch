diff -ruN a/rtl/icic_demapper.sv b/rtl/icic_demapper.sv
--- a/rtl/icic_demapper.sv
+++ b/rtl/icic_demapper.sv
@@ -29,12 +29,13 @@
 );
 
   localparam int STEP_W = 12;
-  localparam int WEIGHT_W = PE_W + STEP_W;           // rho_e * c, unsigned
+  localparam int WEIGHT_W = PE_MANT_W + STEP_W;      // mantissa of rho_e * c, unsigned
   localparam int FACTOR_W = WEIGHT_W + 1;            // rho_e * c * delta, signed, below 2^28
   localparam int ERROR_W = XE_W + 1;
   localparam int FULL_W = FACTOR_W + ERROR_W;
   localparam int LLR_SHIFT = 2 * XE_FRAC + PE_FRAC - LLR_FRAC - 2;
   localparam int KEPT_W = FULL_W - LLR_SHIFT;        // product bits 44 down to 23 for the LLRs
+  localparam int WIDE_W = KEPT_W + PE_EXP_SHIFT;     // product bits 44 down to 17 at exponent 1
   localparam int LATENCY = 10;
 
   // SCHEDULE
@@ -188,6 +189,7 @@
   // Axis 0 forms rho_e * c in phase 3 from operands that its pipeline registers take in phase 2,
   // and each axis forms rho_e * c * delta * e for its four bits in phases 5 to 8.
   logic [WEIGHT_W-1:0]           weight;
+  logic                          weight_exponent;    // rho_e's exponent, held with the weight
   logic signed [FACTOR_W-1:0]    factor [2];
   logic signed [ERROR_W-1:0]     error [2];
   logic                          unused;
@@ -201,6 +203,7 @@
 
   always_ff @(posedge weight_clk) begin
     weight <= WEIGHT_W'(full[0]);
+    weight_exponent <= rho[PE_W-1];
   end
 
   // TABLE READ
@@ -258,7 +261,7 @@
     end
     if (phase[2]) begin
       direct[0] = 1'b1;
-      direct_factor[0] = FACTOR_W'(rho);
+      direct_factor[0] = FACTOR_W'(rho[PE_MANT_W-1:0]);
       direct_error[0] = ERROR_W'(step);
     end
   end
@@ -300,13 +303,17 @@
   end
 
   // ROUND AND SATURATE
-  logic signed [KEPT_W:0]        rounded [2];
+  // At exponent 1 the LLR is the product scaled up by 2^PE_EXP_SHIFT, so it is taken that many
+  // bits lower and saturates as before.
+  logic signed [WIDE_W-1:0]      wide [2];
+  logic signed [WIDE_W:0]        rounded [2];
   logic signed [LLR_W-1:0]       llr_value [2];
   logic [2*LLR_W-1:0]            pair;
 
   always_comb begin
     for (int axis = 0; axis < 2; axis++) begin
-      rounded[axis] = ((KEPT_W+1)'(kept[axis]) + 1) >>> 1;
+      wide[axis] = weight_exponent ? $signed(product[axis][SHARE_P_W-1 -: WIDE_W]) : WIDE_W'(kept[axis]);
+      rounded[axis] = ((WIDE_W+1)'(wide[axis]) + 1) >>> 1;
       if (kept_unused) begin
         llr_value[axis] = '0;
       end else if (rounded[axis] > (2 ** (LLR_W - 1) - 1)) begin
diff -ruN a/rtl/icic_pkg.sv b/rtl/icic_pkg.sv
--- a/rtl/icic_pkg.sv
+++ b/rtl/icic_pkg.sv
@@ -52,8 +52,10 @@
   // EXTRINSIC OUTPUT
   parameter int XE_W = 16;                      // extrinsic mean, frac 12
   parameter int XE_FRAC = 12;
-  parameter int PE_W = 16;                      // extrinsic precision 1/v, frac 6
+  parameter int PE_W = 17;                      // extrinsic precision 1/v: exponent bit, then mantissa
+  parameter int PE_MANT_W = 16;                 // frac 6 at exponent 0
   parameter int PE_FRAC = 6;
+  parameter int PE_EXP_SHIFT = 6;               // exponent 1 scales the mantissa by 2^6
   parameter int LLR_W = 12;                     // internal LLR in nats, frac 4
   parameter int LLR_FRAC = 4;
 
diff -ruN a/rtl/icic_substitution.sv b/rtl/icic_substitution.sv
--- a/rtl/icic_substitution.sv
+++ b/rtl/icic_substitution.sv
@@ -698,6 +698,7 @@
 
   logic [15:0]                  quotient_mean [2];
   logic [15:0]                  quotient_rho;
+  logic                         exponent_rho;
 
   for (genvar n = 0; n < 2; n++) begin : g_mean
     icic_substitution_divider #(
@@ -709,20 +710,23 @@
       .start(phase[PH_TAIL]),
       .numerator(MEAN_NUM_W'(tail_gain[n]) << GAIN_SHIFT),
       .divisor(divisor_gap),
-      .quotient(quotient_mean[n])
+      .quotient(quotient_mean[n]),
+      .exponent()
     );
   end
 
   icic_substitution_divider #(
     .NUM_W(RHO_NUM_W),
     .DEN_W(PV_W),
-    .PAIRED(1'b1)
+    .PAIRED(1'b1),
+    .EXPONENT_SHIFT(PE_EXP_SHIFT)
   ) u_rho_divider (
     .clk(clk),
     .start(phase[PH_DIVIDE]),
     .numerator(RHO_NUM_W'(gap_value) << RHO_SHIFT),
     .divisor(divisor_rho),
-    .quotient(quotient_rho)
+    .quotient(quotient_rho),
+    .exponent(exponent_rho)
   );
 
   // RESULT
@@ -744,7 +748,7 @@
   end
 
   always_ff @(posedge clk) begin
-    rho_e <= quotient_rho;
+    rho_e <= {exponent_rho, quotient_rho};
     for (int n = 0; n < 2; n++) begin
       if (result_mean[n] > (XE_W+3)'(2 ** (XE_W - 1) - 1)) begin
         xe[n*XE_W +: XE_W] <= XE_W'(2 ** (XE_W - 1) - 1);
diff -ruN a/rtl/icic_substitution_divider.sv b/rtl/icic_substitution_divider.sv
--- a/rtl/icic_substitution_divider.sv
+++ b/rtl/icic_substitution_divider.sv
@@ -3,13 +3,15 @@
   parameter int NUM_W = 34,
   parameter int DEN_W = 19,
   parameter bit REGISTERED = 1'b0,              // round in a cycle of its own
-  parameter bit PAIRED = 1'b0                   // the first two steps of a cycle as one radix-4 step
+  parameter bit PAIRED = 1'b0,                  // the first two steps of a cycle as one radix-4 step
+  parameter int EXPONENT_SHIFT = 0              // nonzero: a quotient of 2^16 or more is divided by 2^EXPONENT_SHIFT
 ) (
   input  logic              clk,
   input  logic              start,               // at most one every seven cycles
   input  logic [NUM_W-1:0]  numerator,
   input  logic [DEN_W-1:0]  divisor,             // held from start until the last step
-  output logic [15:0]       quotient             // valid seven cycles after start, or eight when registered
+  output logic [15:0]       quotient,            // valid seven cycles after start, or eight when registered
+  output logic              exponent             // set with the quotient that EXPONENT_SHIFT divided
 );
 
   localparam int QUOTIENT_W = 18;               // two bits below the result for the rounding
@@ -22,6 +24,8 @@
   logic [2:0]             step_bits;
   logic [16:0]            rounded;
   logic [15:0]            limited;
+  logic                   scaled;               // the quotient reaches 2^16 unscaled
+  logic [NUM_W-1:0]       aligned;
 
   // THREE RESTORING STEPS
   // Paired, the first two steps compare against d, 2d and 3d at once, so a cycle holds two
@@ -83,16 +87,33 @@
   // at the load and the division runs on the remaining 18 bits. Nothing holds after the sixth
   // step: the quotient is read in the cycle before the next step changes it, and the bits of
   // the cycle of the load are shifted out by then.
+  // With an exponent, that case divides the numerator shifted down instead, and only a quotient
+  // that reaches 2^16 after the shift saturates. Both comparisons run side by side.
+  if (EXPONENT_SHIFT > 0) begin : g_exponent
+    assign scaled = (numerator >> 16) >= NUM_W'(divisor);
+    assign aligned = scaled ? numerator >> EXPONENT_SHIFT : numerator;
+
+    always_ff @(posedge clk) begin
+      if (start) begin
+        exponent <= scaled;
+      end
+    end
+  end else begin : g_plain
+    assign scaled = 1'b0;
+    assign aligned = numerator;
+    assign exponent = 1'b0;
+  end
+
   always_ff @(posedge clk) begin
     if (start) begin
-      overflow <= (numerator >> 16) >= NUM_W'(divisor);
+      overflow <= (numerator >> (16 + EXPONENT_SHIFT)) >= NUM_W'(divisor);
     end
   end
 
   always_ff @(posedge clk) begin
     if (start) begin
-      remainder <= DEN_W'(numerator >> 16);
-      dividend <= {numerator[15:0], 2'b00};
+      remainder <= DEN_W'(aligned >> 16);
+      dividend <= {aligned[15:0], 2'b00};
     end else begin
       remainder <= next_remainder;
       dividend <= dividend << 3;
