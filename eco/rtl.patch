--- a/rtl/cmd_decode.sv
+++ b/rtl/cmd_decode.sv
@@ -18,7 +18,7 @@
   output logic [7*12-1:0]      x_e,
   output logic [N_RX*10-1:0]   weight,
   output logic [11:0]          z_min,
-  output logic signed [9:0]    offset,
+  output logic [N_RX*10-1:0]   offsets,
 
   output logic                 cal_clear,
   output logic                 pair_valid,
@@ -92,7 +92,7 @@
       OP_ELEMENT: config_refused = index == 3'd7;
       OP_WEIGHT:  config_refused = index > 3'd5;
       OP_ZMIN:    config_refused = cmd_data[11:4] == 8'd0;
-      OP_OFFSET:  config_refused = 1'b0;
+      OP_OFFSET:  config_refused = cmd_data[27] & (index > 3'(N_RX - 1));
       OP_CALCLR:  config_refused = 1'b0;
       default:    config_refused = 1'b1;
     endcase
@@ -265,6 +265,15 @@
     .gated_clk   (gated_clk)
   );
 
+  // trace offsets
+  // Channel 0 keeps the single offset register of release 1.0. A write with bit 27 low loads every
+  // channel, and one with bit 27 high loads channel index alone.
+  logic              offset_all;
+  logic signed [9:0] offset;
+  logic signed [9:0] channel_offset [1:N_RX-1];
+
+  assign offset_all = ~cmd_data[27];
+
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       z_min <= 12'd16;
@@ -273,12 +282,28 @@
       if (opcode == OP_ZMIN && !config_refused) begin
         z_min <= cmd_data[11:0];
       end
-      if (opcode == OP_OFFSET) begin
+      if (opcode == OP_OFFSET && (offset_all || index == 3'd0)) begin
         offset <= cmd_data[9:0];
       end
     end
   end
 
+  always_ff @(posedge gated_clk) begin
+    for (int c = 1; c < N_RX; c++) begin
+      if (reset) begin
+        channel_offset[c] <= 10'sd0;
+      end else if (state == IDLE && opcode == OP_OFFSET && (offset_all || index == 3'(c))) begin
+        channel_offset[c] <= cmd_data[9:0];
+      end
+    end
+  end
+
+  assign offsets[9:0] = offset;
+
+  for (genvar c = 1; c < N_RX; c++) begin : channel_offsets
+    assign offsets[10*c +: 10] = channel_offset[c];
+  end
+
   // element positions and channel weights
   logic [11:0] positions [N_RX+1];
   logic [9:0]  weights [N_RX];
--- a/rtl/saft.sv
+++ b/rtl/saft.sv
@@ -91,7 +91,7 @@
   // decoder
   logic [7*12-1:0]    x_e;
   logic [N_RX*10-1:0] weight;
-  logic signed [9:0]  offset;
+  logic [N_RX*10-1:0] offset;
   logic               cal_clear;
   logic               pair_valid;
   logic signed [12:0] pair_dx;
@@ -133,7 +133,7 @@
     .x_e              (x_e),
     .weight           (weight),
     .z_min            (),
-    .offset           (offset),
+    .offsets          (offset),
     .cal_clear        (cal_clear),
     .pair_valid       (pair_valid),
     .pair_dx          (pair_dx),
@@ -379,7 +379,7 @@
       .tx_ok        (t_ok[0]),
       .t_rx         (t_out[c+1]),
       .rx_ok        (t_ok[c+1]),
-      .offset       (offset),
+      .offset       (offset[10*c +: 10]),
       .weight       (weight[10*c +: 10]),
       .read_valid   (valid_15),
       .trace_addr   (trace_addr[c]),
