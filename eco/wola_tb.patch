--- tb/unit/sfb_wola_tb.sv
+++ tb/unit/sfb_wola_tb.sv
@@ -29,6 +29,8 @@
   logic [15:0] if_q;
   logic        if_valid;
   logic        if_frame;
+  logic        tx_inhibit = 1'b0;
+  logic        tx_blank;
 
   always #5 clk = !clk;
 
@@ -44,6 +46,8 @@
     .pair_lo_q  (pair_lo_q),
     .pair_hi_i  (pair_hi_i),
     .pair_hi_q  (pair_hi_q),
+    .tx_inhibit (tx_inhibit),
+    .tx_blank   (tx_blank),
     .if_i       (if_i),
     .if_q       (if_q),
     .if_valid   (if_valid),
@@ -167,6 +171,12 @@
   int saturated = 0;
   int largest = 0;
   int take_edge [SAMPLES];
+  bit inhibit_taken = 1'b0;                                 // tx_inhibit at the last edge
+  bit frame_blanked = 1'b0;                                 // frame at the output is blanked
+  bit replay = 1'b0;
+  int blanked_frames = 0;
+  int blank_changes = 0;
+  bit planned_blank [FRAMES];
 
   task automatic report(string text);
     errors++;
@@ -175,7 +185,40 @@
     end
   endtask
 
+  function automatic bit silent(int t, int n);
+    return expected(t, n, 1'b0) == '0 && expected(t, n, 1'b1) == '0;
+  endfunction
+
+  // A frame is blanked when tx_inhibit was 1 in the cycle before its sample 0 appears.
+  task automatic decide_blanking(int t);
+    bit planned;
+    planned = replay ? 1'b0 : planned_blank[t];
+    if (inhibit_taken != planned) begin
+      report($sformatf("frame %0d: tx_inhibit %b before sample 0, the plan gives %b", t,
+                       inhibit_taken, planned));
+    end
+    if (inhibit_taken != frame_blanked) begin
+      blank_changes++;
+      // A zero here could hide blanking that starts or ends one sample off.
+      if (t == 0 || silent(t, 0) || silent(t - 1, 31)) begin
+        report($sformatf("frame %0d: reference is 0 beside a change of the blanking", t));
+      end
+    end
+    frame_blanked = inhibit_taken;
+    if (frame_blanked) begin
+      blanked_frames++;
+    end
+  endtask
+
   task automatic check_outputs(bit was_run);
+    check_samples(was_run);
+    if (tx_blank !== frame_blanked) begin
+      report($sformatf("tx_blank %b after %0d samples, expected %b", tx_blank, checked,
+                       frame_blanked));
+    end
+  endtask
+
+  task automatic check_samples(bit was_run);
     logic [15:0] want_i;
     logic [15:0] want_q;
     int          t;
@@ -205,8 +248,15 @@
     end
     t = checked / 32;
     n = checked % 32;
+    if (n == 0) begin
+      decide_blanking(t);
+    end
     want_i = expected(t, n, 1'b0);
     want_q = expected(t, n, 1'b1);
+    if (frame_blanked) begin
+      want_i = '0;
+      want_q = '0;
+    end
     if (want_i == 16'h7fff || want_i == 16'h8000 || want_q == 16'h7fff || want_q == 16'h8000) begin
       saturated++;
     end
@@ -250,6 +300,7 @@
       pair_hi_q = filler();
     end
     @(posedge clk);
+    inhibit_taken = tx_inhibit;
     if (run_value) begin
       run_edges++;
       if (valid) begin
@@ -267,6 +318,105 @@
     end
   endtask
 
+  // INHIBIT PLAN
+
+  // Sample 0 of frame t loads into the output register at the edge of pair (t, 8), so
+  // tx_inhibit in that cycle decides the frame. Changes are placed at the pair that becomes
+  // sample 0 and at the load of sample 0, one cycle either side of each, and sets and clears
+  // in consecutive output frames. Frame PEAK_HIGH and PEAK_LOW stay unblanked.
+  int change_frame [$];
+  int change_sample [$];
+  bit change_value [$];
+
+  task automatic change(int t, int n, bit value);
+    change_frame.push_back(t);
+    change_sample.push_back(n);
+    change_value.push_back(value);
+  endtask
+
+  task automatic blank(int first, int last);
+    for (int t = first; t <= last; t++) begin
+      planned_blank[t] = 1'b1;
+    end
+  endtask
+
+  task automatic plan_inhibit();
+    // around the pair that becomes sample 0
+    change(6, 0, 1'b1);
+    change(7, 31, 1'b0);
+    blank(6, 7);
+    change(9, 1, 1'b1);
+    change(10, 0, 1'b0);
+    blank(9, 9);
+
+    // around the load of sample 0
+    change(11, 7, 1'b1);
+    change(12, 8, 1'b0);
+    blank(11, 11);
+    change(15, 8, 1'b1);
+    change(16, 9, 1'b0);
+    blank(15, 16);
+    change(19, 9, 1'b1);
+    change(20, 9, 1'b0);
+    blank(20, 20);
+    change(22, 7, 1'b1);
+    change(23, 7, 1'b0);
+    blank(22, 22);
+    change(25, 8, 1'b1);
+    change(26, 7, 1'b0);
+    blank(25, 25);
+
+    // set and clear inside one output frame
+    change(28, 9, 1'b1);
+    change(29, 8, 1'b0);
+
+    // with the waits of hold_before
+    change(30, 8, 1'b1);
+    blank(30, 30);
+    change(34, 8, 1'b1);
+    change(35, 8, 1'b0);
+    blank(34, 34);
+    change(39, 9, 1'b0);
+    blank(38, 39);
+
+    change(41, 8, 1'b1);
+    change(42, 8, 1'b0);
+    blank(41, 41);
+    change(43, 9, 1'b1);
+    change(44, 9, 1'b0);
+    blank(44, 44);
+
+    // left set for the reset at the end
+    change(46, 0, 1'b1);
+    blank(46, 47);
+  endtask
+
+  task automatic apply_changes(int t, int n);
+    for (int k = 0; k < change_frame.size(); k++) begin
+      if (change_frame[k] == t && change_sample[k] == n) begin
+        tx_inhibit = change_value[k];
+      end
+    end
+  endtask
+
+  // The data path waits just before sample 0 of frame t loads, and tx_inhibit moves during
+  // the wait. The value in the first cycle that runs again decides the frame.
+  function automatic bit holds_before(int t, int n);
+    return n == 8 && (t == 31 || t == 33 || t == 34 || t == 38);
+  endfunction
+
+  task automatic hold_before(int t);
+    for (int c = 0; c < 6; c++) begin
+      case (t)
+        31: tx_inhibit = c < 2;
+        33: tx_inhibit = c >= 1 && c < 4;
+        34: tx_inhibit = 1'b0;
+        default: tx_inhibit = c >= 3;
+      endcase
+      cycle(1'b0, 1'b0, 0, 0);
+    end
+  endtask
+
   // TEST MODE
 
   localparam int RAMS = (56 * OVERLAP + 31) / 32;
@@ -330,6 +480,7 @@
     unknown_inputs = $test$plusargs("unknown_inputs");
     read_prototype();
     make_spectra();
+    plan_inhibit();
 
     // The gated clock is stopped during reset, so the reset needs a falling edge of its own.
     #1 rst_n = 1'b0;
@@ -346,6 +497,10 @@
         if (t == 3 && n == 17) begin
           pause(3);
         end
+        if (holds_before(t, n)) begin
+          hold_before(t);
+        end
+        apply_changes(t, n);
         cycle(1'b1, 1'b1, t, n);
       end
       if (t == 1) begin
@@ -365,6 +520,45 @@
     if (checked != SAMPLES) begin
       report($sformatf("%0d of %0d samples came out", checked, SAMPLES));
     end
+
+    // RESET WHILE INHIBITED
+
+    // tx_inhibit stays high through the reset, so only the WOLA's own reset clears the
+    // blanking. The whole stream then plays again from frame 0 with tx_inhibit low.
+    if (tx_inhibit !== 1'b1 || tx_blank !== 1'b1) begin
+      report($sformatf("stream ended with tx_inhibit %b tx_blank %b, expected both 1", tx_inhibit,
+                       tx_blank));
+    end
+    #1 rst_n = 1'b0;
+    #1;
+    if (tx_blank !== 1'b0 || if_valid !== 1'b0) begin
+      report($sformatf("tx_blank %b if_valid %b in reset", tx_blank, if_valid));
+    end
+    frame_blanked = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    tx_inhibit = 1'b0;
+    replay = 1'b1;
+    checked = 0;
+    taken = 0;
+    pause(3);
+
+    for (int c = 0; c < 6; c++) begin
+      cycle(1'b1, 1'b0, 0, 0);
+    end
+
+    for (int t = 0; t < FRAMES; t++) begin
+      for (int n = 0; n < 32; n++) begin
+        cycle(1'b1, 1'b1, t, n);
+      end
+    end
+
+    for (int c = 0; c < LATENCY + 4; c++) begin
+      cycle(1'b1, 1'b0, 0, 0);
+    end
+    if (checked != SAMPLES) begin
+      report($sformatf("%0d of %0d samples came out after the reset", checked, SAMPLES));
+    end
     if (saturation_reachable() && saturated == 0) begin
       report("no sample reached full scale");
     end else if (!saturation_reachable()) begin
@@ -372,6 +566,8 @@
     end
     $display("OVERLAP %0d, %0d frames, %0d samples checked, largest %0d, %0d at full scale,",
              OVERLAP, FRAMES, checked, largest, saturated);
+    $display("%0d frames blanked, %0d changes of the blanking, %0d frames again after a reset",
+             blanked_frames, blank_changes, FRAMES);
     $display("%0d errors", errors);
     if (errors == 0) begin
       $display("UNIT PASS");
