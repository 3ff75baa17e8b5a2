// Gram accumulator

module cre_gram #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 g_valid,
  input  logic                 g_first,
  input  logic                 g_last,
  input  logic [70*LANES-1:0]  g_data,
  input  logic [1:0]           g_slot,

  output logic                 snap_valid,
  output logic                 snap_first,
  output logic [29:0]          snap_word,
  output logic [1:0]           snap_slot
);

  localparam int WORDS = 34;
  localparam int PLAIN_WORDS = 7;

  // clock gate
  logic gated_clk;
  logic input_valid;
  logic product_valid;
  logic gate_enable;

  assign gate_enable = g_valid | input_valid | product_valid | snap_valid | ~rst_n;

  cre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input register
  logic                 input_first;
  logic                 input_last;
  logic [70*LANES-1:0]  input_data;
  logic [1:0]           input_slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= g_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (g_valid) begin
      input_first <= g_first;
      input_last  <= g_last;
      input_data  <= g_data;
      input_slot  <= g_slot;
    end
  end

  // products
  logic        product_first;
  logic        product_last;
  logic [1:0]  product_slot;
  logic [539:0] lane_products [LANES];
  logic [69:0]  lane_pixels [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cre_gram_lane u_lane (
      .clk            (gated_clk),
      .pixels         (input_data[70*lane +: 70]),
      .products       (lane_products[lane]),
      .pixels_delayed (lane_pixels[lane])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_valid) begin
      product_first <= input_first;
      product_last  <= input_last;
      product_slot  <= input_slot;
    end
  end

  // lane sum and accumulate
  // Words follow the snapshot order: S_1..S_6, S_t, the 21 pairs S_ij, then S_1t..S_6t.
  // The snapshot loads the adders' result with the tile's last beat, which saves the
  // cycle of copying the accumulators.
  logic        snapshot_load;
  logic [29:0] snapshot [WORDS];
  logic [5:0]  snapshot_count;

  assign snapshot_load = product_valid & product_last;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam int WIDTH = (word < PLAIN_WORDS) ? 20 : 30;

    logic [WIDTH-1:0] term [LANES];
    logic [WIDTH-1:0] lane_sum;
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] accumulator;

    // pick this word's term from every lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_term
      if (word < 6) begin : g_reference
        assign term[lane] = WIDTH'(lane_pixels[lane][10*(word + 1) +: 10]);
      end else if (word == 6) begin : g_test
        assign term[lane] = WIDTH'(lane_pixels[lane][9:0]);
      end else begin : g_product
        assign term[lane] = WIDTH'(lane_products[lane][20*(word - PLAIN_WORDS) +: 20]);
      end
    end

    always_comb begin
      lane_sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sum = lane_sum + term[lane];
      end
    end

    assign total = (product_first ? '0 : accumulator) + lane_sum;

    always_ff @(posedge gated_clk) begin
      if (product_valid) begin
        accumulator <= total;
      end
    end

    // snapshot shift register
    always_ff @(posedge gated_clk) begin
      if (snapshot_load) begin
        snapshot[word] <= 30'(total);
      end else if (snap_valid) begin
        if (word == WORDS - 1) begin
          snapshot[word] <= '0;
        end else begin
          snapshot[word] <= snapshot[word + 1];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      snap_valid     <= 1'b0;
      snap_first     <= 1'b0;
      snapshot_count <= '0;
    end else if (snapshot_load) begin
      snap_valid     <= 1'b1;
      snap_first     <= 1'b1;
      snapshot_count <= '0;
    end else if (snap_valid) begin
      snap_first     <= 1'b0;
      snapshot_count <= snapshot_count + 1'b1;
      if (snapshot_count == 6'(WORDS - 1)) begin
        snap_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (snapshot_load) begin
      snap_slot <= product_slot;
    end
  end

  assign snap_word = snapshot[0];

endmodule
