--- a/rtl/cre_gram.sv
+++ b/rtl/cre_gram.sv
@@ -97,10 +97,12 @@
   // The snapshot loads the adders' result with the tile's last beat, which saves the
   // cycle of copying the accumulators.
   logic        snapshot_load;
+  logic        snapshot_enable;
   logic [29:0] snapshot [WORDS];
   logic [5:0]  snapshot_count;
 
   assign snapshot_load = product_valid & product_last;
+  assign snapshot_enable = snapshot_load | snap_valid;
 
   for (genvar word = 0; word < WORDS; word++) begin : g_word
     localparam int WIDTH = (word < PLAIN_WORDS) ? 20 : 30;
@@ -137,14 +139,30 @@
     end
 
     // snapshot shift register
-    always_ff @(posedge gated_clk) begin
+    // The word's gate opens at the tile-end copy and in every shift cycle, so
+    // it never stops the shift into the solver.
+    // Each word is a register of its own, so that no array is written on
+    // several clocks.
+    logic        snapshot_clk;
+    logic [29:0] snapshot_word;
+
+    assign snapshot[word] = snapshot_word;
+
+    cre_clock_gate u_snapshot_gate (
+      .clk         (gated_clk),
+      .enable      (snapshot_enable),
+      .test_enable (scan_en),
+      .gated_clk   (snapshot_clk)
+    );
+
+    always_ff @(posedge snapshot_clk) begin
       if (snapshot_load) begin
-        snapshot[word] <= 30'(total);
+        snapshot_word <= 30'(total);
       end else if (snap_valid) begin
         if (word == WORDS - 1) begin
-          snapshot[word] <= '0;
+          snapshot_word <= '0;
         end else begin
-          snapshot[word] <= snapshot[word + 1];
+          snapshot_word <= snapshot[word + 1];
         end
       end
     end
--- a/rtl/cre_solver.sv
+++ b/rtl/cre_solver.sv
@@ -11,7 +11,9 @@
   input  logic [31:0]   ridge,
   output logic          sol_done,
   output logic [1:0]    sol_slot,
+  /* verilator lint_off MULTIDRIVEN */
   output logic [107:0]  sol_weights,
+  /* verilator lint_on MULTIDRIVEN */
   output logic [17:0]   sol_offset,
   output logic [2:0]    sol_status
 );
@@ -99,11 +101,29 @@
     end
     word <= snap_word;
     if (snap_valid && snap_first) begin
-      ridge_value <= ridge;
       slot <= snap_slot;
     end
   end
 
+  // Take the ridge once a tile
+  logic ridge_load;
+  logic ridge_clk;
+
+  assign ridge_load = snap_valid && snap_first;
+
+  cre_clock_gate u_ridge_gate (
+    .clk         (gated_clk),
+    .enable      (ridge_load),
+    .test_enable (scan_en),
+    .gated_clk   (ridge_clk)
+  );
+
+  always_ff @(posedge ridge_clk) begin
+    if (ridge_load) begin
+      ridge_value <= ridge;
+    end
+  end
+
   // Count the words
   logic       start;
   logic [5:0] word_count;
@@ -124,10 +144,24 @@
   logic [19:0] sums [0:6];
   logic [19:0] sum_table [0:7];
 
-  always_ff @(posedge gated_clk) begin
-    for (int index = 0; index < 7; index++) begin
-      if (word_valid && word_index == 6'(index)) begin
-        sums[index] <= word[19:0];
+  for (genvar index = 0; index < 7; index++) begin : g_sum
+    logic        sum_load;
+    logic        sum_clk;
+    logic [19:0] sum_word;
+
+    assign sum_load = word_valid && word_index == 6'(index);
+    assign sums[index] = sum_word;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (gated_clk),
+      .enable      (sum_load),
+      .test_enable (scan_en),
+      .gated_clk   (sum_clk)
+    );
+
+    always_ff @(posedge sum_clk) begin
+      if (sum_load) begin
+        sum_word <= word[19:0];
       end
     end
   end
@@ -224,6 +258,8 @@
   end
 
   // Hold A, b and the roots
+  // Each word is a register of its own behind its gate, so that no array is
+  // written on several clocks.
   logic [31:0] registers [0:WORDS-1];
   logic [30:0] roots [0:5];
 
@@ -505,17 +541,50 @@
   );
 
   // Write the register file
-  always_ff @(posedge gated_clk) begin
-    for (int index = 0; index < WORDS; index++) begin
-      if (fma_out_valid && {1'b0, fma_out_tag} == 6'(index)) begin
-        registers[index] <= fma_out_result;
-      end else if (load_valid && {1'b0, load_dest} == 6'(index)) begin
-        registers[index] <= load_value;
+  for (genvar index = 0; index < WORDS; index++) begin : g_register
+    logic        fma_write;
+    logic        load_write;
+    logic        register_clk;
+    logic [31:0] register_word;
+
+    assign fma_write = fma_out_valid && {1'b0, fma_out_tag} == 6'(index);
+    assign load_write = load_valid && {1'b0, load_dest} == 6'(index);
+    assign registers[index] = register_word;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (gated_clk),
+      .enable      (fma_write || load_write),
+      .test_enable (scan_en),
+      .gated_clk   (register_clk)
+    );
+
+    always_ff @(posedge register_clk) begin
+      if (fma_write) begin
+        register_word <= fma_out_result;
+      end else if (load_write) begin
+        register_word <= load_value;
       end
     end
-    for (int index = 0; index < 6; index++) begin
-      if (root_out_valid && root_out_tag == 3'(index)) begin
-        roots[index] <= root_out_result[30:0];
+  end
+
+  for (genvar index = 0; index < 6; index++) begin : g_root
+    logic        root_write;
+    logic        root_clk;
+    logic [30:0] root_word;
+
+    assign root_write = root_out_valid && root_out_tag == 3'(index);
+    assign roots[index] = root_word;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (gated_clk),
+      .enable      (root_write),
+      .test_enable (scan_en),
+      .gated_clk   (root_clk)
+    );
+
+    always_ff @(posedge root_clk) begin
+      if (root_write) begin
+        root_word <= root_out_result[30:0];
       end
     end
   end
@@ -613,10 +682,24 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
-    for (int index = 0; index < 6; index++) begin
-      if (fixed_valid && fixed_count == 3'(index)) begin
-        weights[index] <= fixed_value;
+  for (genvar index = 0; index < 6; index++) begin : g_weight
+    logic        weight_load;
+    logic        weight_clk;
+    logic [17:0] weight_word;
+
+    assign weight_load = fixed_valid && fixed_count == 3'(index);
+    assign weights[index] = weight_word;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (gated_clk),
+      .enable      (weight_load),
+      .test_enable (scan_en),
+      .gated_clk   (weight_clk)
+    );
+
+    always_ff @(posedge weight_clk) begin
+      if (weight_load) begin
+        weight_word <= fixed_value;
       end
     end
   end
@@ -723,11 +806,38 @@
         solving <= 1'b0;
       end
     end
-    if (offset_done) begin
-      sol_slot <= slot;
-      for (int index = 0; index < 6; index++) begin
+  end
+
+  // Clock the held results only when a solve ends
+  for (genvar index = 0; index < 6; index++) begin : g_result_weight
+    logic result_clk;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (gated_clk),
+      .enable      (offset_done),
+      .test_enable (scan_en),
+      .gated_clk   (result_clk)
+    );
+
+    always_ff @(posedge result_clk) begin
+      if (offset_done) begin
         sol_weights[18*index +: 18] <= tile_singular ? 18'd0 : weights[index];
       end
+    end
+  end
+
+  logic offset_clk;
+
+  cre_clock_gate u_offset_gate (
+    .clk         (gated_clk),
+    .enable      (offset_done),
+    .test_enable (scan_en),
+    .gated_clk   (offset_clk)
+  );
+
+  always_ff @(posedge offset_clk) begin
+    if (offset_done) begin
+      sol_slot <= slot;
       sol_offset <= tile_singular ? singular_offset : offset_value;
       sol_status <= {!tile_singular && offset_saturated, !tile_singular && weight_saturated, tile_singular};
     end
--- a/rtl/cre_sram_256x64.sv
+++ b/rtl/cre_sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module cre_sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -9,8 +10,21 @@
   output logic [63:0] read_data
 );
 
+  // Clock the macro only in cycles that read or write it
+  // With its clock stopped the macro holds its read data after an idle cycle,
+  // where an ungated macro leaves it undefined. The tile buffer captures the
+  // data only in the cycle after a read, so this changes no register.
+  logic macro_clk;
+
+  cre_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/cre_stream_fifo.sv
+++ b/rtl/cre_stream_fifo.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   input  logic             in_valid,
   input  logic [WIDTH-1:0] in_data,
@@ -17,6 +18,8 @@
 
   localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
   localparam int COUNT_BITS   = $clog2(DEPTH + 1);
+  localparam int PARTS        = (WIDTH + 31) / 32;
+  localparam int PART_BITS    = (WIDTH + PARTS - 1) / PARTS;
 
   logic [WIDTH-1:0]        storage [DEPTH];
   logic [POINTER_BITS-1:0] write_pointer;
@@ -65,13 +68,44 @@
     end
   end
 
-  // Write storage and the output register
+  // Write storage
   // The entry at the write pointer is free, so it is written on every input
-  // beat, even one that goes straight to the output.
-  always_ff @(posedge clk) begin
-    if (in_valid) begin
-      storage[write_pointer] <= in_data;
+  // beat, even one that goes straight to the output. Each entry is clocked
+  // only for its own write, in parts of at most 32 bits. Each entry is a
+  // register of its own, so that no array is written on several clocks.
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic             entry_write;
+    /* verilator lint_off MULTIDRIVEN */
+    logic [WIDTH-1:0] entry_data;
+    /* verilator lint_on MULTIDRIVEN */
+
+    assign entry_write = in_valid && write_pointer == POINTER_BITS'(entry);
+    assign storage[entry] = entry_data;
+
+    for (genvar part = 0; part < PARTS; part++) begin : g_part
+      localparam int LOW  = part * PART_BITS;
+      localparam int BITS = (WIDTH - LOW < PART_BITS) ? WIDTH - LOW : PART_BITS;
+
+      logic entry_clk;
+
+      cre_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (entry_write),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk)
+      );
+
+      always_ff @(posedge entry_clk) begin
+        if (entry_write) begin
+          entry_data[LOW +: BITS] <= in_data[LOW +: BITS];
+        end
+      end
     end
+  end
+
+  // Load the output register
+  // It stays on the unit's clock, because it drives the stream port.
+  always_ff @(posedge clk) begin
     if (load_output) begin
       if (has_entries) begin
         out_data <= storage[read_pointer];
--- a/rtl/cre_synth.sv
+++ b/rtl/cre_synth.sv
@@ -169,7 +169,9 @@
   end
 
   // Select the next tile's parameters
+  /* verilator lint_off MULTIDRIVEN */
   logic [107:0] select_weights;
+  /* verilator lint_on MULTIDRIVEN */
   logic [17:0]  select_offset;
   logic [9:0]   select_thresh_pos;
   logic [9:0]   select_thresh_neg;
@@ -183,9 +185,50 @@
   logic unused_next_fields;
   assign unused_next_fields = ^next_fields[180:146];
 
-  always_ff @(posedge gated_clk) begin
+  // Clock the selected set only when a tile starts
+  for (genvar part = 0; part < 4; part++) begin : g_select_part
+    logic select_clk;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (gated_clk),
+      .enable      (start_tile),
+      .test_enable (scan_en),
+      .gated_clk   (select_clk)
+    );
+
+    always_ff @(posedge select_clk) begin
+      if (start_tile) begin
+        select_weights[27*part +: 27] <= next_fields[27*part +: 27];
+      end
+    end
+  end
+
+  logic select_offset_clk;
+  logic select_thresh_clk;
+
+  cre_clock_gate u_select_offset_gate (
+    .clk         (gated_clk),
+    .enable      (start_tile),
+    .test_enable (scan_en),
+    .gated_clk   (select_offset_clk)
+  );
+
+  cre_clock_gate u_select_thresh_gate (
+    .clk         (gated_clk),
+    .enable      (start_tile),
+    .test_enable (scan_en),
+    .gated_clk   (select_thresh_clk)
+  );
+
+  always_ff @(posedge select_offset_clk) begin
     if (start_tile) begin
-      {select_thresh_neg, select_thresh_pos, select_offset, select_weights} <= next_fields[145:0];
+      select_offset <= next_fields[125:108];
+    end
+  end
+
+  always_ff @(posedge select_thresh_clk) begin
+    if (start_tile) begin
+      {select_thresh_neg, select_thresh_pos} <= next_fields[145:126];
     end
   end
 
@@ -268,6 +311,7 @@
     cre_synth_lane u_lane (
       .clk             (gated_clk),
       .rst_n           (rst_n),
+      .scan_en         (scan_en),
       .load_next       (load_next),
       .next_weights    (select_weights),
       .next_offset     (select_offset),
@@ -316,6 +360,7 @@
   ) u_residual_fifo (
     .clk       (gated_clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .in_valid  (lane_valid[0]),
     .in_data   ({lane_last[0], residual_word}),
     .out_valid (residual_valid),
@@ -475,9 +520,32 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
+  // Clock the record's sums only at the tile's end
+  logic energy_clk;
+  logic count_clk;
+
+  cre_clock_gate u_energy_gate (
+    .clk         (gated_clk),
+    .enable      (tile_end),
+    .test_enable (scan_en),
+    .gated_clk   (energy_clk)
+  );
+
+  cre_clock_gate u_count_gate (
+    .clk         (gated_clk),
+    .enable      (tile_end),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge energy_clk) begin
+    if (tile_end) begin
+      record_energy <= tile_energy;
+    end
+  end
+
+  always_ff @(posedge count_clk) begin
     if (tile_end) begin
-      record_energy  <= tile_energy;
       record_flagged <= tile_flagged;
       record_clipped <= tile_clipped;
       record_peak    <= tile_peak_next;
@@ -510,6 +578,7 @@
   ) u_record_fifo (
     .clk       (gated_clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .in_valid  (record_busy),
     .in_data   ({record_beat == 2'd3, record_word}),
     .out_valid (record_valid),
--- a/rtl/cre_synth_lane.sv
+++ b/rtl/cre_synth_lane.sv
@@ -3,6 +3,7 @@
 module cre_synth_lane (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   // Next tile's parameters, loaded while the previous tile drains
   input  logic         load_next,
@@ -47,15 +48,55 @@
   end
 
   // Hold the next set
+  /* verilator lint_off MULTIDRIVEN */
   logic [107:0] held_weights;
+  /* verilator lint_on MULTIDRIVEN */
   logic [17:0]  held_offset;
   logic [9:0]   held_thresh_pos;
   logic [9:0]   held_thresh_neg;
 
-  always_ff @(posedge clk) begin
+  for (genvar part = 0; part < 4; part++) begin : g_held_part
+    logic held_clk;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (load_next),
+      .test_enable (scan_en),
+      .gated_clk   (held_clk)
+    );
+
+    always_ff @(posedge held_clk) begin
+      if (load_next) begin
+        held_weights[27*part +: 27] <= next_weights[27*part +: 27];
+      end
+    end
+  end
+
+  logic held_offset_clk;
+  logic held_thresh_clk;
+
+  cre_clock_gate u_held_offset_gate (
+    .clk         (clk),
+    .enable      (load_next),
+    .test_enable (scan_en),
+    .gated_clk   (held_offset_clk)
+  );
+
+  cre_clock_gate u_held_thresh_gate (
+    .clk         (clk),
+    .enable      (load_next),
+    .test_enable (scan_en),
+    .gated_clk   (held_thresh_clk)
+  );
+
+  always_ff @(posedge held_offset_clk) begin
+    if (load_next) begin
+      held_offset <= next_offset;
+    end
+  end
+
+  always_ff @(posedge held_thresh_clk) begin
     if (load_next) begin
-      held_weights    <= next_weights;
-      held_offset     <= next_offset;
       held_thresh_pos <= next_thresh_pos;
       held_thresh_neg <= next_thresh_neg;
     end
@@ -71,9 +112,31 @@
     for (int k = 0; k < 6; k++) begin
       reference_1[k] <= in_pixel[10*(k+1) +: 10];
     end
-    if (in_valid && in_first) begin
-      for (int k = 0; k < 6; k++) begin
-        weight[k] <= held_weights[18*k +: 18];
+  end
+
+  // Clock the current set only on a tile's first pixel
+  logic tile_first;
+
+  assign tile_first = in_valid && in_first;
+
+  // Each weight is a register of its own, so that no array is written on
+  // several clocks.
+  for (genvar k = 0; k < 6; k++) begin : g_weight
+    logic               weight_clk;
+    logic signed [17:0] weight_word;
+
+    assign weight[k] = weight_word;
+
+    cre_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (tile_first),
+      .test_enable (scan_en),
+      .gated_clk   (weight_clk)
+    );
+
+    always_ff @(posedge weight_clk) begin
+      if (tile_first) begin
+        weight_word <= held_weights[18*k +: 18];
       end
     end
   end
@@ -105,7 +168,22 @@
     sum_b_3 <= 31'(product_low_2[3]) + (31'(product_high_2[3]) <<< 5)
              + 31'(product_low_2[4]) + (31'(product_high_2[4]) <<< 5)
              + 31'(product_low_2[5]) + (31'(product_high_2[5]) <<< 5);
-    if (valid[1] && first[1]) begin
+  end
+
+  logic offset_load;
+  logic offset_clk;
+
+  assign offset_load = valid[1] && first[1];
+
+  cre_clock_gate u_offset_gate (
+    .clk         (clk),
+    .enable      (offset_load),
+    .test_enable (scan_en),
+    .gated_clk   (offset_clk)
+  );
+
+  always_ff @(posedge offset_clk) begin
+    if (offset_load) begin
       offset <= held_offset;
     end
   end
@@ -124,7 +202,22 @@
 
   always_ff @(posedge clk) begin
     rounded_4 <= error[33:15];
-    if (valid[2] && first[2]) begin
+  end
+
+  logic thresh_load;
+  logic thresh_clk;
+
+  assign thresh_load = valid[2] && first[2];
+
+  cre_clock_gate u_thresh_gate (
+    .clk         (clk),
+    .enable      (thresh_load),
+    .test_enable (scan_en),
+    .gated_clk   (thresh_clk)
+  );
+
+  always_ff @(posedge thresh_clk) begin
+    if (thresh_load) begin
       thresh_pos <= held_thresh_pos;
       thresh_neg <= held_thresh_neg;
     end
--- a/rtl/cre_tile_buffer.sv
+++ b/rtl/cre_tile_buffer.sv
@@ -3,6 +3,7 @@
 module cre_tile_buffer (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          scan_en,
 
   input  logic          wr_en,
   input  logic [1:0]    wr_slot,
@@ -38,6 +39,7 @@
   output logic [2:0]    slot_ready,
   output logic          busy,
 
+  /* verilator lint_off MULTIDRIVEN */
   output logic [95:0]   slot_number,
   output logic [95:0]   slot_ridge,
   output logic [29:0]   slot_thresh_pos,
@@ -45,6 +47,7 @@
   output logic [323:0]  slot_weights,
   output logic [53:0]   slot_offset,
   output logic [8:0]    slot_status,
+  /* verilator lint_on MULTIDRIVEN */
 
   output logic          rd_valid,
   output logic [139:0]  rd_data
@@ -102,18 +105,88 @@
       end
     end
 
-    // tile fields
-    always_ff @(posedge clk) begin
-      if (tile_start && tile_slot == 2'(s)) begin
-        slot_number[32*s +: 32]     <= tile_number;
-        slot_ridge[32*s +: 32]      <= config_pipe[CONFIG_DELAY - 1][31:0];
+    // tile fields, clocked only at the tile's start
+    logic tile_write;
+    logic number_clk;
+    logic ridge_clk;
+    logic thresh_clk;
+
+    assign tile_write = tile_start && tile_slot == 2'(s);
+
+    cre_clock_gate u_number_gate (
+      .clk         (clk),
+      .enable      (tile_write),
+      .test_enable (scan_en),
+      .gated_clk   (number_clk)
+    );
+
+    cre_clock_gate u_ridge_gate (
+      .clk         (clk),
+      .enable      (tile_write),
+      .test_enable (scan_en),
+      .gated_clk   (ridge_clk)
+    );
+
+    cre_clock_gate u_thresh_gate (
+      .clk         (clk),
+      .enable      (tile_write),
+      .test_enable (scan_en),
+      .gated_clk   (thresh_clk)
+    );
+
+    always_ff @(posedge number_clk) begin
+      if (tile_write) begin
+        slot_number[32*s +: 32] <= tile_number;
+      end
+    end
+
+    always_ff @(posedge ridge_clk) begin
+      if (tile_write) begin
+        slot_ridge[32*s +: 32] <= config_pipe[CONFIG_DELAY - 1][31:0];
+      end
+    end
+
+    always_ff @(posedge thresh_clk) begin
+      if (tile_write) begin
         slot_thresh_pos[10*s +: 10] <= config_pipe[CONFIG_DELAY - 1][41:32];
         slot_thresh_neg[10*s +: 10] <= config_pipe[CONFIG_DELAY - 1][51:42];
       end
-      if (sol_done && sol_slot == 2'(s)) begin
-        slot_weights[108*s +: 108] <= sol_weights;
-        slot_offset[18*s +: 18]    <= sol_offset;
-        slot_status[3*s +: 3]      <= sol_status;
+    end
+
+    // solve results, clocked only when the solver writes this slot
+    logic solve_write;
+    logic offset_clk;
+
+    assign solve_write = sol_done && sol_slot == 2'(s);
+
+    for (genvar part = 0; part < 4; part++) begin : g_weight_part
+      logic weight_clk;
+
+      cre_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (solve_write),
+        .test_enable (scan_en),
+        .gated_clk   (weight_clk)
+      );
+
+      always_ff @(posedge weight_clk) begin
+        if (solve_write) begin
+          slot_weights[108*s + 27*part +: 27] <= sol_weights[27*part +: 27];
+        end
+      end
+    end
+
+    cre_clock_gate u_offset_gate (
+      .clk         (clk),
+      .enable      (solve_write),
+      .test_enable (scan_en),
+      .gated_clk   (offset_clk)
+    );
+
+    always_ff @(posedge offset_clk) begin
+      if (solve_write) begin
+        slot_offset[18*s +: 18] <= sol_offset;
+        slot_status[3*s +: 3]   <= sol_status;
       end
     end
 
@@ -133,7 +206,9 @@
     logic [1:0]   bank_enable;
     logic         access_write;
     logic [7:0]   access_address;
+    /* verilator lint_off MULTIDRIVEN */
     logic [139:0] access_data;
+    /* verilator lint_on MULTIDRIVEN */
     logic         read_pending;
     logic         read_bank;
     logic [139:0] bank_row [2];
@@ -161,12 +236,29 @@
     always_ff @(posedge clk) begin
       if (write_here) begin
         access_address <= wr_row[8:1];
-        access_data    <= wr_data;
       end else if (read_here) begin
         access_address <= rd_row[8:1];
       end
     end
 
+    // clock the write data only while this slot is written
+    for (genvar part = 0; part < 5; part++) begin : g_data_part
+      logic data_clk;
+
+      cre_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (write_here),
+        .test_enable (scan_en),
+        .gated_clk   (data_clk)
+      );
+
+      always_ff @(posedge data_clk) begin
+        if (write_here) begin
+          access_data[28*part +: 28] <= wr_data[28*part +: 28];
+        end
+      end
+    end
+
     // macros
     for (genvar b = 0; b < 2; b++) begin : g_bank
       logic [63:0] word_out [3];
@@ -182,6 +274,7 @@
 
         cre_sram_256x64 u_sram (
           .clk          (clk),
+          .test_enable  (scan_en),
           .chip_enable  (bank_enable[b]),
           .write_enable (access_write),
           .address      (access_address),
@@ -196,8 +289,9 @@
       assign bank_row[b] = {word_out[2][11:0], word_out[1], word_out[0]};
     end
 
-    // Capture the read data only in the cycle after a read, because the macro output
-    // is undefined after an idle or write cycle.
+    // Capture the read data only in the cycle after a read. The macro output is
+    // undefined after a write, and its gated clock leaves stale data after an
+    // idle cycle.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         read_pending <= 1'b0;
@@ -218,9 +312,32 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (read_pending) begin
-        channel_row[s] <= read_bank ? bank_row[1] : bank_row[0];
+    logic [139:0] bank_data;
+    /* verilator lint_off MULTIDRIVEN */
+    logic [139:0] row_data;
+    /* verilator lint_on MULTIDRIVEN */
+
+    assign bank_data = read_bank ? bank_row[1] : bank_row[0];
+
+    // Keep the slot's row in a register of its own, so that no array is
+    // written on several clocks
+    assign channel_row[s] = row_data;
+
+    // clock the channel row only after a read of this slot
+    for (genvar part = 0; part < 5; part++) begin : g_row_part
+      logic row_clk;
+
+      cre_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (read_pending),
+        .test_enable (scan_en),
+        .gated_clk   (row_clk)
+      );
+
+      always_ff @(posedge row_clk) begin
+        if (read_pending) begin
+          row_data[28*part +: 28] <= bank_data[28*part +: 28];
+        end
       end
     end
   end
--- a/rtl/cre_top.sv
+++ b/rtl/cre_top.sv
@@ -166,6 +166,7 @@
   cre_tile_buffer u_buffer (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .wr_en           (wr_en),
     .wr_slot         (wr_slot),
     .wr_row          (wr_row),
