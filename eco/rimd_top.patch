--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -334,10 +334,11 @@
   the positions below ``W`` only, so ``floor_c`` is the candidate's mean
   metric over the window, in which a position without an antenna-symbol
   counts as 0.
-* Threshold: ``thr_c = (floor_c * T) >> 4``, truncated.
+* Threshold: ``thr_c = (floor_c * T + 15) >> 4``, rounded up.
 * Every metric ``M`` of candidate ``c`` at a position ``p < W`` with
-  ``M >= thr_c`` is offered to the peak list. Metrics at ``p >= W`` are never
-  offered.
+  ``M > thr_c`` is offered to the peak list. A metric equal to its threshold
+  is not offered, so with ``T`` = 0 or a floor of 0 only metrics of 1 or
+  more are. Metrics at ``p >= W`` are never offered.
 * Offer order: position 0 to ``W - 1``; within a position, candidate 0 to 95.
 * The peak list holds up to eight entries sorted by metric, highest first. An
   offered metric is inserted behind every entry whose metric is greater or
--- a/rtl/rimd_decision.sv
+++ b/rtl/rimd_decision.sv
@@ -337,12 +337,12 @@
   );
 
   // threshold pipeline
-  // A metric M is offered when M >= (floor * T) >> 4, which is
-  // {M, 4'hF} >= floor * T. The stage registers load every cycle and only
-  // the valid bits follow the pops: a, the floor off the bank; b and c, the
-  // partial products down to carry-save form; d, {M, 4'hF} - product in
-  // carry-save form and its carries by groups of six bits. The sign then
-  // goes to the input register of the peak list.
+  // A metric M is offered when M > ceil(floor * T / 16), which is
+  // {M, 4'h0} >= floor * T + 16. The stage registers load every cycle and
+  // only the valid bits follow the pops: a, the floor off the bank; b and c,
+  // the partial products plus 16 down to carry-save form; d,
+  // {M, 4'h0} - (product + 16) in carry-save form and its carries by groups
+  // of six bits. The sign then goes to the input register of the peak list.
   always_ff @(posedge clk) begin
     if (!unit_rst_n) begin
       a_valid_q <= 1'b0;
@@ -368,13 +368,16 @@
     {level2_sum[0], level2_carry[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
     {level2_sum[1], level2_carry[1]} = compress(level1_carry[1], partial[6], partial[7]);
     {level3_sum, level3_carry}       = compress(b_row_q[0], b_row_q[1], b_row_q[2]);
-    {product_sum, product_carry}     = compress(level3_sum, level3_carry, b_row_q[3]);
+    // b_row_q[3] is zero below bit 7, so inverting bit 4 adds exactly 16.
+    // An OR would add the same but leave that bit's flip-flop unread, and the
+    // layout change must not remove a register.
+    {product_sum, product_carry}     = compress(level3_sum, level3_carry, b_row_q[3] ^ 37'h10);
   end
 
   // X - S - C is X + ~S + ~C + 2: one 2 goes into the free carry bit, the
   // other is the carry into bit 0.
   always_comb begin
-    {difference_sum, difference_carry} = compress({9'd0, c_metric_q, 4'hF}, ~c_sum_q, ~c_carry_q);
+    {difference_sum, difference_carry} = compress({9'd0, c_metric_q, 4'h0}, ~c_sum_q, ~c_carry_q);
     difference_carry[0] = 1'b1;
     bit_generate  = difference_sum[35:0] & difference_carry[35:0];
     bit_propagate = difference_sum[35:0] | difference_carry[35:0];
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -757,13 +757,17 @@
     case.start()
     case.primer()
     case.positions(range(3), signals={1: (21, 900)})
-    case.symbol(case.random.randrange(192), 0)
+    case.symbol(case.random.randrange(192), 0, shift=15)
 
-    # With THRESH 0 every metric of the drain is offered, so the peak list
-    # inserts in nearly every cycle of its 6,144 offers. rst_n falls at eight
-    # successive clk offsets well inside them.
+    # With THRESH 0 every metric above 0 is offered. Each drained window opens
+    # with a quiet antenna-symbol at position 0, and its noise grows fourfold
+    # from position to position around the reset point, near position 18 of
+    # the drain, so that the peak list keeps inserting there. rst_n falls at
+    # eight successive clk offsets inside those insertions.
     for offset in range(8):
         case.reader_off()
+        for position in range(14, 25):
+            case.symbol(case.random.randrange(192), position, shift=26 - position, model=False)
         for position in (63, 0):
             case.symbol(case.random.randrange(192), position, model=False)
         case.poll(rm.CORE_STATUS, 8, 8)
@@ -787,7 +791,7 @@
         case.reader_on()
         case.primer()
         case.positions(range(3), signals={offset % 3: (22 + offset, 900)})
-        case.symbol(case.random.randrange(192), 0)
+        case.symbol(case.random.randrange(192), 0, shift=15)
     case.stop()
     case.finish()
     return case
--- a/tests/unit/rimd_decision_unit_tb.sv
+++ b/tests/unit/rimd_decision_unit_tb.sv
@@ -5,7 +5,7 @@
   import rimd_pkg::*;
 
   // reference rule: offered if M >= floor(P / 16), or if M > ceil(P / 16)
-  parameter bit ROUND_UP = 1'b0;
+  parameter bit ROUND_UP = 1'b1;
 
   localparam int GROUP = SLOTS * LANES;
   localparam int CREDITS = 8;
