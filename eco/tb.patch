--- a/tb/dpd_bench_pkg.sv
+++ b/tb/dpd_bench_pkg.sv
@@ -154,6 +154,7 @@
     logic core_pin_1;
     logic core_pin_2;
     logic blank_port;
+    logic blank_before;
     item_t pipe [LATENCY + 1];
     logic [31:0] model_index;
     logic [15:0] prev1_i;
@@ -227,6 +228,18 @@
     longint compared_taps;
     int saturation_hits [8];
 
+    // Port history of the blank checks, by clk_core edge
+    localparam int HISTORY = 256;
+    logic history_blank [HISTORY];
+    logic history_dac_valid [HISTORY];
+    logic history_dac_zero [HISTORY];
+    logic history_tap_valid [HISTORY];
+    logic history_tap_zero [HISTORY];
+
+    function int history_slot(input longint edge_number);
+      return int'(edge_number % HISTORY);
+    endfunction
+
     function logic [31:0] index_distance(input logic [31:0] target, input logic [31:0] index);
       return target - index;
     endfunction
@@ -250,6 +263,12 @@
         seen_dac_valid = vif.dac_valid;
         seen_dac_i = vif.dac_i;
         seen_dac_q = vif.dac_q;
+        history_dac_valid[history_slot(core_edge - 1)] = vif.dac_valid;
+        history_dac_zero[history_slot(core_edge - 1)] = {vif.dac_i, vif.dac_q} == '0;
+        if (core_edge >= 2) begin
+          history_tap_valid[history_slot(core_edge - 2)] = vif.tap_valid;
+          history_tap_zero[history_slot(core_edge - 2)] = {vif.tap_out_i, vif.tap_out_q} == '0;
+        end
 
         // Compare what the design launched at the previous edge
         if (expect_known) begin
@@ -354,12 +373,12 @@
           expect_tap_out_i = expect_dac_i;
           expect_tap_out_q = expect_dac_q;
 
-          // Output port, masked by the blank sampled at the previous edge
+          // Output port, masked by the blank sampled at either of the two previous edges
           expect_dac_item = pipe[LATENCY];
-          expect_dac_blanked = blank_port;
+          expect_dac_blanked = blank_port | blank_before;
           expect_dac_valid = expect_dac_item.valid;
-          expect_dac_i = (expect_dac_item.valid && !blank_port) ? expect_dac_item.out_i : 16'd0;
-          expect_dac_q = (expect_dac_item.valid && !blank_port) ? expect_dac_item.out_q : 16'd0;
+          expect_dac_i = (expect_dac_item.valid && !expect_dac_blanked) ? expect_dac_item.out_i : 16'd0;
+          expect_dac_q = (expect_dac_item.valid && !expect_dac_blanked) ? expect_dac_item.out_q : 16'd0;
 
           // A swap is certainly complete once its marked sample has left the output layer
           if (swap_live && swap_marked && core_edge >= swap_mark_edge + LATENCY + 1) begin
@@ -369,7 +388,9 @@
             swaps_landed++;
           end
         end
+        blank_before = blank_port;
         blank_port = vif.dac_blank;
+        history_blank[history_slot(core_edge)] = vif.dac_blank;
         -> core_tick;
       end
     endtask
@@ -1418,16 +1439,17 @@
     // Blank
 
     // Edges from the one that samples blank to the launch of the first output that follows it
+    longint blank_edge;
+
     task measure_blank(input logic level, output int edges);
-      longint sampling_edge;
       core_step();
       blank_level = level;
-      sampling_edge = core_edge + 1;
+      blank_edge = core_edge + 1;
       edges = -1;
       for (int wait_edges = 0; wait_edges < 8 && edges < 0; wait_edges++) begin
         core_step();
-        if (core_edge - 1 >= sampling_edge && seen_dac_valid && ((seen_dac_i == 0 && seen_dac_q == 0) == level))
-          edges = int'(core_edge - 1 - sampling_edge) + 1;
+        if (core_edge - 1 >= blank_edge && seen_dac_valid && ((seen_dac_i == 0 && seen_dac_q == 0) == level))
+          edges = int'(core_edge - 1 - blank_edge) + 1;
       end
     endtask
 
@@ -1439,9 +1461,111 @@
       blank_level = 1'b0;
     endtask
 
+    // Check every launch from first to last against the blank rule: a valid sample is zero on dac_* and
+    // tap_out_*, with tap_valid low, exactly when blank was sampled high at one of the two edges before it
+    task check_blank_launches(input string what, input longint first, input longint last, output int zeroed,
+                              output int guarded);
+      logic by_blank;
+      logic by_guard;
+      int slot;
+      zeroed = 0;
+      guarded = 0;
+      while (core_edge < last + 2) core_step();
+      for (longint launch = first; launch <= last; launch++) begin
+        slot = history_slot(launch);
+        by_blank = history_blank[history_slot(launch - 1)];
+        by_guard = history_blank[history_slot(launch - 2)] && !by_blank;
+        if (!history_dac_valid[slot]) continue;
+        if (by_blank || by_guard) begin
+          if (history_dac_zero[slot] && !history_tap_valid[slot] && history_tap_zero[slot]) begin
+            zeroed++;
+            if (by_guard) guarded++;
+          end else begin
+            fail($sformatf("%s: launch at edge %0d is zeroed by %s, but dac zero %b, tap_valid %b, tap_out zero %b",
+                           what, launch, by_blank ? "blank" : "the guard", history_dac_zero[slot],
+                           history_tap_valid[slot], history_tap_zero[slot]));
+          end
+        end else if (!history_tap_valid[slot]) begin
+          fail($sformatf("%s: sample launched at edge %0d has tap_valid low without blank at edge %0d or %0d", what,
+                         launch, launch - 1, launch - 2));
+        end
+      end
+    endtask
+
+    // Zero samples after the one that the last blanked edge zeroes, counted on dac_* and the tap
+    task measure_guard(input longint last_blank, output int samples);
+      int slot;
+      while (core_edge < last_blank + 8) core_step();
+      samples = 0;
+      for (longint launch = last_blank + 2; launch < last_blank + 6; launch++) begin
+        slot = history_slot(launch);
+        if (!history_dac_valid[slot] || !history_dac_zero[slot] || history_tap_valid[slot]) break;
+        samples++;
+      end
+    endtask
+
+    // Drive blank from a pattern, bit k at the k-th sampling edge from the next one, and check every launch
+    // that it reaches
+    task blank_run(input string what, input logic [31:0] pattern, input int length, input int expected);
+      longint first;
+      longint last_blank;
+      int zeroed;
+      int guarded;
+      int after;
+      core_step();
+      first = core_edge + 1;
+      last_blank = first;
+      for (int k = 0; k < length; k++) begin
+        blank_level = pattern[k];
+        if (pattern[k]) last_blank = first + k;
+        core_step();
+      end
+      blank_level = 1'b0;
+      check_blank_launches(what, first, first + length + 3, zeroed, guarded);
+      measure_guard(last_blank, after);
+      $display("[blank] %s: %0d samples zeroed, %0d of them by the guard, %0d zero after the last blanked one",
+               what, zeroed, guarded, after);
+      if (zeroed != expected) fail($sformatf("blank: %s zeroed %0d samples, expected %0d", what, zeroed, expected));
+      if (after != 1) fail($sformatf("blank: %s left %0d zero samples after the last blanked one, specified 1", what,
+                                     after));
+      wait_core(4);
+    endtask
+
+    // Wait until the swap's target sample is captured, then blank the edge that puts the guard on it
+    task guard_on_target(input logic [31:0] target);
+      int zeroed;
+      int guarded;
+      while (!swap_marked) core_step();
+      wait_core(int'(swap_mark_edge + 12 - core_edge));
+      blank_level = 1'b1;
+      core_step();
+      blank_level = 1'b0;
+      check_blank_launches("guard on the target", swap_mark_edge + LATENCY - 2, swap_mark_edge + LATENCY + 2, zeroed,
+                           guarded);
+      if (zeroed != 2 || guarded != 1)
+        fail($sformatf("blank: %0d samples zeroed around target %0d, %0d by the guard, expected 2 and 1", zeroed,
+                       target, guarded));
+      $display("[blank] sample %0d zeroed by blank and target %0d by the guard", target - 1, target);
+    endtask
+
+    // Check the launches from the first edge that samples a core reset high, R, to R + 22, where the first
+    // sample after the reset, captured at R + 2, leaves at R + 17
+    task check_after_reset(input string what, input int expected, input int expected_guarded);
+      longint reset_edge;
+      int zeroed;
+      int guarded;
+      reset_edge = last_reset_edge - 1;
+      check_blank_launches(what, reset_edge, reset_edge + 22, zeroed, guarded);
+      $display("[blank] %s: %0d samples zeroed after the reset, %0d of them by the guard", what, zeroed, guarded);
+      if (zeroed != expected || guarded != expected_guarded)
+        fail($sformatf("blank: %s zeroed %0d samples, %0d by the guard, expected %0d and %0d", what, zeroed, guarded,
+                       expected, expected_guarded));
+    endtask
+
     task test_blank();
       int assert_edges;
       int release_edges;
+      int guard_cycles;
       logic [31:0] target;
 
       start_up();
@@ -1457,11 +1581,22 @@
       measure_blank(1'b1, assert_edges);
       wait_core(12);
       measure_blank(1'b0, release_edges);
+      measure_guard(blank_edge - 1, guard_cycles);
       $display("FIGURE blank_cycles %0d", assert_edges);
-      $display("[blank] output zero %0d edges after blank is sampled, back %0d edges after release", assert_edges,
-               release_edges);
+      $display("FIGURE guard_cycles %0d", guard_cycles);
+      $display("[blank] output zero %0d edges after blank is sampled, back %0d edges after release, %0d guard samples",
+               assert_edges, release_edges, guard_cycles);
       if (assert_edges != 2) fail($sformatf("blank: output zero after %0d edges, specified 2 (limit 3)", assert_edges));
-      if (release_edges != 2) fail($sformatf("blank: output back after %0d edges, specified 2", release_edges));
+      if (release_edges != 3) fail($sformatf("blank: output back after %0d edges, specified 3", release_edges));
+      if (guard_cycles != 1) fail($sformatf("blank: %0d guard samples, specified 1", guard_cycles));
+
+      // Pulses, toggling and gaps at full rate
+      blank_run("one-cycle pulse", 32'b1, 1, 2);
+      blank_run("two-cycle pulse", 32'b11, 2, 3);
+      blank_run("nine-cycle pulse", 32'h1FF, 9, 10);
+      blank_run("blank toggling every cycle", 32'b1_0101_0101_0101, 13, 14);
+      blank_run("one-cycle gap", 32'b111_0111, 7, 8);
+      blank_run("two-cycle gap", 32'b11_0011, 6, 6);
 
       // Single-cycle pulses, toggling and long blanks, with gaps
       $display("[blank] random blank patterns");
@@ -1484,12 +1619,61 @@
       wait_swap_done();
       wait_core(30);
 
+      // Guard on a swap's target sample, so that sample T + 1 is the first output of the new set
+      $display("[blank] guard on a swap's target sample");
+      write_activation(random_activation(150), random_activation(150), 1'b1, "guard swap");
+      target = model_index + 100;
+      swap_expect(0, 3, target, RESULT_ACCEPTED, "swap with the guard on its target");
+      guard_on_target(target);
+      wait_swap_done();
+      report_swap_edges("swap with the guard on its target", target);
+      wait_core(10);
+
       // Blank through a core reset and its release
       blank_level = 1'b1;
       reset_core(16);
       wait_core(5);
       blank_level = 1'b0;
       wait_core(40);
+
+      // Blank across a core reset alone, released at R + 16 so that the guard zeroes the first sample after it
+      $display("[blank] blank across a core reset alone");
+      blank_level = 1'b1;
+      reset_core(16);
+      wait_core(14);
+      blank_level = 1'b0;
+      check_after_reset("blank across a core reset", 1, 1);
+
+      // Blank across both resets, released at R + 17 so that blank zeroes the first sample and the guard the second
+      $display("[blank] blank across both resets");
+      wait_core(10);
+      blank_level = 1'b1;
+      fab_step();
+      fab_reset_cycles = 4;
+      reset_core(16);
+      wait_core(15);
+      blank_level = 1'b0;
+      check_after_reset("blank across both resets", 2, 1);
+
+      // Blank in the first cycle after a core reset, sampled at R, which reaches no valid sample and must not linger
+      $display("[blank] blank in the first cycle after a core reset");
+      wait_core(10);
+      core_step();
+      core_reset_cycles = 16;
+      wait_core(16);
+      blank_level = 1'b1;
+      core_step();
+      blank_level = 1'b0;
+      core_step();
+      core_reset_flag = 1'b1;
+      check_after_reset("blank in the first cycle after a core reset", 0, 0);
+
+      // Blank right after a clk_fab reset alone, in traffic
+      $display("[blank] blank right after a clk_fab reset");
+      wait_core(10);
+      reset_fab(4);
+      blank_run("one-cycle pulse after a clk_fab reset", 32'b1, 1, 2);
+      wait_core(20);
     endtask
 
     // Saturation at full scale
@@ -2224,6 +2408,14 @@
       monitor_phase = PHASE_NONE;
       monitor_error_first = 1'b0;
       blank_port = 1'b0;
+      blank_before = 1'b0;
+      for (int slot = 0; slot < HISTORY; slot++) begin
+        history_blank[slot] = 1'b0;
+        history_dac_valid[slot] = 1'b0;
+        history_dac_zero[slot] = 1'b0;
+        history_tap_valid[slot] = 1'b0;
+        history_tap_zero[slot] = 1'b0;
+      end
       model_index = '0;
       swap_live = 1'b0;
       swap_marked = 1'b0;
