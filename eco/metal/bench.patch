--- a/design.json
+++ b/design.json
@@ -60,14 +60,14 @@
       "+test=backpressure +seed=1",
       "+test=framing +seed=2",
       "+test=numerics",
-      "+test=numerics +case=rounding",
       "+test=config +seed=3",
       "+test=reset_core +seed=4",
       "+test=reset_reg",
       "+test=reset_both",
       "+test=halfrate",
       "+test=peak",
-      "+test=peak_stall +seed=5"
+      "+test=peak_stall +seed=5",
+      "+test=metal +seed=6"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/cre_model.py
+++ b/model/cre_model.py
@@ -28,6 +28,9 @@
 STATUS_OFFSET_SATURATED = 4
 STATUS_RESIDUAL_SATURATED = 8
 
+# Metal revision 1 (release 1.4) flags a residual clipped at +1023 at every positive threshold. PARAMS[11:8] reads it.
+METAL_REVISION = 1
+
 
 @dataclass(frozen=True)
 class Config:
@@ -251,7 +254,7 @@
 
 # synthesis
 
-def synthesize(pixels, weights, offset, config):
+def synthesize(pixels, weights, offset, config, metal_revision=METAL_REVISION):
     """Residuals, flags, energy, flagged count and residual saturation of one tile."""
     values = np.asarray(pixels, dtype=np.int64)
     test = values[:, 0]
@@ -260,8 +263,11 @@
     error = test * (1 << 15) - prediction
     rounded = (error + (1 << 14)) >> 15
     residual = np.clip(rounded, RESIDUAL_MIN, RESIDUAL_MAX)
-    saturated = bool(np.any(rounded != residual))
+    clipped = rounded != residual
+    saturated = bool(np.any(clipped))
     flag_pos = residual > config.thresh_pos
+    if metal_revision >= 1:
+        flag_pos = flag_pos | (clipped & (residual >= 0))
     flag_neg = residual < -config.thresh_neg
     energy = int((residual * residual).sum())
     flagged = int(np.count_nonzero(flag_pos | flag_neg))
@@ -282,6 +288,11 @@
     return int(error.sum()) / float(1 << 15) / TILE_PIXELS
 
 
+def params_register(lanes=2, metal_revision=METAL_REVISION):
+    """PARAMS as it reads after reset: the lane count in [3:0] and the metal revision in [11:8]."""
+    return (lanes & 0xF) | ((metal_revision & 0xF) << 8)
+
+
 # output streams
 
 def residual_lane(residual, flag_pos, flag_neg):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -150,6 +150,7 @@
     counts = [
         len(case.beats), len(engine.tiles), len(engine.residual_beats), len(engine.record_beats),
         counters.framing_errors, counters.dropped_beats, counters.singular, counters.tiles_in, counters.tiles_out,
+        model.params_register(LANES),
     ]
     write_lines(folder / "counts.hex", ["%08x" % value for value in counts])
 
@@ -638,11 +639,130 @@
     return case
 
 
+# Each target is a rounded residual before saturation at one pixel. Dark reference
+# spots under the test give the positive targets and bright spots the negative
+# ones. The test is 2.5 times a mix of the references less 750 DN, so a dark spot
+# predicts about -650 DN and a bright one about 1750 DN, and every target of
+# +-1500 DN lies within reach of a test pixel between 0 and 1023.
+CLIP_GAIN = 2.5
+CLIP_LEVEL = 750.0
+CLIP_SPOT_DARK = 40
+CLIP_SPOT_BRIGHT = 1000
+THRESH_1023 = model.Config(thresh_pos=1023, thresh_neg=1023)
+THRESH_500 = model.Config(thresh_pos=500, thresh_neg=500)
+
+
+def target_tile(rng, targets, noise, steps=16):
+    """A tile whose rounded residuals hit every target of {pixel: residual} exactly, or None.
+
+    The target residuals would pull the fit far enough that the test pixels
+    could not reach them, so the other pixels of the test take residuals along
+    the references that cancel the pull. Each target pixel then moves by its
+    miss, as in edge_tile, until every target is hit. The solve must have no
+    status bit but residual saturation, and every other residual must stay
+    within 200 DN.
+    """
+    places = sorted(targets)
+    spots = {pixel: CLIP_SPOT_DARK if targets[pixel] > 0 else CLIP_SPOT_BRIGHT for pixel in places}
+    references = references_for(rng, 400, 600, noise=3.0, spots=spots)
+    prediction = references @ (CLIP_GAIN * unit_weights(rng)) - CLIP_LEVEL
+    others = np.ones(model.TILE_PIXELS, dtype=bool)
+    others[places] = False
+    columns = np.column_stack([np.ones(model.TILE_PIXELS), references])
+    wanted = np.array([targets[pixel] for pixel in places], dtype=np.float64)
+    pull = np.linalg.solve(columns[others].T @ columns[others], -columns[places].T @ wanted)
+    values = prediction + noise
+    values[others] += columns[others] @ pull
+    values[places] = prediction[places] + wanted
+    if values.min() < 0 or values.max() > model.PIXEL_MAX:
+        return None
+    test = to_pixels(values)
+    for step in range(steps):
+        pixels = tile_of(test, references)
+        solution = model.solve_snapshot(model.gram_snapshot(pixels))
+        rounded = rounded_residuals(pixels, solution)
+        misses = {pixel: targets[pixel] - int(rounded[pixel]) for pixel in places}
+        if not any(misses.values()):
+            break
+        for pixel, miss in misses.items():
+            test[pixel] += miss
+        if test.min() < 0 or test.max() > model.PIXEL_MAX:
+            return None
+    else:
+        return None
+    if solution.status & ~model.STATUS_RESIDUAL_SATURATED or np.any(np.abs(rounded[others]) > 200):
+        return None
+    return pixels
+
+
+def flag_difference(pixels, config):
+    """Pixels whose positive flag metal revision 1 raises and revision 0 does not, and the flagged counts of both."""
+    solution = model.solve_snapshot(model.gram_snapshot(pixels), config.ridge)
+    old = model.synthesize(pixels, solution.weights, solution.offset, config, metal_revision=0)
+    new = model.synthesize(pixels, solution.weights, solution.offset, config)
+    raised = [pixel for pixel in range(model.TILE_PIXELS) if new[1][pixel] and not old[1][pixel]]
+    return raised, old[4], new[4]
+
+
+def metal_tile(rng, targets, config):
+    """A tile of clipped residuals at targets, checked against the rule of each metal revision.
+
+    At positive threshold 1023 the new rule must raise the positive flag on
+    exactly the targets above +1023, and elsewhere it must change nothing.
+    """
+    pixels = first_found(rng, lambda noise: target_tile(rng, targets, noise))
+    raised, old_count, new_count = flag_difference(pixels, config)
+    expected = sorted(pixel for pixel, target in targets.items() if target > model.RESIDUAL_MAX)
+    if config.thresh_pos < model.RESIDUAL_MAX:
+        expected = []
+    if raised != expected or new_count - old_count != len(expected):
+        raise RuntimeError("metal tile %s at threshold %d: revision 1 raises the flag at %s" % (
+            targets, config.thresh_pos, raised))
+    residuals = tile_residuals(pixels)[0]
+    if any(residuals[pixel] != np.clip(target, model.RESIDUAL_MIN, model.RESIDUAL_MAX)
+           for pixel, target in targets.items()):
+        raise RuntimeError("metal tile %s: the residuals do not saturate at the limits" % (targets,))
+    return pixels
+
+
+# Pixels 2k and 2k + 1 share beat k, in lanes 0 and 1. A tile holds at most two
+# targets of +-1500 DN, or four of about 1024 DN of one sign, because more would
+# pull the fit beyond what the other pixels can cancel.
+METAL_POSITIVE = {100: 1500, 357: 1500}
+METAL_NEGATIVE = {210: -1500, 611: -1500}
+METAL_BEATS = ({600: 1500, 601: 1500}, {800: 1500, 801: -1500}, {900: -1500, 901: 1500})
+METAL_EDGES = ({300: 1023, 731: 1023, 518: 1024, 845: 1024}, {140: -1024, 477: -1024, 660: -1025, 993: -1025})
+
+
+def metal_case():
+    rng = np.random.default_rng(1009)
+    case = Case("metal")
+
+    # residuals of +1500 and -1500 in both lanes, at both thresholds 1023, then at 500
+    for config in (THRESH_1023, THRESH_500):
+        case.add_tile(metal_tile(rng, METAL_POSITIVE, config), config)
+        case.add_tile(metal_tile(rng, METAL_NEGATIVE, config), config)
+
+    # both lanes clipped in one beat: both at +1500, then each lane at -1500 beside +1500 in the other
+    for targets in METAL_BEATS:
+        case.add_tile(metal_tile(rng, targets, THRESH_1023), THRESH_1023)
+
+    # +1023 and -1024 reached without clipping beside +1024 and -1025 clipped, in both lanes
+    for targets in METAL_EDGES:
+        case.add_tile(metal_tile(rng, targets, THRESH_1023), THRESH_1023)
+
+    # a quiet tile, which threshold 1023 leaves unflagged, then both lanes clipped at the reset thresholds
+    case.add_tile(quiet_tile(rng), THRESH_1023)
+    case.add_tile(metal_tile(rng, METAL_BEATS[0], DEFAULT))
+    return case
+
+
 def main(root=CASES):
     root = Path(root)
     root.mkdir(parents=True, exist_ok=True)
     engines = {}
-    for build in (workload_case, numerics_case, framing_case, config_case, short_case, rounding_case, peak_case):
+    for build in (workload_case, numerics_case, framing_case, config_case, short_case, rounding_case, peak_case,
+                  metal_case):
         case = build()
         engines[case.name] = (case, write_case(case, root))
     return engines
--- a/model/test_cre_model.py
+++ b/model/test_cre_model.py
@@ -157,6 +157,54 @@
 largest = int(np.abs(np.asarray(engine.tiles[0].residuals)).max())
 check(largest > 1000 and (engine.record_beats[0][1] >> 40) & 0x7FF == largest, "engine record beat 0 carries the peak")
 
+# flag rule of each metal revision, with weights and offset set directly
+print("flags of clipped residuals")
+
+
+def flag_record(pixels, offset, config, metal_revision=model.METAL_REVISION):
+    """Residuals, positive and negative flags, and record beat 3 of a tile with zero weights."""
+    tile = model.Tile(0, config)
+    tile.solution = model.Solution([0] * 6, offset, 0)
+    (tile.residuals, tile.flags_pos, tile.flags_neg, tile.energy, tile.flagged,
+     saturated) = model.synthesize(pixels, [0] * 6, offset, config, metal_revision)
+    return tile, model.record_stream(tile)[3][1], model.residual_stream(tile)
+
+
+thresholds = {value: model.Config(thresh_pos=value, thresh_neg=value) for value in (500, 1023)}
+pixels = gen_cases.flat_tile(0)
+pixels[4, 0] = 1023
+pixels[7, 0] = 1023
+
+# a bright test pixel over -100 DN rounds to +1123 and clips, and one over 0 DN reaches +1023 unclipped
+for revision, flagged in ((0, 0), (1, 1)):
+    tile, beat, residuals = flag_record(pixels, -16 * 100, thresholds[1023], revision)
+    check(tile.residuals[4] == 1023 and tile.flags_pos[4] == bool(revision),
+          "revision %d: +1023 clipped at threshold 1023 flagged %s" % (revision, bool(revision)))
+    check(tile.flagged == 2 * flagged and (beat >> 18) & 0x7FF == 2 * flagged,
+          "revision %d: flagged count %d in record beat 3" % (revision, 2 * flagged))
+    check((residuals[2][1] >> 11) & 1 == flagged and (residuals[3][1] >> 27) & 1 == flagged,
+          "revision %d: flag_pos bits of both lanes" % revision)
+    check(not any(tile.flags_neg), "revision %d: no negative flag" % revision)
+    tile, beat, residuals = flag_record(pixels, 0, thresholds[1023], revision)
+    check(tile.residuals[4] == 1023 and not tile.flags_pos[4] and tile.flagged == 0,
+          "revision %d: +1023 without clipping not flagged at threshold 1023" % revision)
+    tile, beat, residuals = flag_record(pixels, -16 * 100, thresholds[500], revision)
+    check(tile.flags_pos[4] and tile.flags_pos[7] and tile.flagged == 2,
+          "revision %d: +1023 clipped at threshold 500 flagged" % revision)
+
+# a dark test pixel under an offset of 1100 DN rounds to -1100 and clips at -1024
+for revision in (0, 1):
+    for value in (500, 1023):
+        tile, beat, residuals = flag_record(gen_cases.flat_tile(0), 16 * 1100, thresholds[value], revision)
+        check(tile.residuals[0] == -1024 and all(tile.flags_neg) and not any(tile.flags_pos),
+              "revision %d: -1024 clipped at threshold %d flagged negative only" % (revision, value))
+        check(tile.flagged == 1024 and (beat >> 18) & 0x7FF == 1024, "flagged count of 1024 in record beat 3")
+
+# PARAMS
+check(model.params_register(2) == 0x102, "PARAMS 0x102 at two lanes")
+check(model.params_register(1) == 0x101, "PARAMS 0x101 at one lane")
+check(model.params_register(2, 0) == 0x002, "PARAMS 0x002 in metal revision 0")
+
 # offset bias and agreement with a double-precision solve
 print("cases against a double-precision solve")
 scratch = Path(tempfile.mkdtemp(prefix="cre_cases_"))
@@ -246,6 +294,46 @@
 check(flagged[3] > flagged[1] > flagged[0], "lower thresholds flag more pixels")
 check(flagged[4] == 0, "threshold 1023 flags nothing")
 
+# metal case: only clipping at +1023 under threshold 1023 changes the flags
+print("metal case")
+
+
+def clipped_places(tile, sign):
+    rounded = gen_cases.rounded_residuals(tile.pixels, tile.solution)
+    beyond = rounded > model.RESIDUAL_MAX if sign > 0 else rounded < model.RESIDUAL_MIN
+    return [int(pixel) for pixel in np.flatnonzero(beyond)]
+
+
+metal = cases["metal"][1]
+settings = [(tile.config.thresh_pos, tile.config.thresh_neg) for tile in metal.tiles]
+check(settings == [(1023, 1023)] * 2 + [(500, 500)] * 2 + [(1023, 1023)] * 6 + [(64, 64)],
+      "metal case thresholds %s" % settings)
+check([tile.status for tile in metal.tiles] == [model.STATUS_RESIDUAL_SATURATED] * 9 + [0, 8], "metal case statuses")
+raised = []
+for tile in metal.tiles:
+    old = model.synthesize(tile.pixels, tile.solution.weights, tile.solution.offset, tile.config, metal_revision=0)
+    raised.append([pixel for pixel in range(model.TILE_PIXELS) if tile.flags_pos[pixel] != old[1][pixel]])
+    check(old[2] == tile.flags_neg and old[0] == tile.residuals, "tile %d: residuals and flag_neg as in revision 0"
+          % tile.number)
+    check(tile.flagged == old[4] + len(raised[-1]), "tile %d: the raised flags add to the flagged count" % tile.number)
+check(raised == [[100, 357], [], [], [], [600, 601], [800], [901], [518, 845], [], [], []],
+      "flags raised by metal revision 1 %s" % raised)
+check(all(tile.flags_pos[pixel] for tile in metal.tiles for pixel in clipped_places(tile, 1)),
+      "every residual clipped at +1023 is flagged positive")
+check(not any(tile.flags_pos[pixel] for tile in metal.tiles for pixel in clipped_places(tile, -1)),
+      "no residual clipped at -1024 is flagged positive")
+edges = metal.tiles[7]
+check(edges.residuals[300] == edges.residuals[731] == 1023 and not edges.flags_pos[300] and not edges.flags_pos[731],
+      "+1023 without clipping unflagged at threshold 1023")
+check([tile.flagged for tile in metal.tiles[:10]] == [2] * 8 + [4, 0], "metal case flagged counts")
+beats = [index for index, (last, data) in enumerate(metal.residual_beats)
+         if (data >> 11) & 1 and (data >> 27) & 1 and data & 0x7FF == 1023 and (data >> 16) & 0x7FF == 1023]
+check(beats[:1] == [4 * 512 + 300], "both lanes clipped at +1023 and flagged in one beat %s" % beats[:1])
+for name, (case, engine) in cases.items():
+    counts = (scratch / "first" / name / "counts.hex").read_text().splitlines()
+    check(len(counts) == 11 and int(counts[10], 16) == model.params_register(2),
+          "%s counts.hex ends with PARAMS" % name)
+
 # generated files are reproducible and match the checked-in cases
 print("case files")
 first = scratch / "second"
--- a/tb/cre_tb.sv
+++ b/tb/cre_tb.sv
@@ -43,6 +43,11 @@
   localparam int COUNT_SINGULAR = 6;
   localparam int COUNT_TILES_IN = 7;
   localparam int COUNT_TILES_OUT = 8;
+  localparam int COUNT_PARAMS = 9;
+
+  // Positive flag of each residual lane, and the flagged count in record beat 3
+  localparam logic [32:0] FLAG_POS_BITS = 33'h0_0800_0800;
+  localparam logic [63:0] FLAGGED_BITS = 64'h0000_0000_1FFC_0000;
 
   // Output ready patterns
   localparam int READY_ALWAYS = 0;
@@ -155,6 +160,7 @@
   string test_name;
   string case_name;
   string cases_root;
+  bit case_given;
   int seed;
   int half_ps;
   real half_ns;
@@ -222,6 +228,9 @@
   int reserve_reported;
   int record_backlog;
   bit show_peaks;
+  bit show_flags;
+  int plus_limit_flagged;
+  int plus_limit_unflagged;
 
   // Reset episodes seen at the clock edges
   bit core_episode;
@@ -435,9 +444,21 @@
         end else if ({res_tlast, res_tdata} !== residual_mem[residual_index][32:0]) begin
           if (residual_index / BEATS_PER_TILE < MAX_TILES)
             residual_errors[residual_index / BEATS_PER_TILE] = residual_errors[residual_index / BEATS_PER_TILE] + 1;
-          fail($sformatf("residual beat %0d (tile %0d, beat %0d): expected tlast %b data %h, got tlast %b data %h",
+          field = "";
+          if (({res_tlast, res_tdata} & ~FLAG_POS_BITS) === (residual_mem[residual_index][32:0] & ~FLAG_POS_BITS))
+            field = $sformatf(", flag_pos alone differs, expected %b, got %b in lanes 1 and 0",
+                              {residual_mem[residual_index][27], residual_mem[residual_index][11]},
+                              {res_tdata[27], res_tdata[11]});
+          fail($sformatf("residual beat %0d (tile %0d, beat %0d): expected tlast %b data %h, got tlast %b data %h%s",
                          residual_index, residual_tiles, residual_index % BEATS_PER_TILE,
-                         residual_mem[residual_index][32], residual_mem[residual_index][31:0], res_tlast, res_tdata));
+                         residual_mem[residual_index][32], residual_mem[residual_index][31:0], res_tlast, res_tdata,
+                         field));
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (res_tdata[16*lane +: 11] === 11'd1023) begin
+            if (res_tdata[16*lane + 11] === 1'b1) plus_limit_flagged = plus_limit_flagged + 1;
+            else plus_limit_unflagged = plus_limit_unflagged + 1;
+          end
         end
         if (residual_index % BEATS_PER_TILE == 0 && residual_tiles < MAX_TILES)
           first_accept_cycle[residual_tiles] = cycle;
@@ -461,6 +482,11 @@
               {record_mem[record_index][64:51], record_mem[record_index][39:0]})
             field = $sformatf(", the peak absolute residual alone differs, expected %0d, got %0d",
                               record_mem[record_index][50:40], rec_tdata[50:40]);
+          if (record_index % 4 == 3 && rec_tdata[28:18] !== record_mem[record_index][28:18] &&
+              {rec_tlast, rec_tdata & ~FLAGGED_BITS} ===
+              {record_mem[record_index][64], record_mem[record_index][63:0] & ~FLAGGED_BITS})
+            field = $sformatf(", the flagged count alone differs, expected %0d, got %0d",
+                              record_mem[record_index][28:18], rec_tdata[28:18]);
           fail($sformatf("record beat %0d (record %0d, beat %0d): expected tlast %b data %h, got tlast %b data %h%s",
                          record_index, record_index / 4, record_index % 4, record_mem[record_index][64],
                          record_mem[record_index][63:0], rec_tlast, rec_tdata, field));
@@ -468,6 +494,9 @@
         if (show_peaks && record_index % 4 == 0 && record_index < n_record_beats)
           $display("cycle %0d: record %0d, tile %0d, peak absolute residual %0d, expected %0d", cycle,
                    record_index / 4, rec_tdata[31:0], rec_tdata[50:40], record_mem[record_index][50:40]);
+        if (show_flags && record_index % 4 == 3 && record_index < n_record_beats)
+          $display("cycle %0d: record %0d, flagged count %0d, expected %0d", cycle, record_index / 4,
+                   rec_tdata[28:18], record_mem[record_index][28:18]);
         record_index = record_index + 1;
       end
       if (residual_tiles - record_index / 4 > record_backlog) record_backlog = residual_tiles - record_index / 4;
@@ -608,6 +637,10 @@
         $finish;
       end
     end
+    if ($isunknown(count_mem[COUNT_PARAMS]) || count_mem[COUNT_PARAMS] === 32'hFFFFFFFF) begin
+      $display("BENCH FAIL case %s: counts.hex lacks the PARAMS value", name);
+      $finish;
+    end
 
     // Derive the sticky status from the records
     expected_status = '0;
@@ -684,6 +717,9 @@
     reserve_reported = -1;
     record_backlog = 0;
     show_peaks = 1'b0;
+    show_flags = 1'b0;
+    plus_limit_flagged = 0;
+    plus_limit_unflagged = 0;
     core_episode = 1'b0;
     core_first_low = 0;
     core_reg_first_low = 0;
@@ -1037,7 +1073,7 @@
   // Register map after reset
   task automatic check_reset_values();
     check_register(ADDR_ID, ID_VALUE, "ID");
-    check_register(ADDR_PARAMS, LANES, "PARAMS");
+    check_register(ADDR_PARAMS, count_mem[COUNT_PARAMS], "PARAMS");
     check_register(ADDR_RIDGE, RIDGE_RESET, "RIDGE");
     check_register(ADDR_THRESH, THRESH_RESET, "THRESH");
     check_register(ADDR_ACTIVE_RIDGE, RIDGE_RESET, "ACTIVE_RIDGE");
@@ -1402,6 +1438,32 @@
     if (record_backlog < 2) fail("the record holds never filled the record FIFO");
   endtask
 
+  // Run the numerics case, then the rounding case after a core reset, unless +case names the case
+  task automatic test_numerics();
+    test_stream(RATE_FULL, READY_ALWAYS, READY_ALWAYS, 1'b0);
+    if (case_given) return;
+    clk_wait(32);
+    pulse_core_reset(0);
+    case_name = "rounding";
+    load_case(case_name);
+    test_stream(RATE_FULL, READY_ALWAYS, READY_ALWAYS, 1'b0);
+  endtask
+
+  // Read PARAMS and the register map after reset, then run the clipping case with the thresholds of
+  // each tile, both streams stalled at random, and each record's flagged count shown as it is checked
+  task automatic test_metal();
+    check_register(ADDR_PARAMS, count_mem[COUNT_PARAMS], "PARAMS after reset");
+    check_reset_values();
+    rate_mode = RATE_FULL;
+    res_ready_mode = READY_RANDOM;
+    rec_ready_mode = READY_RANDOM;
+    show_flags = 1'b1;
+    run_case(200000);
+    check_counters();
+    $display("residual lanes at +1023: %0d flagged positive, %0d not flagged", plus_limit_flagged,
+             plus_limit_unflagged);
+  endtask
+
   task automatic test_reset_core();
     require_reset_config();
     rate_mode = RATE_FULL;
@@ -1551,9 +1613,10 @@
       "numerics": case_name = "numerics";
       "config": case_name = "config";
       "peak", "peak_stall": case_name = "peak";
+      "metal": case_name = "metal";
       default: case_name = "short";
     endcase
-    void'($value$plusargs("case=%s", case_name));
+    case_given = $value$plusargs("case=%s", case_name);
     if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
     void'($urandom(seed));
     $display("test %s, case %s in %s, seed %0d, clk period %0d ps", test_name, case_name, cases_root, seed,
@@ -1567,7 +1630,7 @@
       "workload": test_stream(RATE_FULL, READY_ALWAYS, READY_ALWAYS, 1'b1);
       "backpressure": test_stream(RATE_FULL, READY_RANDOM, READY_RANDOM, 1'b0);
       "halfrate": test_stream(RATE_HALF, READY_ALWAYS, READY_ALWAYS, 1'b0);
-      "numerics": test_stream(RATE_FULL, READY_ALWAYS, READY_ALWAYS, 1'b0);
+      "numerics": test_numerics();
       "framing": test_framing();
       "config": test_config();
       "reset_core": test_reset_core();
@@ -1575,6 +1638,7 @@
       "reset_both": test_reset_both();
       "peak": test_peak(1'b0);
       "peak_stall": test_peak(1'b1);
+      "metal": test_metal();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -21,6 +21,13 @@
         exit 2
     fi
     shift 2
+elif [ "${1:-}" = --release-1-1-rtl ]; then
+    mode=release_1_1
+    if [ $# -lt 2 ] || ! old_rtl=$(cd "$caller" && cd "$2" 2>/dev/null && pwd) || [ ! -f "$old_rtl/cre_synth.sv" ]; then
+        echo "usage: run.sh --release-1-1-rtl DIR, with DIR holding release 1.1's rtl/*.sv"
+        exit 2
+    fi
+    shift 2
 fi
 
 # List the runs
@@ -34,12 +41,12 @@
         "+test=backpressure +seed=1"
         "+test=framing +seed=2"
         "+test=numerics"
-        "+test=numerics +case=rounding"
         "+test=config +seed=3"
         "+test=reset_core +seed=4"
         "+test=reset_reg"
         "+test=reset_both"
         "+test=halfrate"
+        "+test=metal +seed=6"
     )
 fi
 
@@ -261,6 +268,61 @@
             echo "    log: $log"
         fi
     done
+    echo "$passed passed, $failed failed"
+    [ $failed -eq 0 ]
+    exit
+fi
+
+# Show that every metal run fails on release 1.1's RTL, which reads PARAMS as 0x002 and leaves a residual clipped at
+# +1023 unflagged at threshold 1023. Each run must show three kinds of error and no other, shown or not: a residual
+# beat whose flag_pos bits alone differ, a record beat 3 whose flagged count alone differs, and a PARAMS read.
+if [ "$mode" = release_1_1 ]; then
+    copy="$build/release_1_1"
+    rm -rf "$copy"
+    mkdir -p "$copy/logs"
+    metal_runs=()
+    for run in "${runs[@]}"; do
+        case " $run " in *" +test=metal "*) metal_runs+=("$run") ;; esac
+    done
+    if [ ${#metal_runs[@]} -eq 0 ]; then
+        echo "no metal runs picked"
+        echo "0 passed, 1 failed"
+        exit 1
+    fi
+    echo "release 1.1 RTL from $old_rtl"
+    if ! build_bench "$copy/obj" "$copy/build.log" "$old_rtl"/*.sv tb/models/*.sv tb/cre_tb.sv; then
+        echo "0 passed, 1 failed"
+        exit 1
+    fi
+    flag_error='flag_pos alone differs'
+    count_error='the flagged count alone differs'
+    params_error=': PARAMS (after reset )?reads '
+    for run in "${metal_runs[@]}"; do
+        name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
+        log="$copy/logs/$name.log"
+        start=$(date +%s.%N)
+        # shellcheck disable=SC2086
+        "$copy/obj/Vcre_tb" $run +period_ns=$period_ns >"$log" 2>&1
+        status=$?
+        seconds=$(seconds_since "$start")
+        flags=$(grep -c "ERROR.*$flag_error" "$log")
+        counts=$(grep -c "ERROR.*$count_error" "$log")
+        params=$(grep -cE "ERROR.*$params_error" "$log")
+        others=$(grep 'ERROR' "$log" | grep -cvE "$flag_error|$count_error|$params_error")
+        errors=$(sed -n 's/^test .* done at cycle [0-9]* with \([0-9]*\) errors$/\1/p' "$log")
+        if ! verdict $status "$log" && grep -q 'BENCH FAIL' "$log" && [ "$flags" -gt 0 ] && [ "$counts" -gt 0 ] \
+                && [ "$params" -gt 0 ] && [ "$others" -eq 0 ] \
+                && [ "${errors:-none}" = $((flags + counts + params)) ]; then
+            passed=$((passed + 1))
+            printf '%-44s caught  %6.1f s  %d flag_pos, %d flagged count and %d PARAMS errors\n' "release 1.1 $name" \
+                "$seconds" "$flags" "$counts" "$params"
+        else
+            failed=$((failed + 1))
+            printf '%-44s NOT CAUGHT  %6.1f s  %d flag_pos, %d flagged count, %d PARAMS, %d other errors shown, %s\n' \
+                "release 1.1 $name" "$seconds" "$flags" "$counts" "$params" "$others" "${errors:-no count} counted"
+            echo "    log: $log"
+        fi
+    done
     echo "$passed passed, $failed failed"
     [ $failed -eq 0 ]
     exit
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,9 +31,10 @@
                            ``[31:0]`` ``res_tdata``
 ``records.hex``    17      one expected record beat: bit 64 ``rec_tlast``,
                            ``[63:0]`` ``rec_tdata``
-``counts.hex``     8       nine lines: beats, tiles started, residual beats, record
+``counts.hex``     8       ten lines: beats, tiles started, residual beats, record
                            beats, then the final ``FRAMING_ERRORS``, ``DROPPED_BEATS``,
-                           ``SINGULAR``, ``TILES_IN`` and ``TILES_OUT``
+                           ``SINGULAR``, ``TILES_IN`` and ``TILES_OUT``, and ``PARAMS``
+                           as it reads after reset
 =================  ======  ===============================================================
 
 Beats are listed in order and carry no timing. You choose the gaps and stalls
@@ -94,6 +95,14 @@
                        tile, a whole tile without ``px_eol`` on its last beat, and, after a
                        tile with a large peak on its last pixel, one cut by ``px_sot`` at
                        beat 300
+``metal``       11     tiles whose residuals clip, for the flag rule of metal revision 1:
+                       +1500 in both lanes, then -1500, at both thresholds 1023, and the
+                       same at both thresholds 500. Three tiles at 1023 clip both lanes of
+                       one beat, at +1500 in both, then at +1500 in lane 0 beside -1500 in
+                       lane 1, then the other way round. Two more at 1023 reach +1023 and
+                       -1024 without clipping beside +1024 and -1025, each at an even and
+                       an odd pixel. A quiet tile at 1023 and a tile clipping both lanes of
+                       one beat at the reset thresholds come last
 ==============  =====  ======================================================================
 
 Expected status and counts
@@ -123,6 +132,24 @@
 and record streams held in turn in the last rows of each tile
 (``test=peak_stall``).
 
+In ``metal`` every tile but the quiet one (tile 9) has status 8. Metal
+revision 1 raises ``flag_pos`` on the residuals clipped at +1023 under
+threshold 1023, at pixels 100 and 357 of tile 0, 600 and 601 of tile 4, 800
+of tile 5, 901 of tile 6 and 518 and 845 of tile 7, and nowhere else, so
+those tiles count two flagged pixels where metal revision 0 counts none or
+one. The residuals of +1023 at pixels 300 and 731 of tile 7 are not clipped
+and stay unflagged. Each target residual is the rounded value before
+saturation. The other pixels of the test take residuals that cancel the pull
+of the targets on the fit, and the generator stops with an error if a target
+is missed, if another residual exceeds 200 DN, or if the flags that revision
+1 raises are not those listed. The testbench reads ``PARAMS``
+after reset and runs the case with both streams stalled at random
+(``test=metal``).
+
+The numerics run (``test=numerics``) runs the ``rounding`` case after the
+``numerics`` case, with a core reset between them, because the sign-off
+command allows twelve runs. ``+case=rounding`` runs that case alone.
+
 In ``workload`` only tile 10 has a status bit (8). In ``framing`` tiles 3, 5,
 6, 7 and 8 are abandoned, so the records carry tile numbers 0, 1, 2, 4, 9 and
 10, with 5 framing errors and 493 dropped beats.
@@ -141,3 +168,11 @@
 --release-1-0-rtl DIR``, with ``DIR`` the release 1.0 ``rtl`` folder, builds
 the testbench with that RTL and passes only when every peak run fails, each
 of its errors a record beat in which the peak field alone differs.
+
+Release 1.1's RTL is the bad input of the metal runs, because it reads
+``PARAMS`` as ``0x00000002`` and leaves a residual clipped at +1023 unflagged
+at positive threshold 1023. ``bash tests/bench/run.sh --release-1-1-rtl DIR``,
+with ``DIR`` the release 1.1 ``rtl`` folder, passes only when every metal run
+fails with residual beats whose ``flag_pos`` bits alone differ, record beats 3
+whose flagged count alone differs, and ``PARAMS`` reads, and with no other
+error.
