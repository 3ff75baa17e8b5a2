// Front-end reset from unknown state

module tb_reset_x;

  parameter int LANES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_early_n = 1'b0;
  logic scan_en = 1'b0;
  logic px_valid = 1'b0;
  logic [70*LANES-1:0] px_data;
  logic px_sot;
  logic px_eol;

  logic px_ready;
  logic [2:0] slot_free;
  logic [2:0] slot_ready;
  logic busy;
  logic tile_start;
  logic tile_abandon;
  logic tile_complete;
  logic [1:0] tile_slot;
  logic [31:0] tile_number;
  logic wr_en;
  logic [1:0] wr_slot;
  logic [8:0] wr_row;
  logic [139:0] wr_data;
  logic g_valid;
  logic g_first;
  logic g_last;
  logic [70*LANES-1:0] g_data;
  logic ev_dropped_beat;
  logic ev_framing_error;
  logic snap_valid;
  logic snap_first;
  logic [29:0] snap_word;
  logic [1:0] snap_slot;
  logic rd_valid;
  logic [139:0] rd_data;
  logic [95:0] slot_number;
  logic [95:0] slot_ridge;
  logic [29:0] slot_thresh_pos;
  logic [29:0] slot_thresh_neg;
  logic [323:0] slot_weights;
  logic [53:0] slot_offset;
  logic [8:0] slot_status;

  cre_ingest #(.LANES(LANES)) u_ingest (
    .clk (clk), .rst_n (rst_n), .rst_early_n (rst_early_n),
    .px_valid (px_valid), .px_ready (px_ready), .px_data (px_data), .px_sot (px_sot),
    .px_eol (px_eol), .slot_free (slot_free),
    .tile_start (tile_start), .tile_abandon (tile_abandon), .tile_complete (tile_complete),
    .tile_slot (tile_slot), .tile_number (tile_number),
    .wr_en (wr_en), .wr_slot (wr_slot), .wr_row (wr_row), .wr_data (wr_data),
    .g_valid (g_valid), .g_first (g_first), .g_last (g_last), .g_data (g_data),
    .ev_dropped_beat (ev_dropped_beat), .ev_framing_error (ev_framing_error)
  );

  cre_gram #(.LANES(LANES)) u_gram (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .g_valid (g_valid), .g_first (g_first), .g_last (g_last), .g_data (g_data), .g_slot (wr_slot),
    .snap_valid (snap_valid), .snap_first (snap_first), .snap_word (snap_word),
    .snap_slot (snap_slot)
  );

  cre_tile_buffer u_buffer (
    .clk (clk), .rst_n (rst_n),
    .wr_en (wr_en), .wr_slot (wr_slot), .wr_row (wr_row), .wr_data (wr_data),
    .tile_start (tile_start), .tile_abandon (tile_abandon), .tile_complete (tile_complete),
    .tile_slot (tile_slot), .tile_number (tile_number),
    .act_ridge (32'h3C800000), .act_thresh_pos (10'd64), .act_thresh_neg (10'd64),
    .sol_done (1'b0), .sol_slot (2'd0), .sol_weights (108'd0), .sol_offset (18'd0),
    .sol_status (3'd0),
    .drain_start (1'b0), .drain_slot (2'd0), .rec_done (1'b0), .rec_slot (2'd0),
    .rd_en (1'b0), .rd_slot (2'd0), .rd_row (9'd0),
    .slot_free (slot_free), .slot_ready (slot_ready), .busy (busy),
    .slot_number (slot_number), .slot_ridge (slot_ridge), .slot_thresh_pos (slot_thresh_pos),
    .slot_thresh_neg (slot_thresh_neg), .slot_weights (slot_weights), .slot_offset (slot_offset),
    .slot_status (slot_status), .rd_valid (rd_valid), .rd_data (rd_data)
  );

  always #5 clk = ~clk;

  logic [31:0] controls;
  assign controls = {px_ready, slot_free, slot_ready, busy, tile_start, tile_abandon,
                     tile_complete, wr_en, g_valid, ev_dropped_beat, ev_framing_error,
                     snap_valid, snap_first, rd_valid, 14'd0};

  integer errors = 0;

  initial begin
    $display("reset from unknown state, LANES=%0d", LANES);
    // minimum reset: rst_n low for 8 cycles, the internal reset three cycles later
    repeat (2) @(negedge clk);
    repeat (8) @(negedge clk);
    rst_early_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if ($isunknown(controls)) begin
      $display("ERROR: unknown control outputs after reset: %b", controls);
      errors = errors + 1;
    end
    if (!px_ready || slot_free !== 3'b111 || busy !== 1'b0) begin
      $display("ERROR: wrong idle state after reset");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS tb_reset_x LANES=%0d", LANES);
    end else begin
      $display("FAIL tb_reset_x LANES=%0d", LANES);
    end
    $finish;
  end

endmodule
