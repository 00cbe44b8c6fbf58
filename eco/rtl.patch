--- rtl/sfb.sv
+++ rtl/sfb.sv
@@ -76,6 +76,8 @@
   logic       run;
   logic [4:0] slot;
   logic [3:0] status;
+  logic       tx_inhibit;
+  logic       tx_blank;
   logic       ev_align;
   logic       clk_sel;
 
@@ -166,7 +168,8 @@
     .loop_kt      (loop_kt),
     .fill_en      (fill_en),
     .ts_en        (ts_en),
-    .status       (status),
+    .status       ({tx_blank, status}),
+    .tx_inhibit   (tx_inhibit),
     .state_index  (state_index),
     .state_fill   (state_fill),
     .state_ts_err (state_ts_err),
@@ -388,6 +391,8 @@
     .pair_lo_q  (pair_lo_q),
     .pair_hi_i  (pair_hi_i),
     .pair_hi_q  (pair_hi_q),
+    .tx_inhibit (tx_inhibit),
+    .tx_blank   (tx_blank),
     .if_i       (if_i),
     .if_q       (if_q),
     .if_valid   (if_valid),
--- rtl/sfb_regfile.sv
+++ rtl/sfb_regfile.sv
@@ -25,7 +25,8 @@
   output logic         fill_en,
   output logic         ts_en,
 
-  input  logic [3:0]   status,
+  input  logic [4:0]   status,
+  output logic         tx_inhibit,
   output logic [4:0]   state_index,
   input  logic [6:0]   state_fill,
   input  logic [15:0]  state_ts_err,
@@ -40,6 +41,7 @@
 
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_LOOP   = 8'h03;
+  localparam logic [7:0] ADDR_TX_CTRL = 8'h04;
   localparam logic [7:0] ADDR_COUNT  = 8'h08;  // six counters from here
   localparam logic [2:0] PAGE_CFG    = 3'd2;   // 0x40 + c
   localparam logic [2:0] PAGE_RATE   = 3'd3;   // 0x60 + c
@@ -118,6 +120,7 @@
   logic [2:0]  count_index;
   logic        hit_status_q;
   logic        hit_loop_q;
+  logic        hit_tx_q;
   logic        hit_count_q;
   logic        hit_cfg_q;
   logic        hit_rate_q;
@@ -139,6 +142,7 @@
     if (access_q) begin
       hit_status_q   <= access_addr_q == ADDR_STATUS;
       hit_loop_q     <= access_addr_q == ADDR_LOOP;
+      hit_tx_q       <= access_addr_q == ADDR_TX_CTRL;
       hit_count_q    <= access_addr_q >= ADDR_COUNT && access_addr_q < ADDR_COUNT + 8'(COUNTERS);
       hit_cfg_q      <= page == PAGE_CFG;
       hit_rate_q     <= page == PAGE_RATE;
@@ -150,8 +154,8 @@
   end
 
   assign read_only = hit_status_q || hit_state_q;
-  assign mapped    = hit_status_q || hit_loop_q || hit_count_q || hit_cfg_q || hit_rate_q ||
-                     hit_fine_q || hit_state_q;
+  assign mapped    = hit_status_q || hit_loop_q || hit_tx_q || hit_count_q || hit_cfg_q ||
+                     hit_rate_q || hit_fine_q || hit_state_q;
   assign write_ok  = execute_q && access_write_q && mapped && !read_only;
 
   // LOOP REGISTER
@@ -176,6 +180,17 @@
     end
   end
 
+  // TRANSMIT CONTROL
+
+  // INHIBIT is applied by the IF output at the next sample 0.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tx_inhibit <= 1'b0;
+    end else if (write_ok && hit_tx_q) begin
+      tx_inhibit <= access_wdata_q[0];
+    end
+  end
+
   // CARRIER REGISTERS
 
   logic [31:0] enable_q;
@@ -259,7 +274,7 @@
   always_comb begin
     read_value = 32'd0;
     if (hit_status_q) begin
-      read_value[3:0] = status;
+      read_value[3:0] = status[3:0];
     end
     if (hit_loop_q) begin
       read_value[5:0]   = fill_target;
@@ -292,6 +307,16 @@
       read_value[6:0]   = state_fill_q;
       read_value[31:16] = state_ts_err_q;
     end
+    // Revision 1's bits come last and join by OR. The hits are one-hot, so STATUS[4]
+    // and TX_CTRL read as if assigned in their own branches; written so, revision 1
+    // adds one term to each bit of the released read logic and changes nothing that the
+    // other registers read.
+    if (hit_status_q) begin
+      read_value[4] = read_value[4] | status[4];
+    end
+    if (hit_tx_q) begin
+      read_value[0] = read_value[0] | tx_inhibit;
+    end
   end
 
   // The hold registers have no reset, so a core reset cannot change them while the ring may
--- rtl/sfb_ring_node.sv
+++ rtl/sfb_ring_node.sv
@@ -25,7 +25,8 @@
 
   localparam logic [7:0]  ADDR_ID      = 8'h00;
   localparam logic [7:0]  ADDR_CLK_SEL = 8'h01;
-  localparam logic [31:0] ID_VALUE     = 32'h5FB0_0000 | 32'(OVERLAP);
+  localparam int          REVISION     = 1;  // ID[7:4]: 0 for release 1.1, 1 with TX_CTRL
+  localparam logic [31:0] ID_VALUE     = 32'h5FB0_0000 | 32'(REVISION << 4) | 32'(OVERLAP);
 
   typedef enum logic [2:0] {
     IDLE,
--- rtl/sfb_wola.sv
+++ rtl/sfb_wola.sv
@@ -15,6 +15,9 @@
   input  logic [13:0] pair_hi_i,
   input  logic [13:0] pair_hi_q,
 
+  input  logic        tx_inhibit,
+  output logic        tx_blank,
+
   output logic [15:0] if_i,
   output logic [15:0] if_q,
   output logic        if_valid,
@@ -235,6 +238,32 @@
     end
   end
 
+  // TRANSMIT INHIBIT
+
+  // The inhibit is taken with each sample 0 and held for the frame, so that a frame is blanked
+  // whole or not at all. The rest of the data path runs on unchanged.
+  // blank_frame is the blanking of a sample that loads: the inhibit at sample 0, else the
+  // frame's. It is a function of registers alone, not of the load enable, so the blanking
+  // gates of the data wait on no late signal; only blank_q takes the load condition.
+  logic load_sample;
+  logic blank_frame;
+  logic blank_now;
+  logic blank_q;
+
+  assign load_sample = run && stage_valid[4];
+  assign blank_frame = stage_first[4] ? tx_inhibit : blank_q;
+  assign blank_now   = load_sample ? blank_frame : blank_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_q <= 1'b0;
+    end else begin
+      blank_q <= blank_now;
+    end
+  end
+
+  assign tx_blank = blank_q;
+
   // IF OUTPUT REGISTER
 
   // This register runs on the ungated clock so that it can clear while run is low; it loads only
@@ -245,11 +274,11 @@
       if_frame <= 1'b0;
       if_i <= '0;
       if_q <= '0;
-    end else if (run && stage_valid[4]) begin
+    end else if (load_sample) begin
       if_valid <= 1'b1;
       if_frame <= stage_first[4];
-      if_i <= sample_i;
-      if_q <= sample_q;
+      if_i <= blank_frame ? '0 : sample_i;
+      if_q <= blank_frame ? '0 : sample_q;
     end else begin
       if_valid <= 1'b0;
       if_frame <= 1'b0;
