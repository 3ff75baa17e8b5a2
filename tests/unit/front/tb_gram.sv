// Gram accumulator testbench

module tb_gram;

  parameter int LANES = 2;

  localparam int BEAT_BITS = 70 * LANES;
  localparam int TILE_BEATS = 1024 / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic g_valid = 1'b0;
  logic g_first = 1'b0;
  logic g_last = 1'b0;
  logic [BEAT_BITS-1:0] g_data = '0;
  logic [1:0] g_slot = '0;
  logic snap_valid;
  logic snap_first;
  logic [29:0] snap_word;
  logic [1:0] snap_slot;

  cre_gram #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  typedef struct {
    logic [29:0] words [34];
    int slot;
  } snapshot_t;

  snapshot_t expected [$];
  int errors = 0;
  int snapshots_seen = 0;
  int cycle = 0;
  int last_beat_cycle = 0;
  int latency = -1;

  // direct computation of the 34 sums in snapshot order
  function automatic snapshot_t direct_sums(logic [BEAT_BITS-1:0] beats [$], int slot);
    snapshot_t result;
    longint sums [34];
    for (int word = 0; word < 34; word++) begin
      sums[word] = 0;
    end
    foreach (beats[index]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        longint pixel [7];
        int word;
        for (int d = 0; d < 7; d++) begin
          pixel[d] = longint'(beats[index][70*lane + 10*d +: 10]);
        end
        for (int i = 1; i <= 6; i++) begin
          sums[i - 1] += pixel[i];
        end
        sums[6] += pixel[0];
        word = 7;
        for (int i = 1; i <= 6; i++) begin
          for (int j = i; j <= 6; j++) begin
            sums[word] += pixel[i] * pixel[j];
            word++;
          end
        end
        for (int i = 1; i <= 6; i++) begin
          sums[27 + i] += pixel[i] * pixel[0];
        end
      end
    end
    for (int word = 0; word < 34; word++) begin
      result.words[word] = 30'(sums[word]);
    end
    result.slot = slot;
    return result;
  endfunction

  // Send one tile. Pixels come from pattern: 0 random, 1 all 1023, 2 all zero.
  // A partial tile stops after count beats and sends no g_last.
  task automatic send_tile(int pattern, int count, int slot, int valid_percent);
    logic [BEAT_BITS-1:0] beats [$];
    for (int index = 0; index < count; index++) begin
      logic [BEAT_BITS-1:0] beat;
      for (int k = 0; k < 7 * LANES; k++) begin
        case (pattern)
          1: beat[10*k +: 10] = 10'd1023;
          2: beat[10*k +: 10] = 10'd0;
          default: beat[10*k +: 10] = 10'($urandom_range(0, 1023));
        endcase
      end
      while ($urandom_range(1, 100) > valid_percent) begin
        g_valid = 1'b0;
        g_data = 'x;
        g_first = $urandom_range(0, 1);
        g_last = $urandom_range(0, 1);
        @(negedge clk);
      end
      g_valid = 1'b1;
      g_first = (index == 0);
      g_last = (count == TILE_BEATS) && (index == TILE_BEATS - 1);
      g_data = beat;
      g_slot = (index == count - 1) ? 2'(slot) : 2'($urandom_range(0, 3));
      beats.push_back(beat);
      @(negedge clk);
    end
    if (count == TILE_BEATS) begin
      expected.push_back(direct_sums(beats, slot));
    end
    g_valid = 1'b0;
    g_first = 1'b0;
    g_last = 1'b0;
  endtask

  // snapshot monitor
  int word_index = 0;
  snapshot_t current;

  // the edge that takes a tile's last beat
  always @(posedge clk) begin
    cycle++;
    if (g_valid && g_last) begin
      last_beat_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    if (snap_valid) begin
      if (snap_first != (word_index == 0)) begin
        $display("ERROR: snap_first wrong at word %0d", word_index);
        errors++;
      end
      if (word_index == 0) begin
        latency = cycle - last_beat_cycle;
        if (latency != 2) begin
          $display("ERROR: snap_first %0d edges after the edge that takes g_last", latency);
          errors++;
        end
        if (expected.size() == 0) begin
          $display("ERROR: unexpected snapshot");
          errors++;
        end else begin
          current = expected.pop_front();
        end
        if (snap_slot != 2'(current.slot)) begin
          $display("ERROR: snapshot slot %0d, expected %0d", snap_slot, current.slot);
          errors++;
        end
      end
      if (snap_word !== current.words[word_index]) begin
        $display("ERROR: snapshot %0d word %0d is %0d, expected %0d", snapshots_seen, word_index,
                 snap_word, current.words[word_index]);
        errors++;
      end
      word_index++;
      if (word_index == 34) begin
        word_index = 0;
        snapshots_seen++;
      end
    end else if (word_index != 0) begin
      $display("ERROR: snapshot ended after %0d words", word_index);
      errors++;
      word_index = 0;
    end
  end

  // the gated clock must stop while the unit is idle
  int idle_edges = 0;
  logic counting_idle = 1'b0;

  always @(posedge dut.gated_clk) begin
    if (counting_idle) begin
      idle_edges++;
    end
  end

  initial begin
    int sent;
    $display("Gram test, LANES=%0d", LANES);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("  random tiles back to back");
    sent = 0;
    for (int index = 0; index < 4; index++) begin
      send_tile(0, TILE_BEATS, index % 3, 100);
      sent++;
    end
    repeat (40) @(negedge clk);
    $display("  snap_first presented %0d edges after the edge that takes g_last", latency);

    $display("  extreme tiles");
    send_tile(1, TILE_BEATS, 1, 100);
    send_tile(2, TILE_BEATS, 2, 100);
    sent += 2;
    repeat (40) @(negedge clk);

    $display("  abandoned partial tiles, then full tiles with gaps");
    send_tile(1, 100, 0, 100);
    send_tile(0, TILE_BEATS, 0, 70);
    send_tile(0, 300, 1, 50);
    send_tile(0, TILE_BEATS, 1, 90);
    sent += 2;
    repeat (40) @(negedge clk);

    $display("  idle clock gate");
    counting_idle = 1'b1;
    repeat (50) @(negedge clk);
    counting_idle = 1'b0;
    if (idle_edges != 0) begin
      $display("ERROR: gated clock ran %0d edges while idle", idle_edges);
      errors++;
    end

    $display("  reset in mid-tile");
    send_tile(0, 200, 0, 100);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    if (snap_valid) begin
      $display("ERROR: snap_valid after reset");
      errors++;
    end
    send_tile(0, TILE_BEATS, 2, 100);
    sent++;
    repeat (40) @(negedge clk);

    if (snapshots_seen != sent || expected.size() != 0) begin
      $display("ERROR: %0d snapshots seen, %0d sent", snapshots_seen, sent);
      errors++;
    end
    $display("  %0d snapshots checked", snapshots_seen);
    if (errors == 0) begin
      $display("PASS tb_gram LANES=%0d", LANES);
    end else begin
      $display("FAIL tb_gram LANES=%0d with %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
