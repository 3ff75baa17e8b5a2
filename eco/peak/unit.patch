--- a/tests/unit/back/gen_synth_vectors.py
+++ b/tests/unit/back/gen_synth_vectors.py
@@ -142,7 +142,7 @@
 
 
 def edge_tiles(generator):
-    """Tiles at the saturation bounds and the flag thresholds."""
+    """Tiles at the saturation bounds, the flag thresholds and the peak residual's cases."""
     tiles = []
     inside_fill = (-200 * DN, 200 * DN)
 
@@ -171,9 +171,38 @@
     # every pixel clipped, which fills the energy and flagged count
     tiles.append(edge_tile(generator, {}, (1023, 1023), (-1026 * DN, -1024 * DN - HALF - 1)))
     tiles.append(edge_tile(generator, {}, (1022, 0), (1023 * DN + HALF, 1025 * DN)))
+
+    # peak on the last beat in either lane, in lane 1 alone, and a large peak
+    # followed at once by a tile whose smaller peak is on its first pixel
+    peaks = [
+        (777, {1023: 777 * DN, 100: -776 * DN}, (-400 * DN, 400 * DN)),
+        (845, {1022: -845 * DN}, (-400 * DN, 400 * DN)),
+        (901, {601: -901 * DN}, (-300 * DN, 300 * DN)),
+        (1000, {1023: 1000 * DN}, (-400 * DN, 400 * DN)),
+        (37, {0: 37 * DN}, (-36 * DN, 36 * DN)),
+        (1024, {377: -1024 * DN, 378: 1023 * DN}, (-400 * DN, 400 * DN)),
+        (0, {}, (-HALF, HALF - 1)),
+    ]
+    for peak, targets, fill in peaks:
+        tile = edge_tile(generator, targets, (1023, 1023), fill)
+        if peak_of(tile) != peak:
+            raise RuntimeError(f"peak tile has peak {peak_of(tile)}, expected {peak}")
+        tiles.append(tile)
     return tiles
 
 
+def peak_of(tile):
+    return max(abs(value) for value in tile.residuals)
+
+
+def record_beats(tile):
+    """The model's record with the peak absolute residual in beat 0, bits [50:40]."""
+    beats = model.record_stream(tile)
+    last, data = beats[0]
+    beats[0] = (last, (data & ~(0x7FF << 40)) | (peak_of(tile) << 40))
+    return beats
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--tiles", type=int, default=8)
@@ -221,7 +250,7 @@
         for tile in tiles:
             for last, data in model.residual_stream(tile, arguments.lanes):
                 residuals.write(f"{(int(last) << 32) | data:09x}\n")
-            for last, data in model.record_stream(tile):
+            for last, data in record_beats(tile):
                 records.write(f"{(int(last) << 64) | data:017x}\n")
             if tile.status & model.STATUS_RESIDUAL_SATURATED:
                 saturated += 1
--- a/tests/unit/back/run.sh
+++ b/tests/unit/back/run.sh
@@ -98,14 +98,14 @@
   "reset at cycle 900 under back-pressure|vectors|+tiles=12 +stall=1 +seed=900 +reset_cycle=900"
   "reset at cycle 2600 under back-pressure|vectors|+tiles=12 +stall=1 +seed=2600 +reset_cycle=2600"
   "reset at cycle 4321 under back-pressure|vectors|+tiles=12 +stall=1 +seed=4321 +reset_cycle=4321"
-  "clip edges, full rate|edges|+tiles=$edge_tiles"
-  "clip edges, back-pressure and slot gaps|edges|+tiles=$edge_tiles +stall=1 +gaps=1 +seed=13"
+  "clip edges and peaks, full rate|edges|+tiles=$edge_tiles"
+  "clip edges and peaks, back-pressure and slot gaps|edges|+tiles=$edge_tiles +stall=1 +gaps=1 +seed=13"
 )
 synth_runs_1=(
   "full rate|vectors|+tiles=6"
   "back-pressure and slot gaps|vectors|+tiles=6 +stall=1 +gaps=1 +seed=5"
   "reset at cycle 1500|vectors|+tiles=6 +reset_cycle=1500"
-  "clip edges, full rate|edges|+tiles=$edge_tiles"
+  "clip edges and peaks, full rate|edges|+tiles=$edge_tiles"
 )
 lane_names=([1]="1 lane" [2]="2 lanes")
 
