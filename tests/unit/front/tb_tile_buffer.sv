// Tile buffer testbench

module tb_tile_buffer;

  localparam int RD_LATENCY = 4;
  localparam int CONFIG_DELAY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wr_en = 1'b0;
  logic [1:0] wr_slot = '0;
  logic [8:0] wr_row = '0;
  logic [139:0] wr_data = '0;
  logic tile_start = 1'b0;
  logic tile_abandon = 1'b0;
  logic tile_complete = 1'b0;
  logic [1:0] tile_slot = '0;
  logic [31:0] tile_number = '0;
  logic [31:0] act_ridge = '0;
  logic [9:0] act_thresh_pos = '0;
  logic [9:0] act_thresh_neg = '0;
  logic sol_done = 1'b0;
  logic [1:0] sol_slot = '0;
  logic [107:0] sol_weights = '0;
  logic [17:0] sol_offset = '0;
  logic [2:0] sol_status = '0;
  logic drain_start = 1'b0;
  logic [1:0] drain_slot = '0;
  logic rec_done = 1'b0;
  logic [1:0] rec_slot = '0;
  logic rd_en = 1'b0;
  logic [1:0] rd_slot = '0;
  logic [8:0] rd_row = '0;
  logic [2:0] slot_free;
  logic [2:0] slot_ready;
  logic busy;
  logic [95:0] slot_number;
  logic [95:0] slot_ridge;
  logic [29:0] slot_thresh_pos;
  logic [29:0] slot_thresh_neg;
  logic [323:0] slot_weights;
  logic [53:0] slot_offset;
  logic [8:0] slot_status;
  logic rd_valid;
  logic [139:0] rd_data;

  cre_tile_buffer dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  logic [139:0] tiles [3][512];
  logic [51:0] config_history [$];

  always @(posedge clk) begin
    cycle++;
  end

  // change the active configuration every cycle, just after the rising edge
  always @(posedge clk) begin
    #1;
    act_ridge = $urandom();
    act_thresh_pos = 10'($urandom());
    act_thresh_neg = 10'($urandom());
    config_history.push_front({act_thresh_neg, act_thresh_pos, act_ridge});
    if (config_history.size() > 8) begin
      void'(config_history.pop_back());
    end
  end

  // states as seen on the outputs: F free, R ready, B busy otherwise
  task automatic expect_state(int slot, string state, string step);
    logic free_bit;
    logic ready_bit;
    free_bit = (state == "FREE");
    ready_bit = (state == "READY");
    if (slot_free[slot] !== free_bit || slot_ready[slot] !== ready_bit) begin
      $display("ERROR: %s: slot %0d free=%b ready=%b, expected %s", step, slot, slot_free[slot],
               slot_ready[slot], state);
      errors++;
    end
    if (dut.state[slot] != dut.FREE && state == "FREE"
        || state == "FILLING" && dut.state[slot] != dut.FILLING
        || state == "SOLVING" && dut.state[slot] != dut.SOLVING
        || state == "READY" && dut.state[slot] != dut.READY
        || state == "DRAINING" && dut.state[slot] != dut.DRAINING) begin
      $display("ERROR: %s: slot %0d in state %0d, expected %s", step, slot, dut.state[slot], state);
      errors++;
    end
  endtask

  task automatic pulse_start(int slot, int number);
    logic [51:0] config_expected;
    tile_start = 1'b1;
    tile_slot = 2'(slot);
    tile_number = 32'(number);
    // the configuration presented when the first beat was accepted
    config_expected = config_history[CONFIG_DELAY];
    @(negedge clk);
    tile_start = 1'b0;
    if (slot_number[32*slot +: 32] != 32'(number)
        || {slot_thresh_neg[10*slot +: 10], slot_thresh_pos[10*slot +: 10], slot_ridge[32*slot +: 32]}
           != config_expected) begin
      $display("ERROR: slot %0d latched the wrong tile number or configuration", slot);
      errors++;
    end
  endtask

  // write a tile's rows, in order or shuffled, with gaps
  task automatic write_tile(int slot, int gap_percent);
    int order [512];
    for (int row = 0; row < 512; row++) begin
      order[row] = row;
      tiles[slot][row] = {$urandom(), $urandom(), $urandom(), $urandom(), 12'($urandom())};
    end
    if (gap_percent > 0) begin
      order.shuffle();
    end
    for (int index = 0; index < 512; index++) begin
      while ($urandom_range(1, 100) <= gap_percent) begin
        wr_en = 1'b0;
        wr_data = 'x;
        @(negedge clk);
      end
      wr_en = 1'b1;
      wr_slot = 2'(slot);
      wr_row = 9'(order[index]);
      wr_data = tiles[slot][order[index]];
      @(negedge clk);
    end
    wr_en = 1'b0;
  endtask

  // read a tile's rows in order and check data and latency
  int reads_expected [$];
  int read_slot_expected [$];
  int read_cycle [$];

  task automatic read_tile(int slot, int gap_percent);
    for (int row = 0; row < 512; row++) begin
      while ($urandom_range(1, 100) <= gap_percent) begin
        rd_en = 1'b0;
        rd_row = 9'($urandom());
        @(negedge clk);
      end
      rd_en = 1'b1;
      rd_slot = 2'(slot);
      rd_row = 9'(row);
      reads_expected.push_back(row);
      read_slot_expected.push_back(slot);
      read_cycle.push_back(cycle);
      @(negedge clk);
    end
    rd_en = 1'b0;
  endtask

  int reads_checked = 0;

  always @(negedge clk) begin
    if (rst_n && rd_valid) begin
      int row;
      int slot;
      int issued;
      if (reads_expected.size() == 0) begin
        $display("ERROR: rd_valid without a read");
        errors++;
      end else begin
        row = reads_expected.pop_front();
        slot = read_slot_expected.pop_front();
        issued = read_cycle.pop_front();
        if (cycle - issued != RD_LATENCY) begin
          $display("ERROR: read latency %0d", cycle - issued);
          errors++;
        end
        if (rd_data !== tiles[slot][row]) begin
          $display("ERROR: slot %0d row %0d read back wrong", slot, row);
          errors++;
        end
        reads_checked++;
      end
    end
  end

  // count macro enables against real accesses
  int enables_seen = 0;
  int accesses_made = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      enables_seen += $countones({dut.g_slot[0].bank_enable, dut.g_slot[1].bank_enable,
                                  dut.g_slot[2].bank_enable});
      accesses_made += 32'(wr_en) + 32'(rd_en);
    end
  end

  task automatic post_solution(int slot);
    sol_done = 1'b1;
    sol_slot = 2'(slot);
    sol_weights = {$urandom(), $urandom(), $urandom(), 12'($urandom())};
    sol_offset = 18'($urandom());
    sol_status = 3'($urandom());
    @(negedge clk);
    sol_done = 1'b0;
    if (slot_weights[108*slot +: 108] != sol_weights || slot_offset[18*slot +: 18] != sol_offset
        || slot_status[3*slot +: 3] != sol_status) begin
      $display("ERROR: slot %0d did not store the solution", slot);
      errors++;
    end
  endtask

  task automatic send_pulse(ref logic signal, ref logic [1:0] slot_signal, input int slot);
    signal = 1'b1;
    slot_signal = 2'(slot);
    @(negedge clk);
    signal = 1'b0;
  endtask

  initial begin
    $display("tile buffer test");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int s = 0; s < 3; s++) begin
      expect_state(s, "FREE", "after reset");
    end
    if (busy) begin
      $display("ERROR: busy after reset");
      errors++;
    end

    $display("  slot 0 through every state");
    pulse_start(0, 7);
    expect_state(0, "FILLING", "tile_start");
    if (!busy) begin
      $display("ERROR: busy low with a slot filling");
      errors++;
    end
    send_pulse(drain_start, drain_slot, 0);
    expect_state(0, "FILLING", "drain_start while filling is ignored");
    write_tile(0, 0);
    send_pulse(tile_complete, tile_slot, 0);
    expect_state(0, "SOLVING", "tile_complete");
    send_pulse(rec_done, rec_slot, 0);
    expect_state(0, "SOLVING", "rec_done while solving is ignored");
    post_solution(0);
    expect_state(0, "READY", "sol_done");
    send_pulse(drain_start, drain_slot, 0);
    expect_state(0, "DRAINING", "drain_start");
    read_tile(0, 0);
    repeat (RD_LATENCY + 2) @(negedge clk);
    expect_state(0, "DRAINING", "after the last read");
    send_pulse(rec_done, rec_slot, 0);
    expect_state(0, "FREE", "rec_done");
    $display("  %0d rows read back", reads_checked);

    $display("  restart of a filling slot");
    pulse_start(1, 8);
    write_tile(1, 0);
    send_pulse(tile_abandon, tile_slot, 1);
    expect_state(1, "FILLING", "tile_abandon");
    pulse_start(1, 9);
    expect_state(1, "FILLING", "restart");
    write_tile(1, 30);
    send_pulse(tile_complete, tile_slot, 1);
    post_solution(1);
    expect_state(1, "READY", "restarted tile solved");

    $display("  write one slot while reading another");
    send_pulse(drain_start, drain_slot, 1);
    pulse_start(2, 10);
    fork
      write_tile(2, 20);
      read_tile(1, 20);
    join
    repeat (RD_LATENCY + 2) @(negedge clk);
    send_pulse(tile_complete, tile_slot, 2);
    send_pulse(rec_done, rec_slot, 1);
    expect_state(1, "FREE", "slot 1 drained");
    expect_state(2, "SOLVING", "slot 2 complete");
    post_solution(2);
    send_pulse(drain_start, drain_slot, 2);
    read_tile(2, 50);
    repeat (RD_LATENCY + 2) @(negedge clk);
    send_pulse(rec_done, rec_slot, 2);
    expect_state(2, "FREE", "slot 2 drained");

    if (reads_expected.size() != 0 || reads_checked != 3 * 512) begin
      $display("ERROR: %0d reads checked, %0d outstanding", reads_checked, reads_expected.size());
      errors++;
    end
    if (enables_seen != accesses_made) begin
      $display("ERROR: %0d macro enables for %0d accesses", enables_seen, accesses_made);
      errors++;
    end
    $display("  %0d rows read back, %0d macro enables", reads_checked, enables_seen);

    $display("  reset with a slot draining");
    pulse_start(0, 11);
    send_pulse(tile_complete, tile_slot, 0);
    post_solution(0);
    send_pulse(drain_start, drain_slot, 0);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    for (int s = 0; s < 3; s++) begin
      expect_state(s, "FREE", "after the second reset");
    end

    if (errors == 0) begin
      $display("PASS tb_tile_buffer");
    end else begin
      $display("FAIL tb_tile_buffer with %0d errors", errors);
    end
    $finish;
  end

endmodule
