// Register port and status unit testbench

module tb_regs;

  localparam int LANES = 2;

  // Clocks: clk_reg rises with every second rising edge of clk
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    forever #2 clk = !clk;
  end

  initial begin
    #2;
    forever begin
      clk_reg = 1'b1;
      #4;
      clk_reg = 1'b0;
      #4;
    end
  end

  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  // Reset pipeline as in the top
  logic rst_early_n;
  logic rst_middle_n;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    rst_early_n  <= rst_n;
    rst_middle_n <= rst_early_n;
    core_rst_n   <= rst_middle_n;
  end

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        tile_start = 1'b0;
  logic        framing_error = 1'b0;
  logic        dropped_beat = 1'b0;
  logic        solve_done = 1'b0;
  logic [2:0]  solve_status = 3'b000;
  logic        tile_out = 1'b0;
  logic        residual_saturated = 1'b0;
  logic        busy = 1'b0;

  logic [31:0] tiles_in;
  logic [31:0] tiles_out;
  logic [31:0] framing_errors;
  logic [31:0] dropped_beats;
  logic [31:0] singular_count;
  logic [8:0]  status;
  logic [31:0] act_ridge;
  logic [9:0]  act_thresh_pos;
  logic [9:0]  act_thresh_neg;
  logic [2:0]  clear_req;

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
    .s_axi_awprot   (3'b000),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (3'b000),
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

  cre_status u_status (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tile_start         (tile_start),
    .framing_error      (framing_error),
    .dropped_beat       (dropped_beat),
    .solve_done         (solve_done),
    .solve_status       (solve_status),
    .tile_out           (tile_out),
    .residual_saturated (residual_saturated),
    .busy               (busy),
    .clear_req          (clear_req),
    .tiles_in           (tiles_in),
    .tiles_out          (tiles_out),
    .framing_errors     (framing_errors),
    .dropped_beats      (dropped_beats),
    .singular_count     (singular_count),
    .status             (status)
  );

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("  FAIL at %0t: %s", $time, message);
  endtask

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: got %08x expected %08x", name, got, expected));
    end
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Monitor the apply edge and the ready outputs
  logic [51:0] active_before;
  logic        response_before;
  logic        rst_n_seen;
  logic        aresetn_seen;
  logic [2:0]  clear_before;

  always @(posedge clk_reg) begin
    active_before   = {act_ridge, act_thresh_neg, act_thresh_pos};
    response_before = s_axi_bvalid;
    rst_n_seen      = rst_n;
    aresetn_seen    = s_axi_aresetn;
    clear_before    = clear_req;
    #1;
    if ({act_ridge, act_thresh_neg, act_thresh_pos} != active_before && aresetn_seen
        && !(s_axi_bvalid && !response_before)) begin
      fail("active set changed on an edge where no write response rose");
    end
    if ((!rst_n_seen || !aresetn_seen) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("ready high after a clk_reg edge that saw a reset");
    end
    if ((clear_before & clear_req) != 3'b000) begin
      fail("clear request high for more than one register cycle");
    end
  end

  always @(posedge clk) begin
    #1;
    if (!core_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("ready high during the core's internal reset");
    end
  end

  // Register transfers, driven one time unit after clk_reg rises
  task automatic next_edge();
    @(posedge clk_reg);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int data_lag);
    int  address_wait;
    int  data_wait;
    bit  address_done;
    bit  data_done;
    bit  address_fire;
    bit  data_fire;
    address_wait = data_lag < 0 ? -data_lag : 0;
    data_wait    = data_lag > 0 ? data_lag : 0;
    address_done = 0;
    data_done    = 0;
    while (!(address_done && data_done)) begin
      if (!address_done) begin
        if (address_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr  = address;
        end else begin
          address_wait--;
        end
      end
      if (!data_done) begin
        if (data_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata  = data;
        end else begin
          data_wait--;
        end
      end
      #6;
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire    = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid) begin
        fail("write response before address and data");
      end
      next_edge();
      if (address_fire) begin
        address_done  = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done    = 1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    forever begin
      #6;
      if (s_axi_bvalid) begin
        if (s_axi_bresp != 2'b00) fail("write response not OKAY");
        next_edge();
        break;
      end
      next_edge();
    end
    s_axi_bready = 1'b0;
  endtask

  time last_read_accept = 0;
  bit  stop_reads;
  int  read_count = 0;

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    forever begin
      #6;
      if (s_axi_arready) begin
        next_edge();
        last_read_accept = $time - 1;
        break;
      end
      next_edge();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    forever begin
      #6;
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        if (s_axi_rresp != 2'b00) fail("read response not OKAY");
        next_edge();
        break;
      end
      next_edge();
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    check($sformatf("read %03x", address), value, expected);
  endtask

  task automatic pulse(ref logic signal_bit, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1 signal_bit = 1'b1;
      @(posedge clk);
      #1 signal_bit = 1'b0;
    end
  endtask

  // Tests
  int errors_at_start;
  logic [31:0] value;
  time ready_time;
  time reset_end_time;

  initial begin
    repeat (6) next_edge();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) next_edge();

    $display("test reset values");
    errors_at_start = errors;
    expect_read(12'h000, 32'h4352_4531);
    expect_read(12'h004, LANES);
    expect_read(12'h010, 32'h0);
    expect_read(12'h020, 32'h3C80_0000);
    expect_read(12'h024, 32'h0040_0040);
    expect_read(12'h030, 32'h3C80_0000);
    expect_read(12'h034, 32'h0040_0040);
    for (int address = 12'h040; address <= 12'h050; address += 4) begin
      expect_read(12'(address), 32'h0);
    end
    expect_read(12'h060, 32'h0);
    expect_read(12'h100, 32'h0);
    expect_read(12'h023, 32'h3C80_0000);
    finish_test("reset values", errors_at_start);

    $display("test shadow writes in both orders");
    errors_at_start = errors;
    axi_write(12'h020, 32'h3F80_0000, 0);
    axi_write(12'h024, 32'hFFFF_FFFF, 3);
    expect_read(12'h024, 32'h03FF_03FF);
    axi_write(12'h024, 32'h0155_02AA, -3);
    expect_read(12'h020, 32'h3F80_0000);
    expect_read(12'h024, 32'h0155_02AA);
    expect_read(12'h030, 32'h3C80_0000);
    expect_read(12'h034, 32'h0040_0040);
    check("act_ridge errors_at_start apply", act_ridge, 32'h3C80_0000);
    axi_write(12'h100, 32'h1234_5678, 1);
    axi_write(12'h000, 32'h1234_5678, 0);
    expect_read(12'h000, 32'h4352_4531);
    finish_test("shadow writes", errors_at_start);

    $display("test apply");
    errors_at_start = errors;
    axi_write(12'h010, 32'h0000_0002, 0);
    check("apply with bit 0 clear", act_ridge, 32'h3C80_0000);
    axi_write(12'h010, 32'h0000_0001, 2);
    check("act_ridge", act_ridge, 32'h3F80_0000);
    check("act_thresh_pos", 32'(act_thresh_pos), 32'h2AA);
    check("act_thresh_neg", 32'(act_thresh_neg), 32'h155);
    expect_read(12'h030, 32'h3F80_0000);
    expect_read(12'h034, 32'h0155_02AA);
    finish_test("apply", errors_at_start);

    $display("test write and read of one register together");
    errors_at_start = errors;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 12'h020;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h4000_0000;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 12'h020;
    #6;
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) fail("port not ready for the joint transfer");
    next_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    #6;
    if (!s_axi_bvalid || !s_axi_rvalid) fail("responses missing");
    check("read beside the write", s_axi_rdata, 32'h3F80_0000);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    next_edge();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_read(12'h020, 32'h4000_0000);
    finish_test("write and read together", errors_at_start);

    $display("test counters");
    errors_at_start = errors;
    fork
      pulse(tile_start, 7);
      pulse(framing_error, 3);
      pulse(dropped_beat, 5);
      pulse(tile_out, 2);
    join
    @(posedge clk);
    #1 solve_status = 3'b001;
    solve_done = 1'b1;
    @(posedge clk);
    #1 solve_done = 1'b0;
    solve_status = 3'b000;
    busy = 1'b1;
    repeat (4) next_edge();
    expect_read(12'h040, 7);
    expect_read(12'h044, 2);
    expect_read(12'h048, 3);
    expect_read(12'h04C, 5);
    expect_read(12'h050, 1);
    expect_read(12'h060, 32'h0000_0103);
    finish_test("counters", errors_at_start);

    $display("test write-one-to-clear");
    errors_at_start = errors;
    axi_write(12'h060, 32'h0000_0001, 0);
    repeat (2) next_edge();
    expect_read(12'h060, 32'h0000_0102);
    @(posedge clk);
    #1 residual_saturated = 1'b1;
    @(posedge clk);
    #1 residual_saturated = 1'b0;
    expect_read(12'h060, 32'h0000_0106);
    // raise an event in exactly the cycle in which the clear reaches the core
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 12'h060;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h0000_0007;
    @(posedge clk_reg);
    @(posedge clk);
    #1 framing_error = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    @(posedge clk);
    #1 framing_error = 1'b0;
    s_axi_bready = 1'b0;
    repeat (2) next_edge();
    expect_read(12'h060, 32'h0000_0101);
    busy = 1'b0;
    axi_write(12'h060, 32'h0000_0007, 0);
    repeat (2) next_edge();
    expect_read(12'h060, 32'h0000_0000);
    finish_test("write-one-to-clear", errors_at_start);

    $display("test register reset alone");
    errors_at_start = errors;
    pulse(framing_error, 1);
    repeat (2) next_edge();
    s_axi_aresetn = 1'b0;
    repeat (4) next_edge();
    s_axi_aresetn = 1'b1;
    next_edge();
    #5;
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) fail("port not open in the first cycle after the register reset");
    next_edge();
    expect_read(12'h020, 32'h3C80_0000);
    expect_read(12'h030, 32'h3C80_0000);
    expect_read(12'h034, 32'h0040_0040);
    check("act_ridge after register reset", act_ridge, 32'h3C80_0000);
    expect_read(12'h040, 7);
    expect_read(12'h060, 32'h0000_0001);
    finish_test("register reset alone", errors_at_start);

    $display("test core reset closes the port");
    errors_at_start = errors;
    axi_write(12'h024, 32'h0011_0022, 0);
    axi_write(12'h010, 32'h1, 0);
    for (int phase = 0; phase < 2; phase++) begin
      // read in every register cycle while the reset comes and goes
      stop_reads = 0;
      fork
        begin
          while (!stop_reads) begin
            axi_read(12'h040, value);
            read_count++;
          end
        end
      join_none
      @(posedge clk_reg);
      if (phase == 1) @(posedge clk);
      #1 rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #1 rst_n = 1'b1;
      wait (core_rst_n === 1'b1);
      reset_end_time = $time;
      wait (last_read_accept > reset_end_time);
      stop_reads = 1;
      wait (s_axi_arvalid == 1'b0 && s_axi_rready == 1'b0);
      repeat (2) next_edge();
      check("TILES_IN after core reset", value, 32'h0);
      $display("  phase %0d: core reset ended at %0t, first read after it accepted at %0t", phase, reset_end_time, last_read_accept);
    end
    expect_read(12'h034, 32'h0011_0022);
    expect_read(12'h024, 32'h0011_0022);
    expect_read(12'h060, 32'h0000_0000);
    axi_write(12'h060, 32'h7, 0);
    finish_test("core reset", errors_at_start);

    $display("test both resets together");
    errors_at_start = errors;
    @(posedge clk_reg);
    #1 rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (4) next_edge();
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    wait (core_rst_n === 1'b1);
    repeat (2) next_edge();
    expect_read(12'h034, 32'h0040_0040);
    expect_read(12'h060, 32'h0000_0000);
    finish_test("both resets", errors_at_start);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
