--- a/rtl/cre_synth.sv
+++ b/rtl/cre_synth.sv
@@ -360,6 +360,52 @@
     end
   end
 
+  // Track the largest residual magnitude over the tile. A residual of -1024
+  // gives 1024, which still fits the unsigned 11-bit field. The lanes' peak
+  // is registered before the running compare, so the record takes the
+  // running value with the last beat's peak folded in.
+  logic [10:0] lane_magnitude [LANES];
+  logic [10:0] beat_peak;
+  logic [10:0] beat_peak_held;
+  logic        beat_held;
+  logic        beat_held_first;
+  logic [10:0] tile_peak;
+  logic [10:0] tile_peak_next;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude
+    assign lane_magnitude[lane] = lane_residual[lane][10] ? 11'(~lane_residual[lane] + 11'd1) : lane_residual[lane];
+  end
+
+  always_comb begin
+    beat_peak = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane_magnitude[lane] > beat_peak) begin
+        beat_peak = lane_magnitude[lane];
+      end
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      beat_held <= 1'b0;
+    end else begin
+      beat_held <= lane_valid[0];
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    beat_peak_held  <= beat_peak;
+    beat_held_first <= lane_first[0];
+  end
+
+  assign tile_peak_next = (beat_held_first || beat_peak_held > tile_peak) ? beat_peak_held : tile_peak;
+
+  always_ff @(posedge gated_clk) begin
+    if (beat_held) begin
+      tile_peak <= tile_peak_next;
+    end
+  end
+
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       tile_end <= 1'b0;
@@ -394,6 +440,7 @@
   logic [1:0]  record_beat;
   logic [30:0] record_energy;
   logic [10:0] record_flagged;
+  logic [10:0] record_peak;
   logic        record_clipped;
   logic [62:0] record_word;
 
@@ -424,6 +471,7 @@
       record_energy  <= tile_energy;
       record_flagged <= tile_flagged;
       record_clipped <= tile_clipped;
+      record_peak    <= tile_peak_next;
     end
   end
 
@@ -435,7 +483,7 @@
 
   always_comb begin
     case (record_beat)
-      2'd0:    record_word = {23'd0, 4'd0, record_clipped, record_status, record_number};
+      2'd0:    record_word = {12'd0, record_peak, 4'd0, record_clipped, record_status, record_number};
       2'd1:    record_word = {9'd0, record_weights[53:0]};
       2'd2:    record_word = {9'd0, record_weights[107:54]};
       default: record_word = {record_energy, 3'd0, record_flagged, record_offset};
