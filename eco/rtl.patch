--- a/rtl/cmd_decode.sv
+++ b/rtl/cmd_decode.sv
@@ -78,14 +78,24 @@
   logic        pair_full;
   logic        frame_ok;
   logic        refuse_end;
+  logic        fit_few;
+  logic        fit_take;
   logic        gated_clk;
+  logic        ready_reg;
 
+  // cmd_ready falls with the synchronised reset, a cycle before the registers clear, so that no word is
+  // taken at the edge that clears them
+  assign cmd_ready = ready_reg & ~reset;
   assign take = cmd_valid & cmd_ready;
   assign header_take = take & (state == IDLE);
   assign opcode = cmd_data[31:28];
   assign index = cmd_data[26:24];
   assign pair_full = pair_count[6];
 
+  // release 1.5: a FIT header taken while fewer than three pairs are held is refused
+  assign fit_few = pair_count < 7'd3;
+  assign fit_take = header_take & (opcode == OP_FIT) & ~fit_few;
+
   // header checks
   always_comb begin
     case (opcode)
@@ -106,7 +116,7 @@
         if (take) begin
           case (opcode)
             OP_CALPAIR: state_next = PAIR_BODY;
-            OP_FIT:     state_next = FIT;
+            OP_FIT:     state_next = fit_few ? REFUSED : FIT;
             OP_CAPTURE: state_next = CAPTURE;
             OP_FRAME:   state_next = FRAME_BODY1;
             default:    state_next = config_refused ? REFUSED : IDLE;
@@ -162,11 +172,11 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       state <= IDLE;
-      cmd_ready <= 1'b0;
+      ready_reg <= 1'b0;
       stat_busy <= 1'b0;
     end else begin
       state <= state_next;
-      cmd_ready <= state_next < REFUSED;
+      ready_reg <= state_next < REFUSED;
       stat_busy <= state_next >= REFUSED;
     end
   end
@@ -182,7 +192,7 @@
     end else begin
       cal_clear <= header_take & (opcode == OP_CALCLR);
       pair_valid <= take & (state == PAIR_BODY) & ~pair_full;
-      fit_start <= header_take & (opcode == OP_FIT);
+      fit_start <= fit_take;
       capture_arm <= header_take & (opcode == OP_CAPTURE);
       frame_start <= (state == CHECK) & frame_ok;
     end
@@ -215,7 +225,7 @@
 
       if (fit_done && !fit_accepted) begin
         stat_fit_reject <= 1'b1;
-      end else if (header_take && opcode == OP_FIT) begin
+      end else if (fit_take) begin
         stat_fit_reject <= 1'b0;
       end
 
