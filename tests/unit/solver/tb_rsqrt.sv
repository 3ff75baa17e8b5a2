// Reciprocal square root unit testbench

module tb_rsqrt;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_tag = 3'd0;
  logic [31:0] in_value = 32'd0;
  logic        out_valid;
  logic [2:0]  out_tag;
  logic [31:0] out_result;

  cre_fp_rsqrt dut (.*);

  always #5 clk = !clk;

  logic [31:0] expected [$];
  logic [31:0] inputs [$];
  int          checked = 0;
  int          errors = 0;
  int          latency = 0;
  int          issued_at [$];
  int          cycle = 0;

  always @(posedge clk) cycle++;

  // Compare every result against the queue
  always @(negedge clk) begin
    if (out_valid) begin
      if (out_result !== expected[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL rsqrt %h got %h expected %h", inputs[0], out_result, expected[0]);
        end
      end
      latency = cycle - issued_at[0];
      void'(expected.pop_front());
      void'(inputs.pop_front());
      void'(issued_at.pop_front());
      checked++;
      if (checked % 2000 == 0) begin
        $display("rsqrt: %0d checked", checked);
      end
    end
  end

  initial begin
    int          file;
    logic [31:0] value;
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

    // Feed one value a cycle
    while ($fscanf(file, "%h %h\n", value, result) == 2) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_value = value;
      expected.push_back(result);
      inputs.push_back(value);
      issued_at.push_back(cycle);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(negedge clk);
    $display("rsqrt: issue to result %0d cycles", latency);
    if (errors == 0 && expected.size() == 0 && checked > 0) begin
      $display("PASS tb_rsqrt %0d values", checked);
    end else begin
      $display("FAIL tb_rsqrt %0d errors in %0d, %0d missing", errors, checked, expected.size());
    end
    $finish;
  end

endmodule
