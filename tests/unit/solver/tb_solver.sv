// Solver testbench

module tb_solver;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         snap_valid = 1'b0;
  logic         snap_first = 1'b0;
  logic [29:0]  snap_word = 30'd0;
  logic [1:0]   snap_slot = 2'd0;
  logic [31:0]  ridge = 32'd0;
  logic         sol_done;
  logic [1:0]   sol_slot;
  logic [107:0] sol_weights;
  logic [17:0]  sol_offset;
  logic [2:0]   sol_status;

  cre_solver dut (.*);

  always #5 clk = !clk;

  int cycle = 0;

  always @(posedge clk) cycle++;

  // Count the sol_done pulses
  int done_count = 0;

  always @(negedge clk) begin
    if (sol_done) begin
      done_count++;
    end
  end

  // Check each centered word as it is written, before the ridge is added
  logic [31:0] centered_expected [0:26];
  int          centered_count = 0;
  int          centered_errors = 0;

  always @(negedge clk) begin
    if (rst_n && dut.load_valid) begin
      if (dut.load_value !== centered_expected[dut.load_dest]) begin
        centered_errors++;
        if (centered_errors <= 10) begin
          $display("FAIL centered word %0d got %h expected %h", dut.load_dest, dut.load_value,
                   centered_expected[dut.load_dest]);
        end
      end
      centered_count++;
    end
  end

  initial begin
    int           file;
    logic [31:0]  value;
    logic [31:0]  words [0:33];
    logic [17:0]  weights [0:5];
    logic [31:0]  offset;
    logic [31:0]  status;
    logic [107:0] weights_flat;
    static int    cases = 0;
    static int    errors = 0;
    int           first_cycle;
    int           cycles;
    static int    worst = 0;
    static int    best = 1 << 30;
    int           done_before;
    static int    aborts = 0;
    bit           reset_mid_solve;
    string        path;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    reset_mid_solve = $test$plusargs("reset_mid_solve");

    // Hold reset for the minimum length
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (sol_done !== 1'b0 || dut.solving !== 1'b0) begin
      $display("FAIL solver not idle after reset");
      errors++;
    end

    while ($fscanf(file, "%h", value) == 1) begin
      ridge = value;
      for (int index = 0; index < 34; index++) begin
        void'($fscanf(file, "%h", words[index]));
      end
      for (int index = 0; index < 6; index++) begin
        void'($fscanf(file, "%h", weights[index]));
        weights_flat[18*index +: 18] = weights[index];
      end
      void'($fscanf(file, "%h %h", offset, status));
      for (int index = 0; index < 27; index++) begin
        void'($fscanf(file, "%h", centered_expected[index]));
      end

      // Reset once while the words shift in and once during the solve, then repeat the snapshot
      if (reset_mid_solve && (cases == 7 || cases == 13)) begin
        done_before = done_count;
        for (int index = 0; index < 34; index++) begin
          snap_valid = 1'b1;
          snap_first = index == 0;
          snap_word = words[index];
          @(negedge clk);
          if (cases == 13 && index == 20) begin
            break;
          end
        end
        snap_valid = 1'b0;
        snap_first = 1'b0;
        if (cases == 7) begin
          repeat (100 + aborts) @(negedge clk);
        end
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (400) @(negedge clk);
        if (done_count != done_before || dut.solving !== 1'b0) begin
          errors++;
          $display("FAIL case %0d: a solve survived the reset", cases);
        end
        aborts++;
        $display("solver: reset during snapshot %0d, no result followed", cases);
      end

      // Shift the snapshot in, one word a cycle
      done_before = done_count;
      centered_count = 0;
      snap_slot = 2'(cases % 3);
      for (int index = 0; index < 34; index++) begin
        snap_valid = 1'b1;
        snap_first = index == 0;
        snap_word = words[index];
        if (index == 0) begin
          first_cycle = cycle;
        end
        @(negedge clk);
      end
      snap_valid = 1'b0;
      snap_first = 1'b0;
      snap_word = 30'h3FFFFFFF;
      ridge = 32'hDEADBEEF;

      // Wait for the result
      while (!sol_done) begin
        @(negedge clk);
        if (cycle - first_cycle > 2000) begin
          $display("FAIL case %0d: no sol_done", cases);
          $finish;
        end
      end
      cycles = cycle - first_cycle;
      worst = cycles > worst ? cycles : worst;
      best = cycles < best ? cycles : best;
      if (sol_weights !== weights_flat || sol_offset !== offset[17:0] || sol_status !== status[2:0]
          || sol_slot !== 2'(cases % 3)) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL case %0d", cases);
          for (int index = 0; index < 6; index++) begin
            $display("  weight %0d got %h expected %h", index + 1, sol_weights[18*index +: 18], weights[index]);
          end
          $display("  offset got %h expected %h, status got %b expected %b", sol_offset, offset[17:0], sol_status,
                   status[2:0]);
        end
      end
      if (centered_count != 27) begin
        errors++;
        $display("FAIL case %0d: %0d centered words written", cases, centered_count);
      end
      @(negedge clk);
      if (sol_done || done_count != done_before + 1) begin
        errors++;
        $display("FAIL case %0d: sol_done is not a single pulse", cases);
      end
      cases++;
      if (cases % 50 == 0) begin
        $display("solver: %0d snapshots checked", cases);
      end
      repeat (cases % 4) @(negedge clk);
    end
    $display("solver: snap_first to sol_done %0d to %0d cycles", best, worst);
    $display("CYCLES %0d", worst);
    $display("solver: %0d centered words checked against the model", cases * 27);
    errors += centered_errors;
    if (errors == 0 && cases > 0) begin
      $display("PASS tb_solver %0d snapshots", cases);
    end else begin
      $display("FAIL tb_solver %0d errors in %0d snapshots", errors, cases);
    end
    $finish;
  end

endmodule
