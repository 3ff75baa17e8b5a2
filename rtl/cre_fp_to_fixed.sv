// Binary32 to signed fixed point

module cre_fp_to_fixed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  output logic        out_valid,
  output logic [17:0] out_fixed,
  output logic        out_saturated,
  output logic        out_invalid
);

  localparam logic signed [25:0] FIXED_MAX = 26'sd131071;
  localparam logic signed [25:0] FIXED_MIN = -26'sd131072;

  // Register the input
  logic        op_valid;
  logic [31:0] op_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
    op_value <= in_value;
  end

  // Apply the sign and find the shift that leaves one bit below the result's LSB
  // A biased exponent of 135 or more is at least 2^8 and always saturates.
  logic [7:0] biased;

  assign biased = op_value[30:23];

  logic        sign_valid;
  logic [24:0] sign_value;
  logic [4:0]  sign_shift;
  logic        sign_zero;
  logic        sign_large;
  logic        sign_negative;
  logic        sign_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sign_valid <= 1'b0;
    end else begin
      sign_valid <= op_valid;
    end
    sign_value <= op_value[31] ? -{1'b0, 1'b1, op_value[22:0]} : {1'b0, 1'b1, op_value[22:0]};
    sign_shift <= biased < 8'd111 ? 5'd24 : 5'(8'd134 - biased);
    sign_zero <= biased == 8'd0;
    sign_large <= biased >= 8'd135 && biased != 8'hFF;
    sign_negative <= op_value[31];
    sign_invalid <= biased == 8'hFF;
  end

  // Shift
  logic               shift_valid;
  logic signed [24:0] shift_halves;
  logic               shift_zero;
  logic               shift_large;
  logic               shift_sign;
  logic               shift_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= sign_valid;
    end
    shift_halves <= $signed(sign_value) >>> sign_shift;
    shift_zero <= sign_zero;
    shift_large <= sign_large;
    shift_sign <= sign_negative;
    shift_invalid <= sign_invalid;
  end

  // Round half up and saturate
  logic signed [25:0] rounded;

  assign rounded = ($signed({shift_halves[24], shift_halves}) + 26'sd1) >>> 1;

  always_comb begin
    out_saturated = 1'b0;
    if (shift_invalid || shift_zero) begin
      out_fixed = 18'd0;
    end else if (shift_large) begin
      out_fixed = shift_sign ? 18'h20000 : 18'h1FFFF;
      out_saturated = 1'b1;
    end else if (rounded > FIXED_MAX) begin
      out_fixed = 18'h1FFFF;
      out_saturated = 1'b1;
    end else if (rounded < FIXED_MIN) begin
      out_fixed = 18'h20000;
      out_saturated = 1'b1;
    end else begin
      out_fixed = rounded[17:0];
    end
  end

  assign out_valid = shift_valid;
  assign out_invalid = shift_invalid;

endmodule
