# =====================================================================
# eco1_slice.patch : ECO 1, draw-end skip in the skip unit
# =====================================================================
--- a/rtl/vsr_skip.sv
+++ b/rtl/vsr_skip.sv
@@ -47,6 +47,8 @@
 
     localparam logic [1:0] CODE_CULLED   = 2'd0;
     localparam logic [1:0] CODE_VISIBLE  = 2'd1;
+    localparam logic [1:0] CODE_DRAW_END = 2'd2;
+    localparam logic [1:0] CODE_ERROR    = 2'd3;
 
     localparam logic [16:0] LONGEST_RUN  = 17'h10000;
 
@@ -135,6 +137,7 @@
     logic        walk_ok;
     logic        run_visible;
     logic        run_culled;
+    logic        run_draw_end;
     logic        run_bad;
     logic        offer_visible;
     logic        visible_step;
@@ -240,22 +243,24 @@
     assign walk_ok   = ~event_held[1] & ~backlog;
 
     assign run_visible = run_held & (run_kind == CODE_VISIBLE);
-    assign run_culled  = run_held & (run_kind == CODE_CULLED);
-    assign run_bad     = run_held & run_kind[1];
+    assign run_culled   = run_held & (run_kind == CODE_CULLED);
+    assign run_draw_end = run_held & (run_kind == CODE_DRAW_END);
+    assign run_bad      = run_held & (run_kind == CODE_ERROR);
 
     assign offer_visible = active & ~failed & run_visible & walk_ok;
     assign vis_valid     = offer_visible & (~cur_clear | base_ready);
     assign base_valid    = offer_visible & cur_clear & vis_ready;
     assign visible_step  = vis_valid & vis_ready;
-    assign culled_step   = active & walk_ok & (failed | run_culled);
+    assign culled_step   = active & walk_ok & (failed | run_culled | run_draw_end);
     assign step          = visible_step | culled_step;
     assign error_found   = active & ~failed & run_bad;
 
     // Step arithmetic, all from registers
-    // After an error the rest of the share is passed as culled runs of
-    // the longest length, which bounds the chunks closed in one cycle.
+    // After an error, and for a draw-end code, the rest of the share is
+    // passed as culled runs of the longest length, which bounds the
+    // chunks closed in one cycle; the draw's end then loads slot_pos.
     always_comb begin
-        if (failed) begin
+        if (failed || run_draw_end) begin
             amount = LONGEST_RUN;
         end else if (run_visible) begin
             amount = 17'd1;
@@ -277,7 +282,7 @@
 
     assign left_cut   = run_visible ? 17'd1 : share_rest[16:0];
     assign left_after = run_left - left_cut;
-    assign run_done   = visible_step ? (run_left == 17'd1) : (culled_step & ~failed & run_fits);
+    assign run_done   = visible_step ? (run_left == 17'd1) : (culled_step & ~failed & (run_draw_end ? draw_end_step : run_fits));
     assign draw_done  = cur_draw & (cur_empty_share | (step & draw_end_step));
 
     // Bin end: an open run is an error, then every chunk is reported
