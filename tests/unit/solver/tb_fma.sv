// Multiply-add unit testbench

module tb_fma;

  localparam int TAG_BITS = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic [31:0] in_a = 32'd0;
  logic [31:0] in_b = 32'd0;
  logic [31:0] in_c = 32'd0;
  logic        out_valid;
  logic [TAG_BITS-1:0] out_tag;
  logic [31:0] out_result;

  cre_fp_fma #(.TAG_BITS(TAG_BITS)) dut (.*);

  always #5 clk = !clk;

  logic [31:0] expected [$];
  logic [95:0] operands [$];
  int          checked = 0;
  int          errors = 0;

  // Compare every result against the queue
  always @(negedge clk) begin
    if (out_valid) begin
      if (out_result !== expected[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL fma a=%h b=%h c=%h got %h expected %h", operands[0][95:64], operands[0][63:32],
                   operands[0][31:0], out_result, expected[0]);
        end
      end
      void'(expected.pop_front());
      void'(operands.pop_front());
      checked++;
      if (checked % 5000 == 0) begin
        $display("fma: %0d checked", checked);
      end
    end
  end

  initial begin
    int          file;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
    string       path;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Feed one operation a cycle
    while ($fscanf(file, "%h %h %h %h\n", a, b, c, result) == 4) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_a = a;
      in_b = b;
      in_c = c;
      expected.push_back(result);
      operands.push_back({a, b, c});
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (errors == 0 && expected.size() == 0 && checked > 0) begin
      $display("PASS tb_fma %0d operations", checked);
    end else begin
      $display("FAIL tb_fma %0d errors in %0d, %0d missing", errors, checked, expected.size());
    end
    $finish;
  end

endmodule
