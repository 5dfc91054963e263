diff -ru a/tests/reset/cfr_reset_tb.sv b/tests/reset/cfr_reset_tb.sv
--- a/tests/reset/cfr_reset_tb.sv
+++ b/tests/reset/cfr_reset_tb.sv
@@ -24,6 +24,7 @@
   localparam int         ERROR_PRINTS   = 20;
   localparam int         ENGINES        = 3;
   localparam logic [3:0] INSTANCE       = 4'd9;
+  localparam logic [3:0] REVISION       = 4'd1;
   localparam logic [3:0] READ_REG       = 4'h3;
   localparam logic [3:0] READ_HIST      = 4'h4;
 
@@ -107,7 +108,7 @@
       register_reset[index]   = 64'h0;
       index++;
     end
-    register_reset[22] = 64'(INSTANCE) | 64'(ENGINES << 4);
+    register_reset[22] = 64'(INSTANCE) | 64'(ENGINES << 4) | (64'(REVISION) << 8);
   endtask
 
   // ----------------------------------------------------------------
