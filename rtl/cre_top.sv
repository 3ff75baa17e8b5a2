// Computed-reference engine top

module cre_top #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  clk_reg,
  input  logic                  rst_n,
  input  logic                  s_axi_aresetn,

  input  logic                  px_valid,
  output logic                  px_ready,
  input  logic [70*LANES-1:0]   px_data,
  input  logic                  px_sot,
  input  logic                  px_eol,

  output logic                  res_tvalid,
  input  logic                  res_tready,
  output logic [31:0]           res_tdata,
  output logic                  res_tlast,

  output logic                  rec_tvalid,
  input  logic                  rec_tready,
  output logic [63:0]           rec_tdata,
  output logic                  rec_tlast,

  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic [2:0]            s_axi_awprot,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  input  logic [2:0]            s_axi_arprot,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // Reset pipeline
  logic rst_early_n;
  logic rst_middle_n;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    rst_early_n  <= rst_n;
    rst_middle_n <= rst_early_n;
    core_rst_n   <= rst_middle_n;
  end

  // Ingest to buffer and Gram
  logic [2:0]           slot_free;
  logic                 tile_start;
  logic [1:0]           tile_slot;
  logic [31:0]          tile_number;
  logic                 tile_abandon;
  logic                 tile_complete;
  logic                 wr_en;
  logic [1:0]           wr_slot;
  logic [8:0]           wr_row;
  logic [139:0]         wr_data;
  logic                 g_valid;
  logic                 g_first;
  logic                 g_last;
  logic [70*LANES-1:0]  g_data;
  logic                 ev_dropped_beat;
  logic                 ev_framing_error;

  cre_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_early_n      (rst_early_n),
    .px_valid         (px_valid),
    .px_ready         (px_ready),
    .px_data          (px_data),
    .px_sot           (px_sot),
    .px_eol           (px_eol),
    .slot_free        (slot_free),
    .tile_start       (tile_start),
    .tile_slot        (tile_slot),
    .tile_number      (tile_number),
    .tile_abandon     (tile_abandon),
    .tile_complete    (tile_complete),
    .wr_en            (wr_en),
    .wr_slot          (wr_slot),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .g_valid          (g_valid),
    .g_first          (g_first),
    .g_last           (g_last),
    .g_data           (g_data),
    .ev_dropped_beat  (ev_dropped_beat),
    .ev_framing_error (ev_framing_error)
  );

  // Gram accumulator
  logic        snap_valid;
  logic        snap_first;
  logic [29:0] snap_word;
  logic [1:0]  snap_slot;

  cre_gram #(
    .LANES (LANES)
  ) u_gram (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .g_valid    (g_valid),
    .g_first    (g_first),
    .g_last     (g_last),
    .g_data     (g_data),
    .g_slot     (tile_slot),
    .snap_valid (snap_valid),
    .snap_first (snap_first),
    .snap_word  (snap_word),
    .snap_slot  (snap_slot)
  );

  // Active configuration and clear requests from the register port
  logic [31:0] act_ridge;
  logic [9:0]  act_thresh_pos;
  logic [9:0]  act_thresh_neg;
  logic [2:0]  clear_req;

  // Tile buffer and slot table
  logic [2:0]      slot_ready;
  logic            busy;
  logic [3*32-1:0] slot_number;
  logic [3*32-1:0] slot_ridge;
  logic [3*10-1:0] slot_thresh_pos;
  logic [3*10-1:0] slot_thresh_neg;
  logic [3*108-1:0] slot_weights;
  logic [3*18-1:0] slot_offset;
  logic [3*3-1:0]  slot_status;

  logic            sol_done;
  logic [1:0]      sol_slot;
  logic [107:0]    sol_weights;
  logic [17:0]     sol_offset;
  logic [2:0]      sol_status;

  logic            drain_start;
  logic [1:0]      drain_slot;
  logic            rec_done;
  logic [1:0]      rec_slot;
  logic            rd_en;
  logic [1:0]      rd_slot;
  logic [8:0]      rd_row;
  logic            rd_valid;
  logic [139:0]    rd_data;

  cre_tile_buffer u_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .tile_start      (tile_start),
    .tile_slot       (tile_slot),
    .tile_number     (tile_number),
    .tile_abandon    (tile_abandon),
    .tile_complete   (tile_complete),
    .act_ridge       (act_ridge),
    .act_thresh_pos  (act_thresh_pos),
    .act_thresh_neg  (act_thresh_neg),
    .sol_done        (sol_done),
    .sol_slot        (sol_slot),
    .sol_weights     (sol_weights),
    .sol_offset      (sol_offset),
    .sol_status      (sol_status),
    .drain_start     (drain_start),
    .drain_slot      (drain_slot),
    .rec_done        (rec_done),
    .rec_slot        (rec_slot),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_row          (rd_row),
    .slot_free       (slot_free),
    .slot_ready      (slot_ready),
    .busy            (busy),
    .slot_number     (slot_number),
    .slot_ridge      (slot_ridge),
    .slot_thresh_pos (slot_thresh_pos),
    .slot_thresh_neg (slot_thresh_neg),
    .slot_weights    (slot_weights),
    .slot_offset     (slot_offset),
    .slot_status     (slot_status),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data)
  );

  // Select the ridge of the tile being solved
  // The Gram holds snap_slot from the snapshot's first word until the next
  // snapshot, and the slot keeps its ridge until it is drained, so the solver
  // can sample this mux on snap_first.
  logic [31:0] solve_ridge;

  always_comb begin
    case (snap_slot)
      2'd1:    solve_ridge = slot_ridge[63:32];
      2'd2:    solve_ridge = slot_ridge[95:64];
      default: solve_ridge = slot_ridge[31:0];
    endcase
  end

  // Solver
  cre_solver u_solver (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .snap_valid  (snap_valid),
    .snap_first  (snap_first),
    .snap_word   (snap_word),
    .snap_slot   (snap_slot),
    .ridge       (solve_ridge),
    .sol_done    (sol_done),
    .sol_slot    (sol_slot),
    .sol_weights (sol_weights),
    .sol_offset  (sol_offset),
    .sol_status  (sol_status)
  );

  // Synthesis and residual
  logic ev_tile_out;
  logic ev_residual_saturated;

  cre_synth #(
    .LANES (LANES)
  ) u_synth (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .rst_early_n           (rst_early_n),
    .scan_en               (scan_en),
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

  // Counters and sticky status
  logic [31:0] tiles_in;
  logic [31:0] tiles_out;
  logic [31:0] framing_errors;
  logic [31:0] dropped_beats;
  logic [31:0] singular_count;
  logic [8:0]  status;

  cre_status u_status (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tile_start         (tile_start),
    .framing_error      (ev_framing_error),
    .dropped_beat       (ev_dropped_beat),
    .solve_done         (sol_done),
    .solve_status       (sol_status),
    .tile_out           (ev_tile_out),
    .residual_saturated (ev_residual_saturated),
    .busy               (busy),
    .clear_req          (clear_req),
    .tiles_in           (tiles_in),
    .tiles_out          (tiles_out),
    .framing_errors     (framing_errors),
    .dropped_beats      (dropped_beats),
    .singular_count     (singular_count),
    .status             (status)
  );

  // Register port
  cre_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_reg        (clk_reg),
    .s_axi_aresetn  (s_axi_aresetn),
    .rst_n_port     (rst_n),
    .core_rst_n     (core_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .tiles_in       (tiles_in),
    .tiles_out      (tiles_out),
    .framing_errors (framing_errors),
    .dropped_beats  (dropped_beats),
    .singular_count (singular_count),
    .status         (status),
    .act_ridge      (act_ridge),
    .act_thresh_pos (act_thresh_pos),
    .act_thresh_neg (act_thresh_neg),
    .clear_req      (clear_req)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
