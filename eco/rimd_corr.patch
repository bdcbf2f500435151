--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -307,8 +307,8 @@
 
 The store word for ``(c, p)`` holds a 24-bit metric ``M``. The update is
 ``M' = min(M + E, 2^24 - 1)``, and the candidate's 30-bit floor sum ``F``
-grows by ``M' - M``. Positions at or beyond the window's ``WIN_LEN`` are
-updated and counted in ``F`` in this revision.
+grows by ``M' - M``. An antenna-symbol at a position at or beyond the
+window's ``WIN_LEN`` changes neither the store word nor ``F``.
 
 Windows
 ~~~~~~~
@@ -330,7 +330,10 @@
 The decision for a window uses its latched ``WIN_LEN`` (``W``) and
 ``THRESH_MULT`` (``T``):
 
-* Floor of candidate ``c``: ``floor_c = F_c / W``, truncated.
+* Floor of candidate ``c``: ``floor_c = F_c / W``, truncated. ``F_c`` holds
+  the positions below ``W`` only, so ``floor_c`` is the candidate's mean
+  metric over the window, in which a position without an antenna-symbol
+  counts as 0.
 * Threshold: ``thr_c = (floor_c * T) >> 4``, truncated.
 * Every metric ``M`` of candidate ``c`` at a position ``p < W`` with
   ``M >= thr_c`` is offered to the peak list. Metrics at ``p >= W`` are never
@@ -426,7 +429,7 @@
 ``ld_lane``         in     4             lane
 ``ld_addr``         in     8             bank word
 ``ld_data``         in     32            16 symbols, symbol ``i`` in bits ``2*i+1:2*i``
-``cfg_win_len``     in     7             ``WIN_LEN`` of the open window, 1 to 64
+``cfg_win_len``     in     7             ``WIN_LEN`` of the open window, 1 to 64, taken with each pass and the close
 ``cfg_scale``       in     5             ``SCALE`` of the open window
 ``cfg_clear``       in     1             pulse: clear every store word and floor sum
 ``cfg_close``       in     1             pulse: the window closes, start the drain
@@ -451,9 +454,12 @@
 ``bc_last`` on beat 71) of one antenna-symbol for one slot, with ``bc_addr =
 slot * 72 + beat``. Passes may follow each other without a gap. Every lane
 correlates its candidate of ``bc_slot`` and at ``bc_last`` adds the energy to
-store word ``slot * 64 + bc_pos``. ``cfg_scale`` must be stable from the first
-beat of a pass until the pass's update is done (the sequencer changes it only
-at a window start, after the passes have retired).
+store word ``slot * 64 + bc_pos``, if ``bc_pos`` is below ``cfg_win_len`` at
+that beat. ``cfg_scale`` must be stable from the first beat of a pass until
+the pass's update is done (the sequencer changes it only at a window start,
+after the passes have retired). ``cfg_win_len`` must carry the pass's window
+length at ``bc_last``, so the sequencer presents the open window's length
+from its first beat on.
 
 Bank load
 ~~~~~~~~~
@@ -467,6 +473,11 @@
 
 Store word ``slot * 64 + pos`` holds the 24-bit metrics of the ``LANES``
 candidates of that slot, split over the two 256x128 SRAMs. A pass's read-add-write and the candidates' floor sums use one write enable.
+That enable is low for a pass whose ``bc_pos`` was at or beyond
+``cfg_win_len`` at its last beat, so such a pass changes neither the word
+nor the floor sums. The compare is taken at the last beat and held with the
+pass, so a length changed after the beat, even before the update is written,
+does not affect it.
 
 ``cfg_clear`` zeroes every word and floor sum. ``dr_busy`` is high from the
 pin register of the pulse until the clear is complete. ``cfg_clear`` is given
--- a/rtl/rimd_corr.sv
+++ b/rtl/rimd_corr.sv
@@ -105,7 +105,7 @@
 
   logic [1:0] pass_slot;
   logic [5:0] pass_position;
-  logic [6:0] pass_window_length;
+  logic       pass_inside;
   logic [4:0] pass_scale;
   logic       pass_end;
 
@@ -115,7 +115,7 @@
     if (pass_end) begin
       pass_slot <= bc_slot_pin;
       pass_position <= bc_pos_pin;
-      pass_window_length <= cfg_win_len_pin;
+      pass_inside <= {1'b0, bc_pos_pin} < cfg_win_len_pin;
       pass_scale <= cfg_scale_pin;
     end
   end
@@ -264,7 +264,7 @@
     .energy               (lane_energy),
     .update_slot          (pass_slot),
     .update_position      (pass_position),
-    .update_window_length (pass_window_length),
+    .update_inside        (pass_inside),
     .clear_request        (cfg_clear_pin),
     .close_request        (cfg_close_pin),
     .window_length        (cfg_win_len_pin),
--- a/rtl/rimd_corr_store.sv
+++ b/rtl/rimd_corr_store.sv
@@ -11,7 +11,7 @@
   input  logic [LANES-1:0][23:0] energy,
   input  logic [1:0]             update_slot,
   input  logic [5:0]             update_position,
-  input  logic [6:0]             update_window_length,  // held for a write gate by position
+  input  logic                   update_inside,  // position below the pass's WIN_LEN
 
   input  logic                   clear_request,
   input  logic                   close_request,
@@ -121,7 +121,7 @@
     end
     else begin
       mem_enable <= update_write_want | update_read_grant | walk_grant;
-      update_write <= update_write_want;
+      update_write <= update_write_want & update_inside;
       clear_write <= walk_grant & walk_is_write;
       read_update_0 <= update_read_grant;
       read_update_1 <= read_update_0;
--- a/tests/unit/rimd_corr_unit_tb.sv
+++ b/tests/unit/rimd_corr_unit_tb.sv
@@ -2,7 +2,7 @@
 
   parameter int LANES = 8;
   parameter int PART = 2;
-  parameter bit STORE_BEYOND_WINDOW = 1'b1;
+  parameter bit STORE_BEYOND_WINDOW = 1'b0;
   localparam int ITEMS = 3 * LANES;
   localparam longint METRIC_MAX = 64'hffffff;
 
