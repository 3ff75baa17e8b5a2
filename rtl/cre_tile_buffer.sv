// Tile buffer and slot table

module cre_tile_buffer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          wr_en,
  input  logic [1:0]    wr_slot,
  input  logic [8:0]    wr_row,
  input  logic [139:0]  wr_data,

  input  logic          tile_start,
  input  logic          tile_abandon,
  input  logic          tile_complete,
  input  logic [1:0]    tile_slot,
  input  logic [31:0]   tile_number,

  input  logic [31:0]   act_ridge,
  input  logic [9:0]    act_thresh_pos,
  input  logic [9:0]    act_thresh_neg,

  input  logic          sol_done,
  input  logic [1:0]    sol_slot,
  input  logic [107:0]  sol_weights,
  input  logic [17:0]   sol_offset,
  input  logic [2:0]    sol_status,

  input  logic          drain_start,
  input  logic [1:0]    drain_slot,
  input  logic          rec_done,
  input  logic [1:0]    rec_slot,

  input  logic          rd_en,
  input  logic [1:0]    rd_slot,
  input  logic [8:0]    rd_row,

  output logic [2:0]    slot_free,
  output logic [2:0]    slot_ready,
  output logic          busy,

  output logic [95:0]   slot_number,
  output logic [95:0]   slot_ridge,
  output logic [29:0]   slot_thresh_pos,
  output logic [29:0]   slot_thresh_neg,
  output logic [323:0]  slot_weights,
  output logic [53:0]   slot_offset,
  output logic [8:0]    slot_status,

  output logic          rd_valid,
  output logic [139:0]  rd_data
);

  // Read latency from rd_en to rd_valid: channel address register, macro read,
  // channel read-data register with the bank mux, slot mux register.
  localparam int RD_LATENCY = 4;

  // A slot latches its fields on the second edge after the ingest accepts the tile's
  // first beat (input register, then the tile_start register). The active configuration
  // is delayed as much, so that the slot takes the set seen by the accepting edge.
  localparam int CONFIG_DELAY = 2;

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    FILLING  = 3'd1,
    SOLVING  = 3'd2,
    READY    = 3'd3,
    DRAINING = 3'd4
  } slot_state_t;

  // An abandoned tile keeps its slot in FILLING for the restart, so the pulse needs
  // no action here.
  logic unused_tile_abandon;
  assign unused_tile_abandon = tile_abandon;

  // configuration delay
  logic [51:0] config_pipe [CONFIG_DELAY];

  always_ff @(posedge clk) begin
    config_pipe[0] <= {act_thresh_neg, act_thresh_pos, act_ridge};
    for (int stage = 1; stage < CONFIG_DELAY; stage++) begin
      config_pipe[stage] <= config_pipe[stage - 1];
    end
  end

  // slot table
  slot_state_t state [3];

  for (genvar s = 0; s < 3; s++) begin : g_table
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s] <= FREE;
      end else if (tile_start && tile_slot == 2'(s) && (state[s] == FREE || state[s] == FILLING)) begin
        state[s] <= FILLING;
      end else if (tile_complete && tile_slot == 2'(s) && state[s] == FILLING) begin
        state[s] <= SOLVING;
      end else if (sol_done && sol_slot == 2'(s) && state[s] == SOLVING) begin
        state[s] <= READY;
      end else if (drain_start && drain_slot == 2'(s) && state[s] == READY) begin
        state[s] <= DRAINING;
      end else if (rec_done && rec_slot == 2'(s) && state[s] == DRAINING) begin
        state[s] <= FREE;
      end
    end

    // tile fields
    always_ff @(posedge clk) begin
      if (tile_start && tile_slot == 2'(s)) begin
        slot_number[32*s +: 32]     <= tile_number;
        slot_ridge[32*s +: 32]      <= config_pipe[CONFIG_DELAY - 1][31:0];
        slot_thresh_pos[10*s +: 10] <= config_pipe[CONFIG_DELAY - 1][41:32];
        slot_thresh_neg[10*s +: 10] <= config_pipe[CONFIG_DELAY - 1][51:42];
      end
      if (sol_done && sol_slot == 2'(s)) begin
        slot_weights[108*s +: 108] <= sol_weights;
        slot_offset[18*s +: 18]    <= sol_offset;
        slot_status[3*s +: 3]      <= sol_status;
      end
    end

    assign slot_free[s] = (state[s] == FREE);
    assign slot_ready[s] = (state[s] == READY);
  end

  assign busy = ~&slot_free;

  // channels, one a slot
  logic [139:0] channel_row [3];
  logic [2:0]   channel_valid;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic         write_here;
    logic         read_here;
    logic [1:0]   bank_enable;
    logic         access_write;
    logic [7:0]   access_address;
    logic [139:0] access_data;
    logic         read_pending;
    logic         read_bank;
    logic [139:0] bank_row [2];

    assign write_here = wr_en & (wr_slot == 2'(s));
    assign read_here = rd_en & (rd_slot == 2'(s));

    // register the macro inputs beside the macros
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable  <= 2'b00;
        access_write <= 1'b0;
      end else if (write_here) begin
        bank_enable  <= {wr_row[0], ~wr_row[0]};
        access_write <= 1'b1;
      end else if (read_here) begin
        bank_enable  <= {rd_row[0], ~rd_row[0]};
        access_write <= 1'b0;
      end else begin
        bank_enable  <= 2'b00;
        access_write <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        access_address <= wr_row[8:1];
        access_data    <= wr_data;
      end else if (read_here) begin
        access_address <= rd_row[8:1];
      end
    end

    // macros
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [63:0] word_out [3];

      for (genvar w = 0; w < 3; w++) begin : g_word
        logic [63:0] word_in;

        if (w < 2) begin : g_full
          assign word_in = access_data[64*w +: 64];
        end else begin : g_spare
          assign word_in = {52'd0, access_data[139:128]};
        end

        cre_sram_256x64 u_sram (
          .clk          (clk),
          .chip_enable  (bank_enable[b]),
          .write_enable (access_write),
          .address      (access_address),
          .write_data   (word_in),
          .read_data    (word_out[w])
        );
      end

      // The spare bits of word 2 are written as zero and never read back.
      logic [51:0] unused_spare;
      assign unused_spare = word_out[2][63:12];
      assign bank_row[b] = {word_out[2][11:0], word_out[1], word_out[0]};
    end

    // Capture the read data only in the cycle after a read, because the macro output
    // is undefined after an idle or write cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= (|bank_enable) & ~access_write;
      end
    end

    always_ff @(posedge clk) begin
      read_bank <= bank_enable[1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_valid[s] <= 1'b0;
      end else begin
        channel_valid[s] <= read_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        channel_row[s] <= read_bank ? bank_row[1] : bank_row[0];
      end
    end
  end

  // slot mux
  logic [139:0] selected_row;

  always_comb begin
    selected_row = '0;
    for (int s = 0; s < 3; s++) begin
      if (channel_valid[s]) begin
        selected_row = selected_row | channel_row[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|channel_valid) begin
      rd_data <= selected_row;
    end
  end

  // read valid
  logic [RD_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[RD_LATENCY-2:0], rd_en};
    end
  end

  assign rd_valid = read_pipe[RD_LATENCY-1];

endmodule
