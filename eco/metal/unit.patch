--- a/tests/unit/back/gen_synth_vectors.py
+++ b/tests/unit/back/gen_synth_vectors.py
@@ -2,6 +2,7 @@
 """Write tile vectors and expected streams for the read-side unit test."""
 
 import argparse
+import dataclasses
 import random
 import sys
 from pathlib import Path
@@ -44,21 +45,46 @@
 
 
 def model_tile(generator, pixels, weights, offset, config):
-    """A tile with a random number and solver status, and the model's outputs for it."""
+    """A tile with a random number and solver status, and its outputs in metal revision 1."""
     status = int(generator.integers(0, 8))
     tile = model.Tile(int(generator.integers(0, 1 << 32)), config)
     tile.pixels = pixels
     tile.solution = model.Solution(weights, offset, status)
-    residuals, flags_pos, flags_neg, energy, flagged, saturated = model.synthesize(pixels, weights, offset, config)
+    residuals, flags_pos, flags_neg, energy, _, saturated = model.synthesize(pixels, weights, offset, config)
+
+    # flag a residual clipped at +1023 whatever the positive threshold
+    # The rule is applied here and not taken from the model, so that these
+    # vectors are the same whichever flag rule the model follows.
+    compared = [value > config.thresh_pos for value in residuals]
+    flags = [compare or clip for compare, clip in zip(compared, clipped_above(pixels, weights, offset))]
+    if flags_pos not in (compared, flags):
+        raise RuntimeError("the model's positive flags follow neither flag rule")
     tile.residuals = residuals
-    tile.flags_pos = flags_pos
+    tile.flags_pos = flags
     tile.flags_neg = flags_neg
     tile.energy = energy
-    tile.flagged = flagged
+    tile.flagged = count_flagged(flags, flags_neg)
     tile.status = status | (model.STATUS_RESIDUAL_SATURATED if saturated else 0)
     return tile
 
 
+def clipped_above(pixels, weights, offset):
+    """Pixels whose rounded residual lay above +1023 before saturation."""
+    values = np.asarray(pixels, dtype=np.int64)
+    error = values[:, 0] * DN - values[:, 1:] @ np.asarray(weights, dtype=np.int64) - offset * (1 << 11)
+    return [bool(value) for value in rounded(error) > model.RESIDUAL_MAX]
+
+
+def count_flagged(flags_pos, flags_neg):
+    return sum(positive or negative for positive, negative in zip(flags_pos, flags_neg))
+
+
+def revision_0(tile):
+    """The tile as metal revision 0 gives it, with the positive flag from the threshold alone."""
+    flags_pos = [value > tile.config.thresh_pos for value in tile.residuals]
+    return dataclasses.replace(tile, flags_pos=flags_pos, flagged=count_flagged(flags_pos, tile.flags_neg))
+
+
 # Errors before rounding are in 2^-15 DN. References 1 and 2 set an error's
 # fraction and references 3 and 4 its whole DN, so that every pixel can be
 # given any error while references 5 and 6 stay random.
@@ -67,6 +93,10 @@
 EDGE_WEIGHTS = [1, 32, DN, -DN, 7919, -3001]
 EDGE_OFFSETS = (97 * 16, 773 * 16)
 
+# Offsets of the clip tiles, low enough that an error of +1500 DN still has
+# a test pixel and high enough for -1500 DN
+CLIP_OFFSETS = (500 * 16, 530 * 16)
+
 # Errors that round to the saturation bounds, and errors one step beyond them
 INSIDE_BOUNDS = [1023 * DN, 1023 * DN + HALF - 1, 1022 * DN + HALF,
                  -1024 * DN, -1024 * DN - HALF, -1023 * DN - HALF - 1]
@@ -109,9 +139,9 @@
     return pixel
 
 
-def edge_tile(generator, targets, thresholds, fill):
+def edge_tile(generator, targets, thresholds, fill, offsets=EDGE_OFFSETS):
     """A tile with the given errors at the given pixels and random errors in fill elsewhere."""
-    offset = int(generator.integers(EDGE_OFFSETS[0], EDGE_OFFSETS[1] + 1))
+    offset = int(generator.integers(offsets[0], offsets[1] + 1))
     errors = [int(value) for value in generator.integers(fill[0], fill[1] + 1, size=model.TILE_PIXELS)]
     for pixel, error in targets.items():
         errors[pixel] = error
@@ -142,7 +172,7 @@
 
 
 def edge_tiles(generator):
-    """Tiles at the saturation bounds, the flag thresholds and the peak residual's cases."""
+    """Tiles at the saturation bounds, the flag thresholds, the peak residual's cases and the clip flag's."""
     tiles = []
     inside_fill = (-200 * DN, 200 * DN)
 
@@ -188,6 +218,28 @@
         if peak_of(tile) != peak:
             raise RuntimeError(f"peak tile has peak {peak_of(tile)}, expected {peak}")
         tiles.append(tile)
+
+    # residuals rounded to +1500 and -1500 at positive thresholds 1023 and
+    # 500: in lane 0 alone, in lane 1 alone, and in both lanes of one beat
+    # with each pair of signs, beside an unclipped +1023
+    clips = {0: 1500 * DN, 1: 1500 * DN, 300: 1500 * DN, 301: -1500 * DN, 302: -1500 * DN, 303: 1500 * DN,
+             304: -1500 * DN, 305: -1500 * DN, 600: 1500 * DN, 701: 1500 * DN, 800: 1023 * DN,
+             801: 1023 * DN + HALF - 1, 1022: 1500 * DN, 1023: 1500 * DN}
+    for threshold in (1023, 500):
+        tile = edge_tile(generator, clips, (threshold, threshold), (-400 * DN, 400 * DN), CLIP_OFFSETS)
+        for pixel, error in clips.items():
+            expected = (error > 0, error < 0) if abs(error) == 1500 * DN else (1023 > threshold, False)
+            if (tile.flags_pos[pixel], tile.flags_neg[pixel]) != expected:
+                raise RuntimeError(f"clip tile at threshold {threshold} has flags "
+                                   f"{tile.flags_pos[pixel], tile.flags_neg[pixel]} at pixel {pixel}")
+        tiles.append(tile)
+
+    # every pixel clipped at +1023 with the positive threshold at 1023, so
+    # that the clip alone fills the flagged count
+    tile = edge_tile(generator, {}, (1023, 1023), (1023 * DN + HALF, 1025 * DN))
+    if tile.flagged != model.TILE_PIXELS:
+        raise RuntimeError(f"tile clipped at +1023 has {tile.flagged} flagged pixels")
+    tiles.append(tile)
     return tiles
 
 
@@ -254,7 +306,22 @@
                 records.write(f"{(int(last) << 64) | data:017x}\n")
             if tile.status & model.STATUS_RESIDUAL_SATURATED:
                 saturated += 1
-    print(f"wrote {len(tiles)} tiles at {arguments.lanes} lanes into {out}, {saturated} with clipped residuals")
+
+    # count the beats that metal revision 0 gives otherwise
+    changed_residuals = 0
+    changed_records = 0
+    clip_flagged = 0
+    for tile in tiles:
+        old = revision_0(tile)
+        pairs = zip(model.residual_stream(tile, arguments.lanes), model.residual_stream(old, arguments.lanes))
+        changed_residuals += sum(new != before for new, before in pairs)
+        changed_records += sum(new != before for new, before in zip(record_beats(tile), record_beats(old)))
+        clip_flagged += sum(new and not before for new, before in zip(tile.flags_pos, old.flags_pos))
+    with open(out / "revision_0.txt", "w") as changes:
+        changes.write("# beats that differ in metal revision 0, written by tests/unit/back/gen_synth_vectors.py\n")
+        changes.write(f"residual_beats {changed_residuals}\nrecord_beats {changed_records}\n")
+    print(f"wrote {len(tiles)} tiles at {arguments.lanes} lanes into {out}, {saturated} with clipped residuals, "
+          f"{clip_flagged} pixels flagged by the clip alone")
 
 
 if __name__ == "__main__":
--- a/tests/unit/back/run.sh
+++ b/tests/unit/back/run.sh
@@ -7,10 +7,16 @@
 THREADS=${THREADS:-4}
 SEED=${SEED:-1}
 only_bad=0
+old_rtl=
 if [ "${1:-}" = --bad ]; then
   only_bad=1
+elif [ "${1:-}" = --release-1-1-rtl ]; then
+  if [ $# -ne 2 ] || ! old_rtl=$(cd "$2" 2>/dev/null && pwd) || [ ! -f "$old_rtl/cre_synth.sv" ]; then
+    echo "usage: run.sh --release-1-1-rtl DIR, with DIR holding release 1.1's rtl/*.sv"
+    exit 2
+  fi
 elif [ $# -gt 0 ]; then
-  echo "usage: run.sh [--bad]"
+  echo "usage: run.sh [--bad | --release-1-1-rtl DIR]"
   exit 2
 fi
 mkdir -p "$BUILD"
@@ -98,22 +104,25 @@
   "reset at cycle 900 under back-pressure|vectors|+tiles=12 +stall=1 +seed=900 +reset_cycle=900"
   "reset at cycle 2600 under back-pressure|vectors|+tiles=12 +stall=1 +seed=2600 +reset_cycle=2600"
   "reset at cycle 4321 under back-pressure|vectors|+tiles=12 +stall=1 +seed=4321 +reset_cycle=4321"
-  "clip edges and peaks, full rate|edges|+tiles=$edge_tiles"
-  "clip edges and peaks, back-pressure and slot gaps|edges|+tiles=$edge_tiles +stall=1 +gaps=1 +seed=13"
+  "clip edges, peaks and clip flags, full rate|edges|+tiles=$edge_tiles"
+  "clip edges, peaks and clip flags, back-pressure and slot gaps|edges|+tiles=$edge_tiles +stall=1 +gaps=1 +seed=13"
 )
 synth_runs_1=(
   "full rate|vectors|+tiles=6"
   "back-pressure and slot gaps|vectors|+tiles=6 +stall=1 +gaps=1 +seed=5"
   "reset at cycle 1500|vectors|+tiles=6 +reset_cycle=1500"
-  "clip edges and peaks, full rate|edges|+tiles=$edge_tiles"
+  "clip edges, peaks and clip flags, full rate|edges|+tiles=$edge_tiles"
 )
 lane_names=([1]="1 lane" [2]="2 lanes")
 
-# Show that the clip-edge vectors catch a saturation bound off by one
-# Each case patches a copy of the lane and names the first failure that the testbench must report for it.
+# Show that the clip-edge vectors catch a saturation bound off by one and a clip flag on the wrong sign
+# Each case patches a copy of the RTL and names the first failure that the testbench must report for it. A residual
+# of exactly 1023 that the bound off by one clips is now flagged positive, so a residual beat fails before the
+# record's status does.
 bad_cases=(
-  "synth_clip_high.patch|FAIL cycle [0-9]+: record beat 0: "
+  "synth_clip_high.patch|FAIL cycle [0-9]+: residual beat [0-9]+: "
   "synth_clip_low.patch|FAIL cycle [0-9]+: residual beat [0-9]+: "
+  "synth_flag_sign.patch|FAIL cycle [0-9]+: residual beat [0-9]+: "
 )
 
 check_bad_copies() {
@@ -150,11 +159,88 @@
   done
 }
 
+# Show that release 1.1's RTL fails the clip-edge vectors on the flag rule alone
+# The run must count exactly the residual and record beats that the generator found different in metal revision 0,
+# and every failure shown must be a residual beat whose positive flags alone differ or a record's last beat whose
+# flagged count alone differs. The register test must fail on PARAMS alone.
+flag_rule_only() {
+  python3 - "$1" <<'EOF'
+import re
+import sys
+
+FLAGS = (1 << 11) | (1 << 27)
+FLAGGED = 0x7FF << 18
+shown = 0
+others = 0
+for line in open(sys.argv[1]):
+    if not line.startswith("FAIL cycle"):
+        continue
+    shown += 1
+    match = re.search(r": (residual|record) beat (\d+): got ([0-9a-f]+) expected ([0-9a-f]+)$", line)
+    if not match:
+        others += 1
+        continue
+    kind, beat = match.group(1), int(match.group(2))
+    got, expected = int(match.group(3), 16), int(match.group(4), 16)
+    mask = FLAGS if kind == "residual" else FLAGGED if beat % 4 == 3 else 0
+    if (got ^ expected) & ~mask:
+        others += 1
+print(shown, others)
+EOF
+}
+
+check_release_1_1() {
+  local lanes name log expected counted shown others
+  for lanes in 2 1; do
+    name=release_1_1_$lanes
+    log="$BUILD/$name.log"
+    echo "clip edges at ${lane_names[$lanes]} on release 1.1's RTL from $old_rtl"
+    if ! build "$name" --top-module tb_synth -GLANES=$lanes tests/unit/back/tb_synth.sv "$old_rtl/cre_synth.sv" \
+         "$old_rtl/cre_synth_lane.sv" "$old_rtl/cre_stream_fifo.sv" "$old_rtl/cre_clock_gate.sv" \
+         tb/models/ICGx1_ASAP7_75t_L.sv; then
+      record 1 "release 1.1 RTL at ${lane_names[$lanes]} (build failed)"
+      continue
+    fi
+    "$BUILD/obj_$name/V$name" +dir="$BUILD/edges_$lanes" +tiles="$edge_tiles" >"$log" 2>&1
+    expected=$(awk '$1 == "residual_beats" || $1 == "record_beats" { sum += $2 } END { print sum + 0 }' \
+      "$BUILD/edges_$lanes/revision_0.txt" 2>/dev/null)
+    counted=$(sed -n 's/^FAIL tb_synth: \([0-9]*\) errors$/\1/p' "$log")
+    read -r shown others < <(flag_rule_only "$log")
+    grep -E '^FAIL' "$log" | head -3 | sed 's/^/    /'
+    echo "    ${counted:-no} errors counted against ${expected:-no} expected," \
+      "${others:-?} of the ${shown:-0} shown outside the flag rule"
+    [ -n "$counted" ] && [ "${expected:-0}" -gt 0 ] && [ "$counted" = "$expected" ] && [ "${shown:-0}" -gt 0 ] \
+      && [ "${others:-1}" -eq 0 ]
+    record $? "release 1.1 RTL at ${lane_names[$lanes]} fails the clip edges on the flag rule alone"
+  done
+
+  echo "regs on release 1.1's RTL"
+  log="$BUILD/release_1_1_regs.log"
+  if build release_1_1_regs --top-module tb_regs tests/unit/back/tb_regs.sv "$old_rtl/cre_regs.sv" \
+       "$old_rtl/cre_status.sv"; then
+    "$BUILD/obj_release_1_1_regs/Vrelease_1_1_regs" >"$log" 2>&1
+    grep -E '^(FAIL|  FAIL)' "$log" | sed 's/^/    /'
+    [ "$(grep -c '^FAIL ' "$log")" -eq 1 ] && grep -q '^FAIL reset values$' "$log" \
+      && [ "$(grep -c '^  FAIL ' "$log")" -eq 1 ] \
+      && grep -q '^  FAIL .*: read 004: got 00000002 expected 00000102$' "$log"
+    record $? "release 1.1 RTL fails the register test on PARAMS alone"
+  else
+    record 1 "release 1.1 RTL regs (build failed)"
+  fi
+}
+
 if [ $only_bad -eq 1 ]; then
   check_bad_copies
   echo "$passed passed, $failed failed"
   [ "$failed" -eq 0 ]
   exit
+fi
+
+if [ -n "$old_rtl" ]; then
+  check_release_1_1
+  echo "$passed passed, $failed failed"
+  [ "$failed" -eq 0 ]
+  exit
 fi
 
 # Read side in Verilator
--- a/tests/unit/back/tb_regs.sv
+++ b/tests/unit/back/tb_regs.sv
@@ -3,6 +3,7 @@
 module tb_regs;
 
   localparam int LANES = 2;
+  localparam int METAL_REVISION = 1;
 
   // Clocks: clk_reg rises with every second rising edge of clk
   logic clk = 1'b0;
@@ -313,7 +314,7 @@
     $display("test reset values");
     errors_at_start = errors;
     expect_read(12'h000, 32'h4352_4531);
-    expect_read(12'h004, LANES);
+    expect_read(12'h004, 32'(METAL_REVISION << 8 | LANES));
     expect_read(12'h010, 32'h0);
     expect_read(12'h020, 32'h3C80_0000);
     expect_read(12'h024, 32'h0040_0040);
--- /dev/null
+++ b/tests/cases/synth_flag_sign.patch
@@ -0,0 +1,13 @@
+Deliberate test bug for the metal revision's positive flag: the clip term takes the sign bit as it is, so a residual clipped at -1024 is flagged positive and one clipped at +1023 is not.
+
+--- a/rtl/cre_synth.sv
++++ b/rtl/cre_synth.sv
+@@ -294,7 +294,7 @@
+   logic [LANES-1:0] lane_flag_above;
+ 
+   for (genvar lane = 0; lane < LANES; lane++) begin : g_flag_above
+-    assign lane_flag_above[lane] = lane_flag_pos[lane] || (lane_clipped[lane] && !lane_residual[lane][10]);
++    assign lane_flag_above[lane] = lane_flag_pos[lane] || (lane_clipped[lane] && lane_residual[lane][10]);
+   end
+ 
+   // Pack the residual beat, keeping the zero bits out of the FIFO
