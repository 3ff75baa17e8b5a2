// Engine testbench
`timescale 1ns/1ps

module cre_tb;

  localparam int LANES = 2;
  localparam int BEATS_PER_TILE = 1024 / LANES;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_TILES = 64;
  localparam int MAX_RESIDUALS = 16384;
  localparam int MAX_RECORD_BEATS = 256;

  // Latency of every tile with res_tready held high, as the specification's latency table gives it
  localparam int LATENCY_CYCLES = 246;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_APPLY = 12'h010;
  localparam logic [11:0] ADDR_RIDGE = 12'h020;
  localparam logic [11:0] ADDR_THRESH = 12'h024;
  localparam logic [11:0] ADDR_ACTIVE_RIDGE = 12'h030;
  localparam logic [11:0] ADDR_ACTIVE_THRESH = 12'h034;
  localparam logic [11:0] ADDR_TILES_IN = 12'h040;
  localparam logic [11:0] ADDR_TILES_OUT = 12'h044;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h048;
  localparam logic [11:0] ADDR_DROPPED_BEATS = 12'h04C;
  localparam logic [11:0] ADDR_SINGULAR = 12'h050;
  localparam logic [11:0] ADDR_STATUS = 12'h060;
  localparam logic [11:0] ADDR_UNUSED = 12'h7F8;

  localparam logic [31:0] ID_VALUE = 32'h43524531;
  localparam logic [31:0] RIDGE_RESET = 32'h3C800000;
  localparam logic [31:0] THRESH_RESET = 32'h00400040;
  localparam logic [31:0] THRESH_MASK = 32'h03FF03FF;

  // Positions in counts.hex
  localparam int COUNT_BEATS = 0;
  localparam int COUNT_TILES = 1;
  localparam int COUNT_RESIDUALS = 2;
  localparam int COUNT_RECORD_BEATS = 3;
  localparam int COUNT_FRAMING_ERRORS = 4;
  localparam int COUNT_DROPPED_BEATS = 5;
  localparam int COUNT_SINGULAR = 6;
  localparam int COUNT_TILES_IN = 7;
  localparam int COUNT_TILES_OUT = 8;

  // Output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // Pixel rate patterns
  localparam int RATE_FULL = 0;
  localparam int RATE_HALF = 1;
  localparam int RATE_RANDOM = 2;

  // Ports
  logic clk;
  logic clk_reg;
  logic rst_n;
  logic s_axi_aresetn;

  logic px_valid;
  logic px_ready;
  logic [70*LANES-1:0] px_data;
  logic px_sot;
  logic px_eol;

  logic res_tvalid;
  logic res_tready;
  logic [31:0] res_tdata;
  logic res_tlast;

  logic rec_tvalid;
  logic rec_tready;
  logic [63:0] rec_tdata;
  logic rec_tlast;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cre_top dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_sot(px_sot),
    .px_eol(px_eol),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  int seed;
  int half_ps;
  real half_ns;
  real drive_ns;
  int max_cycles;
  int errors;
  int reports;

  // Expected data
  logic [143:0] beat_mem [0:MAX_BEATS-1];
  logic [67:0] tile_mem [0:MAX_TILES-1];
  logic [35:0] residual_mem [0:MAX_RESIDUALS-1];
  logic [67:0] record_mem [0:MAX_RECORD_BEATS-1];
  logic [31:0] count_mem [0:15];
  int n_beats;
  int n_tiles;
  int n_residuals;
  int n_record_beats;
  logic [31:0] expected_status;

  // Clock edge count, read at an edge before it moves
  int cycle;

  // Pixel driver state
  int rate_mode;
  int beat_index;
  int tiles_started;
  int beat_in_tile;
  bit driver_busy;
  bit driver_abort;
  int pause_tile;
  int config_ready_tile;
  int complete_tiles;
  int mid_tile_sots;
  int last_beat_cycle [0:MAX_TILES-1];
  int sot_cycle [0:MAX_TILES-1];
  bit rate_phase;

  // Output ready control
  int res_ready_mode;
  int rec_ready_mode;
  int res_drop_left;
  int rec_drop_left;

  // Scoreboard state
  int residual_index;
  int record_index;
  int residual_tiles;
  bit residual_first_pending;
  int first_present_cycle [0:MAX_TILES-1];
  int first_accept_cycle [0:MAX_TILES-1];
  int residual_errors [0:MAX_TILES-1];
  int record_errors [0:MAX_TILES-1];
  int last_accept_cycle;
  bit scoreboard_restart;
  bit res_hold_valid;
  logic [32:0] res_hold_beat;
  bit rec_hold_valid;
  logic [64:0] rec_hold_beat;
  int reserve_reported;

  // Reset episodes seen at the clock edges
  bit core_episode;
  int core_first_low;
  int core_reg_first_low;
  int core_last_low;
  bit reg_episode;
  int reg_first_low;
  int reg_last_low;
  int core_resets;
  int reg_resets;

  // Register port bookkeeping
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;

  // Configuration tracking
  logic [31:0] applied_ridge;
  logic [31:0] applied_thresh;
  bit config_random;
  int config_straddles;

  // Register hammer during resets
  bit hammer_run;
  int hammer_reads_after;
  int hammer_writes_after;
  int hammer_after_cycle;

  // Read the clock period in picoseconds, the same in every process that needs it
  function automatic int half_period_ps();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    return int'(period * 500.0);
  endfunction

  // Clocks from time, clk_reg rising with every second clk rising edge
  initial begin
    real half;
    clk = 1'b0;
    half = half_period_ps() / 1000.0;
    forever begin
      #(half);
      clk = 1'b1;
      #(half);
      clk = 1'b0;
    end
  end

  initial begin
    real half;
    clk_reg = 1'b0;
    half = half_period_ps() / 1000.0;
    #(half);
    forever begin
      clk_reg = 1'b1;
      #(2.0 * half);
      clk_reg = 1'b0;
      #(2.0 * half);
    end
  end

  // Count clk edges; edge n is also a clk_reg edge when n is even
  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit is_reg_edge(input int edge_index);
    return (edge_index % 2) == 0;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (reports < 40) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    reports = reports + 1;
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (max_cycles > 0 && cycle > max_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d (test %s)", cycle, test_name);
      $finish;
    end
  end

  // Monitor every output at the clk edges, in one block so that its steps keep their order
  always @(posedge clk) begin
    bit episode_ended;
    int tiles_begun;
    episode_ended = 1'b0;

    // Track reset episodes
    if (rst_n !== 1'b1) begin
      if (!core_episode) begin
        core_episode = 1'b1;
        core_first_low = cycle;
        core_reg_first_low = is_reg_edge(cycle) ? cycle : cycle + 1;
        core_resets = core_resets + 1;
      end
      core_last_low = cycle;
    end else if (core_episode && cycle > core_last_low + 3) begin
      core_episode = 1'b0;
      episode_ended = 1'b1;
    end
    if (is_reg_edge(cycle)) begin
      if (s_axi_aresetn !== 1'b1) begin
        if (!reg_episode) begin
          reg_episode = 1'b1;
          reg_first_low = cycle;
          reg_resets = reg_resets + 1;
        end
        reg_last_low = cycle;
      end else begin
        reg_episode = 1'b0;
      end
    end

    // Mark edge E + 3 of the first core reset. Before it the core's registers may still hold their
    // power-up values, so a run from a random start accepts design errors reported before this line.
    if (core_resets == 1 && core_episode && cycle == core_first_low + 3)
      $display("cycle %0d: the core holds its reset values from this edge", cycle);

    // Check pixel and stream handshakes quiet while the core resets
    if (core_episode && cycle >= core_first_low + 2 && cycle <= core_last_low + 3) begin
      if (px_ready !== 1'b0) fail($sformatf("px_ready is %b during core reset", px_ready));
      if (res_tvalid !== 1'b0) fail($sformatf("res_tvalid is %b during core reset", res_tvalid));
      if (rec_tvalid !== 1'b0) fail($sformatf("rec_tvalid is %b during core reset", rec_tvalid));
    end

    // Check register port readies low while either reset acts
    if (is_reg_edge(cycle)) begin
      if ((core_episode && cycle > core_reg_first_low && cycle <= core_last_low + 3) ||
          (reg_episode && cycle > reg_first_low && cycle <= reg_last_low)) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail($sformatf("register port ready (aw %b w %b ar %b) during reset",
                         s_axi_awready, s_axi_wready, s_axi_arready));
        end
      end
      if (reg_episode && cycle > reg_first_low && cycle <= reg_last_low) begin
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail($sformatf("register response (b %b r %b) during s_axi_aresetn", s_axi_bvalid, s_axi_rvalid));
      end
    end

    // Count register transfers and their responses
    if (is_reg_edge(cycle)) begin
      if (reg_episode) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end else begin
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) aw_count = aw_count + 1;
        if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) w_count = w_count + 1;
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) ar_count = ar_count + 1;
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
          b_count = b_count + 1;
          if (b_count > aw_count || b_count > w_count) fail("write response without a write");
          if (s_axi_bresp !== 2'b00) fail($sformatf("write response %b", s_axi_bresp));
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
          r_count = r_count + 1;
          if (r_count > ar_count) fail("read response without a read");
          if (s_axi_rresp !== 2'b00) fail($sformatf("read response %b", s_axi_rresp));
        end
      end
    end

    // Check that stalled stream beats hold
    if (core_episode) begin
      res_hold_valid = 1'b0;
      rec_hold_valid = 1'b0;
    end else begin
      if (res_hold_valid) begin
        if (res_tvalid !== 1'b1) fail("res_tvalid fell before res_tready");
        else if ({res_tlast, res_tdata} !== res_hold_beat)
          fail($sformatf("residual changed while stalled: was %h, now %h", res_hold_beat, {res_tlast, res_tdata}));
      end
      if (rec_hold_valid) begin
        if (rec_tvalid !== 1'b1) fail("rec_tvalid fell before rec_tready");
        else if ({rec_tlast, rec_tdata} !== rec_hold_beat)
          fail($sformatf("record changed while stalled: was %h, now %h", rec_hold_beat, {rec_tlast, rec_tdata}));
      end
      res_hold_valid = (res_tvalid === 1'b1) && (res_tready !== 1'b1);
      res_hold_beat = {res_tlast, res_tdata};
      rec_hold_valid = (rec_tvalid === 1'b1) && (rec_tready !== 1'b1);
      rec_hold_beat = {rec_tlast, rec_tdata};
    end

    // Compare residual and record beats with the case, from the start after each core reset
    if (episode_ended || scoreboard_restart) begin
      report_tiles();
      residual_index = 0;
      record_index = 0;
      residual_tiles = 0;
      residual_first_pending = 1'b1;
      last_accept_cycle = 0;
      reserve_reported = -1;
    end
    if (!core_episode) begin
      if (res_tvalid === 1'b1 && residual_first_pending && residual_tiles < MAX_TILES) begin
        first_present_cycle[residual_tiles] = cycle;
        residual_first_pending = 1'b0;
      end
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        if (residual_index >= n_residuals) begin
          fail($sformatf("residual beat %0d beyond the %0d expected: got %h", residual_index, n_residuals,
                         {res_tlast, res_tdata}));
        end else if ({res_tlast, res_tdata} !== residual_mem[residual_index][32:0]) begin
          if (residual_index / BEATS_PER_TILE < MAX_TILES)
            residual_errors[residual_index / BEATS_PER_TILE] = residual_errors[residual_index / BEATS_PER_TILE] + 1;
          fail($sformatf("residual beat %0d (tile %0d, beat %0d): expected tlast %b data %h, got tlast %b data %h",
                         residual_index, residual_tiles, residual_index % BEATS_PER_TILE,
                         residual_mem[residual_index][32], residual_mem[residual_index][31:0], res_tlast, res_tdata));
        end
        if (residual_index % BEATS_PER_TILE == 0 && residual_tiles < MAX_TILES)
          first_accept_cycle[residual_tiles] = cycle;
        last_accept_cycle = cycle;
        residual_index = residual_index + 1;
        if (res_tlast === 1'b1) begin
          residual_tiles = residual_tiles + 1;
          residual_first_pending = 1'b1;
        end
      end
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
        if (record_index >= n_record_beats) begin
          fail($sformatf("record beat %0d beyond the %0d expected: got %h", record_index, n_record_beats,
                         {rec_tlast, rec_tdata}));
        end else if ({rec_tlast, rec_tdata} !== record_mem[record_index][64:0]) begin
          if (record_index / 4 < MAX_TILES) record_errors[record_index / 4] = record_errors[record_index / 4] + 1;
          fail($sformatf("record beat %0d (record %0d, beat %0d): expected tlast %b data %h, got tlast %b data %h",
                         record_index, record_index / 4, record_index % 4, record_mem[record_index][64],
                         record_mem[record_index][63:0], rec_tlast, rec_tdata));
        end
        record_index = record_index + 1;
      end

      // A tile starts draining only against room for its record, so no more than two
      // tiles have residuals out ahead of their records
      tiles_begun = (residual_index + BEATS_PER_TILE - 1) / BEATS_PER_TILE;
      if (tiles_begun - record_index / 4 > 2 && tiles_begun != reserve_reported) begin
        fail($sformatf("residuals of tile %0d came out with %0d records still to take", tiles_begun - 1,
                       tiles_begun - 1 - record_index / 4));
        reserve_reported = tiles_begun;
      end
    end
  end

  // Residual stream ready
  always begin
    @(posedge clk);
    #(drive_ns);
    case (res_ready_mode)
      READY_ALWAYS: res_tready = 1'b1;
      READY_HOLD: res_tready = 1'b0;
      default: res_tready = next_ready(res_drop_left, res_tvalid === 1'b1 && (res_tlast === 1'b1 ||
                                       residual_first_pending));
    endcase
  end

  // Record stream ready
  always begin
    @(posedge clk);
    #(drive_ns);
    case (rec_ready_mode)
      READY_ALWAYS: rec_tready = 1'b1;
      READY_HOLD: rec_tready = 1'b0;
      default: rec_tready = next_ready(rec_drop_left, rec_tvalid === 1'b1 && (rec_tlast === 1'b1 ||
                                       record_index % 4 == 0));
    endcase
  end

  // Draw the next ready: long drops, single-cycle drops, drops on a first or last beat
  function automatic logic next_ready(inout int drop_left, input bit boundary);
    int draw;
    if (drop_left > 0) begin
      drop_left = drop_left - 1;
      return 1'b0;
    end
    draw = $urandom % 1000;
    if (draw < 2) begin
      drop_left = 100 + $urandom % 1400;
      return 1'b0;
    end
    if (draw < 150) return 1'b0;
    if (boundary && draw < 600) begin
      drop_left = $urandom % 3;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // List the tiles whose output differed, and clear the lists
  function automatic void report_tiles();
    for (int t = 0; t < MAX_TILES; t++) begin
      if (residual_errors[t] > 0 || record_errors[t] > 0)
        $display("tile %0d of the output: %0d residual beats and %0d record beats differ", t, residual_errors[t],
                 record_errors[t]);
      residual_errors[t] = 0;
      record_errors[t] = 0;
    end
  endfunction

  // Load one case's expected data
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) count_mem[i] = 32'hFFFFFFFF;
    $readmemh({folder, "counts.hex"}, count_mem);
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "tiles.hex"}, tile_mem);
    $readmemh({folder, "residuals.hex"}, residual_mem);
    $readmemh({folder, "records.hex"}, record_mem);
    n_beats = count_mem[COUNT_BEATS];
    n_tiles = count_mem[COUNT_TILES];
    n_residuals = count_mem[COUNT_RESIDUALS];
    n_record_beats = count_mem[COUNT_RECORD_BEATS];
    if (n_beats <= 0 || n_beats > MAX_BEATS || n_tiles <= 0 || n_tiles > MAX_TILES ||
        n_residuals < 0 || n_residuals > MAX_RESIDUALS || n_record_beats < 0 ||
        n_record_beats > MAX_RECORD_BEATS || n_record_beats % 4 != 0) begin
      $display("BENCH FAIL case %s: counts.hex unreadable or out of range", name);
      $finish;
    end
    for (int i = 0; i < 5; i++) begin
      if ($isunknown(count_mem[COUNT_FRAMING_ERRORS + i])) begin
        $display("BENCH FAIL case %s: counts.hex lacks the expected counters", name);
        $finish;
      end
    end

    // Derive the sticky status from the records
    expected_status = '0;
    expected_status[0] = count_mem[COUNT_FRAMING_ERRORS] != 0;
    expected_status[1] = count_mem[COUNT_SINGULAR] != 0;
    for (int r = 0; r < n_record_beats; r = r + 4) begin
      if (record_mem[r][33] || record_mem[r][34] || record_mem[r][35]) expected_status[2] = 1'b1;
    end

    // An abandoned last tile keeps its slot FILLING
    expected_status[8] = tile_mem[n_tiles - 1][64];
    $display("case %s: %0d beats, %0d tiles, %0d residual beats, %0d records", name, n_beats, n_tiles,
             n_residuals, n_record_beats / 4);
  endtask

  // Drive inputs that the test leaves idle
  task automatic idle_inputs();
    px_valid = 1'b0;
    px_data = '0;
    px_sot = 1'b0;
    px_eol = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic clear_state();
    errors = 0;
    reports = 0;
    cycle = 0;
    max_cycles = 0;
    rate_mode = RATE_FULL;
    beat_index = 0;
    tiles_started = 0;
    beat_in_tile = 0;
    driver_busy = 1'b0;
    driver_abort = 1'b0;
    pause_tile = -1;
    config_ready_tile = MAX_TILES;
    complete_tiles = 0;
    mid_tile_sots = 0;
    rate_phase = 1'b0;
    res_ready_mode = READY_ALWAYS;
    rec_ready_mode = READY_ALWAYS;
    res_drop_left = 0;
    rec_drop_left = 0;
    residual_index = 0;
    record_index = 0;
    residual_tiles = 0;
    residual_first_pending = 1'b1;
    last_accept_cycle = 0;
    scoreboard_restart = 1'b0;
    res_hold_valid = 1'b0;
    rec_hold_valid = 1'b0;
    res_hold_beat = '0;
    rec_hold_beat = '0;
    reserve_reported = -1;
    core_episode = 1'b0;
    core_first_low = 0;
    core_reg_first_low = 0;
    core_last_low = 0;
    reg_episode = 1'b0;
    reg_first_low = 0;
    reg_last_low = 0;
    core_resets = 0;
    reg_resets = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    applied_ridge = RIDGE_RESET;
    applied_thresh = THRESH_RESET;
    config_random = 1'b0;
    config_straddles = 0;
    hammer_run = 1'b0;
    hammer_reads_after = 0;
    hammer_writes_after = 0;
    hammer_after_cycle = 0;
    n_beats = 0;
    n_tiles = 0;
    n_residuals = 0;
    n_record_beats = 0;
    expected_status = '0;
    res_tready = 1'b1;
    rec_tready = 1'b1;
    for (int i = 0; i < MAX_TILES; i++) begin
      last_beat_cycle[i] = 0;
      sot_cycle[i] = 0;
      first_present_cycle[i] = 0;
      first_accept_cycle[i] = 0;
      residual_errors[i] = 0;
      record_errors[i] = 0;
    end
  endtask

  // Wait for a number of clk edges and settle after the last
  task automatic clk_wait(input int edges);
    repeat (edges) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic reg_wait(input int edges);
    repeat (edges) @(posedge clk_reg);
    #(drive_ns);
  endtask

  // Reset both domains from time zero, for longer than the minimum
  task automatic initial_reset();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    reg_wait(10);
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    clk_wait(8);
    restart_scoreboard();
  endtask

  task automatic restart_scoreboard();
    @(posedge clk);
    #(drive_ns);
    scoreboard_restart = 1'b1;
    @(posedge clk);
    #(drive_ns);
    scoreboard_restart = 1'b0;
  endtask

  // Register writes and reads; both give up when s_axi_aresetn is seen low
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done,
                           output int accept_edge, input bit at_once = 1'b0, input int address_delay = 0,
                           input int data_delay = 0);
    bit address_taken;
    bit data_taken;
    int waited;
    done = 1'b0;
    waited = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    accept_edge = -1;
    if (!at_once) begin
      @(posedge clk_reg);
      while (s_axi_aresetn !== 1'b1) @(posedge clk_reg);
      #(drive_ns);
    end
    s_axi_awaddr = {address[11:2], 2'($urandom)};
    s_axi_awprot = 3'($urandom);
    s_axi_awvalid = address_delay == 0;
    s_axi_wdata = data;
    s_axi_wstrb = 4'($urandom);
    s_axi_wvalid = data_delay == 0;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_reg);
      if (s_axi_aresetn !== 1'b1) begin
        #(drive_ns);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      if (address_taken && data_taken) accept_edge = cycle;
      #(drive_ns);
      waited = waited + 1;
      s_axi_awvalid = !address_taken && waited >= address_delay;
      s_axi_wvalid = !data_taken && waited >= data_delay;
    end
    forever begin
      @(posedge clk_reg);
      if (s_axi_aresetn !== 1'b1) return;
      if (s_axi_bvalid === 1'b1) break;
    end
    done = 1'b1;
    #(drive_ns);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done,
                          output int accept_edge, input bit at_once = 1'b0);
    bit address_taken;
    done = 1'b0;
    address_taken = 1'b0;
    accept_edge = -1;
    data = '0;
    if (!at_once) begin
      @(posedge clk_reg);
      while (s_axi_aresetn !== 1'b1) @(posedge clk_reg);
      #(drive_ns);
    end
    s_axi_araddr = {address[11:2], 2'($urandom)};
    s_axi_arprot = 3'($urandom);
    s_axi_arvalid = 1'b1;
    while (!address_taken) begin
      @(posedge clk_reg);
      if (s_axi_aresetn !== 1'b1) begin
        #(drive_ns);
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready === 1'b1) begin
        address_taken = 1'b1;
        accept_edge = cycle;
      end
      #(drive_ns);
      if (address_taken) s_axi_arvalid = 1'b0;
    end
    forever begin
      @(posedge clk_reg);
      if (s_axi_aresetn !== 1'b1) return;
      if (s_axi_rvalid === 1'b1) break;
    end
    data = s_axi_rdata;
    done = 1'b1;
    #(drive_ns);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit done;
    int accept_edge;
    axi_write(address, data, done, accept_edge);
    if (!done) fail($sformatf("write to %h not completed", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name,
                                input bit at_once = 1'b0);
    bit done;
    int accept_edge;
    logic [31:0] data;
    axi_read(address, data, done, accept_edge, at_once);
    if (!done) fail($sformatf("read of %s not completed", name));
    else if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit done;
    int accept_edge;
    axi_read(address, data, done, accept_edge);
    if (!done) fail($sformatf("read of %h not completed", address));
  endtask

  // Pixel driver: one beat in flight, held until accepted
  task automatic drive_pixels();
    bit pending;
    bit present;
    logic [143:0] beat;
    driver_busy = 1'b1;
    pending = 1'b0;
    beat_index = 0;
    tiles_started = 0;
    beat_in_tile = 0;
    complete_tiles = 0;
    mid_tile_sots = 0;
    rate_phase = 1'b0;
    forever begin
      if (driver_abort) break;
      if (!pending) begin
        present = 1'b0;
        if (beat_index < n_beats) begin
          beat = beat_mem[beat_index];
          case (rate_mode)
            RATE_HALF: present = rate_phase;
            RATE_RANDOM: present = ($urandom % 100) < 70;
            default: present = 1'b1;
          endcase
          if (beat[141] && (tiles_started > config_ready_tile || tiles_started == pause_tile)) present = 1'b0;
        end
        rate_phase = !rate_phase;
        if (present) begin
          px_valid = 1'b1;
          px_data = beat[139:0];
          px_sot = beat[141];
          px_eol = beat[140];
          pending = 1'b1;
        end else begin
          px_valid = 1'b0;
          px_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
          px_sot = 1'($urandom);
          px_eol = 1'($urandom);
        end
      end
      if (beat_index >= n_beats && !pending) break;
      @(posedge clk);
      if (pending && px_ready === 1'b1) begin
        pending = 1'b0;
        if (px_sot) begin
          if (tiles_started > 0 && beat_in_tile > 0 && beat_in_tile < BEATS_PER_TILE - 1)
            mid_tile_sots = mid_tile_sots + 1;
          if (tiles_started < MAX_TILES) sot_cycle[tiles_started] = cycle;
          tiles_started = tiles_started + 1;
          beat_in_tile = 0;
        end else begin
          beat_in_tile = beat_in_tile + 1;
        end
        if (tiles_started > 0 && beat_in_tile == BEATS_PER_TILE - 1 && !tile_mem[tiles_started - 1][64]) begin
          if (complete_tiles < MAX_TILES) last_beat_cycle[complete_tiles] = cycle;
          complete_tiles = complete_tiles + 1;
        end
        beat_index = beat_index + 1;
      end
      #(drive_ns);
    end
    px_valid = 1'b0;
    px_sot = 1'b0;
    px_eol = 1'b0;
    driver_busy = 1'b0;
  endtask

  // Apply each tile's configuration between the previous tile's first beat and its own
  task automatic configure_tiles();
    logic [31:0] ridge;
    logic [31:0] thresh;
    int ridge_edge;
    bit done;
    config_ready_tile = -1;
    for (int k = 0; k < n_tiles; k++) begin
      ridge = tile_mem[k][63:32];
      thresh = tile_mem[k][31:0] & THRESH_MASK;
      if (!tile_mem[k][65] && ridge === applied_ridge && thresh === applied_thresh) begin
        config_ready_tile = k;
        continue;
      end

      // Write the ridge ahead, then the thresholds and apply once the previous tile has started
      axi_write(ADDR_RIDGE, ridge, done, ridge_edge);
      if (!done) fail("RIDGE write not completed");
      while (tiles_started < k) @(posedge clk);
      if (config_random) clk_wait($urandom % 300);
      if (k > 0 && sot_cycle[k - 1] > ridge_edge) config_straddles = config_straddles + 1;
      write_register(ADDR_THRESH, thresh);
      write_register(ADDR_APPLY, 32'h1);
      applied_ridge = ridge;
      applied_thresh = thresh;
      config_ready_tile = k;
      $display("cycle %0d: configuration of tile %0d applied (ridge %h, thresholds %h)", cycle, k, ridge, thresh);
    end
    config_ready_tile = MAX_TILES;
  endtask

  // Wait for every expected beat, then for quiet outputs
  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((residual_index < n_residuals || record_index < n_record_beats) && cycle - start < limit)
      @(posedge clk);
    if (residual_index < n_residuals || record_index < n_record_beats)
      fail($sformatf("only %0d of %0d residual beats and %0d of %0d record beats arrived", residual_index,
                     n_residuals, record_index, n_record_beats));
    clk_wait(64);
  endtask

  // Run the loaded case through the engine
  task automatic start_case();
    driver_abort = 1'b0;
    config_ready_tile = -1;
    fork
      drive_pixels();
      configure_tiles();
    join_none
    #0;
  endtask

  task automatic finish_case(input int limit);
    wait (!driver_busy);
    $display("cycle %0d: all %0d beats sent, %0d tiles started", cycle, n_beats, tiles_started);
    if (tiles_started != n_tiles) fail($sformatf("%0d tiles started, tiles.hex lists %0d", tiles_started, n_tiles));
    wait_drained(limit);
    $display("cycle %0d: %0d residual beats and %0d records checked", cycle, residual_index, record_index / 4);
  endtask

  task automatic run_case(input int limit);
    start_case();
    finish_case(limit);
  endtask

  // Compare the counters and sticky status with the case
  task automatic check_counters();
    check_register(ADDR_FRAMING_ERRORS, count_mem[COUNT_FRAMING_ERRORS], "FRAMING_ERRORS");
    check_register(ADDR_DROPPED_BEATS, count_mem[COUNT_DROPPED_BEATS], "DROPPED_BEATS");
    check_register(ADDR_SINGULAR, count_mem[COUNT_SINGULAR], "SINGULAR");
    check_register(ADDR_TILES_IN, count_mem[COUNT_TILES_IN], "TILES_IN");
    check_register(ADDR_TILES_OUT, count_mem[COUNT_TILES_OUT], "TILES_OUT");
    check_register(ADDR_STATUS, expected_status, "STATUS");
    if (b_count != aw_count || r_count != ar_count)
      fail($sformatf("register responses missing: %0d of %0d writes, %0d of %0d reads", b_count, aw_count,
                     r_count, ar_count));
    $display("cycle %0d: counters checked", cycle);
  endtask

  // Latency and rate over the residual stream
  task automatic measure(output real rate, output int worst_latency, output int best_latency);
    int beats;
    int span;
    int latency;
    worst_latency = 0;
    best_latency = 0;
    for (int t = 0; t < residual_tiles && t < complete_tiles && t < MAX_TILES; t++) begin
      latency = first_present_cycle[t] - last_beat_cycle[t];
      if (latency > worst_latency) worst_latency = latency;
      if (t == 0 || latency < best_latency) best_latency = latency;
    end
    rate = 0.0;
    if (residual_tiles >= 3) begin
      beats = residual_index - BEATS_PER_TILE;
      span = last_accept_cycle - first_accept_cycle[1] + 1;
      rate = real'(beats) / real'(span);
    end
  endtask

  // Register map after reset
  task automatic check_reset_values();
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_PARAMS, LANES, "PARAMS");
    check_register(ADDR_RIDGE, RIDGE_RESET, "RIDGE");
    check_register(ADDR_THRESH, THRESH_RESET, "THRESH");
    check_register(ADDR_ACTIVE_RIDGE, RIDGE_RESET, "ACTIVE_RIDGE");
    check_register(ADDR_ACTIVE_THRESH, THRESH_RESET, "ACTIVE_THRESH");
    check_register(ADDR_TILES_IN, 0, "TILES_IN");
    check_register(ADDR_TILES_OUT, 0, "TILES_OUT");
    check_register(ADDR_FRAMING_ERRORS, 0, "FRAMING_ERRORS");
    check_register(ADDR_DROPPED_BEATS, 0, "DROPPED_BEATS");
    check_register(ADDR_SINGULAR, 0, "SINGULAR");
    check_register(ADDR_STATUS, 0, "STATUS");
    check_register(ADDR_UNUSED, 0, "an unused address");
  endtask

  // Stop a test whose case needs configuration changes
  task automatic require_reset_config();
    for (int k = 0; k < n_tiles; k++) begin
      if (tile_mem[k][65] || tile_mem[k][63:32] !== RIDGE_RESET || (tile_mem[k][31:0] & THRESH_MASK) !== THRESH_RESET)
      begin
        $display("BENCH FAIL case %s must run at the reset configuration for test %s", case_name, test_name);
        $finish;
      end
    end
  endtask

  // Keep a read and a W1C write in flight in every clk_reg cycle
  task automatic hammer_reads();
    logic [31:0] data;
    bit done;
    int accept_edge;
    while (hammer_run) begin
      axi_read(ADDR_ID, data, done, accept_edge, 1'b1);
      if (done && data !== ID_VALUE) fail($sformatf("ID reads %h during the reset test", data));
      if (done && hammer_after_cycle > 0 && accept_edge > hammer_after_cycle)
        hammer_reads_after = hammer_reads_after + 1;
    end
  endtask

  task automatic hammer_writes();
    bit done;
    int accept_edge;
    while (hammer_run) begin
      axi_write(ADDR_STATUS, 32'h7, done, accept_edge, 1'b1);
      if (done && hammer_after_cycle > 0 && accept_edge > hammer_after_cycle)
        hammer_writes_after = hammer_writes_after + 1;
    end
  endtask

  // Wait for a clk edge whose successor is, or is not, a clk_reg edge
  task automatic align_before(input bit reg_edge_next);
    @(posedge clk);
    while (is_reg_edge(cycle + 1) != reg_edge_next) @(posedge clk);
    #(drive_ns);
  endtask

  // Hold rst_n low for the minimum length; phase 0 is first seen low at a clk_reg edge
  task automatic pulse_core_reset(input int phase);
    align_before(phase == 0);
    rst_n = 1'b0;
    $display("cycle %0d: rst_n asserted alone (phase %0d)", cycle, phase);
    clk_wait(8);
    rst_n = 1'b1;
    hammer_after_cycle = core_last_low + 3;
  endtask

  // Both resets at minimum length; phase 0 asserts both together, phase 1 rst_n a clk cycle earlier
  task automatic pulse_both_resets(input int phase);
    align_before(phase == 1);
    rst_n = 1'b0;
    if (phase == 1) clk_wait(1);
    $display("cycle %0d: both resets asserted (phase %0d) with aw %b w %b b %b ar %b r %b", cycle, phase,
             s_axi_awvalid, s_axi_wvalid, s_axi_bvalid, s_axi_arvalid, s_axi_rvalid);
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    clk_wait(8 - phase);
    rst_n = 1'b1;
    if (phase == 1) clk_wait(1);
    s_axi_aresetn = 1'b1;
  endtask

  // Stop the pixel driver where it stands
  task automatic stop_pixels();
    driver_abort = 1'b1;
    wait (!driver_busy);
    driver_abort = 1'b0;
  endtask

  // Tests

  task automatic test_stream(input int pixel_rate, input int res_mode, input int rec_mode, input bit figures);
    real rate;
    int worst_latency;
    int best_latency;
    rate_mode = pixel_rate;
    res_ready_mode = res_mode;
    rec_ready_mode = rec_mode;
    check_register(ADDR_ID, ID_VALUE, "ID");

    // Hold the records back once with the residuals flowing, until two tiles wait for their
    // records and three tile periods more, so that the record FIFO fills and the read side stops
    if (rec_mode == READY_RANDOM) begin
      fork
        begin
          while (residual_tiles < 4) @(posedge clk);
          #(drive_ns);
          rec_ready_mode = READY_HOLD;
          res_ready_mode = READY_ALWAYS;
          $display("cycle %0d: records held", cycle);
          while (residual_tiles - record_index / 4 < 2) @(posedge clk);
          #(drive_ns);
          $display("cycle %0d: %0d tiles wait for their records", cycle, residual_tiles - record_index / 4);
          clk_wait(3 * BEATS_PER_TILE);
          rec_ready_mode = READY_RANDOM;
          res_ready_mode = res_mode;
          $display("cycle %0d: records released", cycle);
        end
      join_none
    end
    run_case(200000);
    check_counters();
    measure(rate, worst_latency, best_latency);
    $display("tiles: %0d complete in, %0d out, latency %0d to %0d cycles", complete_tiles, residual_tiles,
             best_latency, worst_latency);

    // A change in the solver's schedule delays every tile without changing a value, so hold the
    // latency exactly wherever nothing stalls the residual stream
    if (res_mode == READY_ALWAYS && (best_latency != LATENCY_CYCLES || worst_latency != LATENCY_CYCLES))
      fail($sformatf("tile latency %0d to %0d cycles with res_tready held high, expected %0d", best_latency,
                     worst_latency, LATENCY_CYCLES));
    if (figures) begin
      $display("FIGURE pixels_per_lane_cycle %0.4f", rate);
      $display("FIGURE tile_latency_cycles %0d", worst_latency);
      if (rate < 1.0) fail($sformatf("sustained rate %0.4f is below one pixel per lane per cycle", rate));
      if (worst_latency > BEATS_PER_TILE) fail($sformatf("tile latency %0d is over %0d", worst_latency,
                                                         BEATS_PER_TILE));
    end
    if (pixel_rate == RATE_HALF) begin
      $display("FIGURE halfrate_pixels_per_lane_cycle %0.4f", rate);
      if (rate < 0.45 || rate > 0.55) fail($sformatf("half-rate input measures %0.4f, not 0.5", rate));
      else $display("half-rate input measures %0.4f, which the 1.0 goal would fail", rate);
    end
  endtask

  task automatic test_framing();
    int stall;
    rate_mode = RATE_FULL;
    rec_ready_mode = READY_ALWAYS;
    res_ready_mode = READY_HOLD;
    start_case();

    // Hold the residuals back until every slot is taken and the link stalls
    stall = 0;
    while (stall < 64 && driver_busy && mid_tile_sots == 0) begin
      @(posedge clk);
      stall = (px_valid && px_ready !== 1'b1) ? stall + 1 : 0;
    end
    #(drive_ns);
    $display("cycle %0d: link stalled with %0d tiles started", cycle, tiles_started);

    // Drain the first tile only, then hold again so that the next tile fills its slot
    res_ready_mode = READY_ALWAYS;
    while (residual_tiles < 1 && driver_busy && mid_tile_sots == 0) @(posedge clk);
    #(drive_ns);
    res_ready_mode = READY_HOLD;
    $display("cycle %0d: first tile drained, residuals held again", cycle);

    // Release once a px_sot has restarted a tile with all three slots taken
    while (driver_busy && mid_tile_sots == 0) @(posedge clk);
    clk_wait(100);
    $display("cycle %0d: %0d mid-tile px_sot with %0d residual beats out, residuals released", cycle,
             mid_tile_sots, residual_index);
    if (mid_tile_sots == 0) fail("the case has no px_sot in mid-tile");
    if (residual_index >= 2 * BEATS_PER_TILE) fail("the second tile drained before the mid-tile px_sot");
    res_ready_mode = READY_RANDOM;
    finish_case(200000);
    check_counters();
  endtask

  task automatic test_config();
    logic [31:0] data;
    bit write_done;
    bit read_done;
    int write_edge;
    int read_edge;

    // Check the register map
    check_reset_values();
    write_register(ADDR_UNUSED, 32'hFFFFFFFF);
    check_register(ADDR_UNUSED, 0, "an unused address after a write");
    write_register(ADDR_RIDGE, 32'h3F000000);
    write_register(ADDR_THRESH, 32'h00120034);
    check_register(ADDR_RIDGE, 32'h3F000000, "RIDGE after a write");
    check_register(ADDR_THRESH, 32'h00120034, "THRESH after a write");
    check_register(ADDR_ACTIVE_RIDGE, RIDGE_RESET, "ACTIVE_RIDGE before APPLY");
    write_register(ADDR_APPLY, 32'h0);
    check_register(ADDR_ACTIVE_THRESH, THRESH_RESET, "ACTIVE_THRESH after APPLY with bit 0 clear");
    write_register(ADDR_APPLY, 32'h1);
    check_register(ADDR_ACTIVE_RIDGE, 32'h3F000000, "ACTIVE_RIDGE after APPLY");
    check_register(ADDR_ACTIVE_THRESH, 32'h00120034, "ACTIVE_THRESH after APPLY");
    write_register(ADDR_ACTIVE_RIDGE, 32'h0);
    check_register(ADDR_ACTIVE_RIDGE, 32'h3F000000, "ACTIVE_RIDGE after a write to it");
    check_register(ADDR_ID, ID_VALUE, "ID after the writes");

    // Write and read one register in the same cycle
    fork
      axi_write(ADDR_RIDGE, 32'h3E800000, write_done, write_edge);
      axi_read(ADDR_RIDGE, data, read_done, read_edge);
    join
    if (!write_done || !read_done) fail("simultaneous write and read not completed");
    else if (read_edge <= write_edge && data !== 32'h3F000000)
      fail($sformatf("read accepted with the write reads %h, expected the old %h", data, 32'h3F000000));
    else if (read_edge > write_edge && data !== 32'h3E800000)
      fail($sformatf("read after the write reads %h, expected %h", data, 32'h3E800000));
    $display("cycle %0d: write and read of RIDGE accepted at edges %0d and %0d", cycle, write_edge, read_edge);
    check_register(ADDR_RIDGE, 32'h3E800000, "RIDGE after the simultaneous write");

    // Send write address and data in different cycles
    axi_write(ADDR_RIDGE, 32'h3E000000, write_done, write_edge, 1'b0, 0, 3);
    if (!write_done) fail("write with late data not completed");
    check_register(ADDR_RIDGE, 32'h3E000000, "RIDGE after a write with late data");
    axi_write(ADDR_THRESH, 32'h00210043, write_done, write_edge, 1'b0, 2, 0);
    if (!write_done) fail("write with a late address not completed");
    check_register(ADDR_THRESH, 32'h00210043, "THRESH after a write with a late address");

    // Return to the reset set before the case
    write_register(ADDR_RIDGE, RIDGE_RESET);
    write_register(ADDR_THRESH, THRESH_RESET);
    write_register(ADDR_APPLY, 32'h1);
    check_register(ADDR_ACTIVE_RIDGE, RIDGE_RESET, "ACTIVE_RIDGE restored");
    check_register(ADDR_ACTIVE_THRESH, THRESH_RESET, "ACTIVE_THRESH restored");

    // Run the case stalled, with configuration at random times
    config_random = 1'b1;
    rate_mode = RATE_RANDOM;
    res_ready_mode = READY_RANDOM;
    rec_ready_mode = READY_RANDOM;
    run_case(400000);
    $display("configuration changes that straddled a tile start: %0d", config_straddles);
    if (config_straddles == 0) fail("no configuration change straddled a tile start");
    check_counters();
    check_register(ADDR_ACTIVE_RIDGE, applied_ridge, "ACTIVE_RIDGE after the case");
    check_register(ADDR_ACTIVE_THRESH, applied_thresh, "ACTIVE_THRESH after the case");

    // Clear the sticky bits
    write_register(ADDR_STATUS, 32'h0);
    reg_wait(8);
    check_register(ADDR_STATUS, expected_status, "STATUS after writing 0");
    write_register(ADDR_STATUS, 32'h7);
    reg_wait(8);
    check_register(ADDR_STATUS, {expected_status[31:3], 3'b000}, "STATUS after W1C");

    test_w1c_sweep();
  endtask

  // Abandon a bench-made tile (a first beat carrying px_eol) at offsets around a W1C of STATUS[0]
  task automatic test_w1c_sweep();
    localparam int OFFSETS = 24;
    logic [31:0] status;
    logic [31:0] count;
    int outcome [0:OFFSETS-1];
    int transitions;
    string pattern;
    bit done;
    int accept_edge;
    pattern = "";
    for (int offset = 0; offset < OFFSETS; offset++) begin
      fork
        begin
          clk_wait(offset);
          px_data = '0;
          px_sot = 1'b1;
          px_eol = 1'b1;
          px_valid = 1'b1;
          @(posedge clk);
          while (px_ready !== 1'b1) @(posedge clk);
          #(drive_ns);
          px_valid = 1'b0;
          px_sot = 1'b0;
          px_eol = 1'b0;
        end
        begin
          clk_wait(4);
          axi_write(ADDR_STATUS, 32'h1, done, accept_edge);
        end
      join
      reg_wait(8);
      read_register(ADDR_STATUS, status);
      outcome[offset] = status[0];
      pattern = {pattern, status[0] ? "1" : "0"};
      write_register(ADDR_STATUS, 32'h1);
      reg_wait(8);
    end
    transitions = 0;
    for (int offset = 1; offset < OFFSETS; offset++)
      if (outcome[offset] != outcome[offset - 1]) transitions = transitions + 1;
    $display("W1C against a new event, STATUS[0] by event offset 0 to %0d: %s", OFFSETS - 1, pattern);
    if (outcome[0] != 0 || outcome[OFFSETS - 1] != 1 || transitions != 1)
      fail("STATUS[0] after a W1C near a new event is not clear for early events and set for late ones");
    read_register(ADDR_FRAMING_ERRORS, count);
    if (count !== count_mem[COUNT_FRAMING_ERRORS] + OFFSETS)
      fail($sformatf("FRAMING_ERRORS reads %0d after %0d more abandoned tiles, expected %0d", count, OFFSETS,
                     count_mem[COUNT_FRAMING_ERRORS] + OFFSETS));
    check_register(ADDR_TILES_IN, count_mem[COUNT_TILES_IN] + OFFSETS, "TILES_IN after the abandoned tiles");
  endtask

  task automatic test_reset_core();
    require_reset_config();
    rate_mode = RATE_FULL;
    res_ready_mode = READY_ALWAYS;
    rec_ready_mode = READY_ALWAYS;
    start_case();

    // Leave a shadow value that the core reset must keep
    write_register(ADDR_THRESH, 32'h00330022);

    // Reset in mid-traffic with a read and a W1C write in flight in every clk_reg cycle
    while (residual_index < 64 && cycle < 20000) @(posedge clk);
    #(drive_ns);
    $display("cycle %0d: %0d residual beats out, %0d tiles started", cycle, residual_index, tiles_started);
    hammer_run = 1'b1;
    hammer_after_cycle = 0;
    fork
      hammer_reads();
      hammer_writes();
      begin
        reg_wait(2);
        pulse_core_reset($urandom % 2);

        // Offer the case's first beat again while the core is still in reset
        stop_pixels();
        start_case();
        while ((hammer_reads_after == 0 || hammer_writes_after == 0) && cycle < hammer_after_cycle + 200)
          @(posedge clk);
        hammer_run = 1'b0;
      end
    join
    $display("cycle %0d: core reset over, %0d reads and %0d writes accepted after it", cycle,
             hammer_reads_after, hammer_writes_after);
    if (hammer_reads_after == 0 || hammer_writes_after == 0) fail("no register access after the core reset");
    check_register(ADDR_THRESH, 32'h00330022, "THRESH kept over the core reset");

    // Run the short case clean from tile 0
    finish_case(100000);
    check_counters();

    // Reset again with the engine idle, after a tile count that is not a multiple of the
    // three slots, then run the case once more from tile 0
    if (complete_tiles % 3 == 0) fail("the idle reset needs a tile count that is not a multiple of three");
    clk_wait(32);
    pulse_core_reset($urandom % 2);
    run_case(100000);
    check_counters();
  endtask

  task automatic test_reset_reg();
    require_reset_config();
    rate_mode = RATE_FULL;
    res_ready_mode = READY_ALWAYS;
    rec_ready_mode = READY_ALWAYS;
    pause_tile = 1;
    start_case();

    // Stop the link before tile 1, with tile 0's residuals streaming
    while (residual_index < 32 && cycle < 20000) @(posedge clk);
    $display("cycle %0d: %0d residual beats out, link paused before tile 1", cycle, residual_index);
    write_register(ADDR_RIDGE, 32'h40000000);
    write_register(ADDR_THRESH, 32'h00050005);
    write_register(ADDR_APPLY, 32'h1);
    check_register(ADDR_ACTIVE_RIDGE, 32'h40000000, "ACTIVE_RIDGE before s_axi_aresetn");

    // Reset the register domain alone for the minimum length, and read in the first cycle after
    @(posedge clk_reg);
    #(drive_ns);
    s_axi_aresetn = 1'b0;
    $display("cycle %0d: s_axi_aresetn asserted alone", cycle);
    reg_wait(4);
    s_axi_aresetn = 1'b1;
    check_register(ADDR_ACTIVE_RIDGE, RIDGE_RESET, "ACTIVE_RIDGE right after s_axi_aresetn", 1'b1);
    check_register(ADDR_ACTIVE_THRESH, THRESH_RESET, "ACTIVE_THRESH after s_axi_aresetn");
    check_register(ADDR_RIDGE, RIDGE_RESET, "RIDGE after s_axi_aresetn");
    check_register(ADDR_THRESH, THRESH_RESET, "THRESH after s_axi_aresetn");
    check_register(ADDR_ID, ID_VALUE, "ID after s_axi_aresetn");
    pause_tile = -1;
    finish_case(100000);
    check_counters();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit done;
    int accept_edge;
    require_reset_config();
    rate_mode = RATE_FULL;
    res_ready_mode = READY_ALWAYS;
    rec_ready_mode = READY_ALWAYS;
    start_case();

    // Reset both in mid-traffic
    while (residual_index < 64 && cycle < 20000) @(posedge clk);
    $display("cycle %0d: %0d residual beats out, %0d tiles started", cycle, residual_index, tiles_started);
    pulse_both_resets(0);
    stop_pixels();
    check_register(ADDR_ID, ID_VALUE, "ID right after both resets", 1'b1);

    // Reset both in each clk cycle of a write and of a read, in both phases
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_write(ADDR_RIDGE, 32'h3F800000 + offset, done, accept_edge);
        begin
          clk_wait(offset);
          pulse_both_resets(offset % 2);
        end
      join
      check_register(ADDR_RIDGE, RIDGE_RESET, "RIDGE right after both resets", 1'b1);
      fork
        begin
          axi_read(ADDR_ID, data, done, accept_edge);
          if (done && data !== ID_VALUE) fail($sformatf("ID reads %h", data));
        end
        begin
          clk_wait(offset);
          pulse_both_resets(offset % 2);
        end
      join
      check_register(ADDR_ID, ID_VALUE, "ID right after both resets", 1'b1);
    end
    $display("cycle %0d: %0d core resets and %0d register resets done", cycle, core_resets, reg_resets);

    // Run the short case clean from tile 0
    check_reset_values();
    run_case(100000);
    check_counters();
  endtask

  // Main sequence
  initial begin
    half_ps = half_period_ps();
    half_ns = half_ps / 1000.0;
    drive_ns = half_ns / 2.0;
    clear_state();
    idle_inputs();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    res_tready = 1'b1;
    rec_tready = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    case (test_name)
      "workload", "backpressure", "halfrate": case_name = "workload";
      "framing": case_name = "framing";
      "numerics": case_name = "numerics";
      "config": case_name = "config";
      default: case_name = "short";
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    $display("test %s, case %s, seed %0d, clk period %0d ps", test_name, case_name, seed, 2 * half_ps);

    load_case(case_name);
    max_cycles = 600000;
    initial_reset();

    case (test_name)
      "workload": test_stream(RATE_FULL, READY_ALWAYS, READY_ALWAYS, 1'b1);
      "backpressure": test_stream(RATE_FULL, READY_RANDOM, READY_RANDOM, 1'b0);
      "halfrate": test_stream(RATE_HALF, READY_ALWAYS, READY_ALWAYS, 1'b0);
      "numerics": test_stream(RATE_FULL, READY_ALWAYS, READY_ALWAYS, 1'b0);
      "framing": test_framing();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report_tiles();
    if (errors > reports) $display("%0d more errors not shown", errors - reports);
    $display("test %s done at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
