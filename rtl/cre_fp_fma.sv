// Binary32 fused multiply-add

module cre_fp_fma #(
  parameter int TAG_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0] out_result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // Register the operands
  logic        op_valid;
  logic [TAG_BITS-1:0] op_tag;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [31:0] op_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
    op_tag <= in_tag;
    op_a <= in_a;
    op_b <= in_b;
    op_c <= in_c;
  end

  // Unpack the operands
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic        product_sign;
  logic        product_inf;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [23:0] sig_c;

  assign exp_a = op_a[30:23];
  assign exp_b = op_b[30:23];
  assign exp_c = op_c[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = exp_a == 8'hFF && op_a[22:0] == 23'd0;
  assign inf_b = exp_b == 8'hFF && op_b[22:0] == 23'd0;
  assign inf_c = exp_c == 8'hFF && op_c[22:0] == 23'd0;
  assign nan_a = exp_a == 8'hFF && op_a[22:0] != 23'd0;
  assign nan_b = exp_b == 8'hFF && op_b[22:0] != 23'd0;
  assign nan_c = exp_c == 8'hFF && op_c[22:0] != 23'd0;
  assign product_sign = op_a[31] ^ op_b[31];
  assign product_inf = inf_a || inf_b;
  assign sig_a = {1'b1, op_a[22:0]};
  assign sig_b = {1'b1, op_b[22:0]};
  assign sig_c = {1'b1, op_c[22:0]};

  // Classify the special results
  logic        special_nan;
  logic        special_inf;
  logic        special_inf_sign;
  logic [31:0] product_zero_result;

  assign special_nan = nan_a || nan_b || nan_c
                    || (product_inf && (zero_a || zero_b))
                    || (product_inf && inf_c && (op_c[31] != product_sign));
  assign special_inf = product_inf || inf_c;
  assign special_inf_sign = product_inf ? product_sign : op_c[31];
  assign product_zero_result = zero_c ? 32'd0 : op_c;

  // Split the significand product in two halves
  logic [35:0] partial_low;
  logic [35:0] partial_high;

  assign partial_low = sig_a * sig_b[11:0];
  assign partial_high = sig_a * sig_b[23:12];

  // Align the addend
  // The window holds the product at bits 48:1 and a sticky bit at bit 0. The
  // addend starts at bits 74:51. An addend above that keeps its place, and the
  // product then shrinks to the sticky bit.
  logic signed [10:0] align_shift;
  logic               addend_above;
  logic [6:0]         shift_amount;
  logic [151:0]       addend_shifted;
  logic [74:0]        addend_window;
  logic signed [10:0] exp_top;

  assign align_shift = $signed({3'b0, exp_a}) + $signed({3'b0, exp_b})
                     - $signed({3'b0, exp_c}) - 11'sd100;
  assign addend_above = !zero_c && align_shift < 0;

  always_comb begin
    if (align_shift < 0) begin
      shift_amount = 7'd0;
    end else if (align_shift > 11'sd76) begin
      shift_amount = 7'd76;
    end else begin
      shift_amount = align_shift[6:0];
    end
  end

  assign addend_shifted = {sig_c, 128'd0} >> shift_amount;

  always_comb begin
    if (zero_c) begin
      addend_window = 75'd0;
    end else begin
      addend_window = {addend_shifted[151:78], addend_shifted[77] || addend_shifted[76:0] != 77'd0};
    end
  end

  // Find the biased exponent of window bit 75
  always_comb begin
    if (addend_above) begin
      exp_top = $signed({3'b0, exp_c}) + 11'sd1;
    end else begin
      exp_top = $signed({3'b0, exp_a}) + $signed({3'b0, exp_b}) - 11'sd99;
    end
  end

  // Register stage 1
  logic               s1_valid;
  logic [TAG_BITS-1:0] s1_tag;
  logic [35:0]        s1_partial_low;
  logic [35:0]        s1_partial_high;
  logic [74:0]        s1_addend;
  logic               s1_subtract;
  logic               s1_addend_above;
  logic               s1_sign;
  logic signed [10:0] s1_exp_top;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;
  logic               s1_product_zero;
  logic [31:0]        s1_product_zero_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
    s1_tag <= op_tag;
    s1_partial_low <= partial_low;
    s1_partial_high <= partial_high;
    s1_addend <= addend_window;
    s1_subtract <= product_sign ^ op_c[31];
    s1_addend_above <= addend_above;
    s1_sign <= product_sign;
    s1_exp_top <= exp_top;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_inf_sign <= special_inf_sign;
    s1_product_zero <= zero_a || zero_b;
    s1_product_zero_result <= product_zero_result;
  end

  // Add the product and the addend
  logic [75:0]        product_window;
  logic signed [76:0] total;
  logic [75:0]        magnitude;

  always_comb begin
    if (s1_addend_above) begin
      product_window = 76'd1;
    end else begin
      product_window = {27'd0, {12'd0, s1_partial_low} + {s1_partial_high, 12'd0}, 1'b0};
    end
  end

  always_comb begin
    if (s1_subtract) begin
      total = $signed({1'b0, product_window}) - $signed({2'b0, s1_addend});
    end else begin
      total = $signed({1'b0, product_window}) + $signed({2'b0, s1_addend});
    end
  end

  assign magnitude = total[76] ? 76'(-total) : total[75:0];

  // Register stage 2
  logic               s2_valid;
  logic [TAG_BITS-1:0] s2_tag;
  logic [75:0]        s2_magnitude;
  logic               s2_sign;
  logic signed [10:0] s2_exp_top;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;
  logic               s2_product_zero;
  logic [31:0]        s2_product_zero_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_tag <= s1_tag;
    s2_magnitude <= magnitude;
    s2_sign <= s1_sign ^ total[76];
    s2_exp_top <= s1_exp_top;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_product_zero <= s1_product_zero;
    s2_product_zero_result <= s1_product_zero_result;
  end

  // Normalize
  logic [75:0] normalized;
  logic [6:0]  leading_zeros;

  always_comb begin
    normalized = s2_magnitude;
    leading_zeros = 7'd0;
    if (normalized[75:12] == 64'd0) begin
      normalized = normalized << 64;
      leading_zeros[6] = 1'b1;
    end
    if (normalized[75:44] == 32'd0) begin
      normalized = normalized << 32;
      leading_zeros[5] = 1'b1;
    end
    if (normalized[75:60] == 16'd0) begin
      normalized = normalized << 16;
      leading_zeros[4] = 1'b1;
    end
    if (normalized[75:68] == 8'd0) begin
      normalized = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normalized[75:72] == 4'd0) begin
      normalized = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[75:74] == 2'd0) begin
      normalized = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (!normalized[75]) begin
      normalized = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  // Register stage 3
  logic               s3_valid;
  logic [TAG_BITS-1:0] s3_tag;
  logic [23:0]        s3_mantissa;
  logic               s3_round;
  logic               s3_sticky;
  logic               s3_zero;
  logic               s3_sign;
  logic signed [10:0] s3_exponent;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;
  logic               s3_product_zero;
  logic [31:0]        s3_product_zero_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_tag <= s2_tag;
    s3_mantissa <= normalized[75:52];
    s3_round <= normalized[51];
    s3_sticky <= normalized[50:0] != 51'd0;
    s3_zero <= !normalized[75];
    s3_sign <= s2_sign;
    s3_exponent <= s2_exp_top - $signed({4'b0, leading_zeros});
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_product_zero <= s2_product_zero;
    s3_product_zero_result <= s2_product_zero_result;
  end

  // Round to nearest even
  logic               round_up;
  logic [24:0]        rounded;
  logic [22:0]        fraction;
  logic signed [10:0] exponent;

  assign round_up = s3_round && (s3_sticky || s3_mantissa[0]);
  assign rounded = {1'b0, s3_mantissa} + {24'd0, round_up};
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];
  assign exponent = rounded[24] ? s3_exponent + 11'sd1 : s3_exponent;

  // Pack
  always_comb begin
    if (s3_nan) begin
      out_result = QUIET_NAN;
    end else if (s3_inf) begin
      out_result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_product_zero) begin
      out_result = s3_product_zero_result;
    end else if (s3_zero || exponent < 11'sd1) begin
      out_result = 32'd0;
    end else if (exponent > 11'sd254) begin
      out_result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      out_result = {s3_sign, exponent[7:0], fraction};
    end
  end

  assign out_valid = s3_valid;
  assign out_tag = s3_tag;

endmodule
