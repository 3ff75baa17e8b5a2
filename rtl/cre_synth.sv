// Synthesis and residual read side

module cre_synth #(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_early_n,
  input  logic           scan_en,

  // Slot table
  input  logic [2:0]     slot_ready,
  input  logic [3*32-1:0] slot_number,
  input  logic [3*10-1:0] slot_thresh_pos,
  input  logic [3*10-1:0] slot_thresh_neg,
  input  logic [3*108-1:0] slot_weights,
  input  logic [3*18-1:0] slot_offset,
  input  logic [3*3-1:0] slot_status,

  output logic           drain_start,
  output logic [1:0]     drain_slot,
  output logic           rd_en,
  output logic [1:0]     rd_slot,
  output logic [8:0]     rd_row,
  input  logic           rd_valid,
  input  logic [139:0]   rd_data,
  output logic           rec_done,
  output logic [1:0]     rec_slot,

  output logic           res_tvalid,
  input  logic           res_tready,
  output logic [31:0]    res_tdata,
  output logic           res_tlast,

  output logic           rec_tvalid,
  input  logic           rec_tready,
  output logic [63:0]    rec_tdata,
  output logic           rec_tlast,

  output logic           ev_tile_out,
  output logic           ev_residual_saturated
);

  localparam int ROWS          = 512;
  localparam int BEATS_PER_ROW = 3 - LANES;
  localparam int RESIDUAL_DEPTH = 32;
  localparam int RECORD_DEPTH  = 8;
  localparam int RECORDS       = RECORD_DEPTH / 4;

  if (LANES != 1 && LANES != 2) begin : g_check_lanes
    $error("cre_synth supports one or two lanes");
  end

  // Clock gate for the read side
  logic gated_clk;
  logic work;

  cre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (work || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Force the stream outputs low from the cycle after the reset port is seen
  // low, ahead of the core's internal reset. This flop runs on the free clock.
  logic stream_open;

  always_ff @(posedge clk) begin
    stream_open <= rst_early_n;
  end

  // Gather each slot's fields into one word
  localparam int FIELD_BITS = 181;

  logic [FIELD_BITS-1:0] slot_fields [3];

  for (genvar s = 0; s < 3; s++) begin : g_fields
    assign slot_fields[s] = {slot_number[32*s +: 32], slot_status[3*s +: 3],
                             slot_thresh_neg[10*s +: 10], slot_thresh_pos[10*s +: 10],
                             slot_offset[18*s +: 18], slot_weights[108*s +: 108]};
  end

  function automatic logic [FIELD_BITS-1:0] fields_of(input logic [1:0] slot,
                                                      input logic [FIELD_BITS-1:0] fields [3]);
    case (slot)
      2'd1:    return fields[1];
      2'd2:    return fields[2];
      default: return fields[0];
    endcase
  endfunction

  // Read side state
  logic [1:0] next_slot;
  logic       reading;
  logic [8:0] read_row;
  logic [1:0] read_slot;
  logic       read_wait;
  logic [5:0] beats_reserved;
  logic [1:0] records_reserved;

  logic residual_pop;
  logic record_pop;
  logic next_ready;
  logic room_for_row;
  logic start_tile;
  logic read_now;

  assign room_for_row = (beats_reserved <= 6'(RESIDUAL_DEPTH - BEATS_PER_ROW))
                     && (LANES == 2 || !read_wait);
  assign start_tile   = !reading && next_ready
                     && (records_reserved < 2'(RECORDS)) && room_for_row;
  assign read_now     = start_tile || (reading && room_for_row);

  // Choose and read rows
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_slot   <= 2'd0;
      reading     <= 1'b0;
      read_row    <= 9'd0;
      read_wait   <= 1'b0;
      rd_en       <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      rd_en       <= read_now;
      drain_start <= start_tile;
      read_wait   <= read_now;
      if (start_tile) begin
        next_slot <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
        reading   <= 1'b1;
        read_row  <= 9'd1;
      end else if (read_now) begin
        read_row <= read_row + 9'd1;
        if (read_row == 9'(ROWS - 1)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_now) begin
      rd_slot <= start_tile ? next_slot : read_slot;
      rd_row  <= start_tile ? 9'd0 : read_row;
    end
    if (start_tile) begin
      drain_slot <= next_slot;
      read_slot  <= next_slot;
    end
  end

  // Count residual beats reserved for rows read and not yet sent, and
  // records reserved for tiles started and not yet sent. The stream pops
  // pick between precomputed sums, since tready arrives late from the port.
  logic [5:0] beats_if_kept;
  logic [1:0] records_if_kept;

  assign beats_if_kept   = beats_reserved + (read_now ? 6'(BEATS_PER_ROW) : 6'd0);
  assign records_if_kept = records_reserved + 2'(start_tile);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beats_reserved   <= '0;
      records_reserved <= '0;
    end else begin
      beats_reserved   <= residual_pop ? beats_if_kept - 6'd1 : beats_if_kept;
      records_reserved <= record_pop ? records_if_kept - 2'd1 : records_if_kept;
    end
  end

  // Select the next tile's parameters
  logic [107:0] select_weights;
  logic [17:0]  select_offset;
  logic [9:0]   select_thresh_pos;
  logic [9:0]   select_thresh_neg;
  logic         load_next;

  logic [FIELD_BITS-1:0] next_fields;

  assign next_fields = fields_of(next_slot, slot_fields);
  assign next_ready  = (next_slot == 2'd2) ? slot_ready[2] : (next_slot == 2'd1) ? slot_ready[1] : slot_ready[0];

  logic unused_next_fields;
  assign unused_next_fields = ^next_fields[180:146];

  always_ff @(posedge gated_clk) begin
    if (start_tile) begin
      {select_thresh_neg, select_thresh_pos, select_offset, select_weights} <= next_fields[145:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_next <= 1'b0;
    end else begin
      load_next <= start_tile;
    end
  end

  // Mark returned rows. Rows come back in the order read and every tile is
  // read whole, so a row count finds each tile's first and last row.
  logic [8:0] return_row;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      return_row <= 9'd0;
    end else if (rd_valid) begin
      return_row <= return_row + 9'd1;
    end
  end

  // Split rows into lane beats
  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;
  logic [70*LANES-1:0] beat_pixels;

  generate
    if (LANES == 2) begin : g_two_lanes
      assign beat_valid  = rd_valid;
      assign beat_first  = return_row == 9'd0;
      assign beat_last   = return_row == 9'(ROWS - 1);
      assign beat_pixels = rd_data;
    end else begin : g_one_lane
      // Send the even pixel at once and the odd pixel on the next cycle.
      // Rows are read every other cycle, so the two never collide.
      logic        odd_pending;
      logic        odd_last;
      logic [69:0] odd_pixel;

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          odd_pending <= 1'b0;
        end else begin
          odd_pending <= rd_valid;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (rd_valid) begin
          odd_pixel <= rd_data[139:70];
          odd_last  <= return_row == 9'(ROWS - 1);
        end
      end

      assign beat_valid  = rd_valid || odd_pending;
      assign beat_first  = rd_valid && return_row == 9'd0;
      assign beat_last   = !rd_valid && odd_last;
      assign beat_pixels = rd_valid ? rd_data[69:0] : odd_pixel;
    end
  endgenerate

  // Residual lanes
  logic [LANES-1:0]  lane_valid;
  logic [LANES-1:0]  lane_first;
  logic [LANES-1:0]  lane_last;
  logic [10:0]       lane_residual [LANES];
  logic [LANES-1:0]  lane_flag_pos;
  logic [LANES-1:0]  lane_flag_neg;
  logic [LANES-1:0]  lane_clipped;
  logic [20:0]       lane_square [LANES];

  // Every lane carries the same markers, so lane 0's are used
  logic unused_lane_markers;
  assign unused_lane_markers = ^{lane_valid, lane_first, lane_last};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cre_synth_lane u_lane (
      .clk             (gated_clk),
      .rst_n           (rst_n),
      .load_next       (load_next),
      .next_weights    (select_weights),
      .next_offset     (select_offset),
      .next_thresh_pos (select_thresh_pos),
      .next_thresh_neg (select_thresh_neg),
      .in_valid        (beat_valid),
      .in_first        (beat_first),
      .in_last         (beat_last),
      .in_pixel        (beat_pixels[70*lane +: 70]),
      .out_valid       (lane_valid[lane]),
      .out_first       (lane_first[lane]),
      .out_last        (lane_last[lane]),
      .out_residual    (lane_residual[lane]),
      .out_flag_pos    (lane_flag_pos[lane]),
      .out_flag_neg    (lane_flag_neg[lane]),
      .out_clipped     (lane_clipped[lane]),
      .out_square      (lane_square[lane])
    );
  end

  // Pack the residual beat, keeping the zero bits out of the FIFO
  localparam int LANE_BITS     = 13;
  localparam int RESIDUAL_BITS = LANE_BITS * LANES + 1;

  logic [LANE_BITS*LANES-1:0] residual_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
    assign residual_word[LANE_BITS*lane +: LANE_BITS] = {lane_flag_neg[lane], lane_flag_pos[lane], lane_residual[lane]};
  end

  logic                     residual_valid;
  logic [RESIDUAL_BITS-1:0] residual_out;

  cre_stream_fifo #(
    .WIDTH (RESIDUAL_BITS),
    .DEPTH (RESIDUAL_DEPTH)
  ) u_residual_fifo (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (lane_valid[0]),
    .in_data   ({lane_last[0], residual_word}),
    .out_valid (residual_valid),
    .out_ready (res_tready && stream_open),
    .out_data  (residual_out)
  );

  always_comb begin
    res_tdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      res_tdata[16*lane +: LANE_BITS] = residual_out[LANE_BITS*lane +: LANE_BITS];
    end
  end

  // Qualify tlast with tvalid, since the FIFO's data flops have no reset
  assign res_tvalid   = residual_valid && stream_open;
  assign res_tlast    = res_tvalid && residual_out[RESIDUAL_BITS-1];
  assign residual_pop = res_tvalid && res_tready;

  // Sum energy, flagged pixels and clipping over the tile
  logic [30:0] tile_energy;
  logic [10:0] tile_flagged;
  logic        tile_clipped;
  logic        tile_end;
  logic [30:0] beat_energy;
  logic [1:0]  beat_flagged;
  logic        beat_clipped;

  always_comb begin
    beat_energy  = '0;
    beat_flagged = '0;
    beat_clipped = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_energy  = beat_energy + 31'(lane_square[lane]);
      beat_flagged = beat_flagged + 2'(lane_flag_pos[lane] || lane_flag_neg[lane]);
      beat_clipped = beat_clipped || lane_clipped[lane];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lane_valid[0]) begin
      if (lane_first[0]) begin
        tile_energy  <= beat_energy;
        tile_flagged <= 11'(beat_flagged);
        tile_clipped <= beat_clipped;
      end else begin
        tile_energy  <= tile_energy + beat_energy;
        tile_flagged <= tile_flagged + 11'(beat_flagged);
        tile_clipped <= tile_clipped || beat_clipped;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tile_end <= 1'b0;
    end else begin
      tile_end <= lane_valid[0] && lane_last[0];
    end
  end

  // Take the record fields of the slot whose record is next
  logic [1:0]   record_slot;
  logic [31:0]  record_number;
  logic [2:0]   record_status;
  logic [107:0] record_weights;
  logic [17:0]  record_offset;

  logic [FIELD_BITS-1:0] record_fields;

  assign record_fields = fields_of(record_slot, slot_fields);

  logic unused_record_thresholds;
  assign unused_record_thresholds = ^record_fields[145:126];

  always_ff @(posedge gated_clk) begin
    {record_number, record_status} <= record_fields[180:146];
    record_offset  <= record_fields[125:108];
    record_weights <= record_fields[107:0];
  end

  // Build the record after the tile's last residual. Space in the record
  // FIFO was reserved when the tile started, so the four beats go out at once.
  logic        record_busy;
  logic [1:0]  record_beat;
  logic [30:0] record_energy;
  logic [10:0] record_flagged;
  logic        record_clipped;
  logic [62:0] record_word;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      record_busy <= 1'b0;
      record_beat <= 2'd0;
      record_slot <= 2'd0;
      rec_done    <= 1'b0;
    end else begin
      rec_done <= 1'b0;
      if (tile_end) begin
        record_busy <= 1'b1;
        record_beat <= 2'd0;
      end else if (record_busy) begin
        record_beat <= record_beat + 2'd1;
        if (record_beat == 2'd3) begin
          record_busy <= 1'b0;
          rec_done    <= 1'b1;
          record_slot <= (record_slot == 2'd2) ? 2'd0 : record_slot + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tile_end) begin
      record_energy  <= tile_energy;
      record_flagged <= tile_flagged;
      record_clipped <= tile_clipped;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_busy && record_beat == 2'd3) begin
      rec_slot <= record_slot;
    end
  end

  always_comb begin
    case (record_beat)
      2'd0:    record_word = {23'd0, 4'd0, record_clipped, record_status, record_number};
      2'd1:    record_word = {9'd0, record_weights[53:0]};
      2'd2:    record_word = {9'd0, record_weights[107:54]};
      default: record_word = {record_energy, 3'd0, record_flagged, record_offset};
    endcase
  end

  // Record FIFO
  // Bit 63 of every record beat is zero, so the FIFO does not store it
  logic        record_valid;
  logic [63:0] record_out;

  cre_stream_fifo #(
    .WIDTH (64),
    .DEPTH (RECORD_DEPTH)
  ) u_record_fifo (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (record_busy),
    .in_data   ({record_beat == 2'd3, record_word}),
    .out_valid (record_valid),
    .out_ready (rec_tready && stream_open),
    .out_data  (record_out)
  );

  assign rec_tvalid = record_valid && stream_open;
  assign rec_tdata  = {1'b0, record_out[62:0]};
  assign rec_tlast  = rec_tvalid && record_out[63];
  assign record_pop = rec_tvalid && rec_tready && rec_tlast;

  // Report the record
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ev_residual_saturated <= 1'b0;
    end else begin
      ev_residual_saturated <= record_busy && record_beat == 2'd3 && record_clipped;
    end
  end

  assign ev_tile_out = rec_done;

  // Keep the clock running while anything is in flight
  assign work = (|slot_ready) || reading || rd_en || (beats_reserved != '0)
             || (records_reserved != '0) || load_next || tile_end || record_busy || rec_done;

endmodule
