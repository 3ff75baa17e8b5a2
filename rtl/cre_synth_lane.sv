// Residual lane

module cre_synth_lane (
  input  logic         clk,
  input  logic         rst_n,

  // Next tile's parameters, loaded while the previous tile drains
  input  logic         load_next,
  input  logic [107:0] next_weights,
  input  logic [17:0]  next_offset,
  input  logic [9:0]   next_thresh_pos,
  input  logic [9:0]   next_thresh_neg,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [69:0]  in_pixel,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [10:0]  out_residual,
  output logic         out_flag_pos,
  output logic         out_flag_neg,
  output logic         out_clipped,
  output logic [20:0]  out_square
);

  localparam int STAGES = 6;

  // Valid and tile markers down the pipeline
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] first;
  logic [STAGES-1:0] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[STAGES-2:0], in_first && in_valid};
    last  <= {last[STAGES-2:0], in_last && in_valid};
  end

  // Hold the next set
  logic [107:0] held_weights;
  logic [17:0]  held_offset;
  logic [9:0]   held_thresh_pos;
  logic [9:0]   held_thresh_neg;

  always_ff @(posedge clk) begin
    if (load_next) begin
      held_weights    <= next_weights;
      held_offset     <= next_offset;
      held_thresh_pos <= next_thresh_pos;
      held_thresh_neg <= next_thresh_neg;
    end
  end

  // Stage 1: register the pixel, switching weights on a tile's first pixel
  logic [9:0]          test_1;
  logic [9:0]          reference_1 [6];
  logic signed [17:0]  weight [6];

  always_ff @(posedge clk) begin
    test_1 <= in_pixel[9:0];
    for (int k = 0; k < 6; k++) begin
      reference_1[k] <= in_pixel[10*(k+1) +: 10];
    end
    if (in_valid && in_first) begin
      for (int k = 0; k < 6; k++) begin
        weight[k] <= held_weights[18*k +: 18];
      end
    end
  end

  // Stage 2: partial products on the low and high halves of each reference
  logic [9:0]         test_2;
  logic signed [22:0] product_low_2 [6];
  logic signed [22:0] product_high_2 [6];

  always_ff @(posedge clk) begin
    test_2 <= test_1;
    for (int k = 0; k < 6; k++) begin
      product_low_2[k]  <= 23'(weight[k] * $signed({1'b0, reference_1[k][4:0]}));
      product_high_2[k] <= 23'(weight[k] * $signed({1'b0, reference_1[k][9:5]}));
    end
  end

  // Stage 3: add the products of references 1 to 3 and of 4 to 6
  logic [9:0]         test_3;
  logic signed [30:0] sum_a_3;
  logic signed [30:0] sum_b_3;
  logic signed [17:0] offset;

  always_ff @(posedge clk) begin
    test_3  <= test_2;
    sum_a_3 <= 31'(product_low_2[0]) + (31'(product_high_2[0]) <<< 5)
             + 31'(product_low_2[1]) + (31'(product_high_2[1]) <<< 5)
             + 31'(product_low_2[2]) + (31'(product_high_2[2]) <<< 5);
    sum_b_3 <= 31'(product_low_2[3]) + (31'(product_high_2[3]) <<< 5)
             + 31'(product_low_2[4]) + (31'(product_high_2[4]) <<< 5)
             + 31'(product_low_2[5]) + (31'(product_high_2[5]) <<< 5);
    if (valid[1] && first[1]) begin
      offset <= held_offset;
    end
  end

  // Stage 4: error against the test pixel, with the rounding half added
  logic signed [33:0] error;
  logic signed [18:0] rounded_4;
  logic [9:0]         thresh_pos;
  logic [9:0]         thresh_neg;

  assign error = $signed({9'd0, test_3, 15'd0}) + 34'sd16384
               - 34'(sum_a_3) - 34'(sum_b_3) - (34'(offset) <<< 11);

  logic unused_error_fraction;
  assign unused_error_fraction = ^error[14:0];

  always_ff @(posedge clk) begin
    rounded_4 <= error[33:15];
    if (valid[2] && first[2]) begin
      thresh_pos <= held_thresh_pos;
      thresh_neg <= held_thresh_neg;
    end
  end

  // Stage 5: round, saturate and compare
  logic               too_high;
  logic               too_low;
  logic signed [10:0] residual;

  assign too_high = rounded_4 > 19'sd1023;
  assign too_low  = rounded_4 < -19'sd1024;

  always_comb begin
    if (too_high) begin
      residual = 11'sd1023;
    end else if (too_low) begin
      residual = -11'sd1024;
    end else begin
      residual = rounded_4[10:0];
    end
  end

  logic signed [10:0] residual_5;
  logic               flag_pos_5;
  logic               flag_neg_5;
  logic               clipped_5;

  always_ff @(posedge clk) begin
    residual_5 <= residual;
    flag_pos_5 <= 12'(residual) > $signed({2'b00, thresh_pos});
    flag_neg_5 <= 12'(residual) < -$signed({2'b00, thresh_neg});
    clipped_5  <= too_high || too_low;
  end

  // Stage 6: square for the energy
  // Bit 1 of a square is always zero, so it is not stored.
  logic [20:0] square;
  logic [19:0] square_bits;

  assign square = 21'(residual_5 * residual_5);

  logic unused_square_bit;
  assign unused_square_bit = square[1];

  always_ff @(posedge clk) begin
    out_residual <= residual_5;
    out_flag_pos <= flag_pos_5;
    out_flag_neg <= flag_neg_5;
    out_clipped  <= clipped_5;
    square_bits  <= {square[20:2], square[0]};
  end

  assign out_square = {square_bits[19:1], 1'b0, square_bits[0]};

  assign out_valid = valid[STAGES-1];
  assign out_first = first[STAGES-1];
  assign out_last  = last[STAGES-1];

endmodule
