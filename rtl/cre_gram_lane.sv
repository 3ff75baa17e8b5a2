// Gram products of one lane

module cre_gram_lane (
  input  logic           clk,
  input  logic [69:0]    pixels,
  output logic [539:0]   products,
  output logic [69:0]    pixels_delayed
);

  // reference pairs r_i r_j, i <= j, in row order
  for (genvar i = 1; i <= 6; i++) begin : g_row
    for (genvar j = i; j <= 6; j++) begin : g_column
      localparam int INDEX = (i - 1) * 6 - (i - 1) * (i - 2) / 2 + (j - i);

      logic [19:0] product;

      assign product = pixels[10*i +: 10] * pixels[10*j +: 10];

      if (i == j) begin : g_square
        // Bit 1 of a square is always zero, so it is not stored.
        logic [18:0] stored;
        logic        unused_bit;

        assign unused_bit = product[1];

        always_ff @(posedge clk) begin
          stored <= {product[19:2], product[0]};
        end

        assign products[20*INDEX +: 20] = {stored[18:1], 1'b0, stored[0]};
      end else begin : g_pair
        logic [19:0] stored;

        always_ff @(posedge clk) begin
          stored <= product;
        end

        assign products[20*INDEX +: 20] = stored;
      end
    end
  end

  // reference and test products r_i t
  for (genvar i = 1; i <= 6; i++) begin : g_test
    logic [19:0] stored;

    always_ff @(posedge clk) begin
      stored <= pixels[10*i +: 10] * pixels[9:0];
    end

    assign products[20*(20 + i) +: 20] = stored;
  end

  always_ff @(posedge clk) begin
    pixels_delayed <= pixels;
  end

endmodule
