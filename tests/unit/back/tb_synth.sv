// Read-side unit testbench

module tb_synth #(
  parameter int LANES = 2
);

  localparam int MAX_TILES  = 32;
  localparam int READ_DELAY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_early_n = 1'b0;

  always #1 clk = !clk;

  // Vectors
  logic [139:0] rows [MAX_TILES*512];
  logic [107:0] weights [MAX_TILES];
  logic [72:0]  fields [MAX_TILES];
  logic [32:0]  expected_residuals [MAX_TILES*1024];
  logic [64:0]  expected_records [MAX_TILES*4];

  string directory;
  int    tiles;
  int    seed;
  int    stall;
  int    gaps;

  // Slot table model
  typedef enum logic [1:0] {FREE, READY, DRAINING} slot_state_t;
  slot_state_t slot_state [3];
  int          slot_tile [3];

  logic [2:0]     slot_ready;
  logic [3*32-1:0] slot_number;
  logic [3*10-1:0] slot_thresh_pos;
  logic [3*10-1:0] slot_thresh_neg;
  logic [3*108-1:0] slot_weights;
  logic [3*18-1:0] slot_offset;
  logic [3*3-1:0]  slot_status;

  logic         drain_start;
  logic [1:0]   drain_slot;
  logic         rd_en;
  logic [1:0]   rd_slot;
  logic [8:0]   rd_row;
  logic         rd_valid;
  logic [139:0] rd_data;
  logic         rec_done;
  logic [1:0]   rec_slot;
  logic         res_tvalid;
  logic         res_tready;
  logic [31:0]  res_tdata;
  logic         res_tlast;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [63:0]  rec_tdata;
  logic         rec_tlast;
  logic         ev_tile_out;
  logic         ev_residual_saturated;

  cre_synth #(
    .LANES (LANES)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rst_early_n           (rst_early_n),
    .scan_en               (1'b0),
    .slot_ready            (slot_ready),
    .slot_number           (slot_number),
    .slot_thresh_pos       (slot_thresh_pos),
    .slot_thresh_neg       (slot_thresh_neg),
    .slot_weights          (slot_weights),
    .slot_offset           (slot_offset),
    .slot_status           (slot_status),
    .drain_start           (drain_start),
    .drain_slot            (drain_slot),
    .rd_en                 (rd_en),
    .rd_slot               (rd_slot),
    .rd_row                (rd_row),
    .rd_valid              (rd_valid),
    .rd_data               (rd_data),
    .rec_done              (rec_done),
    .rec_slot              (rec_slot),
    .res_tvalid            (res_tvalid),
    .res_tready            (res_tready),
    .res_tdata             (res_tdata),
    .res_tlast             (res_tlast),
    .rec_tvalid            (rec_tvalid),
    .rec_tready            (rec_tready),
    .rec_tdata             (rec_tdata),
    .rec_tlast             (rec_tlast),
    .ev_tile_out           (ev_tile_out),
    .ev_residual_saturated (ev_residual_saturated)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Read data after a fixed delay
  logic [READ_DELAY-1:0] read_pipe;
  logic [139:0]          data_pipe [READ_DELAY];

  always_ff @(posedge clk) begin
    read_pipe    <= {read_pipe[READ_DELAY-2:0], rd_en};
    data_pipe[0] <= rd_en ? rows[slot_tile[rd_slot]*512 + int'(rd_row)] : 140'hx;
    for (int stage = 1; stage < READ_DELAY; stage++) begin
      data_pipe[stage] <= data_pipe[stage-1];
    end
  end

  assign rd_valid = read_pipe[READ_DELAY-1] && rst_n;
  assign rd_data  = data_pipe[READ_DELAY-1];

  // Slot table outputs
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_ready[s] = slot_state[s] == READY;
      slot_number[32*s +: 32]    = fields[slot_tile[s]][72:41];
      slot_status[3*s +: 3]      = fields[slot_tile[s]][40:38];
      slot_thresh_neg[10*s +: 10] = fields[slot_tile[s]][37:28];
      slot_thresh_pos[10*s +: 10] = fields[slot_tile[s]][27:18];
      slot_offset[18*s +: 18]    = fields[slot_tile[s]][17:0];
      slot_weights[108*s +: 108] = weights[slot_tile[s]];
    end
  end

  // Fill slots in order and check the read side's requests
  int tiles_loaded = 0;
  int fill_wait = 0;
  int expected_drain = 0;
  int expected_record_slot = 0;
  int next_row [3];
  int records_done = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        slot_state[s] <= FREE;
        slot_tile[s]  <= 0;
        next_row[s]   <= 0;
      end
      tiles_loaded         <= 0;
      fill_wait            <= 0;
      expected_drain       <= 0;
      expected_record_slot <= 0;
      records_done         <= 0;
    end else begin
      if (drain_start) begin
        if (int'(drain_slot) != expected_drain % 3) fail($sformatf("drain slot %0d, expected %0d", drain_slot, expected_drain % 3));
        if (slot_state[drain_slot] != READY) fail("drain of a slot that is not READY");
        slot_state[drain_slot] <= DRAINING;
        next_row[drain_slot] <= 0;
        expected_drain <= expected_drain + 1;
      end
      if (rd_en) begin
        if (!(slot_state[rd_slot] == DRAINING || (drain_start && drain_slot == rd_slot))) fail("read of a slot not draining");
        if (int'(rd_row) != ((drain_start && drain_slot == rd_slot) ? 0 : next_row[rd_slot])) fail($sformatf("row %0d out of order", rd_row));
        if (!(drain_start && drain_slot == rd_slot)) next_row[rd_slot] <= next_row[rd_slot] + 1;
        else next_row[rd_slot] <= 1;
      end
      if (rec_done) begin
        if (int'(rec_slot) != expected_record_slot % 3) fail("record slot out of order");
        if (slot_state[rec_slot] != DRAINING) fail("record of a slot not draining");
        if (next_row[rec_slot] != 512) fail("record before the last row was read");
        slot_state[rec_slot] <= FREE;
        expected_record_slot <= expected_record_slot + 1;
        records_done <= records_done + 1;
      end

      // load the next tile into its slot after a random solve time
      if (tiles_loaded < tiles && slot_state[tiles_loaded % 3] == FREE && !(rec_done && int'(rec_slot) == tiles_loaded % 3)) begin
        if (fill_wait == 0) begin
          slot_state[tiles_loaded % 3] <= READY;
          slot_tile[tiles_loaded % 3] <= tiles_loaded;
          tiles_loaded <= tiles_loaded + 1;
          fill_wait <= gaps ? $urandom_range(0, 700) : 0;
        end else begin
          fill_wait <= fill_wait - 1;
        end
      end
    end
  end

  // Drive back-pressure
  int stall_left = 0;
  int record_stall_left = 0;

  always_ff @(posedge clk) begin
    if (stall == 0) begin
      res_tready <= 1'b1;
      rec_tready <= 1'b1;
    end else begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        res_tready <= 1'b0;
      end else if ($urandom_range(0, 99) < 2) begin
        stall_left <= $urandom_range(1, 80);
        res_tready <= 1'b0;
      end else begin
        res_tready <= $urandom_range(0, 99) >= 20;
      end
      if (record_stall_left > 0) begin
        record_stall_left <= record_stall_left - 1;
        rec_tready <= 1'b0;
      end else if ($urandom_range(0, 999) < 2) begin
        record_stall_left <= $urandom_range(1, 3000);
        rec_tready <= 1'b0;
      end else begin
        rec_tready <= $urandom_range(0, 99) >= 50;
      end
    end
  end

  // Check both streams and their hold rule
  int residual_count = 0;
  int record_count = 0;
  int first_residual_cycle = -1;
  int last_residual_cycle = 0;
  int second_tile_cycle = -1;
  int first_read_cycle = -1;
  logic        held_res_valid = 1'b0;
  logic [32:0] held_res;
  logic        held_rec_valid = 1'b0;
  logic [64:0] held_rec;
  logic        early_seen = 1'b0;
  logic        core_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_count       <= 0;
      record_count         <= 0;
      first_residual_cycle <= -1;
      first_read_cycle     <= -1;
      second_tile_cycle    <= -1;
      held_res_valid       <= 1'b0;
      held_rec_valid       <= 1'b0;
    end else begin
      if (held_res_valid && !early_seen && !(res_tvalid && {res_tlast, res_tdata} == held_res)) fail("residual beat changed while stalled");
      if (held_rec_valid && !early_seen && !(rec_tvalid && {rec_tlast, rec_tdata} == held_rec)) fail("record beat changed while stalled");
      held_res_valid <= res_tvalid && !res_tready;
      held_res       <= {res_tlast, res_tdata};
      held_rec_valid <= rec_tvalid && !rec_tready;
      held_rec       <= {rec_tlast, rec_tdata};

      if (rd_en && first_read_cycle < 0) first_read_cycle <= cycle;
      if (res_tvalid && res_tready) begin
        if ({res_tlast, res_tdata} != expected_residuals[residual_count]) begin
          fail($sformatf("residual beat %0d: got %09x expected %09x", residual_count, {res_tlast, res_tdata}, expected_residuals[residual_count]));
        end
        if (residual_count == 0) first_residual_cycle <= cycle;
        if (residual_count == 0) $display("first residual %0d cycles after the first row read", cycle - first_read_cycle);
        if (residual_count == 1024 / LANES) second_tile_cycle <= cycle;
        last_residual_cycle <= cycle;
        residual_count <= residual_count + 1;
      end
      if (rec_tvalid && rec_tready) begin
        if ({rec_tlast, rec_tdata} != expected_records[record_count]) begin
          fail($sformatf("record beat %0d: got %017x expected %017x", record_count, {rec_tlast, rec_tdata}, expected_records[record_count]));
        end
        record_count <= record_count + 1;
      end
      if (ev_residual_saturated && !rec_done) fail("residual saturation event without a record");
      if (rec_done && ev_residual_saturated != expected_records[4*records_done][35]) begin
        fail($sformatf("residual saturation event %0b on record %0d, expected %0b", ev_residual_saturated, records_done,
                       expected_records[4*records_done][35]));
      end
      if (ev_tile_out != rec_done) fail("tile-out event differs from rec_done");
    end
  end

  // Check that the streams close the cycle after rst_early_n falls and
  // that the read side is quiet through the core reset
  always_ff @(posedge clk) begin
    early_seen <= !rst_early_n;
    core_seen  <= !rst_n;
    if (early_seen && (res_tvalid || rec_tvalid)) fail("stream valid after rst_early_n was seen low");
    if (core_seen && (rd_en || drain_start || rec_done)) fail("read side active during the core reset");
  end

  int reset_cycle;

  initial begin
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) reset_cycle = 0;
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    void'($urandom(seed));
    $readmemh({directory, "/rows.hex"}, rows);
    $readmemh({directory, "/weights.hex"}, weights);
    $readmemh({directory, "/fields.hex"}, fields);
    $readmemh({directory, "/residuals.hex"}, expected_residuals);
    $readmemh({directory, "/records.hex"}, expected_records);
    $display("tb_synth: %0d tiles, %0d lanes, stall %0d, gaps %0d, seed %0d", tiles, LANES, stall, gaps, seed);

    repeat (3) @(posedge clk);
    #0.5 rst_early_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.5 rst_n = 1'b1;

    // Reset in mid-traffic as the top's reset pipeline does, then run every
    // tile again from the start
    if (reset_cycle > 0) begin
      wait (cycle == reset_cycle);
      #0.5 rst_early_n = 1'b0;
      $display("reset at cycle %0d after %0d residual and %0d record beats", cycle, residual_count, record_count);
      repeat (2) @(posedge clk);
      #0.5 rst_n = 1'b0;
      repeat (6) @(posedge clk);
      #0.5 rst_early_n = 1'b1;
      repeat (2) @(posedge clk);
      #0.5 rst_n = 1'b1;
    end

    fork
      wait (record_count == 4 * tiles && residual_count == tiles * 1024 / LANES);
      repeat (tiles * 6000 + 5000) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);

    if (residual_count != tiles * 1024 / LANES) fail($sformatf("%0d residual beats, expected %0d", residual_count, tiles * 1024 / LANES));
    if (record_count != 4 * tiles) fail($sformatf("%0d record beats, expected %0d", record_count, 4 * tiles));
    if (records_done != tiles) fail($sformatf("%0d rec_done pulses, expected %0d", records_done, tiles));
    if (res_tvalid || rec_tvalid) fail("stream still valid at the end");
    if (stall == 0 && gaps == 0 && tiles > 2) begin
      // after the first tile the residual stream must not gap
      $display("RATE beats %0d over cycles %0d", residual_count - 1024 / LANES,
               last_residual_cycle - second_tile_cycle + 1);
      if (last_residual_cycle - second_tile_cycle + 1 != residual_count - 1024 / LANES) fail("residual stream has gaps");
    end
    if (errors == 0) $display("PASS tb_synth");
    else $display("FAIL tb_synth: %0d errors", errors);
    $finish;
  end

endmodule
