// Signed integer to binary32

module cre_fp_from_int #(
  parameter int WIDTH = 40,
  parameter int SCALE = -20,
  parameter int TAG_BITS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic             in_sign,
  input  logic [WIDTH-1:0] in_magnitude,
  output logic             out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0]      out_result
);

  localparam int COUNT_BITS = $clog2(WIDTH);

  // Register the input
  logic             op_valid;
  logic [TAG_BITS-1:0] op_tag;
  logic             op_sign;
  logic [WIDTH-1:0] op_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
    op_tag <= in_tag;
    op_sign <= in_sign;
    op_magnitude <= in_magnitude;
  end

  // Normalize
  logic [WIDTH-1:0]      normalized;
  logic [COUNT_BITS-1:0] leading_zeros;

  always_comb begin
    normalized = op_magnitude;
    leading_zeros = '0;
    for (int level = COUNT_BITS - 1; level >= 0; level--) begin
      if (normalized >> (WIDTH - (1 << level)) == '0) begin
        normalized = normalized << (1 << level);
        leading_zeros[level] = 1'b1;
      end
    end
  end

  // Register the normalized value
  logic                  norm_valid;
  logic [TAG_BITS-1:0]  norm_tag;
  logic                  norm_sign;
  logic                  norm_zero;
  logic [23:0]           norm_mantissa;
  logic                  norm_round;
  logic                  norm_sticky;
  logic [COUNT_BITS-1:0] norm_leading_zeros;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= op_valid;
    end
    norm_tag <= op_tag;
    norm_sign <= op_sign;
    norm_zero <= !normalized[WIDTH-1];
    norm_mantissa <= normalized[WIDTH-1 -: 24];
    norm_round <= normalized[WIDTH-25];
    norm_sticky <= normalized[WIDTH-26:0] != '0;
    norm_leading_zeros <= leading_zeros;
  end

  // Round to nearest even and pack
  logic       round_up;
  logic [24:0] rounded;
  logic [7:0] exponent;

  assign round_up = norm_round && (norm_sticky || norm_mantissa[0]);
  assign rounded = {1'b0, norm_mantissa} + {24'd0, round_up};
  assign exponent = 8'(127 + SCALE + WIDTH - 1) - 8'(norm_leading_zeros) + {7'd0, rounded[24]};

  always_comb begin
    if (norm_zero) begin
      out_result = 32'd0;
    end else if (rounded[24]) begin
      out_result = {norm_sign, exponent, rounded[23:1]};
    end else begin
      out_result = {norm_sign, exponent, rounded[22:0]};
    end
  end

  assign out_valid = norm_valid;
  assign out_tag = norm_tag;

endmodule
