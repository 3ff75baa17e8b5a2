--- a/rtl/cre_regs.sv
+++ b/rtl/cre_regs.sv
@@ -60,6 +60,9 @@
   localparam logic [31:0] RIDGE_RESET   = 32'h3C80_0000;
   localparam logic [9:0]  THRESH_RESET  = 10'd64;
 
+  // Metal revision in PARAMS[11:8]
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+
   // Port open only outside both resets. The rst_n port is sampled directly
   // so that the port closes before the core's internal reset begins, and the
   // registered core reset keeps it closed until that reset has ended.
@@ -181,7 +184,7 @@
   always_comb begin
     case (s_axi_araddr[11:2])
       ADDR_ID:            read_value = ENGINE_ID;
-      ADDR_PARAMS:        read_value = 32'(LANES);
+      ADDR_PARAMS:        read_value = {20'd0, METAL_REVISION, 8'(LANES)};
       ADDR_RIDGE:         read_value = shadow_ridge;
       ADDR_THRESH:        read_value = {6'd0, shadow_thresh_neg, 6'd0, shadow_thresh_pos};
       ADDR_ACTIVE_RIDGE:  read_value = act_ridge;
--- a/rtl/cre_synth.sv
+++ b/rtl/cre_synth.sv
@@ -288,6 +288,15 @@
     );
   end
 
+  // Flag a residual clipped at +1023 at every positive threshold
+  // Keep the gate after the lanes' last registers, since the change is made
+  // in the metal layers alone and every flop must keep its name.
+  logic [LANES-1:0] lane_flag_above;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_flag_above
+    assign lane_flag_above[lane] = lane_flag_pos[lane] || (lane_clipped[lane] && !lane_residual[lane][10]);
+  end
+
   // Pack the residual beat, keeping the zero bits out of the FIFO
   localparam int LANE_BITS     = 13;
   localparam int RESIDUAL_BITS = LANE_BITS * LANES + 1;
@@ -295,7 +304,7 @@
   logic [LANE_BITS*LANES-1:0] residual_word;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
-    assign residual_word[LANE_BITS*lane +: LANE_BITS] = {lane_flag_neg[lane], lane_flag_pos[lane], lane_residual[lane]};
+    assign residual_word[LANE_BITS*lane +: LANE_BITS] = {lane_flag_neg[lane], lane_flag_above[lane], lane_residual[lane]};
   end
 
   logic                     residual_valid;
@@ -341,7 +350,7 @@
     beat_clipped = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       beat_energy  = beat_energy + 31'(lane_square[lane]);
-      beat_flagged = beat_flagged + 2'(lane_flag_pos[lane] || lane_flag_neg[lane]);
+      beat_flagged = beat_flagged + 2'(lane_flag_above[lane] || lane_flag_neg[lane]);
       beat_clipped = beat_clipped || lane_clipped[lane];
     end
   end
