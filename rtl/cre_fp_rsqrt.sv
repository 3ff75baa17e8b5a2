// Binary32 reciprocal square root

module cre_fp_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic [31:0] in_value,
  output logic        out_valid,
  output logic [2:0]  out_tag,
  output logic [31:0] out_result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam int STAGES = 12;

  // Register the operand
  logic        op_valid;
  logic [2:0]  op_tag;
  logic [31:0] op_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
    op_tag <= in_tag;
    op_value <= in_value;
  end

  // Carry valid and tag
  logic [STAGES-1:1] stage_valid;
  logic [2:0]        stage_tag [1:STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], op_valid};
    end
    stage_tag[1] <= op_tag;
    for (int s = 2; s < STAGES; s++) begin
      stage_tag[s] <= stage_tag[s-1];
    end
  end

  // Unpack and classify
  logic [7:0]        biased;
  logic              odd;
  logic [25:1]       scaled;
  logic signed [8:0] half_exponent;
  logic              result_nan;
  logic              result_zero;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]       seed;
  logic [23:0]       seed_squared;
  /* verilator lint_on UNUSEDSIGNAL */

  assign biased = op_value[30:23];
  assign odd = !biased[0];
  assign scaled = odd ? {1'b1, op_value[22:0], 1'b0} : {2'b01, op_value[22:0]};
  assign half_exponent = ($signed({1'b0, biased}) - 9'sd127) >>> 1;
  assign result_nan = op_value[31] || biased == 8'd0 || (biased == 8'hFF && op_value[22:0] != 23'd0);
  assign result_zero = biased == 8'hFF && op_value[22:0] == 23'd0;

  cre_rsqrt_table u_table (
    .index        ({odd, op_value[22:16]}),
    .seed         (seed),
    .seed_squared (seed_squared)
  );

  // Carry the operands down the pipeline
  logic [25:1] x_1;
  logic [25:1] x_2;
  logic [25:1] x_3;
  logic [25:1] x_4;
  logic [25:1] x_5;
  logic [25:1] x_6;
  logic [25:1] x_7;
  logic [10:0] y0_1;
  logic [10:0] y0_2;
  logic [10:0] y0_3;
  logic [10:0] y0_4;
  logic [23:2] p0_1;
  logic [30:0] y1_6;
  logic [30:0] y1_7;
  logic [30:0] y1_8;
  logic [30:0] y1_9;
  logic [30:0] y1_10;

  // Carry the flags and the exponent
  logic [7:0] exponent_pipe [1:STAGES-1];
  logic       nan_pipe [1:STAGES-1];
  logic       zero_pipe [1:STAGES-1];

  always_ff @(posedge clk) begin
    exponent_pipe[1] <= 8'(9'sd127 - half_exponent);
    nan_pipe[1] <= result_nan;
    zero_pipe[1] <= result_zero;
    for (int s = 2; s < STAGES; s++) begin
      exponent_pipe[s] <= exponent_pipe[s-1];
      nan_pipe[s] <= nan_pipe[s-1];
      zero_pipe[s] <= zero_pipe[s-1];
    end
  end

  // Look up the seed and its square
  // X has a zero LSB and every seed lies in [2048, 4095], so neither constant bit is stored.
  // Bit 1 of a square is always zero and bit 0 equals the seed's LSB.
  always_ff @(posedge clk) begin
    x_1 <= scaled;
    y0_1 <= seed[10:0];
    p0_1 <= seed_squared[23:2];
  end

  logic [23:0] p0;

  assign p0 = {p0_1, 1'b0, y0_1[0]};

  // Form the partial products of X * P0 on X / 2
  logic [36:0] q0_low_2;
  logic [36:0] q0_high_2;

  always_ff @(posedge clk) begin
    q0_low_2 <= x_1 * p0[11:0];
    q0_high_2 <= x_1 * p0[23:12];
    x_2 <= x_1;
    y0_2 <= y0_1;
  end

  // Sum Q0 = (X * P0) >> 24
  logic [25:0] q0_3;

  always_ff @(posedge clk) begin
    q0_3 <= 26'(({12'd0, q0_low_2} + {q0_high_2, 12'd0}) >> 23);
    x_3 <= x_2;
    y0_3 <= y0_2;
  end

  // Multiply Y0 * Q0
  logic [37:0] y0q0_4;

  always_ff @(posedge clk) begin
    y0q0_4 <= {1'b1, y0_3} * q0_3;
    x_4 <= x_3;
    y0_4 <= y0_3;
  end

  // Take the first step Y1 = (Y0 * (3 * 2^24 - Q0)) >> 7
  logic [30:0] y1_5;

  always_ff @(posedge clk) begin
    y1_5 <= 31'(({1'b1, y0_4, 25'd0} + {2'b01, y0_4, 24'd0} - y0q0_4) >> 7);
    x_5 <= x_4;
  end

  // Form the partial products of Y1 * Y1
  logic [46:0] p1_low_6;
  logic [45:0] p1_high_6;

  always_ff @(posedge clk) begin
    p1_low_6 <= y1_5 * y1_5[15:0];
    p1_high_6 <= y1_5 * y1_5[30:16];
    x_6 <= x_5;
    y1_6 <= y1_5;
  end

  // Sum P1 = (Y1 * Y1) >> 30
  logic [31:0] p1_7;

  always_ff @(posedge clk) begin
    p1_7 <= 32'(({15'd0, p1_low_6} + {p1_high_6, 16'd0}) >> 30);
    x_7 <= x_6;
    y1_7 <= y1_6;
  end

  // Form the partial products of X * P1 on X / 2
  logic [40:0] q1_low_8;
  logic [40:0] q1_high_8;

  always_ff @(posedge clk) begin
    q1_low_8 <= x_7 * p1_7[15:0];
    q1_high_8 <= x_7 * p1_7[31:16];
    y1_8 <= y1_7;
  end

  // Sum Q1 = (X * P1) >> 24
  logic [33:0] q1_9;

  always_ff @(posedge clk) begin
    q1_9 <= 34'(({16'd0, q1_low_8} + {q1_high_8, 16'd0}) >> 23);
    y1_9 <= y1_8;
  end

  // Form the partial products of Y1 * Q1
  logic [46:0] y2_low_10;
  logic [48:0] y2_high_10;

  always_ff @(posedge clk) begin
    y2_low_10 <= y1_9 * q1_9[15:0];
    y2_high_10 <= y1_9 * q1_9[33:16];
    y1_10 <= y1_9;
  end

  // Take the second step Y2 = (Y1 * (3 * 2^30 - Q1)) >> 31
  logic [30:0] y2_11;

  always_ff @(posedge clk) begin
    y2_11 <= 31'(({4'd0, y1_10, 31'd0} + {5'd0, y1_10, 30'd0} - {19'd0, y2_low_10} - {1'b0, y2_high_10, 16'd0}) >> 31);
  end

  // Pack
  // Bit 23 of the mantissa is the hidden bit and is not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] mantissa;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  result_exponent;

  always_comb begin
    if (y2_11[30]) begin
      mantissa = 25'(({1'b0, y2_11} + 32'd64) >> 7);
      result_exponent = exponent_pipe[STAGES-1];
    end else begin
      mantissa = 25'(({1'b0, y2_11} + 32'd32) >> 6);
      result_exponent = exponent_pipe[STAGES-1] - 8'd1;
    end
    if (mantissa[24]) begin
      result_exponent = result_exponent + 8'd1;
    end
  end

  always_comb begin
    if (nan_pipe[STAGES-1]) begin
      out_result = QUIET_NAN;
    end else if (zero_pipe[STAGES-1]) begin
      out_result = 32'd0;
    end else begin
      out_result = {1'b0, result_exponent, mantissa[22:0]};
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_tag = stage_tag[STAGES-1];

endmodule
