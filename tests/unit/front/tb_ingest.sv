// Ingest framing testbench

module tb_ingest;

  parameter int LANES = 2;

  localparam int BEAT_BITS = 70 * LANES;
  localparam int TILE_BEATS = 1024 / LANES;
  localparam int LINE_BEATS = 32 / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_early_n = 1'b0;
  logic px_valid = 1'b0;
  logic px_ready;
  logic [BEAT_BITS-1:0] px_data = '0;
  logic px_sot = 1'b0;
  logic px_eol = 1'b0;
  logic [2:0] slot_free = 3'b111;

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

  cre_ingest #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  // beats and what the specification expects of them
  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic sot;
    logic eol;
    logic in_tile_after;
    logic ends_tile;
  } beat_t;

  typedef struct {
    int number;
    int slot;
    logic [BEAT_BITS-1:0] beats [$];
  } tile_t;

  beat_t send_queue [$];
  tile_t expected_tiles [$];
  int expected_framing_errors = 0;
  int expected_dropped = 0;
  int next_number = 0;
  int completes_planned = 0;
  int errors = 0;
  int valid_percent = 100;

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] value;
    for (int k = 0; k < 7 * LANES; k++) begin
      value[10*k +: 10] = 10'($urandom_range(0, 1023));
    end
    return value;
  endfunction

  // Queue a tile. A mode other than "good" breaks it at beat cut:
  // "eol" puts a stray px_eol there, "noeol" removes a line's px_eol there,
  // "restart" replaces that beat with the first beat of the next tile.
  task automatic queue_tile(string mode, int cut);
    tile_t tile;
    int limit;
    tile.number = next_number;
    next_number++;
    limit = (mode == "restart") ? cut : TILE_BEATS;
    for (int index = 0; index < limit; index++) begin
      beat_t beat;
      logic line_end;
      line_end = (index % LINE_BEATS) == LINE_BEATS - 1;
      beat.data = random_beat();
      beat.sot = (index == 0);
      beat.eol = line_end;
      beat.in_tile_after = 1'b1;
      beat.ends_tile = 1'b0;
      if (mode == "eol" && index == cut) begin
        beat.eol = 1'b1;
      end
      if (mode == "noeol" && index == cut) begin
        beat.eol = 1'b0;
      end
      if ((mode == "eol" || mode == "noeol") && index >= cut) begin
        beat.in_tile_after = 1'b0;
        if (index > cut) begin
          expected_dropped++;
        end
      end
      if (mode == "good" && index == TILE_BEATS - 1) begin
        beat.in_tile_after = 1'b0;
        beat.ends_tile = 1'b1;
      end
      tile.beats.push_back(beat.data);
      send_queue.push_back(beat);
    end
    if (mode == "good") begin
      tile.slot = completes_planned % 3;
      completes_planned++;
      expected_tiles.push_back(tile);
    end else begin
      expected_framing_errors++;
    end
  endtask

  task automatic queue_strays(int count);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      beat.data = random_beat();
      beat.sot = 1'b0;
      beat.eol = (index % 3) == 0;
      beat.in_tile_after = 1'b0;
      beat.ends_tile = 1'b0;
      send_queue.push_back(beat);
      expected_dropped++;
    end
  endtask

  // slot model: a slot becomes free again some cycles after its tile completes
  int release_delay = 20;
  int release_timer [3] = '{0, 0, 0};
  logic hold_slots = 1'b0;

  // driver and monitors
  logic will_accept = 1'b0;
  logic in_tile = 1'b0;
  logic holding = 1'b0;
  int completes_seen = 0;
  int framing_seen = 0;
  int dropped_seen = 0;
  int starts_seen = 0;
  int ready_low_run = 0;
  logic [139:0] rows_seen [3][512];
  int writes_seen [3] = '{0, 0, 0};
  logic [BEAT_BITS-1:0] gram_beats [$];
  int slot_of_number [int];
  int last_start_slot = 0;
  int last_start_completes = 0;

  function automatic logic [139:0] packed_row(tile_t tile, int row);
    if (LANES == 2) begin
      return 140'(tile.beats[row]);
    end else begin
      return {tile.beats[2*row + 1][69:0], tile.beats[2*row][69:0]};
    end
  endfunction

  always @(negedge clk) begin
    // beat consumed at the last rising edge
    // A beat accepted on the edge before the mid-tile reset can meet a queue that the reset step has already
    // emptied at this falling edge, depending on the simulator's order of processes, so an empty queue is skipped.
    if (will_accept && send_queue.size() > 0) begin
      beat_t beat;
      beat = send_queue.pop_front();
      if (beat.sot) begin
        holding = 1'b1;
      end
      if (beat.ends_tile) begin
        holding = 1'b0;
      end
      in_tile = beat.in_tile_after;
    end

    if (rst_n) begin
      // px_ready stays high during a tile
      if (in_tile && !px_ready) begin
        $display("ERROR: px_ready low during a tile at %0t", $time);
        errors++;
      end

      // px_ready comes back when a slot is there for the next tile
      if (!px_ready && (holding || slot_free[completes_seen % 3])) begin
        ready_low_run++;
      end else begin
        ready_low_run = 0;
      end
      if (ready_low_run > 2) begin
        $display("ERROR: px_ready stays low with a slot available at %0t", $time);
        errors++;
        ready_low_run = 0;
      end
    end

    // outputs of the last rising edge
    if (rst_n) begin
      if (tile_start) begin
        if (tile_number != 32'(starts_seen)) begin
          $display("ERROR: tile number %0d, expected %0d", tile_number, starts_seen);
          errors++;
        end
        // a new tile takes a free slot, a restart keeps its own
        if (!slot_free[tile_slot] && !(starts_seen > 0 && last_start_slot == tile_slot
                                       && last_start_completes == completes_seen)) begin
          $display("ERROR: tile %0d started in busy slot %0d", starts_seen, tile_slot);
          errors++;
        end
        last_start_slot = tile_slot;
        last_start_completes = completes_seen;
        slot_of_number[starts_seen] = tile_slot;
        starts_seen++;
        writes_seen[tile_slot] = 0;
      end
      if (ev_framing_error) begin
        framing_seen++;
      end
      if (ev_dropped_beat) begin
        dropped_seen++;
      end
      if (wr_en) begin
        rows_seen[wr_slot][wr_row] = wr_data;
        writes_seen[wr_slot]++;
      end
      if (g_valid) begin
        if (g_first) begin
          gram_beats.delete();
        end
        gram_beats.push_back(g_data);
      end
      if (tile_complete) begin
        tile_t tile;
        if (!g_last) begin
          $display("ERROR: tile_complete without g_last");
          errors++;
        end
        if (expected_tiles.size() == 0) begin
          $display("ERROR: unexpected tile_complete");
          errors++;
        end else begin
          tile = expected_tiles.pop_front();
          if (tile_slot != 2'(tile.slot) || slot_of_number[tile.number] != tile.slot) begin
            $display("ERROR: tile %0d in slot %0d, expected %0d", tile.number, tile_slot, tile.slot);
            errors++;
          end
          if (starts_seen != tile.number + 1) begin
            $display("ERROR: tile %0d completed after %0d starts", tile.number, starts_seen);
            errors++;
          end
          if (writes_seen[tile_slot] != 512) begin
            $display("ERROR: tile %0d wrote %0d rows", tile.number, writes_seen[tile_slot]);
            errors++;
          end
          for (int row = 0; row < 512; row++) begin
            if (rows_seen[tile_slot][row] !== packed_row(tile, row)) begin
              $display("ERROR: tile %0d row %0d differs", tile.number, row);
              errors++;
              break;
            end
          end
          if (gram_beats.size() != TILE_BEATS) begin
            $display("ERROR: tile %0d sent %0d Gram beats", tile.number, gram_beats.size());
            errors++;
          end else begin
            for (int index = 0; index < TILE_BEATS; index++) begin
              if (gram_beats[index] !== tile.beats[index]) begin
                $display("ERROR: tile %0d Gram beat %0d differs", tile.number, index);
                errors++;
                break;
              end
            end
          end
        end
        completes_seen++;
        release_timer[tile_slot] = release_delay;
        slot_free[tile_slot] = 1'b0;
      end
      if (tile_start) begin
        slot_free[tile_slot] = 1'b0;
      end
      if (g_last && !tile_complete) begin
        $display("ERROR: g_last without tile_complete");
        errors++;
      end
      for (int s = 0; s < 3; s++) begin
        if (!hold_slots && release_timer[s] > 0) begin
          release_timer[s]--;
          if (release_timer[s] == 0) begin
            slot_free[s] = 1'b1;
          end
        end
      end
    end

    // drive the next beat
    if (send_queue.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
      px_valid = 1'b1;
      px_data = send_queue[0].data;
      px_sot = send_queue[0].sot;
      px_eol = send_queue[0].eol;
    end else begin
      px_valid = 1'b0;
      px_data = random_beat();
      px_sot = $urandom_range(0, 1);
      px_eol = $urandom_range(0, 1);
    end
    will_accept = px_valid & px_ready;
  end

  task automatic wait_idle();
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
    repeat (release_delay + 12) @(negedge clk);
  endtask

  task automatic check_counts(string name);
    if (framing_seen != expected_framing_errors || dropped_seen != expected_dropped
        || expected_tiles.size() != 0 || starts_seen != next_number) begin
      $display("ERROR: %s: framing %0d/%0d dropped %0d/%0d starts %0d/%0d pending tiles %0d", name,
               framing_seen, expected_framing_errors, dropped_seen, expected_dropped,
               starts_seen, next_number, expected_tiles.size());
      errors++;
    end
    $display("  %s done: %0d tiles started, %0d complete, %0d framing errors, %0d dropped beats",
             name, starts_seen, completes_seen, framing_seen, dropped_seen);
  endtask

  // reset for 8 cycles, then release
  task automatic apply_reset();
    @(negedge clk);
    rst_early_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_early_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int low_cycles;
    int first_complete;
    int wait_cycles;
    $display("ingest test, LANES=%0d", LANES);
    apply_reset();

    $display("  good tiles back to back");
    queue_tile("good", 0);
    queue_tile("good", 0);
    queue_tile("good", 0);
    wait_idle();
    check_counts("good tiles");

    $display("  stray beats and broken tiles");
    queue_strays(5);
    queue_tile("good", 0);
    queue_tile("eol", 37);
    queue_tile("good", 0);
    queue_tile("noeol", 3 * LINE_BEATS + LINE_BEATS - 1);
    queue_strays(3);
    queue_tile("restart", 200);
    queue_tile("good", 0);
    queue_tile("restart", TILE_BEATS - 1);
    queue_tile("good", 0);
    queue_tile("noeol", TILE_BEATS - 1);
    queue_tile("good", 0);
    queue_tile("eol", 0);
    queue_tile("good", 0);
    queue_tile("restart", 100);
    queue_tile("eol", 0);
    queue_tile("restart", 50);
    queue_tile("eol", 0);
    queue_tile("good", 0);
    wait_idle();
    check_counts("broken tiles");

    $display("  random gaps in px_valid");
    valid_percent = 60;
    for (int index = 0; index < 4; index++) begin
      queue_tile("good", 0);
      queue_strays(index);
    end
    queue_tile("eol", 100);
    queue_tile("good", 0);
    wait_idle();
    check_counts("random gaps");
    valid_percent = 100;

    $display("  all slots busy");
    hold_slots = 1'b1;
    for (int index = 0; index < 4; index++) begin
      queue_tile("good", 0);
    end
    low_cycles = 0;
    first_complete = completes_seen;
    wait_cycles = 0;
    while ((completes_seen != first_complete + 3 || send_queue.size() != TILE_BEATS)
           && wait_cycles < 10 * TILE_BEATS) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles == 10 * TILE_BEATS) begin
      $display("ERROR: the fourth tile did not wait for a slot");
      errors++;
    end
    repeat (300) begin
      @(negedge clk);
      if (!px_ready) begin
        low_cycles++;
      end
      if (will_accept) begin
        $display("ERROR: beat accepted with every slot busy");
        errors++;
      end
    end
    if (low_cycles != 300) begin
      $display("ERROR: px_ready high for %0d cycles with every slot busy", 300 - low_cycles);
      errors++;
    end
    hold_slots = 1'b0;
    wait_idle();
    check_counts("all slots busy");

    $display("  reset in mid-tile");
    queue_tile("good", 0);
    repeat (100) @(negedge clk);
    rst_early_n = 1'b0;
    @(negedge clk);
    if (px_ready) begin
      $display("ERROR: px_ready high the cycle after rst_early_n fell");
      errors++;
    end
    rst_n = 1'b0;
    send_queue.delete();
    expected_tiles.delete();
    repeat (8) begin
      @(negedge clk);
      if (px_ready) begin
        $display("ERROR: px_ready high during reset");
        errors++;
      end
    end
    rst_early_n = 1'b1;
    @(negedge clk);
    slot_free = 3'b111;
    release_timer = '{0, 0, 0};
    in_tile = 1'b0;
    holding = 1'b0;
    will_accept = 1'b0;
    next_number = 0;
    completes_planned = 0;
    starts_seen = 0;
    completes_seen = 0;
    framing_seen = 0;
    dropped_seen = 0;
    expected_framing_errors = 0;
    expected_dropped = 0;
    rst_n = 1'b1;
    queue_tile("good", 0);
    queue_tile("good", 0);
    wait_idle();
    check_counts("after reset");

    if (errors == 0) begin
      $display("PASS tb_ingest LANES=%0d", LANES);
    end else begin
      $display("FAIL tb_ingest LANES=%0d with %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL tb_ingest LANES=%0d: timeout", LANES);
    $finish;
  end

endmodule
