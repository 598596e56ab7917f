--- a/rtl/cmd_decode.sv
+++ b/rtl/cmd_decode.sv
@@ -78,6 +78,8 @@
   logic        pair_full;
   logic        frame_ok;
   logic        refuse_end;
+  logic        fit_few;
+  logic        fit_take;
   logic        gated_clk;
 
   assign take = cmd_valid & cmd_ready;
@@ -86,6 +88,10 @@
   assign index = cmd_data[26:24];
   assign pair_full = pair_count[6];
 
+  // release 1.5: a FIT header taken while fewer than three pairs are held is refused
+  assign fit_few = pair_count < 7'd3;
+  assign fit_take = header_take & (opcode == OP_FIT) & ~fit_few;
+
   // header checks
   always_comb begin
     case (opcode)
@@ -106,7 +112,7 @@
         if (take) begin
           case (opcode)
             OP_CALPAIR: state_next = PAIR_BODY;
-            OP_FIT:     state_next = FIT;
+            OP_FIT:     state_next = fit_few ? REFUSED : FIT;
             OP_CAPTURE: state_next = CAPTURE;
             OP_FRAME:   state_next = FRAME_BODY1;
             default:    state_next = config_refused ? REFUSED : IDLE;
@@ -182,7 +188,7 @@
     end else begin
       cal_clear <= header_take & (opcode == OP_CALCLR);
       pair_valid <= take & (state == PAIR_BODY) & ~pair_full;
-      fit_start <= header_take & (opcode == OP_FIT);
+      fit_start <= fit_take;
       capture_arm <= header_take & (opcode == OP_CAPTURE);
       frame_start <= (state == CHECK) & frame_ok;
     end
@@ -215,7 +221,7 @@
 
       if (fit_done && !fit_accepted) begin
         stat_fit_reject <= 1'b1;
-      end else if (header_take && opcode == OP_FIT) begin
+      end else if (fit_take) begin
         stat_fit_reject <= 1'b0;
       end
 
