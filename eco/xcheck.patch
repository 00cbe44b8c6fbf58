--- tb/xcheck/sfb_xcheck_tb.sv
+++ tb/xcheck/sfb_xcheck_tb.sv
@@ -13,8 +13,9 @@
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_LOOP = 8'h03;
-  localparam logic [31:0] ID_VALUE = 32'h5FB0_0006;
+  localparam logic [31:0] ID_VALUE = 32'h5FB0_0016;  // revision 1
   localparam logic [31:0] LOOP_RESET = 32'h0000_0018;
+  localparam logic [7:0] ADDR_TX_CTRL = 8'h04;  // revision 1
 
   // CLOCKS
 
@@ -195,6 +196,7 @@
 
     ring_read(ADDR_ID, ID_VALUE, failures);
     ring_read(ADDR_LOOP, LOOP_RESET, failures);
+    ring_read(ADDR_TX_CTRL, 32'h0000_0000, failures);
 
     if (samples == 0) begin
       $error("FAIL four-state check: the data path put out no sample");
