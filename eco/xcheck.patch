--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -328,7 +328,7 @@
     send({4'd5, 28'd0});
     send({4'd7, 28'd0});
     wait_ready("FIT without pairs", 200);
-    expect_status("FIT without pairs", 1'b0, 1'b0, 1'b1, 1'b0);
+    expect_status("FIT without pairs", 1'b0, 1'b0, 1'b0, 1'b1);
 
     accepted_fit();
     expect_status("accepted FIT", 1'b1, 1'b0, 1'b0, 1'b0);
