// Read side against a mutant copy

module read_credit_tb;

  localparam int READ_LATENCY = 4;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_early_n = 1'b0;
  logic res_tready = 1'b0;
  logic rec_tready = 1'b1;
  logic [2:0] slot_ready = 3'd0;

  always #1 clk = !clk;

  // Outputs of both copies
  logic       drain_start [2];
  logic [1:0] drain_slot [2];
  logic       rd_en [2];
  logic [1:0] rd_slot [2];
  logic [8:0] rd_row [2];
  logic       rd_valid [2];
  logic       rec_done [2];
  logic [1:0] rec_slot [2];
  logic       res_tvalid [2];
  logic       res_tlast [2];
  logic       rec_tvalid [2];
  logic       rec_tlast [2];
  logic       ev_tile_out [2];

  // Return each copy's reads after the tile buffer's latency
  for (genvar side = 0; side < 2; side++) begin : g_buffer
    logic [READ_LATENCY-1:0] read_pipe;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        read_pipe <= '0;
      end else begin
        read_pipe <= {read_pipe[READ_LATENCY-2:0], rd_en[side]};
      end
    end

    assign rd_valid[side] = read_pipe[READ_LATENCY-1];
  end

  cre_synth #(.LANES (1)) u_design (
    .clk (clk), .rst_n (core_rst_n), .rst_early_n (rst_early_n), .scan_en (1'b0),
    .slot_ready (slot_ready), .slot_number ('0), .slot_thresh_pos ('0), .slot_thresh_neg ('0),
    .slot_weights ('0), .slot_offset ('0), .slot_status ('0),
    .drain_start (drain_start[0]), .drain_slot (drain_slot[0]), .rd_en (rd_en[0]), .rd_slot (rd_slot[0]),
    .rd_row (rd_row[0]), .rd_valid (rd_valid[0]), .rd_data ('0), .rec_done (rec_done[0]), .rec_slot (rec_slot[0]),
    .res_tvalid (res_tvalid[0]), .res_tready (res_tready), .res_tdata (), .res_tlast (res_tlast[0]),
    .rec_tvalid (rec_tvalid[0]), .rec_tready (rec_tready), .rec_tdata (), .rec_tlast (rec_tlast[0]),
    .ev_tile_out (ev_tile_out[0]), .ev_residual_saturated ()
  );

  cre_synth_mutant #(.LANES (1)) u_mutant (
    .clk (clk), .rst_n (core_rst_n), .rst_early_n (rst_early_n), .scan_en (1'b0),
    .slot_ready (slot_ready), .slot_number ('0), .slot_thresh_pos ('0), .slot_thresh_neg ('0),
    .slot_weights ('0), .slot_offset ('0), .slot_status ('0),
    .drain_start (drain_start[1]), .drain_slot (drain_slot[1]), .rd_en (rd_en[1]), .rd_slot (rd_slot[1]),
    .rd_row (rd_row[1]), .rd_valid (rd_valid[1]), .rd_data ('0), .rec_done (rec_done[1]), .rec_slot (rec_slot[1]),
    .res_tvalid (res_tvalid[1]), .res_tready (res_tready), .res_tdata (), .res_tlast (res_tlast[1]),
    .rec_tvalid (rec_tvalid[1]), .rec_tready (rec_tready), .rec_tdata (), .rec_tlast (rec_tlast[1]),
    .ev_tile_out (ev_tile_out[1]), .ev_residual_saturated ()
  );

  // Drive one tile: res_tready low from the tile's start, one cycle high, low again, then high to the end
  // The first residual beats fill the credit, and the single pop leaves it odd, where the two limits part.
  int cycle = 0;
  int differences = 0;
  int hold_cycles = 40;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    void'($value$plusargs("hold=%d", hold_cycles));
    $display("read credit: hold of %0d cycles, one pop, a second hold, then res_tready high", hold_cycles);
    repeat (8) @(posedge clk);
    rst_early_n <= 1'b1;
    repeat (3) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    slot_ready <= 3'b001;
    @(posedge clk iff drain_start[0]);
    slot_ready <= 3'b000;
    repeat (hold_cycles) @(posedge clk);
    res_tready <= 1'b1;
    @(posedge clk);
    res_tready <= 1'b0;
    repeat (hold_cycles) @(posedge clk);
    res_tready <= 1'b1;
    repeat (1400) @(posedge clk);
    if (differences == 0) begin
      $display("read credit: SAME, no output differs");
    end else begin
      $display("read credit: DIFFERENT, %0d cycles with an output that differs", differences);
    end
    $finish;
  end

  // Compare the outputs that reach the ports or the slot table
  logic [8:0] outputs [2];

  for (genvar side = 0; side < 2; side++) begin : g_outputs
    assign outputs[side] = {res_tvalid[side], res_tlast[side], rec_tvalid[side], rec_tlast[side], drain_start[side],
                            rec_done[side], rec_done[side] ? rec_slot[side] : 2'd0, ev_tile_out[side]};
  end

  localparam string NAMES [9] = '{"ev_tile_out", "rec_slot[0]", "rec_slot[1]", "rec_done", "drain_start",
                                   "rec_tlast", "rec_tvalid", "res_tlast", "res_tvalid"};

  always_ff @(posedge clk) begin
    if (core_rst_n && outputs[0] != outputs[1]) begin
      if (differences == 0) begin
        for (int bit_index = 8; bit_index >= 0; bit_index--) begin
          if (outputs[0][bit_index] != outputs[1][bit_index]) begin
            $display("first difference at cycle %0d: %s", cycle, NAMES[bit_index]);
          end
        end
      end
      if (differences < 4) begin
        $display("cycle %0d: design res_tvalid %b res_tlast %b rec_tvalid %b rec_tlast %b rec_done %b, mutant %b %b %b %b %b",
                 cycle, res_tvalid[0], res_tlast[0], rec_tvalid[0], rec_tlast[0], rec_done[0],
                 res_tvalid[1], res_tlast[1], rec_tvalid[1], rec_tlast[1], rec_done[1]);
      end
      differences <= differences + 1;
    end
  end

endmodule
