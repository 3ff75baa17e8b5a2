// Ingest, Gram and tile buffer together

module tb_front;

  parameter int LANES = 2;

  localparam int BEAT_BITS = 70 * LANES;
  localparam int TILE_BEATS = 1024 / LANES;
  localparam int LINE_BEATS = 32 / LANES;
  localparam int RD_LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_early_n = 1'b0;
  logic scan_en = 1'b0;
  logic px_valid = 1'b0;
  logic px_ready;
  logic [BEAT_BITS-1:0] px_data = '0;
  logic px_sot = 1'b0;
  logic px_eol = 1'b0;
  logic [31:0] act_ridge = '0;
  logic [9:0] act_thresh_pos = '0;
  logic [9:0] act_thresh_neg = '0;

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
  logic [BEAT_BITS-1:0] g_data;
  logic ev_dropped_beat;
  logic ev_framing_error;
  logic snap_valid;
  logic snap_first;
  logic [29:0] snap_word;
  logic [1:0] snap_slot;
  logic sol_done = 1'b0;
  logic [1:0] sol_slot = '0;
  logic drain_start = 1'b0;
  logic [1:0] drain_slot = '0;
  logic rec_done = 1'b0;
  logic [1:0] rec_slot = '0;
  logic rd_en = 1'b0;
  logic [1:0] rd_slot = '0;
  logic [8:0] rd_row = '0;
  logic rd_valid;
  logic [139:0] rd_data;
  logic [95:0] slot_number;
  logic [95:0] slot_ridge;
  logic [29:0] slot_thresh_pos;
  logic [29:0] slot_thresh_neg;
  logic [323:0] slot_weights;
  logic [53:0] slot_offset;
  logic [8:0] slot_status;

  cre_ingest #(.LANES(LANES)) u_ingest (.*);

  cre_gram #(.LANES(LANES)) u_gram (.*, .g_slot(wr_slot));

  cre_tile_buffer u_buffer (
    .*,
    .sol_weights (108'd0),
    .sol_offset (18'd0),
    .sol_status (3'd0)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  // the active configuration counts cycles, changing just after each rising edge
  always @(posedge clk) begin
    #1;
    cycle++;
    act_ridge = 32'(cycle);
    act_thresh_pos = 10'(cycle * 3);
    act_thresh_neg = 10'(cycle * 7);
  end

  // tiles: 0 good, 1 abandoned by a stray px_eol
  typedef logic [BEAT_BITS-1:0] beat_list_t [$];
  beat_list_t good_tiles [$];
  int good_numbers [$];
  int tiles_sent = 0;

  // driver: beats with random gaps; the configuration on the accepting edge is recorded
  logic [31:0] ridge_at_start [int];
  int next_number = 0;

  task automatic send_tile(int kind, int valid_percent);
    beat_list_t beats;
    int number;
    logic ready_now;
    number = next_number;
    next_number++;
    for (int index = 0; index < TILE_BEATS; index++) begin
      logic [BEAT_BITS-1:0] beat;
      for (int k = 0; k < 7 * LANES; k++) begin
        beat[10*k +: 10] = 10'($urandom_range(0, 1023));
      end
      beats.push_back(beat);
      while ($urandom_range(1, 100) > valid_percent) begin
        px_valid = 1'b0;
        @(negedge clk);
      end
      px_valid = 1'b1;
      px_data = beat;
      px_sot = (index == 0);
      px_eol = (index % LINE_BEATS == LINE_BEATS - 1) || (kind == 1 && index == 40);
      // wait for the accepting edge
      forever begin
        ready_now = px_ready;
        @(posedge clk);
        if (ready_now) begin
          break;
        end
        @(negedge clk);
      end
      if (index == 0) begin
        ridge_at_start[number] = act_ridge;
      end
      @(negedge clk);
      px_valid = 1'b0;
      if (kind == 1 && index == 40) begin
        break;
      end
    end
    if (kind == 0) begin
      good_tiles.push_back(beats);
      good_numbers.push_back(number);
    end
  endtask

  function automatic logic [29:0] direct_sum(beat_list_t beats, int word);
    longint sum;
    int pair;
    sum = 0;
    foreach (beats[index]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        longint pixel [7];
        for (int d = 0; d < 7; d++) begin
          pixel[d] = longint'(beats[index][70*lane + 10*d +: 10]);
        end
        if (word < 6) begin
          sum += pixel[word + 1];
        end else if (word == 6) begin
          sum += pixel[0];
        end else if (word < 28) begin
          pair = 7;
          for (int i = 1; i <= 6; i++) begin
            for (int j = i; j <= 6; j++) begin
              if (pair == word) begin
                sum += pixel[i] * pixel[j];
              end
              pair++;
            end
          end
        end else begin
          sum += pixel[word - 27] * pixel[0];
        end
      end
    end
    return 30'(sum);
  endfunction

  function automatic logic [139:0] tile_row(beat_list_t beats, int row);
    logic [139:0] value;
    for (int pixel = 0; pixel < 2; pixel++) begin
      int beat;
      int lane;
      int line;
      int column;
      line = row / 16;
      column = (row % 16) * 2 + pixel;
      beat = line * LINE_BEATS + column / LANES;
      lane = column % LANES;
      for (int d = 0; d < 7; d++) begin
        value[(7*pixel + d)*10 +: 10] = beats[beat][(7*lane + d)*10 +: 10];
      end
    end
    return value;
  endfunction

  // completed tiles by slot
  beat_list_t slot_tile [3];
  int slot_tile_number [3];
  int solved_slots [$];
  int snapshots_checked = 0;
  int rows_checked = 0;
  int records_done = 0;

  always @(negedge clk) begin
    if (rst_n && tile_complete) begin
      if (good_tiles.size() == 0) begin
        $display("ERROR: tile_complete without a good tile");
        errors++;
      end else begin
        slot_tile[tile_slot] = good_tiles.pop_front();
        slot_tile_number[tile_slot] = good_numbers.pop_front();
      end
    end
  end

  // snapshot check, then the slot goes to the solved list
  int word_index = 0;
  int snapshot_slot;

  always @(negedge clk) begin
    if (rst_n && snap_valid) begin
      if (word_index == 0) begin
        snapshot_slot = snap_slot;
      end
      if (snap_word !== direct_sum(slot_tile[snapshot_slot], word_index)) begin
        $display("ERROR: tile %0d snapshot word %0d wrong", slot_tile_number[snapshot_slot], word_index);
        errors++;
      end
      word_index++;
      if (word_index == 34) begin
        word_index = 0;
        snapshots_checked++;
        solved_slots.push_back(snapshot_slot);
      end
    end
  end

  // read side stand-in: solve, drain, read every row, free the slot
  int expected_row [$];
  int expected_slot [$];

  always @(negedge clk) begin
    if (rst_n && rd_valid) begin
      int row;
      int slot;
      row = expected_row.pop_front();
      slot = expected_slot.pop_front();
      if (rd_data !== tile_row(slot_tile[slot], row)) begin
        $display("ERROR: tile %0d row %0d read back wrong", slot_tile_number[slot], row);
        errors++;
      end
      rows_checked++;
    end
  end

  initial begin
    int slot;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (solved_slots.size() > 0) begin
        slot = solved_slots.pop_front();
        sol_done = 1'b1;
        sol_slot = 2'(slot);
        @(negedge clk);
        sol_done = 1'b0;
        if (slot_number[32*slot +: 32] != 32'(slot_tile_number[slot])) begin
          $display("ERROR: slot %0d holds tile number %0d", slot, slot_number[32*slot +: 32]);
          errors++;
        end
        if (slot_ridge[32*slot +: 32] != ridge_at_start[slot_tile_number[slot]]) begin
          $display("ERROR: tile %0d latched ridge %0d, active on its first beat %0d",
                   slot_tile_number[slot], slot_ridge[32*slot +: 32],
                   ridge_at_start[slot_tile_number[slot]]);
          errors++;
        end
        drain_start = 1'b1;
        drain_slot = 2'(slot);
        @(negedge clk);
        drain_start = 1'b0;
        for (int row = 0; row < 512; row++) begin
          rd_en = 1'b1;
          rd_slot = 2'(slot);
          rd_row = 9'(row);
          expected_row.push_back(row);
          expected_slot.push_back(slot);
          @(negedge clk);
        end
        rd_en = 1'b0;
        repeat (RD_LATENCY + 1) @(negedge clk);
        rec_done = 1'b1;
        rec_slot = 2'(slot);
        @(negedge clk);
        rec_done = 1'b0;
        records_done++;
      end
    end
  end

  initial begin
    $display("front-end test, LANES=%0d", LANES);
    repeat (2) @(negedge clk);
    rst_early_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("  tiles back to back");
    for (int index = 0; index < 4; index++) begin
      send_tile(0, 100);
    end
    $display("  an abandoned tile, then tiles with gaps");
    send_tile(1, 100);
    send_tile(0, 80);
    send_tile(0, 95);
    send_tile(0, 100);
    wait (records_done == 7);
    repeat (20) @(negedge clk);
    if (snapshots_checked != 7 || rows_checked != 7 * 512 || busy) begin
      $display("ERROR: %0d snapshots, %0d rows, busy %b", snapshots_checked, rows_checked, busy);
      errors++;
    end
    $display("  %0d snapshots and %0d rows checked", snapshots_checked, rows_checked);
    if (errors == 0) begin
      $display("PASS tb_front LANES=%0d", LANES);
    end else begin
      $display("FAIL tb_front LANES=%0d with %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL tb_front LANES=%0d: timeout", LANES);
    $finish;
  end

endmodule
