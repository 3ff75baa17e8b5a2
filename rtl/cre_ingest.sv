// Pixel link ingest

module cre_ingest #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_early_n,

  input  logic                  px_valid,
  output logic                  px_ready,
  input  logic [70*LANES-1:0]   px_data,
  input  logic                  px_sot,
  input  logic                  px_eol,

  input  logic [2:0]            slot_free,

  output logic                  tile_start,
  output logic                  tile_abandon,
  output logic                  tile_complete,
  output logic [1:0]            tile_slot,
  output logic [31:0]           tile_number,

  output logic                  wr_en,
  output logic [1:0]            wr_slot,
  output logic [8:0]            wr_row,
  output logic [139:0]          wr_data,

  output logic                  g_valid,
  output logic                  g_first,
  output logic                  g_last,
  output logic [70*LANES-1:0]   g_data,

  output logic                  ev_dropped_beat,
  output logic                  ev_framing_error
);

  localparam int BEAT_BITS = 70 * LANES;
  localparam int TILE_PIXELS = 1024;
  localparam int LINES = 32;
  localparam int LINE_BEATS = 32 / LANES;
  localparam int COLUMN_BITS = $clog2(LINE_BEATS);
  localparam int TILE_BEATS = TILE_PIXELS / LANES;
  localparam int BEATS_PER_ROW = 2 / LANES;
  localparam int ROWS_PER_TILE = TILE_BEATS / BEATS_PER_ROW;
  localparam int MACRO_DEPTH = 256;
  localparam int BANKS = 2;

  // check sizes at elaboration
  if (LANES != 1 && LANES != 2) begin : g_check_lanes
    $fatal(1, "LANES must be 1 or 2");
  end
  if (ROWS_PER_TILE > MACRO_DEPTH * BANKS) begin : g_check_depth
    $fatal(1, "a tile has more rows than a slot's macros hold");
  end

  // input register
  logic                 accept;
  logic                 in_valid;
  logic                 in_sot;
  logic                 in_eol;
  logic [BEAT_BITS-1:0] in_data;

  assign accept = px_valid & px_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_sot  <= px_sot;
    in_eol  <= px_eol;
    in_data <= px_data;
  end

  // framing state
  logic                   tile_active;
  logic                   holding;
  logic [1:0]             slot_pointer;
  logic [COLUMN_BITS-1:0] column;
  logic [4:0]             line;
  logic [31:0]            tile_counter;
  logic                   abandon_pending;

  // classify the registered beat
  logic                   start_beat;
  logic                   tile_beat;
  logic                   drop_beat;
  logic [COLUMN_BITS-1:0] position_column;
  logic [4:0]             position_line;
  logic                   line_end;
  logic                   tile_end;
  logic                   beat_good;
  logic                   beat_bad;
  logic                   restart;
  logic                   complete;

  assign start_beat = in_valid & in_sot;
  assign tile_beat = in_valid & ~in_sot & tile_active;
  assign drop_beat = in_valid & ~in_sot & ~tile_active;
  assign position_column = start_beat ? '0 : column;
  assign position_line = start_beat ? '0 : line;
  assign line_end = (position_column == COLUMN_BITS'(LINE_BEATS - 1));
  assign tile_end = line_end & (position_line == 5'(LINES - 1));
  assign beat_good = (start_beat | tile_beat) & (in_eol == line_end);
  assign beat_bad = (start_beat | tile_beat) & (in_eol != line_end);
  assign restart = start_beat & tile_active;
  assign complete = beat_good & tile_end;

  // state after the registered beat
  logic                   active_after;
  logic                   holding_after;
  logic [1:0]             pointer_after;
  logic [1:0]             pointer_following;
  logic [COLUMN_BITS-1:0] column_after;
  logic [4:0]             line_after;

  always_comb begin
    active_after = tile_active;
    column_after = column;
    line_after = line;
    if (start_beat | tile_beat) begin
      active_after = beat_good & ~tile_end;
      column_after = line_end ? '0 : position_column + 1'b1;
      line_after = line_end ? position_line + 1'b1 : position_line;
    end
  end

  assign holding_after = start_beat | (holding & ~complete);
  assign pointer_after = complete ? pointer_following : slot_pointer;
  assign pointer_following = (slot_pointer == 2'd2) ? 2'd0 : slot_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active  <= 1'b0;
      holding      <= 1'b0;
      slot_pointer <= 2'd0;
      column       <= '0;
      line         <= '0;
      tile_counter <= '0;
    end else begin
      tile_active  <= active_after;
      holding      <= holding_after;
      slot_pointer <= pointer_after;
      column       <= column_after;
      line         <= line_after;
      if (start_beat) begin
        tile_counter <= tile_counter + 1'b1;
      end
    end
  end

  // px_ready next state
  // A beat accepted in the tile's last position may end the tile, so readiness for the
  // cycle after it already depends on the slot that follows. If that beat turns out to
  // abandon the tile instead, px_ready comes back one cycle later.
  logic last_position_next;
  logic [1:0] slot_after_tile;
  logic ready_next;

  assign last_position_next = active_after
                            & (column_after == COLUMN_BITS'(LINE_BEATS - 1))
                            & (line_after == 5'(LINES - 1));
  assign slot_after_tile = (pointer_after == 2'd2) ? 2'd0 : pointer_after + 1'b1;

  always_comb begin
    if (!rst_n || !rst_early_n) begin
      ready_next = 1'b0;
    end else if (accept && px_sot) begin
      ready_next = 1'b1;
    end else if (accept && last_position_next) begin
      ready_next = slot_free[slot_after_tile];
    end else if (holding_after) begin
      ready_next = 1'b1;
    end else begin
      ready_next = slot_free[pointer_after];
    end
  end

  always_ff @(posedge clk) begin
    px_ready <= ready_next;
  end

  // events and pulses
  // A restart whose own first beat is malformed abandons two tiles at once. The second
  // framing error is held for a cycle, since the event output is one pulse a tile.
  logic [1:0] abandon_count;

  assign abandon_count = {1'b0, restart} + {1'b0, beat_bad} + {1'b0, abandon_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start       <= 1'b0;
      tile_abandon     <= 1'b0;
      tile_complete    <= 1'b0;
      g_valid          <= 1'b0;
      g_first          <= 1'b0;
      g_last           <= 1'b0;
      ev_dropped_beat  <= 1'b0;
      ev_framing_error <= 1'b0;
      abandon_pending  <= 1'b0;
    end else begin
      tile_start       <= start_beat;
      tile_abandon     <= restart | beat_bad;
      tile_complete    <= complete;
      g_valid          <= beat_good;
      g_first          <= start_beat;
      g_last           <= complete;
      ev_dropped_beat  <= drop_beat;
      ev_framing_error <= (abandon_count != 2'd0);
      abandon_pending  <= (abandon_count == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    tile_slot <= slot_pointer;
    if (start_beat) begin
      tile_number <= tile_counter;
    end
    if (in_valid) begin
      g_data <= in_data;
    end
  end

  assign wr_slot = tile_slot;

  // row packing
  if (LANES == 2) begin : g_pack_beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_en <= 1'b0;
      end else begin
        wr_en <= beat_good;
      end
    end

    always_ff @(posedge clk) begin
      wr_row <= {position_line, position_column};
    end

    assign wr_data = g_data;
  end else begin : g_pack_pair
    logic [69:0] even_pixels;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_en <= 1'b0;
      end else begin
        wr_en <= beat_good & position_column[0];
      end
    end

    // hold the even pixel until its odd partner
    always_ff @(posedge clk) begin
      wr_row <= {position_line, position_column[COLUMN_BITS-1:1]};
      if (beat_good && !position_column[0]) begin
        even_pixels <= in_data[69:0];
      end
    end

    assign wr_data = {g_data[69:0], even_pixels};
  end

endmodule
