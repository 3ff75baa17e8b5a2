// Weight solver

module cre_solver (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          snap_valid,
  input  logic          snap_first,
  input  logic [29:0]   snap_word,
  input  logic [1:0]    snap_slot,
  input  logic [31:0]   ridge,
  output logic          sol_done,
  output logic [1:0]    sol_slot,
  output logic [107:0]  sol_weights,
  output logic [17:0]   sol_offset,
  output logic [2:0]    sol_status
);

  // Register file map: the lower triangle of A (L overwrites it), then b
  // (y and w overwrite it), then the reciprocal roots, then three constants.
  // The roots are positive and are stored without a sign bit.
  localparam int          WORDS = 27;
  localparam int          REGISTERS = 33;
  localparam logic [5:0]  RHS_BASE = 6'd21;
  localparam logic [5:0]  ROOT_BASE = 6'd27;
  localparam logic [5:0]  ADDR_ZERO = 6'd33;
  localparam logic [5:0]  ADDR_ONE = 6'd34;
  localparam logic [5:0]  ADDR_RIDGE = 6'd35;
  localparam logic [31:0] FLOAT_ONE = 32'h3F800000;
  localparam logic [31:0] PIVOT_FLOOR = 32'h39800000;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_SCALE = 3'd1;
  localparam logic [2:0] PHASE_UPDATE = 3'd2;
  localparam logic [2:0] PHASE_WEIGHT = 3'd3;
  localparam logic [2:0] PHASE_BACK = 3'd4;
  localparam logic [2:0] PHASE_DONE = 3'd5;

  function automatic logic [5:0] lower_address(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] row_wide;
    row_wide = {3'd0, row};
    return 6'((row_wide * (row_wide + 6'd1)) >> 1) + {3'd0, column};
  endfunction

  function automatic logic is_diagonal(input logic [5:0] address);
    return address == 6'd0 || address == 6'd2 || address == 6'd5
        || address == 6'd9 || address == 6'd14 || address == 6'd20;
  endfunction

  // Look up the operands and destination of centered word 7 to 33
  function automatic logic [10:0] center_entry(input logic [5:0] index);
    logic [5:0] position;
    center_entry = '0;
    position = 6'd7;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        if (index == position) begin
          center_entry = {3'(i), 3'(j), 5'(lower_address(3'(j), 3'(i)))};
        end
        position = position + 6'd1;
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (index == 6'(28 + i)) begin
        center_entry = {3'(i), 3'd6, 5'(RHS_BASE + 6'(i))};
      end
    end
  endfunction

  // Gate the clock while idle
  logic solving;
  logic gate_enable;
  logic gated_clk;

  // Open the gate for the first word while idle, and for the cycle after sol_done so that the pulse ends.
  assign gate_enable = solving || snap_valid || sol_done || !rst_n;

  cre_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register the snapshot word
  logic        word_valid;
  logic        word_first;
  logic [29:0] word;
  logic [31:0] ridge_value;
  logic [1:0]  slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= snap_valid;
      word_first <= snap_valid && snap_first;
    end
    word <= snap_word;
    if (snap_valid && snap_first) begin
      ridge_value <= ridge;
      slot <= snap_slot;
    end
  end

  // Count the words
  logic       start;
  logic [5:0] word_count;
  logic [5:0] word_index;

  assign start = word_valid && word_first;
  assign word_index = word_first ? 6'd0 : word_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      word_count <= 6'd0;
    end else if (word_valid) begin
      word_count <= word_index + 6'd1;
    end
  end

  // Keep the plain sums S_1 to S_6 and S_t
  logic [19:0] sums [0:6];
  logic [19:0] sum_table [0:7];

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 7; index++) begin
      if (word_valid && word_index == 6'(index)) begin
        sums[index] <= word[19:0];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      sum_table[index] = sums[index];
    end
    sum_table[7] = 20'd0;
  end

  // Select the two sums of a centered word
  logic [10:0] entry;

  assign entry = center_entry(word_index);

  logic        center_valid;
  logic [19:0] center_x;
  logic [19:0] center_y;
  logic [29:0] center_z;
  logic [4:0]  center_dest;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
    end else begin
      center_valid <= word_valid && word_index >= 6'd7;
    end
    center_x <= sum_table[entry[10:8]];
    center_y <= sum_table[entry[7:5]];
    center_z <= word;
    center_dest <= entry[4:0];
  end

  // Form the partial products of S_i * S_j
  logic        product_valid;
  logic [29:0] product_low;
  logic [29:0] product_high;
  logic [29:0] product_z;
  logic [4:0]  product_dest;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= center_valid;
    end
    product_low <= center_x * center_y[9:0];
    product_high <= center_x * center_y[19:10];
    product_z <= center_z;
    product_dest <= center_dest;
  end

  // Center C = 1024 * S_ij - S_i * S_j
  logic signed [41:0] centered;
  logic [39:0]        centered_magnitude;

  assign centered = $signed({2'b0, product_z, 10'd0}) - $signed({12'd0, product_low})
                  - $signed({2'b0, product_high, 10'd0});
  assign centered_magnitude = centered[41] ? 40'(-centered) : centered[39:0];

  // Convert to binary32 and scale by 2^-20
  logic        load_valid;
  logic [4:0]  load_dest;
  logic [31:0] load_value;

  cre_fp_from_int #(
    .WIDTH    (40),
    .SCALE    (-20),
    .TAG_BITS (5)
  ) u_from_int (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (product_valid),
    .in_tag       (product_dest),
    .in_sign      (centered[41]),
    .in_magnitude (centered_magnitude),
    .out_valid    (load_valid),
    .out_tag      (load_dest),
    .out_result   (load_value)
  );

  // Add the ridge to each diagonal word on the cycle after it is written
  logic       inject_valid;
  logic [4:0] inject_dest;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
    end else begin
      inject_valid <= load_valid && is_diagonal({1'b0, load_dest});
    end
    inject_dest <= load_dest;
  end

  // Hold A, b and the roots
  logic [31:0] registers [0:WORDS-1];
  logic [30:0] roots [0:5];

  // Map each address to a register or a constant
  logic [31:0] operands [0:63];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      operands[index] = 32'd0;
    end
    for (int index = 0; index < WORDS; index++) begin
      operands[index] = registers[index];
    end
    for (int index = 0; index < 6; index++) begin
      operands[WORDS + index] = {1'b0, roots[index]};
    end
    operands[ADDR_ONE] = FLOAT_ONE;
    operands[ADDR_RIDGE] = ridge_value;
  end

  // Mark each register that waits for a write
  logic [REGISTERS-1:0] pending;
  logic [63:0]          pending_table;

  assign pending_table = {{(64 - REGISTERS){1'b0}}, pending};

  // Hold the loop counters
  logic [2:0] phase;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] inner;

  // Decode the operation at the counters
  logic [5:0] op_a;
  logic [5:0] op_b;
  logic [5:0] op_c;
  logic [5:0] op_dest;
  logic       op_negate;
  logic       op_pivot_update;

  always_comb begin
    op_a = ADDR_ZERO;
    op_b = ADDR_ZERO;
    op_c = ADDR_ZERO;
    op_dest = ADDR_ZERO;
    op_negate = 1'b0;
    op_pivot_update = 1'b0;
    case (phase)
      PHASE_SCALE: begin
        if (row == 3'd6) begin
          op_a = RHS_BASE + {3'd0, column};
          op_dest = RHS_BASE + {3'd0, column};
        end else begin
          op_a = lower_address(row, column);
          op_dest = lower_address(row, column);
        end
        op_b = ROOT_BASE + {3'd0, column};
      end
      PHASE_UPDATE: begin
        op_a = lower_address(row, column);
        op_negate = 1'b1;
        if (inner == row + 3'd1) begin
          op_b = RHS_BASE + {3'd0, column};
          op_c = RHS_BASE + {3'd0, row};
          op_dest = RHS_BASE + {3'd0, row};
        end else begin
          op_b = lower_address(inner, column);
          op_c = lower_address(row, inner);
          op_dest = lower_address(row, inner);
        end
        op_pivot_update = row == column + 3'd1 && inner == column + 3'd1;
      end
      PHASE_WEIGHT: begin
        op_a = RHS_BASE + {3'd0, inner};
        op_b = ROOT_BASE + {3'd0, inner};
        op_dest = RHS_BASE + {3'd0, inner};
      end
      PHASE_BACK: begin
        op_a = lower_address(inner, row);
        op_negate = 1'b1;
        op_b = RHS_BASE + {3'd0, inner};
        op_c = RHS_BASE + {3'd0, row};
        op_dest = RHS_BASE + {3'd0, row};
      end
      default: begin
      end
    endcase
  end

  // Issue when every source is written and no ridge addition takes the slot
  logic stream_active;
  logic stream_issue;
  logic solve_finished;

  assign stream_active = phase == PHASE_SCALE || phase == PHASE_UPDATE
                      || phase == PHASE_WEIGHT || phase == PHASE_BACK;
  assign stream_issue = stream_active && !inject_valid
                     && !pending_table[op_a] && !pending_table[op_b] && !pending_table[op_c];
  assign solve_finished = phase == PHASE_DONE && pending == '0;

  // Step the loop counters
  // The forward loop is the right-looking order of the specification. The
  // backward loop runs by columns, so that each accumulator still takes its
  // terms in descending order while the next weight waits on one term only.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      column <= 3'd0;
      row <= 3'd0;
      inner <= 3'd0;
    end else if (start) begin
      phase <= PHASE_SCALE;
      column <= 3'd0;
      row <= 3'd1;
      inner <= 3'd0;
    end else if (stream_issue) begin
      case (phase)
        PHASE_SCALE: begin
          if (row != 3'd6) begin
            row <= row + 3'd1;
          end else if (column == 3'd5) begin
            phase <= PHASE_WEIGHT;
            inner <= 3'd5;
          end else begin
            phase <= PHASE_UPDATE;
            row <= column + 3'd1;
            inner <= column + 3'd1;
          end
        end
        PHASE_UPDATE: begin
          if (inner != row + 3'd1) begin
            inner <= inner + 3'd1;
          end else if (row != 3'd5) begin
            row <= row + 3'd1;
            inner <= column + 3'd1;
          end else begin
            phase <= PHASE_SCALE;
            column <= column + 3'd1;
            row <= column + 3'd2;
          end
        end
        PHASE_WEIGHT: begin
          if (inner == 3'd0) begin
            phase <= PHASE_DONE;
          end else begin
            phase <= PHASE_BACK;
            row <= inner - 3'd1;
          end
        end
        PHASE_BACK: begin
          if (row == 3'd0) begin
            phase <= PHASE_WEIGHT;
            inner <= inner - 3'd1;
          end else begin
            row <= row - 3'd1;
          end
        end
        default: begin
        end
      endcase
    end else if (solve_finished) begin
      phase <= PHASE_IDLE;
    end
  end

  // Mark a pivot final once its last update has issued
  logic [5:0] pivot_final;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pivot_final <= 6'd0;
    end else if (start) begin
      pivot_final <= 6'd1;
    end else if (stream_issue && op_pivot_update) begin
      pivot_final[row] <= 1'b1;
    end
  end

  // Issue a reciprocal square root once its pivot is final
  logic [2:0]  root_count;
  logic [5:0]  pivot_address;
  logic [31:0] pivot;
  logic        root_issue;
  logic        pivot_above_floor;

  always_comb begin
    case (root_count)
      3'd0: pivot_address = 6'd0;
      3'd1: pivot_address = 6'd2;
      3'd2: pivot_address = 6'd5;
      3'd3: pivot_address = 6'd9;
      3'd4: pivot_address = 6'd14;
      default: pivot_address = 6'd20;
    endcase
  end

  assign pivot = operands[pivot_address];

  logic pivot_ready;

  always_comb begin
    case (root_count)
      3'd0: pivot_ready = pivot_final[0];
      3'd1: pivot_ready = pivot_final[1];
      3'd2: pivot_ready = pivot_final[2];
      3'd3: pivot_ready = pivot_final[3];
      3'd4: pivot_ready = pivot_final[4];
      3'd5: pivot_ready = pivot_final[5];
      default: pivot_ready = 1'b0;
    endcase
  end

  assign root_issue = solving && pivot_ready && !pending_table[pivot_address];
  assign pivot_above_floor = !pivot[31] && pivot[30:0] > PIVOT_FLOOR[30:0]
                          && !(pivot[30:23] == 8'hFF && pivot[22:0] != 23'd0);

  logic singular;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      root_count <= 3'd0;
      singular <= 1'b0;
    end else if (start) begin
      root_count <= 3'd0;
      singular <= 1'b0;
    end else if (root_issue) begin
      root_count <= root_count + 3'd1;
      if (!pivot_above_floor) begin
        singular <= 1'b1;
      end
    end
  end

  // Multiply and add
  logic [5:0]  issue_a;
  logic [5:0]  issue_b;
  logic [5:0]  issue_c;
  logic        issue_negate;
  logic        fma_out_valid;
  logic [4:0]  fma_out_tag;
  logic [31:0] fma_out_result;

  assign issue_a = inject_valid ? {1'b0, inject_dest} : op_a;
  assign issue_b = inject_valid ? ADDR_ONE : op_b;
  assign issue_c = inject_valid ? ADDR_RIDGE : op_c;
  assign issue_negate = !inject_valid && op_negate;

  cre_fp_fma #(
    .TAG_BITS (5)
  ) u_fma (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (inject_valid || stream_issue),
    .in_tag     (inject_valid ? inject_dest : op_dest[4:0]),
    .in_a       (operands[issue_a] ^ {issue_negate, 31'd0}),
    .in_b       (operands[issue_b]),
    .in_c       (operands[issue_c]),
    .out_valid  (fma_out_valid),
    .out_tag    (fma_out_tag),
    .out_result (fma_out_result)
  );

  // Take the reciprocal square roots
  logic        root_out_valid;
  logic [2:0]  root_out_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] root_out_result;
  /* verilator lint_on UNUSEDSIGNAL */

  cre_fp_rsqrt u_rsqrt (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (root_issue),
    .in_tag     (root_count),
    .in_value   (pivot),
    .out_valid  (root_out_valid),
    .out_tag    (root_out_tag),
    .out_result (root_out_result)
  );

  // Write the register file
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < WORDS; index++) begin
      if (fma_out_valid && {1'b0, fma_out_tag} == 6'(index)) begin
        registers[index] <= fma_out_result;
      end else if (load_valid && {1'b0, load_dest} == 6'(index)) begin
        registers[index] <= load_value;
      end
    end
    for (int index = 0; index < 6; index++) begin
      if (root_out_valid && root_out_tag == 3'(index)) begin
        roots[index] <= root_out_result[30:0];
      end
    end
  end

  // Update the scoreboard
  logic [REGISTERS-1:0] pending_next;

  always_comb begin
    pending_next = pending;
    for (int index = 0; index < REGISTERS; index++) begin
      if (load_valid && {1'b0, load_dest} == 6'(index) && !is_diagonal({1'b0, load_dest})) begin
        pending_next[index] = 1'b0;
      end
      if (fma_out_valid && {1'b0, fma_out_tag} == 6'(index)) begin
        pending_next[index] = 1'b0;
      end
      if (root_out_valid && ROOT_BASE + {3'd0, root_out_tag} == 6'(index)) begin
        pending_next[index] = 1'b0;
      end
      if (stream_issue && op_dest == 6'(index)) begin
        pending_next[index] = 1'b1;
      end
    end
    if (start) begin
      pending_next = '1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Start the weight conversion once the last write has landed
  logic       converting;
  logic [2:0] convert_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      converting <= 1'b0;
      convert_count <= 3'd0;
    end else if (start) begin
      converting <= 1'b0;
      convert_count <= 3'd0;
    end else if (solve_finished) begin
      converting <= 1'b1;
      convert_count <= 3'd0;
    end else if (converting) begin
      convert_count <= convert_count + 3'd1;
      if (convert_count == 3'd5) begin
        converting <= 1'b0;
      end
    end
  end

  // Round the weights to Q3.15
  logic        fixed_valid;
  logic [17:0] fixed_value;
  logic        fixed_saturated;
  logic        fixed_invalid;

  cre_fp_to_fixed u_to_fixed (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .in_valid      (converting),
    .in_value      (operands[RHS_BASE + {3'd0, convert_count}]),
    .out_valid     (fixed_valid),
    .out_fixed     (fixed_value),
    .out_saturated (fixed_saturated),
    .out_invalid   (fixed_invalid)
  );

  // Collect the weights
  logic [2:0]  fixed_count;
  logic [17:0] weights [0:5];
  logic        weight_saturated;
  logic        weight_invalid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fixed_count <= 3'd0;
      weight_saturated <= 1'b0;
      weight_invalid <= 1'b0;
    end else if (start) begin
      fixed_count <= 3'd0;
      weight_saturated <= 1'b0;
      weight_invalid <= 1'b0;
    end else if (fixed_valid) begin
      fixed_count <= fixed_count + 3'd1;
      weight_saturated <= weight_saturated || fixed_saturated;
      weight_invalid <= weight_invalid || fixed_invalid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 6; index++) begin
      if (fixed_valid && fixed_count == 3'(index)) begin
        weights[index] <= fixed_value;
      end
    end
  end

  // Pair each weight with its sum
  logic        term_valid;
  logic        term_last;
  logic [17:0] term_weight;
  logic [19:0] term_sum;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= fixed_valid;
      term_last <= fixed_valid && fixed_count == 3'd5;
    end
    term_weight <= fixed_value;
    term_sum <= sum_table[fixed_count];
  end

  // Form the partial products of q_k * S_k
  logic               partial_valid;
  logic               partial_last;
  logic signed [28:0] partial_low;
  logic signed [28:0] partial_high;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= term_valid;
      partial_last <= term_last;
    end
    partial_low <= $signed(term_weight) * $signed({1'b0, term_sum[9:0]});
    partial_high <= $signed(term_weight) * $signed({1'b0, term_sum[19:10]});
  end

  // Accumulate S_t * 2^15 minus each q_k * S_k
  logic signed [43:0] numerator;
  logic               numerator_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      numerator_done <= 1'b0;
    end else begin
      numerator_done <= partial_valid && partial_last;
    end
    if (solve_finished) begin
      numerator <= $signed({9'd0, sums[6], 15'd0});
    end else if (partial_valid) begin
      numerator <= numerator - 44'(partial_low) - (44'(partial_high) <<< 10);
    end
  end

  // Round the offset
  logic               offset_done;
  logic signed [22:0] offset_wide;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      offset_done <= 1'b0;
    end else begin
      offset_done <= numerator_done;
    end
    offset_wide <= 23'((numerator + 44'sd1048576) >>> 21);
  end

  // Saturate the offset
  logic [17:0] offset_value;
  logic        offset_saturated;
  logic [17:0] singular_offset;
  logic        tile_singular;

  always_comb begin
    offset_saturated = 1'b0;
    if (offset_wide > 23'sd131071) begin
      offset_value = 18'h1FFFF;
      offset_saturated = 1'b1;
    end else if (offset_wide < -23'sd131072) begin
      offset_value = 18'h20000;
      offset_saturated = 1'b1;
    end else begin
      offset_value = offset_wide[17:0];
    end
  end

  // A singular tile keeps no weight, so its offset is the rounded test mean
  assign singular_offset = 18'(({1'b0, sums[6]} + 21'd32) >> 6);
  assign tile_singular = singular || weight_invalid;

  // Hold the results
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sol_done <= 1'b0;
      solving <= 1'b0;
    end else begin
      sol_done <= offset_done;
      if (start) begin
        solving <= 1'b1;
      end else if (offset_done) begin
        solving <= 1'b0;
      end
    end
    if (offset_done) begin
      sol_slot <= slot;
      for (int index = 0; index < 6; index++) begin
        sol_weights[18*index +: 18] <= tile_singular ? 18'd0 : weights[index];
      end
      sol_offset <= tile_singular ? singular_offset : offset_value;
      sol_status <= {!tile_singular && offset_saturated, !tile_singular && weight_saturated, tile_singular};
    end
  end

endmodule
