--- a/design.json
+++ b/design.json
@@ -65,7 +65,9 @@
       "+test=reset_core +seed=4",
       "+test=reset_reg",
       "+test=reset_both",
-      "+test=halfrate"
+      "+test=halfrate",
+      "+test=peak",
+      "+test=peak_stall +seed=5"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/cre_model.py
+++ b/model/cre_model.py
@@ -269,6 +269,11 @@
             [bool(value) for value in flag_neg], energy, flagged, saturated)
 
 
+def peak_residual(residuals):
+    """Largest |residual| of a tile, after rounding and saturation, so -1024 gives 1024."""
+    return max(abs(int(value)) for value in residuals)
+
+
 def unrounded_mean_residual(pixels, weights, offset):
     """Tile mean of the residual before rounding, in DN."""
     values = np.asarray(pixels, dtype=np.int64)
@@ -299,7 +304,8 @@
 def record_stream(tile):
     """(tlast, tdata) beats of one tile's record."""
     weights = [value & 0x3FFFF for value in tile.solution.weights]
-    beat0 = (tile.number & 0xFFFFFFFF) | ((tile.status & 0xFF) << 32)
+    peak = peak_residual(tile.residuals)
+    beat0 = (tile.number & 0xFFFFFFFF) | ((tile.status & 0xFF) << 32) | ((peak & 0x7FF) << 40)
     beat1 = weights[0] | (weights[1] << 18) | (weights[2] << 36)
     beat2 = weights[3] | (weights[4] << 18) | (weights[5] << 36)
     beat3 = (tile.solution.offset & 0x3FFFF) | ((tile.flagged & 0x7FF) << 18) | ((tile.energy & 0x7FFFFFFF) << 32)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -514,11 +514,135 @@
     return case
 
 
+# Quiet tiles keep every residual within a few DN, so the test pixels moved by
+# a defect set the tile's peak absolute residual. The generator stops with an
+# error when a tile's peak is not where its comment puts it.
+PEAK_SMALL = 40
+PEAK_LARGE = 600
+
+
+def quiet_tile(rng, low=200, high=800):
+    references = references_for(rng, low, high, noise=3.0)
+    test = combine(rng, references, unit_weights(rng), rng.uniform(-20, 20), noise=0.5)
+    return tile_of(test, references)
+
+
+def tile_residuals(pixels):
+    """Residuals after rounding and saturation, and before saturation, at the reset configuration."""
+    solution = model.solve_snapshot(model.gram_snapshot(pixels))
+    residuals = model.synthesize(pixels, solution.weights, solution.offset, DEFAULT)[0]
+    return np.asarray(residuals, dtype=np.int64), rounded_residuals(pixels, solution)
+
+
+def peak_tile(rng, places, size):
+    """A quiet tile whose test pixels at places move by size DN, so that its peak lies there alone."""
+    pixels = quiet_tile(rng)
+    for place in places:
+        value = pixels[place, 0]
+        pixels[place, 0] = min(value + size, model.PIXEL_MAX) if value < 512 else max(value - size, 0)
+    magnitude = np.abs(tile_residuals(pixels)[0])
+    if magnitude[places].min() <= np.delete(magnitude, places).max():
+        raise RuntimeError("peak tile at %s: the peak lies elsewhere" % (places,))
+    return pixels
+
+
+def clipped_tile(rng, places, negative):
+    """A tile whose residuals at places round beyond the 11-bit range, to -1024 or +1023.
+
+    The test is 1.5 times a mix of the references less a level. Bright
+    reference spots under a test pixel at 0 then predict about 1220 DN, and
+    dark spots under a test pixel at 1023 about -300 DN, far enough beyond the
+    range that the fit, which the spots pull, still clips them.
+    """
+    spot = EDGE_SPOT_BRIGHT if negative else EDGE_SPOT_DARK
+    level = 250.0 if negative else 450.0
+    references = references_for(rng, 300, 700, noise=3.0, spots={place: spot for place in places})
+    test = to_pixels(references @ (1.5 * unit_weights(rng)) - level + rng.normal(0, 1, model.TILE_PIXELS))
+    test[places] = 0 if negative else model.PIXEL_MAX
+    pixels = tile_of(test, references)
+    residuals, rounded = tile_residuals(pixels)
+    beyond = rounded[places] < model.RESIDUAL_MIN if negative else rounded[places] > model.RESIDUAL_MAX
+    limit = model.RESIDUAL_MIN if negative else model.RESIDUAL_MAX
+    if not np.all(beyond) or np.any(residuals[places] != limit):
+        raise RuntimeError("clipped tile at %s: the residuals do not saturate" % (places,))
+    if np.abs(np.delete(residuals, places)).max() >= model.RESIDUAL_MAX:
+        raise RuntimeError("clipped tile at %s: another pixel reaches the limit" % (places,))
+    return pixels
+
+
+def zero_tile(rng):
+    """A patterned tile whose test is reference 1, so that every residual rounds to zero."""
+    references = references_for(rng, 200, 800, noise=3.0)
+    pixels = tile_of(references[:, 0].copy(), references)
+    if np.any(tile_residuals(pixels)[0]):
+        raise RuntimeError("zero tile: a residual is not zero")
+    return pixels
+
+
+def peak_case():
+    rng = np.random.default_rng(1007)
+    case = Case("peak")
+
+    # a large peak on the last pixel, then a small one on the next tile's first pixel
+    case.add_tile(peak_tile(rng, [1023], PEAK_LARGE))
+    case.add_tile(peak_tile(rng, [0], PEAK_SMALL))
+
+    # the same with the lanes swapped
+    case.add_tile(peak_tile(rng, [1022], PEAK_LARGE - 100))
+    case.add_tile(peak_tile(rng, [1], PEAK_SMALL - 10))
+
+    # peaks in lane 1 only, then in lane 0 only
+    case.add_tile(peak_tile(rng, [301, 517, 777], 350))
+    case.add_tile(peak_tile(rng, [200, 518, 640], 300))
+
+    # saturation at -1024 and at +1023, each followed by a tile of zero residuals
+    case.add_tile(clipped_tile(rng, [130, 471], negative=True))
+    case.add_tile(flat_tile(512))
+    case.add_tile(clipped_tile(rng, [66, 901], negative=False))
+    case.add_tile(zero_tile(rng))
+
+    # saturation at -1024 on the last pixel, then a quiet tile
+    case.add_tile(clipped_tile(rng, [1023], negative=True))
+    case.add_tile(quiet_tile(rng))
+
+    # Abandoned tiles follow, each before a good tile. Every abandoned tile
+    # would clip its residuals, so a trace of one in the next good tile's peak
+    # shows as 1023 or 1024. They draw from a generator of their own, so that
+    # the tiles above stay as they are.
+    rng = np.random.default_rng(1008)
+
+    def misplaced(index, beat):
+        if index == 37:
+            beat.eol = True
+
+    def last(index, beat):
+        if index == 511:
+            beat.eol = False
+
+    # a tile cut by px_sot at beat 150
+    case.add_partial(clipped_tile(rng, [40, 211], negative=True), DEFAULT, 150)
+    case.add_tile(peak_tile(rng, [0], PEAK_SMALL))
+
+    # px_eol on beat 37, then the rest of that tile
+    case.add_partial(clipped_tile(rng, [3, 500, 1000], negative=True), DEFAULT, 512, misplaced)
+    case.add_tile(peak_tile(rng, [1], PEAK_SMALL - 10))
+
+    # every row of a tile written, but no px_eol on its last beat
+    case.add_partial(clipped_tile(rng, [1022, 1023], negative=False), DEFAULT, 512, last)
+    case.add_tile(peak_tile(rng, [700], PEAK_SMALL - 20))
+
+    # a large peak, a tile cut by px_sot at beat 300, then a quiet tile
+    case.add_tile(peak_tile(rng, [1023], PEAK_LARGE))
+    case.add_partial(clipped_tile(rng, [17, 598], negative=True), DEFAULT, 300)
+    case.add_tile(quiet_tile(rng))
+    return case
+
+
 def main(root=CASES):
     root = Path(root)
     root.mkdir(parents=True, exist_ok=True)
     engines = {}
-    for build in (workload_case, numerics_case, framing_case, config_case, short_case, rounding_case):
+    for build in (workload_case, numerics_case, framing_case, config_case, short_case, rounding_case, peak_case):
         case = build()
         engines[case.name] = (case, write_case(case, root))
     return engines
--- a/model/test_cre_model.py
+++ b/model/test_cre_model.py
@@ -121,6 +121,42 @@
 solution = model.solve_snapshot(model.gram_snapshot(random_tile(rng)), fp.POS_INF)
 check(solution.status == 0 and solution.weights == [0] * 6, "infinite ridge gives zero weights")
 
+# peak absolute residual from weights and offset set directly
+print("peak absolute residual")
+
+
+def peak_record(pixels, weights, offset):
+    """Residuals and record beat 0 of a tile solved with the given weights and offset."""
+    tile = model.Tile(5, model.Config())
+    tile.solution = model.Solution(weights, offset, 0)
+    tile.residuals = model.synthesize(pixels, weights, offset, tile.config)[0]
+    return tile.residuals, model.record_stream(tile)[0][1]
+
+
+for value in (0, 512, 1023):
+    residuals, beat = peak_record(gen_cases.flat_tile(value), [0] * 6, 16 * value)
+    check(not any(residuals) and (beat >> 40) & 0x7FF == 0, "flat %d tile of zero residuals gives peak 0" % value)
+
+# reference 1 at 1023 under a dark test pixel, with weight 1 at 2.0
+pixels = gen_cases.flat_tile(0)
+pixels[700, 1] = 1023
+residuals, beat = peak_record(pixels, [1 << 16, 0, 0, 0, 0, 0], 0)
+check(residuals[700] == -1024 and min(residuals) == -1024, "pixel 700 saturates at -1024")
+check((beat >> 40) & 0x7FF == 1024, "residual -1024 gives peak 1024, got %d" % ((beat >> 40) & 0x7FF))
+check(beat & 0xFFFFFFFF == 5 and beat >> 51 == 0, "peak leaves the tile number and upper bits alone")
+
+# a bright test pixel over an offset of -100 DN
+pixels = gen_cases.flat_tile(0)
+pixels[5, 0] = 1023
+residuals, beat = peak_record(pixels, [0] * 6, -16 * 100)
+check(residuals[5] == 1023 and max(residuals) == 1023 and residuals[6] == 100, "pixel 5 saturates at +1023")
+check((beat >> 40) & 0x7FF == 1023, "residual +1023 gives peak 1023, got %d" % ((beat >> 40) & 0x7FF))
+
+# the engine's own solve of that tile puts its peak into the record
+engine = model.run(model.tile_beats(pixels, 2), [model.Config()])
+largest = int(np.abs(np.asarray(engine.tiles[0].residuals)).max())
+check(largest > 1000 and (engine.record_beats[0][1] >> 40) & 0x7FF == largest, "engine record beat 0 carries the peak")
+
 # offset bias and agreement with a double-precision solve
 print("cases against a double-precision solve")
 scratch = Path(tempfile.mkdtemp(prefix="cre_cases_"))
@@ -169,6 +205,41 @@
 check(framing.counters.framing_errors == 5, "five framing errors")
 check(framing.counters.dropped_beats == 474 + 10 + 7 + 2, "dropped beats")
 
+# peak cases
+print("peak cases")
+
+
+def record_peaks(engine):
+    return [(data >> 40) & 0x7FF for index, (last, data) in enumerate(engine.record_beats) if index % 4 == 0]
+
+
+def peak_places(tile):
+    magnitude = np.abs(np.asarray(tile.residuals))
+    return [int(pixel) for pixel in np.flatnonzero(magnitude == magnitude.max())]
+
+
+peak = cases["peak"][1]
+complete = [tile for tile in peak.tiles if not tile.abandoned]
+peaks = record_peaks(peak)
+check(peaks == [model.peak_residual(tile.residuals) for tile in complete], "peak case records %s" % peaks)
+check(peak_places(complete[0]) == [1023] and peaks[0] > 10 * peaks[1], "large peak on the last pixel of tile 0")
+check(peak_places(complete[1]) == [0], "small peak on the first pixel of tile 1")
+check(peak_places(complete[2]) == [1022] and peak_places(complete[3]) == [1], "same in the other lanes")
+check(all(place % 2 == 1 for place in peak_places(complete[4])), "tile 4 peak in lane 1")
+check(np.abs(complete[4].residuals[0::2]).max() < peaks[4] // 10, "tile 4 lane 0 far below its peak")
+check(all(place % 2 == 0 for place in peak_places(complete[5])), "tile 5 peak in lane 0")
+check(np.abs(complete[5].residuals[1::2]).max() < peaks[5] // 10, "tile 5 lane 1 far below its peak")
+check(peaks[6:12] == [1024, 0, 1023, 0, 1024, peaks[11]] and peaks[11] < 10, "saturated and zero tiles %s" % peaks)
+check(peak_places(complete[10]) == [1023], "tile 10 saturates on its last pixel")
+check([tile.status for tile in complete] == [0] * 6 + [8, 0, 8, 0, 8, 0] + [0] * 5, "peak case statuses")
+abandoned = [tile.number for tile in peak.tiles if tile.abandoned]
+check(abandoned == [12, 14, 16, 19], "abandoned tiles %s" % abandoned)
+numbers = [data & 0xFFFFFFFF for index, (last, data) in enumerate(peak.record_beats) if index % 4 == 0]
+check(numbers == list(range(12)) + [13, 15, 17, 18, 20], "peak case record tile numbers %s" % numbers)
+check(max(peaks[12:]) < 1000, "no abandoned tile reaches a good tile's peak")
+check(peak.counters.framing_errors == 4, "four framing errors")
+check(peak.counters.dropped_beats == 474, "dropped beats")
+
 # config case shows the thresholds
 print("config case")
 flagged = [tile.flagged for tile in cases["config"][1].tiles]
--- a/tb/cre_tb.sv
+++ b/tb/cre_tb.sv
@@ -48,6 +48,15 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_HOLD = 2;
+  localparam int READY_TAIL = 3;
+
+  // Residual beats at the end of a tile in which READY_TAIL stalls a stream
+  localparam int TAIL_BEATS = 48;
+
+  // Streams that READY_TAIL stalls, and its kinds of hold
+  localparam int STREAM_RESIDUAL = 0;
+  localparam int STREAM_RECORD = 1;
+  localparam int HOLD_KINDS = 3;
 
   // Pixel rate patterns
   localparam int RATE_FULL = 0;
@@ -145,6 +154,7 @@
   // Run settings
   string test_name;
   string case_name;
+  string cases_root;
   int seed;
   int half_ps;
   real half_ns;
@@ -188,6 +198,10 @@
   int rec_ready_mode;
   int res_drop_left;
   int rec_drop_left;
+  int tail_start [0:1];
+  int tail_tile [0:1];
+  int tail_stalls [0:1];
+  int tail_holds [0:1][0:HOLD_KINDS-1];
 
   // Scoreboard state
   int residual_index;
@@ -196,6 +210,7 @@
   bit residual_first_pending;
   int first_present_cycle [0:MAX_TILES-1];
   int first_accept_cycle [0:MAX_TILES-1];
+  int last_residual_cycle [0:MAX_TILES-1];
   int residual_errors [0:MAX_TILES-1];
   int record_errors [0:MAX_TILES-1];
   int last_accept_cycle;
@@ -205,6 +220,8 @@
   bit rec_hold_valid;
   logic [64:0] rec_hold_beat;
   int reserve_reported;
+  int record_backlog;
+  bit show_peaks;
 
   // Reset episodes seen at the clock edges
   bit core_episode;
@@ -294,6 +311,7 @@
   always @(posedge clk) begin
     bit episode_ended;
     int tiles_begun;
+    string field;
     episode_ended = 1'b0;
 
     // Track reset episodes
@@ -426,6 +444,7 @@
         last_accept_cycle = cycle;
         residual_index = residual_index + 1;
         if (res_tlast === 1'b1) begin
+          if (residual_tiles < MAX_TILES) last_residual_cycle[residual_tiles] = cycle;
           residual_tiles = residual_tiles + 1;
           residual_first_pending = 1'b1;
         end
@@ -436,12 +455,22 @@
                          {rec_tlast, rec_tdata}));
         end else if ({rec_tlast, rec_tdata} !== record_mem[record_index][64:0]) begin
           if (record_index / 4 < MAX_TILES) record_errors[record_index / 4] = record_errors[record_index / 4] + 1;
-          fail($sformatf("record beat %0d (record %0d, beat %0d): expected tlast %b data %h, got tlast %b data %h",
+          field = "";
+          if (record_index % 4 == 0 && rec_tdata[50:40] !== record_mem[record_index][50:40] &&
+              {rec_tlast, rec_tdata[63:51], rec_tdata[39:0]} ===
+              {record_mem[record_index][64:51], record_mem[record_index][39:0]})
+            field = $sformatf(", the peak absolute residual alone differs, expected %0d, got %0d",
+                              record_mem[record_index][50:40], rec_tdata[50:40]);
+          fail($sformatf("record beat %0d (record %0d, beat %0d): expected tlast %b data %h, got tlast %b data %h%s",
                          record_index, record_index / 4, record_index % 4, record_mem[record_index][64],
-                         record_mem[record_index][63:0], rec_tlast, rec_tdata));
+                         record_mem[record_index][63:0], rec_tlast, rec_tdata, field));
         end
+        if (show_peaks && record_index % 4 == 0 && record_index < n_record_beats)
+          $display("cycle %0d: record %0d, tile %0d, peak absolute residual %0d, expected %0d", cycle,
+                   record_index / 4, rec_tdata[31:0], rec_tdata[50:40], record_mem[record_index][50:40]);
         record_index = record_index + 1;
       end
+      if (residual_tiles - record_index / 4 > record_backlog) record_backlog = residual_tiles - record_index / 4;
 
       // A tile starts draining only against room for its record, so no more than two
       // tiles have residuals out ahead of their records
@@ -461,6 +490,7 @@
     case (res_ready_mode)
       READY_ALWAYS: res_tready = 1'b1;
       READY_HOLD: res_tready = 1'b0;
+      READY_TAIL: res_tready = tail_ready(res_drop_left, STREAM_RESIDUAL);
       default: res_tready = next_ready(res_drop_left, res_tvalid === 1'b1 && (res_tlast === 1'b1 ||
                                        residual_first_pending));
     endcase
@@ -473,6 +503,7 @@
     case (rec_ready_mode)
       READY_ALWAYS: rec_tready = 1'b1;
       READY_HOLD: rec_tready = 1'b0;
+      READY_TAIL: rec_tready = tail_ready(rec_drop_left, STREAM_RECORD);
       default: rec_tready = next_ready(rec_drop_left, rec_tvalid === 1'b1 && (rec_tlast === 1'b1 ||
                                        record_index % 4 == 0));
     endcase
@@ -498,6 +529,48 @@
     return 1'b1;
   endfunction
 
+  // Stall one stream a tile at a random beat in the last rows of its residuals, the residuals and the
+  // records in turn from the first tile out. Each stream's holds rotate over a single cycle, a hold
+  // within the residual FIFO's depth and one that outlasts it. A long record hold fills the record
+  // FIFO and stops the read side at the next tile boundary. A tile whose last rows pass while an
+  // earlier hold on its stream still lasts counts as stalled.
+  function automatic logic tail_ready(inout int drop_left, input int stream);
+    string name;
+    int position;
+    int kind;
+    int length;
+    bit own;
+    name = "residuals";
+    if (stream == STREAM_RECORD) name = "records";
+    position = residual_index % BEATS_PER_TILE;
+    own = residual_tiles % 2 == stream;
+    if (drop_left > 0) begin
+      drop_left = drop_left - 1;
+      if (tail_tile[stream] != residual_tiles && position >= BEATS_PER_TILE - TAIL_BEATS) begin
+        $display("cycle %0d: %s still held at residual beat %0d of output tile %0d", cycle, name, position,
+                 residual_tiles);
+        tail_tile[stream] = residual_tiles;
+        if (own) tail_stalls[stream] = tail_stalls[stream] + 1;
+      end
+      return 1'b0;
+    end
+    if (!own || tail_tile[stream] == residual_tiles || position < tail_start[stream]) return 1'b1;
+    kind = (residual_tiles / 2) % HOLD_KINDS;
+    case (kind)
+      0: length = 1;
+      1: length = 2 + $urandom % 24;
+      default: length = stream == STREAM_RECORD ? 700 + $urandom % 900 : 64 + $urandom % 200;
+    endcase
+    $display("cycle %0d: %s held for %0d cycles at residual beat %0d of output tile %0d", cycle, name, length,
+             position, residual_tiles);
+    tail_tile[stream] = residual_tiles;
+    tail_start[stream] = BEATS_PER_TILE - TAIL_BEATS + $urandom % TAIL_BEATS;
+    tail_stalls[stream] = tail_stalls[stream] + 1;
+    tail_holds[stream][kind] = tail_holds[stream][kind] + 1;
+    drop_left = length - 1;
+    return 1'b0;
+  endfunction
+
   // List the tiles whose output differed, and clear the lists
   function automatic void report_tiles();
     for (int t = 0; t < MAX_TILES; t++) begin
@@ -512,7 +585,7 @@
   // Load one case's expected data
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_root, "/", name, "/"};
     for (int i = 0; i < 16; i++) count_mem[i] = 32'hFFFFFFFF;
     $readmemh({folder, "counts.hex"}, count_mem);
     $readmemh({folder, "beats.hex"}, beat_mem);
@@ -591,6 +664,13 @@
     rec_ready_mode = READY_ALWAYS;
     res_drop_left = 0;
     rec_drop_left = 0;
+    tail_start[STREAM_RESIDUAL] = BEATS_PER_TILE - TAIL_BEATS;
+    tail_start[STREAM_RECORD] = BEATS_PER_TILE - TAIL_BEATS / 2;
+    for (int stream = 0; stream < 2; stream++) begin
+      tail_tile[stream] = -1;
+      tail_stalls[stream] = 0;
+      for (int kind = 0; kind < HOLD_KINDS; kind++) tail_holds[stream][kind] = 0;
+    end
     residual_index = 0;
     record_index = 0;
     residual_tiles = 0;
@@ -602,6 +682,8 @@
     res_hold_beat = '0;
     rec_hold_beat = '0;
     reserve_reported = -1;
+    record_backlog = 0;
+    show_peaks = 1'b0;
     core_episode = 1'b0;
     core_first_low = 0;
     core_reg_first_low = 0;
@@ -636,6 +718,7 @@
       sot_cycle[i] = 0;
       first_present_cycle[i] = 0;
       first_accept_cycle[i] = 0;
+      last_residual_cycle[i] = 0;
       residual_errors[i] = 0;
       record_errors[i] = 0;
     end
@@ -1261,6 +1344,64 @@
     check_register(ADDR_TILES_IN, count_mem[COUNT_TILES_IN] + OFFSETS, "TILES_IN after the abandoned tiles");
   endtask
 
+  // Check that the residuals of a complete tile that follows another on the link start at the edge
+  // after that tile's last residual. A tile after an abandoned one waits for the abandoned beats.
+  task automatic check_back_to_back();
+    int output_tile;
+    int checked;
+    int gapless;
+    output_tile = 0;
+    checked = 0;
+    gapless = 0;
+    for (int k = 0; k < n_tiles && output_tile < residual_tiles && output_tile < MAX_TILES; k++) begin
+      if (tile_mem[k][64]) continue;
+      if (output_tile > 0 && !tile_mem[k - 1][64]) begin
+        checked = checked + 1;
+        if (first_accept_cycle[output_tile] == last_residual_cycle[output_tile - 1] + 1) gapless = gapless + 1;
+        else fail($sformatf("residuals of tile %0d start %0d cycles after those of the tile before", k,
+                            first_accept_cycle[output_tile] - last_residual_cycle[output_tile - 1]));
+      end
+      output_tile = output_tile + 1;
+    end
+    $display("%0d of %0d tile boundaries in the residual stream checked, %0d without a gap, %0d not checked",
+             checked, residual_tiles - 1, gapless, residual_tiles - 1 - checked);
+    if (checked == 0) fail("no tile boundary to check for a gap");
+  endtask
+
+  // Run the peak case at full rate and show each record's peak as it is checked. Stalled, both
+  // streams are held in the last rows of every tile, and each stream must see every kind of hold.
+  task automatic test_peak(input bit stalled);
+    int own_tiles;
+    string name;
+    require_reset_config();
+    rate_mode = RATE_FULL;
+    res_ready_mode = stalled ? READY_TAIL : READY_ALWAYS;
+    rec_ready_mode = stalled ? READY_TAIL : READY_ALWAYS;
+    show_peaks = 1'b1;
+    run_case(400000);
+    check_counters();
+    if (!stalled) begin
+      check_back_to_back();
+      return;
+    end
+
+    // Check that the holds reached the end of every tile
+    for (int stream = 0; stream < 2; stream++) begin
+      name = "residuals";
+      if (stream == STREAM_RECORD) name = "records";
+      own_tiles = (residual_tiles + 1 - stream) / 2;
+      $display("%s held in the last rows of %0d of %0d tiles: %0d single-cycle, %0d short and %0d long holds",
+               name, tail_stalls[stream], own_tiles, tail_holds[stream][0], tail_holds[stream][1],
+               tail_holds[stream][2]);
+      if (tail_stalls[stream] != own_tiles)
+        fail($sformatf("a tile ended without a hold of the %s in its last rows", name));
+      for (int kind = 0; kind < HOLD_KINDS; kind++)
+        if (tail_holds[stream][kind] == 0) fail($sformatf("the %s never saw a hold of kind %0d", name, kind));
+    end
+    $display("at most %0d tiles waited for their records", record_backlog);
+    if (record_backlog < 2) fail("the record holds never filled the record FIFO");
+  endtask
+
   task automatic test_reset_core();
     require_reset_config();
     rate_mode = RATE_FULL;
@@ -1409,11 +1550,14 @@
       "framing": case_name = "framing";
       "numerics": case_name = "numerics";
       "config": case_name = "config";
+      "peak", "peak_stall": case_name = "peak";
       default: case_name = "short";
     endcase
     void'($value$plusargs("case=%s", case_name));
+    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
     void'($urandom(seed));
-    $display("test %s, case %s, seed %0d, clk period %0d ps", test_name, case_name, seed, 2 * half_ps);
+    $display("test %s, case %s in %s, seed %0d, clk period %0d ps", test_name, case_name, cases_root, seed,
+             2 * half_ps);
 
     load_case(case_name);
     max_cycles = 600000;
@@ -1429,6 +1573,8 @@
       "reset_core": test_reset_core();
       "reset_reg": test_reset_reg();
       "reset_both": test_reset_both();
+      "peak": test_peak(1'b0);
+      "peak_stall": test_peak(1'b1);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -7,12 +7,20 @@
 period_ns=${PERIOD_NS:-1.0}
 threads=${THREADS:-4}
 seed=${SEED:-1}
+caller=$PWD
 cd "$root"
 
 mode=design
 if [ "${1:-}" = --random-bad ]; then
     mode=random_bad
     shift
+elif [ "${1:-}" = --release-1-0-rtl ]; then
+    mode=release_1_0
+    if [ $# -lt 2 ] || ! old_rtl=$(cd "$caller" && cd "$2" 2>/dev/null && pwd) || [ ! -f "$old_rtl/cre_synth.sv" ]; then
+        echo "usage: run.sh --release-1-0-rtl DIR, with DIR holding release 1.0's rtl/*.sv"
+        exit 2
+    fi
+    shift 2
 fi
 
 # List the runs
@@ -210,6 +218,54 @@
     exit
 fi
 
+# Show that every peak run fails on release 1.0's RTL, which gives zero in the peak field, on that field alone.
+# Every error that the run counts must be a record beat whose other bits match, shown or not.
+if [ "$mode" = release_1_0 ]; then
+    copy="$build/release_1_0"
+    rm -rf "$copy"
+    mkdir -p "$copy/logs"
+    peak_runs=()
+    for run in "${runs[@]}"; do
+        case " $run " in *" +test=peak"*) peak_runs+=("$run") ;; esac
+    done
+    if [ ${#peak_runs[@]} -eq 0 ]; then
+        echo "no peak runs picked"
+        echo "0 passed, 1 failed"
+        exit 1
+    fi
+    echo "release 1.0 RTL from $old_rtl"
+    if ! build_bench "$copy/obj" "$copy/build.log" "$old_rtl"/*.sv tb/models/*.sv tb/cre_tb.sv; then
+        echo "0 passed, 1 failed"
+        exit 1
+    fi
+    for run in "${peak_runs[@]}"; do
+        name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
+        log="$copy/logs/$name.log"
+        start=$(date +%s.%N)
+        # shellcheck disable=SC2086
+        "$copy/obj/Vcre_tb" $run +period_ns=$period_ns >"$log" 2>&1
+        status=$?
+        seconds=$(seconds_since "$start")
+        peaks=$(grep -c 'the peak absolute residual alone differs' "$log")
+        others=$(grep 'ERROR' "$log" | grep -vc 'the peak absolute residual alone differs')
+        errors=$(sed -n 's/^test .* done at cycle [0-9]* with \([0-9]*\) errors$/\1/p' "$log")
+        if ! verdict $status "$log" && grep -q 'BENCH FAIL' "$log" && [ "$peaks" -gt 0 ] && [ "$others" -eq 0 ] \
+                && [ "${errors:-none}" = "$peaks" ]; then
+            passed=$((passed + 1))
+            printf '%-44s caught  %6.1f s  %d errors, each on the peak field alone\n' "release 1.0 $name" \
+                "$seconds" "$peaks"
+        else
+            failed=$((failed + 1))
+            printf '%-44s NOT CAUGHT  %6.1f s  %d peak errors, %d other errors shown, %s counted\n' \
+                "release 1.0 $name" "$seconds" "$peaks" "$others" "${errors:-no count}"
+            echo "    log: $log"
+        fi
+    done
+    echo "$passed passed, $failed failed"
+    [ $failed -eq 0 ]
+    exit
+fi
+
 # Build once in Verilator
 built=1
 build_bench "$build/obj" "$build/build.log" "${sources[@]}" || built=0
@@ -241,6 +297,63 @@
 done
 printf 'Verilator runs took %.1f s together\n' "$total"
 
+# Pass a run that must fail with every required error and no error outside the allowed pattern
+bad_verdict() {
+    local status=$1 log=$2 allowed=$3 pattern
+    shift 3
+    ! verdict "$status" "$log" && grep -q 'BENCH FAIL' "$log" || return 1
+    for pattern in "$@"; do
+        grep -qE "$pattern" "$log" || return 1
+    done
+    ! grep 'ERROR' "$log" | grep -vqE "$allowed"
+}
+
+# Check that the peak runs' own checks fail where their condition is missing. The short case has too few tiles
+# for a long hold on either stream. The copy of the peak case lists abandoned tile 12 as complete, so the gap
+# check expects tile 13's residuals right after tile 11's and matches the later tiles one place off.
+if [ $built -eq 1 ] && printf '%s\n' "${runs[@]}" | grep -qE '^\+test=peak(_stall)?( |$)'; then
+    bad="$build/peak_bad"
+    rm -rf "$bad"
+    mkdir -p "$bad/cases"
+    cp -r tests/cases/peak "$bad/cases/peak"
+    python3 - "$bad/cases/peak/tiles.hex" <<'END'
+import sys
+lines = open(sys.argv[1]).read().splitlines()
+lines[13] = format(int(lines[13], 16) & ~(1 << 64), "017x")
+open(sys.argv[1], "w").write("\n".join(lines) + "\n")
+END
+    log="$bad/stall.log"
+    start=$(date +%s.%N)
+    "$build/obj/Vcre_tb" +test=peak_stall +seed=5 +case=short +period_ns=$period_ns >"$log" 2>&1
+    status=$?
+    if bad_verdict $status "$log" 'never saw a hold of kind 2|record holds never filled the record FIFO' \
+            'residuals never saw a hold of kind 2' 'records never saw a hold of kind 2' \
+            'record holds never filled the record FIFO'; then
+        passed=$((passed + 1))
+        report "peak stall checks fail on the short case" pass "$(seconds_since "$start")" "$log"
+    else
+        failed=$((failed + 1))
+        report "peak stall checks fail on the short case" FAIL "$(seconds_since "$start")" "$log"
+    fi
+    log="$bad/gap.log"
+    start=$(date +%s.%N)
+    if cmp -s tests/cases/peak/tiles.hex "$bad/cases/peak/tiles.hex"; then
+        echo "the bad case equals the good one" >"$log"
+        status=0
+    else
+        "$build/obj/Vcre_tb" +test=peak +cases="$bad/cases" +period_ns=$period_ns >"$log" 2>&1
+        status=$?
+    fi
+    if bad_verdict $status "$log" 'residuals of tile [0-9]+ start [0-9]+ cycles after those of the tile before' \
+            'residuals of tile 12 start 151 cycles after'; then
+        passed=$((passed + 1))
+        report "peak gap check fails on a wrong tile list" pass "$(seconds_since "$start")" "$log"
+    else
+        failed=$((failed + 1))
+        report "peak gap check fails on a wrong tile list" FAIL "$(seconds_since "$start")" "$log"
+    fi
+fi
+
 # Run from random power-up states in Verilator
 if [ ${#starts[@]} -gt 0 ]; then
     total=0
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -80,6 +80,20 @@
                        that rounds to even, each with weight 2 on the lowest binary32 value
                        that rounds to its Q15 code, so that one place in that update moves
                        weight 2 by one LSB
+``peak``        21     tiles at the reset configuration, each with its peak absolute
+                       residual where the generator puts it. Twelve back-to-back tiles come
+                       first: a large peak on the last pixel and a small one on the next
+                       tile's first pixel, the same with the lanes swapped (pixels 1022 and
+                       1), a peak in lane 1 only, a peak in lane 0 only, residuals clipped
+                       at -1024 and at +1023, each followed by a tile of zero residuals
+                       (flat at 512 DN, then a test die equal to reference 1), and a
+                       residual clipped at -1024 on the last pixel followed by a quiet
+                       tile. Four abandoned tiles whose residuals would clip follow, each
+                       before a good tile with a small peak: one cut by ``px_sot`` at beat
+                       150, one with ``px_eol`` on beat 37 followed by the rest of that
+                       tile, a whole tile without ``px_eol`` on its last beat, and, after a
+                       tile with a large peak on its last pixel, one cut by ``px_sot`` at
+                       beat 300
 ==============  =====  ======================================================================
 
 Expected status and counts
@@ -97,6 +111,18 @@
 error if they do not, or if the model's saturation disagrees with the rounded
 values.
 
+In ``peak`` the records of tiles 0 to 11 carry peaks of 593, 40, 495, 31,
+347, 300, 1024, 0, 1023, 0, 1024 and 2, and tiles 6, 8 and 10 have status 8.
+Tiles 12, 14, 16 and 19 are abandoned, so the last five records carry tile
+numbers 13, 15, 17, 18 and 20, with peaks of 40, 29, 21, 547 and 2, and the
+case ends with 4 framing errors and 474 dropped beats. The generator stops
+with an error if a peak lies at any pixel other than those it moved, if a
+clipped residual does not reach its limit or another pixel reaches it, or if
+a tile meant to be zero has a residual that is not. The testbench runs the
+case twice, with both streams ready (``test=peak``), and with the residual
+and record streams held in turn in the last rows of each tile
+(``test=peak_stall``).
+
 In ``workload`` only tile 10 has a status bit (8). In ``framing`` tiles 3, 5,
 6, 7 and 8 are abandoned, so the records carry tile numbers 0, 1, 2, 4, 9 and
 10, with 5 framing errors and 493 dropped beats.
@@ -109,3 +135,9 @@
 ``tests/bench/run.sh --random-bad``, which must see the runs from random
 power-up states fail on that copy. Its first line says so, and ``patch -p1``
 applies it from the project root.
+
+Release 1.0's RTL is the bad input of the peak runs, because it gives zero in
+the peak field. In the patched copy, ``bash tests/bench/run.sh
+--release-1-0-rtl DIR``, with ``DIR`` the release 1.0 ``rtl`` folder, builds
+the testbench with that RTL and passes only when every peak run fails, each
+of its errors a record beat in which the peak field alone differs.
