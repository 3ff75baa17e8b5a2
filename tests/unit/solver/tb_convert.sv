// Integer and fixed-point conversion testbench

module tb_convert;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // Integer to binary32
  logic        int_valid = 1'b0;
  logic        int_sign = 1'b0;
  logic [39:0] int_magnitude = 40'd0;
  logic        int_out_valid;
  logic [5:0]  int_out_tag;
  logic [31:0] int_out_result;

  cre_fp_from_int #(
    .WIDTH (40),
    .SCALE (-20)
  ) u_from_int (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (int_valid),
    .in_tag       (6'd0),
    .in_sign      (int_sign),
    .in_magnitude (int_magnitude),
    .out_valid    (int_out_valid),
    .out_tag      (int_out_tag),
    .out_result   (int_out_result)
  );

  // Binary32 to fixed point
  logic        fixed_valid = 1'b0;
  logic [31:0] fixed_value = 32'd0;
  logic        fixed_out_valid;
  logic [17:0] fixed_out;
  logic        fixed_out_saturated;
  logic        fixed_out_invalid;

  cre_fp_to_fixed u_to_fixed (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (fixed_valid),
    .in_value      (fixed_value),
    .out_valid     (fixed_out_valid),
    .out_fixed     (fixed_out),
    .out_saturated (fixed_out_saturated),
    .out_invalid   (fixed_out_invalid)
  );

  always #5 clk = !clk;

  logic [31:0] int_expected [$];
  logic [19:0] fixed_expected [$];
  int          int_checked = 0;
  int          fixed_checked = 0;
  int          errors = 0;

  // Compare both converters against their queues
  always @(negedge clk) begin
    if (int_out_valid) begin
      if (int_out_result !== int_expected[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL from_int got %h expected %h", int_out_result, int_expected[0]);
        end
      end
      void'(int_expected.pop_front());
      int_checked++;
    end
    if (fixed_out_valid) begin
      if ({fixed_out, fixed_out_saturated, fixed_out_invalid} !== fixed_expected[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL to_fixed got %h/%b/%b expected %h", fixed_out, fixed_out_saturated, fixed_out_invalid,
                   fixed_expected[0]);
        end
      end
      void'(fixed_expected.pop_front());
      fixed_checked++;
    end
  end

  initial begin
    int          file;
    logic [31:0] sign;
    logic [39:0] magnitude;
    logic [31:0] value;
    logic [31:0] result;
    logic [17:0] fixed;
    logic [31:0] saturated;
    logic [31:0] invalid;
    string       base;

    if (!$value$plusargs("vectors=%s", base)) begin
      $fatal(1, "no +vectors");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Integer to binary32
    file = $fopen({base, "/from_int.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open from_int.hex");
    end
    while ($fscanf(file, "%h %h %h\n", sign, magnitude, result) == 3) begin
      @(negedge clk);
      int_valid = 1'b1;
      int_sign = sign[0];
      int_magnitude = magnitude;
      int_expected.push_back(result);
    end
    @(negedge clk);
    int_valid = 1'b0;
    $fclose(file);
    $display("from_int: %0d fed", int_expected.size() + int_checked);

    // Binary32 to fixed point
    file = $fopen({base, "/to_fixed.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open to_fixed.hex");
    end
    while ($fscanf(file, "%h %h %h %h\n", value, fixed, saturated, invalid) == 4) begin
      @(negedge clk);
      fixed_valid = 1'b1;
      fixed_value = value;
      fixed_expected.push_back({fixed, saturated[0], invalid[0]});
    end
    @(negedge clk);
    fixed_valid = 1'b0;
    repeat (10) @(negedge clk);
    $display("to_fixed: %0d checked, from_int: %0d checked", fixed_checked, int_checked);
    if (errors == 0 && int_expected.size() == 0 && fixed_expected.size() == 0 && int_checked > 0
        && fixed_checked > 0) begin
      $display("PASS tb_convert %0d conversions", int_checked + fixed_checked);
    end else begin
      $display("FAIL tb_convert %0d errors", errors);
    end
    $finish;
  end

endmodule
