// Reset from an unknown state
`timescale 1ns/1ps

module cre_xreset_tb;

  localparam int LANES = 2;
  localparam int BEATS = 512;
  localparam int CASE_TILES = 4;
  localparam int RECORD_BEATS = 4;
  localparam int CORE_RESET_EDGES = 8;
  localparam int REG_RESET_EDGES = 4;
  localparam int QUIET_EDGES = 200;
  localparam int LIMIT_EDGES = 4000;
  localparam int CONTROLS = 11;
  localparam logic [31:0] RIDGE_RESET = 32'h3C80_0000;
  localparam logic [31:0] THRESH_RESET = 32'h0040_0040;

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // Inputs, known from time zero
  logic                px_valid = 1'b0;
  logic [70*LANES-1:0] px_data = '0;
  logic                px_sot = 1'b0;
  logic                px_eol = 1'b0;
  logic                res_tready = 1'b1;
  logic                rec_tready = 1'b1;
  logic                s_axi_awvalid = 1'b0;
  logic [11:0]         s_axi_awaddr = '0;
  logic [2:0]          s_axi_awprot = '0;
  logic                s_axi_wvalid = 1'b0;
  logic [31:0]         s_axi_wdata = '0;
  logic [3:0]          s_axi_wstrb = '0;
  logic                s_axi_bready = 1'b1;
  logic                s_axi_arvalid = 1'b0;
  logic [11:0]         s_axi_araddr = '0;
  logic [2:0]          s_axi_arprot = '0;
  logic                s_axi_rready = 1'b1;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;

  // Outputs
  logic        px_ready;
  logic        res_tvalid;
  logic [31:0] res_tdata;
  logic        res_tlast;
  logic        rec_tvalid;
  logic [63:0] rec_tdata;
  logic        rec_tlast;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  cre_top #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_sot        (px_sot),
    .px_eol        (px_eol),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tdata     (rec_tdata),
    .rec_tlast     (rec_tlast),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files, of which the first tile is used
  logic [141:0] beat_mem [CASE_TILES * BEATS];
  logic [32:0]  residual_mem [CASE_TILES * BEATS];
  logic [64:0]  record_mem [CASE_TILES * RECORD_BEATS];
  logic [65:0]  tile_mem [CASE_TILES];

  // Run state
  int  cycle = 0;
  int  errors = 0;
  int  core_low_edges = 0;
  int  reg_low_edges = 0;
  int  release_cycle = -1;
  int  checked_edges = 0;
  int  residual_index = 0;
  int  record_index = 0;
  int  unknown_count [CONTROLS];
  int  unknown_first [CONTROLS];

  function automatic void fail(input string message);
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors = errors + 1;
  endfunction

  function automatic string control_name(input int index);
    case (index)
      0:       return "px_ready";
      1:       return "res_tvalid";
      2:       return "res_tlast";
      3:       return "rec_tvalid";
      4:       return "rec_tlast";
      5:       return "s_axi_awready";
      6:       return "s_axi_wready";
      7:       return "s_axi_bvalid";
      8:       return "s_axi_arready";
      9:       return "s_axi_rvalid";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [CONTROLS-1:0] controls_unknown();
    logic [CONTROLS-1:0] unknown;
    unknown[0]  = $isunknown(px_ready);
    unknown[1]  = $isunknown(res_tvalid);
    unknown[2]  = $isunknown(res_tlast);
    unknown[3]  = $isunknown(rec_tvalid);
    unknown[4]  = $isunknown(rec_tlast);
    unknown[5]  = $isunknown(s_axi_awready);
    unknown[6]  = $isunknown(s_axi_wready);
    unknown[7]  = $isunknown(s_axi_bvalid);
    unknown[8]  = $isunknown(s_axi_arready);
    unknown[9]  = $isunknown(s_axi_rvalid);
    unknown[10] = $isunknown(scan_out);
    return unknown;
  endfunction

  // Generate both clocks from one block
  // clk_reg toggles on every rising edge of clk, so it rises with clk edges 0, 2, 4 and so on
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      clk_reg = !clk_reg;
      #0.5;
      clk = 1'b0;
    end
  end

  // Hold each reset for exactly its minimum length
  initial begin
    repeat (CORE_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RESET_EDGES) @(posedge clk_reg);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
  end

  // Confirm the state starts unknown, or the check would prove nothing
  initial begin
    #0.25;
    if (!$isunknown(dut.core_rst_n) || !$isunknown(dut.u_synth.u_residual_fifo.out_valid)
        || !$isunknown(dut.u_regs.port_open) || !$isunknown(dut.u_ingest.px_ready)) begin
      fail("the state does not start unknown");
    end else begin
      $display("time 0: core reset, stream FIFO valid, register port and px_ready start unknown");
    end
  end

  // Count reset edges and check the ports stay closed during reset
  always @(posedge clk_reg) begin
    if (s_axi_aresetn !== 1'b1) begin
      reg_low_edges <= reg_low_edges + 1;
    end
  end

  always @(posedge clk) begin
    logic [CONTROLS-1:0] unknown;
    cycle <= cycle + 1;

    if (rst_n !== 1'b1) begin
      core_low_edges <= core_low_edges + 1;
    end

    // The link and both streams are closed from the cycle after the first low edge,
    // the register port from the first clk_reg edge
    if (release_cycle < 0 && cycle >= 2) begin
      if (px_ready !== 1'b0 || res_tvalid !== 1'b0 || rec_tvalid !== 1'b0) begin
        fail($sformatf("during reset px_ready %b res_tvalid %b rec_tvalid %b", px_ready, res_tvalid, rec_tvalid));
      end
    end
    if (release_cycle < 0 && cycle >= 1) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("during reset awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end

    // Mark the first edge that sees both resets high
    if (release_cycle < 0 && rst_n === 1'b1 && s_axi_aresetn === 1'b1) begin
      release_cycle <= cycle;
      $display("cycle %0d: both resets released after %0d clk edges of rst_n and %0d clk_reg edges of s_axi_aresetn",
               cycle, core_low_edges, reg_low_edges);
      if (core_low_edges != CORE_RESET_EDGES) begin
        fail($sformatf("rst_n was low for %0d clk edges, not %0d", core_low_edges, CORE_RESET_EDGES));
      end
      if (reg_low_edges != REG_RESET_EDGES) begin
        fail($sformatf("s_axi_aresetn was low for %0d clk_reg edges, not %0d", reg_low_edges, REG_RESET_EDGES));
      end
    end

    // Check every control output from the release edge on
    if (release_cycle >= 0 || (rst_n === 1'b1 && s_axi_aresetn === 1'b1)) begin
      unknown = controls_unknown();
      checked_edges <= checked_edges + 1;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0) begin
            unknown_first[index] = cycle;
            fail($sformatf("%s is unknown after reset", control_name(index)));
          end
          unknown_count[index] = unknown_count[index] + 1;
        end
      end
    end
  end

  // Compare the residual and record streams with the first tile
  always @(posedge clk) begin
    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      if (residual_index == 0) begin
        $display("cycle %0d: first residual", cycle);
      end
      if (residual_index >= BEATS) begin
        fail("residual beat beyond the tile");
      end else if ($isunknown({res_tlast, res_tdata})) begin
        fail($sformatf("residual %0d has unknown bits: last %b data %h", residual_index, res_tlast, res_tdata));
      end else if ({res_tlast, res_tdata} !== residual_mem[residual_index]) begin
        fail($sformatf("residual %0d: last %b data %h, expected %h", residual_index, res_tlast, res_tdata,
                       residual_mem[residual_index]));
      end
      residual_index <= residual_index + 1;
    end

    if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      if (record_index >= RECORD_BEATS) begin
        fail("record beat beyond the tile");
      end else if ($isunknown({rec_tlast, rec_tdata})) begin
        fail($sformatf("record beat %0d has unknown bits: last %b data %h", record_index, rec_tlast, rec_tdata));
      end else if ({rec_tlast, rec_tdata} !== record_mem[record_index]) begin
        fail($sformatf("record beat %0d: last %b data %h, expected %h", record_index, rec_tlast, rec_tdata,
                       record_mem[record_index]));
      end
      if (record_index == RECORD_BEATS - 1) begin
        $display("cycle %0d: record complete", cycle);
      end
      record_index <= record_index + 1;
    end
  end

  // Send the tile from the first cycle after reset
  task automatic send_tile();
    int index;
    index = 0;
    while (index < BEATS) begin
      px_valid = 1'b1;
      px_data = beat_mem[index][139:0];
      px_eol = beat_mem[index][140];
      px_sot = beat_mem[index][141];
      @(posedge clk);
      if (px_ready === 1'b1) begin
        if (index == 0) begin
          $display("cycle %0d: first beat accepted", cycle);
        end
        index = index + 1;
      end
      @(negedge clk);
    end
    $display("cycle %0d: last beat accepted", cycle - 1);
    px_valid = 1'b0;
    px_data = '0;
    px_eol = 1'b0;
    px_sot = 1'b0;
  endtask

  // Main sequence
  initial begin
    string folder;
    int start;

    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      unknown_first[index] = -1;
    end

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/short/";
    end
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "residuals.hex"}, residual_mem);
    $readmemh({folder, "records.hex"}, record_mem);
    $readmemh({folder, "tiles.hex"}, tile_mem);
    if ($isunknown(beat_mem[BEATS - 1]) || $isunknown(residual_mem[BEATS - 1])
        || $isunknown(record_mem[RECORD_BEATS - 1]) || $isunknown(tile_mem[0])) begin
      fail({"case files missing or short in ", folder});
    end else if (tile_mem[0][65] || tile_mem[0][64] || tile_mem[0][63:32] !== RIDGE_RESET
                 || (tile_mem[0][31:0] & 32'h03FF_03FF) !== THRESH_RESET) begin
      fail("the first tile does not use the reset configuration");
    end else begin
      $display("loaded the first tile of %s: %0d beats, %0d residual beats, %0d record beats", folder, BEATS,
               BEATS, RECORD_BEATS);
    end

    // Release and send at once
    wait (rst_n === 1'b1 && s_axi_aresetn === 1'b1);
    send_tile();

    // Wait for the tile's output, then watch a quiet stretch
    start = cycle;
    while ((residual_index < BEATS || record_index < RECORD_BEATS) && cycle - start < LIMIT_EDGES) begin
      @(posedge clk);
    end
    if (residual_index < BEATS || record_index < RECORD_BEATS) begin
      fail($sformatf("only %0d of %0d residual beats and %0d of %0d record beats arrived", residual_index, BEATS,
                     record_index, RECORD_BEATS));
    end
    repeat (QUIET_EDGES) @(posedge clk);
    #0.1;

    // Report
    $display("control outputs checked on %0d clk edges after reset", checked_edges);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("  %s unknown on %0d edges, first at cycle %0d", control_name(index), unknown_count[index],
                 unknown_first[index]);
      end
    end
    $display("residual beats %0d of %0d, record beats %0d of %0d", residual_index, BEATS, record_index, RECORD_BEATS);
    if (errors == 0) begin
      $display("XRESET PASS");
      $finish;
    end else begin
      $display("XRESET FAIL (%0d errors)", errors);
      $fatal(1, "XRESET FAIL");
    end
  end

endmodule
