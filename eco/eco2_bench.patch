# =====================================================================
# eco2_bench.patch : ECO 2, reorder high-water flag cases in the bench
# =====================================================================
--- a/tb/vsr_tb.sv
+++ b/tb/vsr_tb.sv
@@ -758,7 +758,13 @@
             end
         end
         reg_expect(REG_ERROR, {27'h0, model.error}, {label, ": ERROR"});
-        reg_expect(REG_STATUS, {31'h0, model.in_bin}, {label, ": STATUS"});
+        // STATUS bit 2, the reorder high-water flag, follows the reorder
+        // buffer's occupancy, which the model does not track; the cases of
+        // test_rob_high check it.
+        reg_read(REG_STATUS, value);
+        if ((value & ~32'h4) !== {31'h0, model.in_bin}) begin
+            fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h with bit 2 free", label, value, {31'h0, model.in_bin}));
+        end
         $display("CHECK counters %s: visible %0d %0d %0d %0d, misses %0d %0d %0d %0d, L2 requests %0d, ERROR 0x%02h",
                  label, model.visible[0], model.visible[1], model.visible[2], model.visible[3],
                  model.misses[0], model.misses[1], model.misses[2], model.misses[3],
@@ -2518,6 +2524,85 @@
         end
         $display("CHECK DR-5 %0d reads of counters changing every cycle with the clk_reg phase swept, %0d increments between reads of one counter: monotonic and consistent with the records seen",
                  reads, delta_sum / (reads - 2));
+        reg_phase_shift = 0.0;
+        test_rob_high();
+    endtask
+
+    // =================================================================
+    // ECO 2: STATUS.rob_high (plan, section 17.3)
+    // =================================================================
+    // One draw of up to four chunks, every primitive visible, with
+    // prim_ready held low. The merge waits on chunk 0, whose records stay
+    // in slice 0 behind the output stage, while slices 1 to 3 fill their
+    // reorder queues: the buffer then holds 32 + 32 + (count - 96) entries.
+    task automatic rob_fill(int unsigned count, int settle);
+        plan_new();
+        void'(add_draw(count, 0, 0, 0, new_position_base(), INDEX_RANDOM, 0, 400));
+        plan_default_mode = CHUNK_ALL;
+        set_timing(4, 4, 0, 1000, 0, 0, 0, 1);
+        send_bin(0);
+        wait_words_sent();
+        wait_cycles(settle);
+    endtask
+
+    task automatic rob_drain(input string label);
+        set_timing(4, 4, 0, 1000, 0, 1000, 0, 1);
+        wait_quiet(label);
+    endtask
+
+    task automatic rob_high_expect(input bit want, input string label);
+        bit [31:0] value;
+        reg_read(REG_STATUS, value);
+        if (value[2] !== want) begin
+            fail($sformatf("%s: STATUS reads 0x%08h, rob_high expected %0d", label, value, want));
+        end
+    endtask
+
+    task automatic test_rob_high();
+        bit [31:0] value;
+        rob_high_expect(1'b0, "rob_high before the reorder cases");
+
+        // one entry under three quarters
+        rob_fill(127, 800);
+        rob_high_expect(1'b0, "95 reorder entries waiting");
+        rob_drain("95 reorder entries");
+        rob_high_expect(1'b0, "after 95 reorder entries drained");
+        $display("CHECK ECO 2 95 of 128 reorder entries: rob_high stays 0");
+
+        // three quarters: set, read while the buffer stays there, sticky
+        // after the buffer drains, then cleared by the read that returns it
+        rob_fill(128, 800);
+        rob_high_expect(1'b1, "96 reorder entries waiting");
+        rob_high_expect(1'b1, "read again while 96 entries wait, a setting cycle that meets the clearing read");
+        rob_drain("96 reorder entries");
+        rob_high_expect(1'b1, "rob_high after the buffer drained");
+        rob_high_expect(1'b0, "rob_high after the read that returned it");
+        reg_write(REG_STATUS, 32'h4);
+        rob_high_expect(1'b0, "rob_high after a write to STATUS");
+        $display("CHECK ECO 2 96 of 128 reorder entries: rob_high set, kept by a read in a setting cycle, sticky after the drain, cleared by a read");
+
+        // reads raised at every clk_reg phase of the cycles in which the
+        // buffer reaches 96: whatever the first read returns, the event is
+        // not lost
+        for (int k = 0; k < 12; k++) begin
+            plan_new();
+            void'(add_draw(128, 0, 0, 0, new_position_base(), INDEX_RANDOM, 0, 400));
+            plan_default_mode = CHUNK_ALL;
+            set_timing(4, 4, 0, 1000, 0, 0, 0, 1);
+            send_bin(0);
+            wait_words_sent();
+            wait_cycles(20 + 9 * k);
+            reg_phase_shift = 0.113 * real'(k);
+            reg_read(REG_STATUS, value);
+            wait_cycles(600);
+            rob_high_expect(1'b1, $sformatf("rob_high after a read raised %0d cycles into the fill", 20 + 9 * k));
+            rob_drain("reads swept over the fill");
+            rob_high_expect(1'b1, "rob_high after the sweep's drain");
+            rob_high_expect(1'b0, "rob_high cleared after the sweep's drain");
+        end
+        reg_phase_shift = 0.0;
+        check_counters("reorder high-water cases");
+        $display("CHECK ECO 2 reads raised over the cycles in which the buffer reaches 96: the setting event is never lost");
     endtask
 
     task automatic test_order();
@@ -2980,6 +3065,69 @@
             wait_quiet($sformatf("bin after reset %0d", k));
             check_counters($sformatf("bin after reset %0d", k));
         end
+        reset_rob_high();
+    endtask
+
+    // ECO 2: each reset alone while the reorder buffer holds 96 entries and
+    // rob_high is set, with a register access in the first clk_reg cycle
+    // after the reset ends (plan, section 17.3).
+    task automatic reset_rob_high();
+        bit [31:0] value;
+
+        // soft reset: rob_high kept
+        rob_fill(128, 800);
+        start_soft_reset(32'h3);
+        wait_soft_reset_done(32'h1);
+        rob_high_expect(1'b1, "rob_high read first after a soft reset");
+        rob_high_expect(1'b0, "rob_high cleared after a soft reset");
+        set_timing(4, 4, 0, 1000, 0, 1000, 0, 1);
+        rebaseline();
+        plan_random_bin(3, 300);
+        send_bin(100);
+        wait_quiet("bin after the soft reset with rob_high set");
+        check_counters("bin after the soft reset with rob_high set");
+        $display("CHECK ECO 2 soft reset in mid-traffic with rob_high set: the first read after it returns 1");
+
+        // the register domain's reset alone: rst_n low around one clk_reg
+        // edge and no clk_core edge, so that only the clk_reg synchronizer
+        // takes it; the core domain and rob_high keep their state
+        rob_fill(128, 800);
+        @(posedge clk_reg);
+        #(10.0 - 0.03);
+        rst_n = 1'b0;
+        #(0.5);
+        rst_n = 1'b1;
+        wait (reg_high_edges == 1);
+        reg_read(REG_STATUS, value);
+        if (value[2] !== 1'b1) begin
+            fail($sformatf("STATUS reads 0x%08h in the first access after the register domain's reset, rob_high expected 1", value));
+        end
+        reg_expect(REG_CONTROL, 32'h1, "CONTROL after the register domain's reset");
+        rob_drain("traffic through the register domain's reset");
+        rob_high_expect(1'b1, "rob_high after the register domain's reset and the drain");
+        rob_high_expect(1'b0, "rob_high cleared after the register domain's reset");
+        check_counters("after the register domain's reset");
+        $display("CHECK ECO 2 register domain's reset alone in mid-traffic: the first access after it reads rob_high 1, traffic and counters unaffected");
+
+        // rst_n: rob_high 0 in the first access after the reset
+        rob_fill(128, 800);
+        assert_reset();
+        repeat (5) @(posedge clk_reg);
+        release_reset();
+        wait (reg_high_edges == 2);
+        reg_read(REG_STATUS, value);
+        if (value !== 32'h0) begin
+            fail($sformatf("STATUS reads 0x%08h in the first access after rst_n, expected 0", value));
+        end
+        hold_exempt = 0;
+        wait_core_out_of_reset();
+        enable_block();
+        set_timing(4, 4, 0, 1000, 0, 1000, 0, 1);
+        plan_random_bin(3, 300);
+        send_bin(100);
+        wait_quiet("bin after rst_n with rob_high set");
+        check_counters("bin after rst_n with rob_high set");
+        $display("CHECK ECO 2 rst_n in mid-traffic with rob_high set: the first access after it reads STATUS 0");
     endtask
 
     // =================================================================
