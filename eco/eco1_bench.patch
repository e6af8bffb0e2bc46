# =====================================================================
# eco1_bench.patch : ECO 1, draw-end code in the model and bench
# =====================================================================
--- a/tb/vsr_model_pkg.sv
+++ b/tb/vsr_model_pkg.sv
@@ -259,6 +259,7 @@
         bit              run_visible  [SLICES];
         int unsigned     run_left     [SLICES];
         bit              share_failed [SLICES];
+        bit              draw_end     [SLICES];
         longint unsigned chunk_count;
 
         // cache banks
@@ -454,6 +455,14 @@
                 end
                 length = length * 2 + value;
             end
+            // ECO 1: the reserved code is the draw-end code (plan, section 17.2)
+            if (!kind && zeros == 16 && length == 131071) begin
+                run_visible[slice] = 0;
+                run_left[slice] = 0;
+                draw_end[slice] = 1;
+                culled[slice]++;
+                return 1;
+            end
             if (length > 65536) begin
                 return 0;
             end
@@ -574,6 +583,11 @@
                             break;
                         end
                     end
+                    if (draw_end[s]) begin
+                        draw_end[s] = 0;
+                        done = share;
+                        break;
+                    end
                     take = run_left[s];
                     if (take > share - done) begin
                         take = share - done;
--- a/tb/vsr_tb.sv
+++ b/tb/vsr_tb.sv
@@ -2002,6 +2002,196 @@
         $display("CHECK DR-4 %s in slice %0d: error bit set, rest of the share culled, next bin clean", label, slice);
     endtask
 
+    // =================================================================
+    // ECO 1: draw-end codes (plan, section 17.2)
+    // =================================================================
+    // Start and end of each draw's share in a slice, counted in
+    // primitives of the slice's share of the bin.
+    longint unsigned share_start [4][$];
+    longint unsigned share_end   [4][$];
+
+    function automatic void plan_shares();
+        longint unsigned chunk_number;
+        longint unsigned position [4];
+        for (int s = 0; s < 4; s++) begin
+            share_start[s].delete();
+            share_end[s].delete();
+            position[s] = 0;
+        end
+        chunk_number = 0;
+        foreach (plan_draw[i]) begin
+            for (int s = 0; s < 4; s++) begin
+                share_start[s].push_back(position[s]);
+                position[s] += share_length(plan_draw[i].count, int'(chunk_number % 4), s);
+                share_end[s].push_back(position[s]);
+            end
+            chunk_number += (plan_draw[i].count + 31) / 32;
+        end
+    endfunction
+
+    // Runs of the planned bits of a slice from `first` up to `last`.
+    function automatic void encode_range(int s, longint unsigned first, longint unsigned last);
+        longint unsigned i;
+        int unsigned     length;
+        bit              kind;
+        i = first;
+        while (i < last) begin
+            kind = plan_bits[s][i];
+            length = 1;
+            while (i + length < last && plan_bits[s][i + length] == kind && length < 65536) begin
+                length++;
+            end
+            push_code(s, kind, length);
+            i += length;
+        end
+    endfunction
+
+    // The draw whose share holds primitive `at` of the slice, else -1.
+    function automatic int draw_holding(int s, longint unsigned at);
+        foreach (share_start[s][d]) begin
+            if (share_start[s][d] <= at && at < share_end[s][d]) begin
+                return d;
+            end
+        end
+        return -1;
+    endfunction
+
+    // The slice's codes with a draw-end code at each primitive of `at`, in
+    // increasing order; the codes go on at the end of the share of the draw
+    // that holds that primitive, and one past the share of the bin stands
+    // after every other code.
+    function automatic void encode_draw_ends(int s, longint unsigned at[$]);
+        longint unsigned position;
+        int              d;
+        plan_code[s].delete();
+        position = 0;
+        foreach (at[k]) begin
+            if (at[k] < position) begin
+                fail("draw-end code placed inside a skipped share; the case is built wrongly");
+            end
+            encode_range(s, position, at[k]);
+            push_special(s, CODE_RESERVED, 1'b0, 0);
+            d = draw_holding(s, at[k]);
+            position = (d < 0) ? plan_bits[s].size() : share_end[s][d];
+        end
+        encode_range(s, position, plan_bits[s].size());
+    endfunction
+
+    // The first primitive of the first draw whose share in the slice is
+    // longer than `offset`, plus `offset`.
+    function automatic longint unsigned share_point(int s, int unsigned offset, int first_draw);
+        for (int d = first_draw; d < share_start[s].size(); d++) begin
+            if (share_end[s][d] - share_start[s][d] > offset) begin
+                return share_start[s][d] + offset;
+            end
+        end
+        fail("no share long enough for a draw-end case; the case is built wrongly");
+        return 0;
+    endfunction
+
+    // Place of a draw-end code of each kind: 0 inside a draw's share, after
+    // visible records of its chunk; 1 at a chunk boundary; 2 at the end of a
+    // share, so that it applies to the next draw with primitives in the
+    // slice; 3 at the first primitive of the bin's last share, as the
+    // slice's last code; 4 past the slice's share of the bin.
+    function automatic longint unsigned draw_end_point(int s, int kind);
+        case (kind)
+            0: return share_point(s, 13 + 2 * s, 1);
+            1: return share_point(s, 32, 0);
+            2: return share_end[s][0];
+            3: return share_start[s][share_start[s].size() - 1];
+            default: return plan_bits[s].size();
+        endcase
+    endfunction
+
+    task automatic draw_end_bin(int kind_of [4], string label);
+        longint unsigned at [$];
+        plan_new();
+        void'(add_draw(200, 0, 0, 0, new_position_base(), INDEX_RANDOM, 0, 400));
+        void'(add_draw(150, 1, 1, 1, new_position_base(), INDEX_RANDOM, 0, 400));
+        void'(add_draw(170, 0, 1, 0, new_position_base(), INDEX_RANDOM, 0, 400));
+        plan_default_mode = CHUNK_ALL;
+        plan_visibility();
+        for (int s = 0; s < 4; s++) begin
+            for (int i = 0; i < plan_bits[s].size(); i++) begin
+                plan_bits[s][i] = (i % 7 != 3);
+            end
+        end
+        plan_shares();
+        for (int s = 0; s < 4; s++) begin
+            at.delete();
+            at.push_back(draw_end_point(s, kind_of[s]));
+            encode_draw_ends(s, at);
+        end
+        emit_code_bin();
+        wait_quiet(label);
+        check_counters(label);
+        if (model.error != 5'h0) begin
+            fail($sformatf("%s: the model found a format error; the case is built wrongly", label));
+        end
+        $display("CHECK ECO 1 %s: draw-end kinds %0d %0d %0d %0d in slices 0 to 3, records, counters and ERROR match",
+                 label, kind_of[0], kind_of[1], kind_of[2], kind_of[3]);
+    endtask
+
+    task automatic draw_end_cases();
+        int              kind_of [4];
+        longint unsigned at [$];
+        longint unsigned point;
+        // each kind in every slice, followed by the bin's later draws
+        for (int r = 0; r < 5; r++) begin
+            for (int s = 0; s < 4; s++) begin
+                kind_of[s] = (s + r) % 5;
+            end
+            draw_end_bin(kind_of, $sformatf("draw-end codes, round %0d", r));
+        end
+
+        // a draw-end code in every draw of every slice, at random places
+        plan_new();
+        for (int d = 0; d < 6; d++) begin
+            void'(add_draw(rng.range(1, 300), rng.below(2), rng.below(2), rng.below(3), new_position_base(), INDEX_RANDOM, 0, 400));
+        end
+        plan_default_mode = CHUNK_RANDOM;
+        plan_visibility();
+        plan_shares();
+        for (int s = 0; s < 4; s++) begin
+            at.delete();
+            foreach (share_start[s][d]) begin
+                if (share_end[s][d] > share_start[s][d]) begin
+                    point = share_start[s][d] + rng.below(int'(share_end[s][d] - share_start[s][d]));
+                    at.push_back(point);
+                end
+            end
+            encode_draw_ends(s, at);
+        end
+        emit_code_bin();
+        wait_quiet("draw-end codes in every draw");
+        check_counters("draw-end codes in every draw");
+        $display("CHECK ECO 1 a draw-end code in every draw of every slice: records and counters match");
+
+        // shares over 65,536 primitives, skipped in two steps
+        plan_new();
+        void'(add_draw(4 * 70016, 0, 0, 0, new_position_base(), INDEX_HASH, 0, 0));
+        void'(add_draw(100, 0, 0, 0, new_position_base(), INDEX_RANDOM, 0, 400));
+        plan_default_mode = CHUNK_RANDOM;
+        plan_visibility();
+        plan_shares();
+        for (int s = 0; s < 4; s++) begin
+            at.delete();
+            at.push_back(64 * s + 5);
+            encode_draw_ends(s, at);
+        end
+        emit_code_bin();
+        wait_quiet("draw-end codes over long shares");
+        check_counters("draw-end codes over long shares");
+        $display("CHECK ECO 1 draw-end codes over shares of 70,016 primitives, then the next draw: records and counters match");
+
+        plan_random_bin(4, 300);
+        send_bin(100);
+        wait_quiet("clean bin after the draw-end codes");
+        check_counters("clean bin after the draw-end codes");
+        reg_expect(REG_ERROR, 32'h0, "ERROR after the draw-end codes");
+    endtask
+
     task automatic test_errors();
         bit [47:0]       base;
         longint unsigned share;
@@ -2012,7 +2202,7 @@
         int              m;
         enable_block();
         set_timing(2, 30, 1, 900, 100, 900, 5, 30);
-        error_case(0, 0, "reserved code");
+        draw_end_cases();
         error_case(1, 1, "length prefix of 17 zeros");
         error_case(2, 2, "length above 65536");
         error_case(3, 3, "run past the bin end");
@@ -2147,7 +2337,7 @@
         set_timing(2, 20, 1, 1000, 0, 1000, 0, 1);
 
         // an error bit that must survive the soft resets
-        error_bin(0, 2, "reserved code before the soft resets");
+        error_bin(1, 2, "length prefix of 17 zeros before the soft resets");
         reg_expect(REG_ERROR, 32'h4, "ERROR before the soft resets");
         check_l2_counters("before the soft resets");
 
