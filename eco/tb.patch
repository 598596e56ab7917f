--- a/tb/saft_tb.sv
+++ b/tb/saft_tb.sv
@@ -18,6 +18,7 @@
   localparam int CAPTURE_TIMEOUT = 16384;
   localparam int CAPTURE_TIMEOUT_SLACK = 3;
   localparam int REFUSED_LIMIT = 2;
+  localparam int REFUSED_FIT_LIMIT = 1;
   localparam int RESET_EFFECT_LIMIT = 7;
 
   // operations
@@ -546,7 +547,7 @@
                taken_flags);
     if (taken_flags[0]) begin
       err_expect = 1'b0;
-      if (kind == KIND_FIT)
+      if (kind == KIND_FIT && !taken_flags[2])
         reject_expect = 1'b0;
       if (kind == KIND_CAPTURE)
         trace_expect = 1'b0;
@@ -623,7 +624,7 @@
     kind = flag_kind(exec_flags);
     since = cycle - exec_take;
     if (exec_flags[2]) begin
-      if (since >= REFUSED_LIMIT)
+      if (since >= (kind == KIND_FIT ? REFUSED_FIT_LIMIT : REFUSED_LIMIT))
         fail($sformatf("refused %s held cmd_ready low %0d cycles", kind_name(kind), since));
       return;
     end
@@ -710,7 +711,7 @@
     if (o_reject !== reject_expect)
       fail($sformatf("stat_fit_reject %b, expected %b", o_reject, reject_expect));
 
-    if (executing === 1'b1 && flag_kind(exec_flags) == KIND_FIT && !exec_flags[8]) begin
+    if (executing === 1'b1 && flag_kind(exec_flags) == KIND_FIT && !exec_flags[2] && !exec_flags[8]) begin
       if (o_curve === 1'b0)
         fit_saw_low = 1'b1;
       else if (o_curve !== 1'b1)
@@ -765,8 +766,9 @@
           $display("cycle %0d: second edge of the core reset, cmd_ready %b vox_valid %b", cycle,
                    o_ready, o_vox_valid);
         check_vox(1);
-        if (executing === 1'b1 && o_ready === 1'b1)
-          executing = 1'b0;
+        // the registers clear at the next edge, so a word taken there would be lost
+        if (o_ready !== 1'b0)
+          fail($sformatf("cmd_ready %b after the second edge of the core reset", o_ready));
       end
       default: begin
         check_vox(0);
