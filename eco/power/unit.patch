--- a/tests/unit/back/run.sh
+++ b/tests/unit/back/run.sh
@@ -268,7 +268,7 @@
 # Stream FIFO alone, at the record and residual depths and two odd ones
 fifo_depths="8 32 1 5"
 for depth in $fifo_depths; do
-  if build fifo_$depth --top-module tb_fifo -GDEPTH=$depth tests/unit/back/tb_fifo.sv rtl/cre_stream_fifo.sv; then
+  if build fifo_$depth --top-module tb_fifo -GDEPTH=$depth tests/unit/back/tb_fifo.sv rtl/cre_stream_fifo.sv $GATE; then
     echo "running fifo depth $depth"
     "$BUILD/obj_fifo_$depth/Vfifo_$depth" +seed=$depth >"$BUILD/fifo_$depth.log" 2>&1
     grep -E '^(FAIL|[0-9]+ beats)' "$BUILD/fifo_$depth.log"
@@ -324,7 +324,8 @@
 for depth in $fifo_depths; do
   echo "four-state fifo depth $depth"
   log="$FOUR_STATE/fifo_$depth.log"
-  simulate_four_state "$log" tb_fifo "DEPTH=$depth" tests/unit/back/tb_fifo.sv rtl/cre_stream_fifo.sv -- +seed=$depth
+  simulate_four_state "$log" tb_fifo "DEPTH=$depth" tests/unit/back/tb_fifo.sv rtl/cre_stream_fifo.sv $GATE -- \
+    +seed=$depth
   status=$?
   grep -E '^(FAIL|[0-9]+ beats)' "$log"
   [ $status -eq 0 ] && grep -q '^PASS tb_fifo' "$log"
--- a/tests/unit/back/tb_fifo.sv
+++ b/tests/unit/back/tb_fifo.sv
@@ -23,6 +23,7 @@
   ) dut (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (1'b0),
     .in_valid  (in_valid),
     .in_data   (in_data),
     .out_valid (out_valid),
--- a/tests/unit/front/run.sh
+++ b/tests/unit/front/run.sh
@@ -38,7 +38,8 @@
 done
 
 ingest_files=("$rtl/cre_ingest.sv")
-gram_files=("$rtl/cre_gram.sv" "$rtl/cre_gram_lane.sv" "$rtl/cre_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.sv")
+gate_files=("$rtl/cre_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.sv")
+gram_files=("$rtl/cre_gram.sv" "$rtl/cre_gram_lane.sv" "${gate_files[@]}")
 buffer_files=("$rtl/cre_tile_buffer.sv" "$rtl/cre_sram_256x64.sv" "$models/fakeram_256x64.sv")
 
 # lint every unit at both lane counts
@@ -91,7 +92,7 @@
   simulate "ingest_L$lanes" tb_ingest "$lanes" "${ingest_files[@]}" "$here/tb_ingest.sv"
   simulate "gram_L$lanes" tb_gram "$lanes" "${gram_files[@]}" "$here/tb_gram.sv"
 done
-simulate tile_buffer tb_tile_buffer "" "${buffer_files[@]}" "$here/tb_tile_buffer.sv"
+simulate tile_buffer tb_tile_buffer "" "${buffer_files[@]}" "${gate_files[@]}" "$here/tb_tile_buffer.sv"
 for lanes in 1 2; do
   simulate "front_L$lanes" tb_front "$lanes" "${ingest_files[@]}" "${gram_files[@]}" "${buffer_files[@]}" \
     "$here/tb_front.sv"
@@ -122,7 +123,7 @@
   simulate_four_state "gram_L$lanes" tb_gram "$lanes" "${gram_files[@]}" "$here/tb_gram.sv"
   record $? "four-state gram_L$lanes" "$build/four_state/gram_L$lanes.log"
 done
-simulate_four_state tile_buffer tb_tile_buffer "" "${buffer_files[@]}" "$here/tb_tile_buffer.sv"
+simulate_four_state tile_buffer tb_tile_buffer "" "${buffer_files[@]}" "${gate_files[@]}" "$here/tb_tile_buffer.sv"
 record $? "four-state tile_buffer" "$build/four_state/tile_buffer.log"
 for lanes in 1 2; do
   simulate_four_state "front_L$lanes" tb_front "$lanes" "${ingest_files[@]}" "${gram_files[@]}" "${buffer_files[@]}" \
--- a/tests/unit/front/tb_reset_x.sv
+++ b/tests/unit/front/tb_reset_x.sv
@@ -65,7 +65,7 @@
   );
 
   cre_tile_buffer u_buffer (
-    .clk (clk), .rst_n (rst_n),
+    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
     .wr_en (wr_en), .wr_slot (wr_slot), .wr_row (wr_row), .wr_data (wr_data),
     .tile_start (tile_start), .tile_abandon (tile_abandon), .tile_complete (tile_complete),
     .tile_slot (tile_slot), .tile_number (tile_number),
--- a/tests/unit/front/tb_tile_buffer.sv
+++ b/tests/unit/front/tb_tile_buffer.sv
@@ -7,6 +7,7 @@
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
+  logic scan_en = 1'b0;
   logic wr_en = 1'b0;
   logic [1:0] wr_slot = '0;
   logic [8:0] wr_row = '0;
