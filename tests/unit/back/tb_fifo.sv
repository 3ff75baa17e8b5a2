// Stream FIFO unit testbench

module tb_fifo #(
  parameter int DEPTH = 8
);

  localparam int WIDTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  cre_stream_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int held = 0;
  int full_cycles = 0;
  logic             was_stalled = 1'b0;
  logic [WIDTH-1:0] stalled_data;

  // Check order and the hold rule at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (was_stalled && !(out_valid && out_data == stalled_data)) begin
        errors++;
        $display("FAIL: output changed while stalled");
      end
      if (out_valid && out_ready) begin
        if (out_data != WIDTH'(popped)) begin
          errors++;
          $display("FAIL: popped %0d, expected %0d", out_data, popped);
        end
        popped++;
      end
      if (in_valid) begin
        pushed++;
      end
      was_stalled  = out_valid && !out_ready;
      stalled_data = out_data;
    end
  end

  // Drive random traffic two time units after each edge, never past the
  // capacity of DEPTH entries plus the output register
  int seed;
  int phase_cycles;
  int ready_percent;
  int push_percent;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tb_fifo: depth %0d, seed %0d", DEPTH, seed);
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    for (int phase = 0; phase < 40; phase++) begin
      ready_percent = $urandom_range(0, 100);
      push_percent  = $urandom_range(0, 100);
      phase_cycles  = $urandom_range(1, 200);
      repeat (phase_cycles) begin
        @(posedge clk);
        #2;
        if (pushed - popped == DEPTH + 1) full_cycles++;
        out_ready = $urandom_range(0, 99) < ready_percent;
        in_valid  = (pushed - popped <= DEPTH || (out_valid && out_ready)) && ($urandom_range(0, 99) < push_percent);
        in_data   = WIDTH'(pushed);
      end
    end
    @(posedge clk);
    #2 in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (DEPTH + 4) @(posedge clk);
    if (pushed != popped) begin
      errors++;
      $display("FAIL: %0d pushed, %0d popped", pushed, popped);
    end
    $display("%0d beats, %0d cycles at capacity", pushed, full_cycles);
    if (errors == 0) $display("PASS tb_fifo");
    else $display("FAIL tb_fifo: %0d errors", errors);
    $finish;
  end

endmodule
