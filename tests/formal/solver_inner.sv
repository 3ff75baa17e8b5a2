// Solver inner counter at start

module solver_inner_check #(
  parameter int SPACING = 1024,
  parameter int SETTLE = 300
) (
  input logic        reset_request,
  input logic        launch,
  input logic [29:0] word_in,
  input logic [1:0]  slot_in,
  input logic [31:0] ridge_in
);

  localparam int WORDS = 34;
  localparam int COUNT_LIMIT = 1023;

  // Toggle the core clock on every step
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Drive the solver from flops, as the core reset and the Gram do
  // The first cycle is in reset. The snapshot is the Gram's: 34 words on consecutive cycles, the first one flagged,
  // cleared by the core reset.
  logic        rst_n = 1'b0;
  logic        snap_valid = 1'b0;
  logic        snap_first = 1'b0;
  logic [5:0]  snap_count = 6'd0;
  logic [29:0] snap_word;
  logic [1:0]  snap_slot;
  logic [31:0] ridge;
  logic [10:0] since_first = 11'(COUNT_LIMIT);

  always_ff @(posedge clk) begin
    rst_n <= !reset_request;
    snap_word <= word_in;
    snap_slot <= slot_in;
    ridge <= ridge_in;
    if (!rst_n) begin
      snap_valid <= 1'b0;
      snap_first <= 1'b0;
      since_first <= 11'(COUNT_LIMIT);
    end else if (launch) begin
      snap_valid <= 1'b1;
      snap_first <= 1'b1;
      snap_count <= 6'd0;
      since_first <= 11'd0;
    end else begin
      if (snap_valid) begin
        snap_first <= 1'b0;
        snap_count <= snap_count + 6'd1;
        if (snap_count == 6'(WORDS - 1)) begin
          snap_valid <= 1'b0;
        end
      end
      if (since_first < 11'(COUNT_LIMIT)) begin
        since_first <= since_first + 11'd1;
      end
    end
  end

  // Space first words by a tile period at one lane
  // A snapshot follows each complete tile, and a tile is 1,024 beats of at most one a cycle. A reset in between clears
  // the spacing, which allows more than the Gram can do.
  always_comb begin
    if (launch) begin
      assume (since_first >= 11'(SPACING - 1));
    end
  end

  cre_solver u_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .snap_valid  (snap_valid),
    .snap_first  (snap_first),
    .snap_word   (snap_word),
    .snap_slot   (snap_slot),
    .ridge       (ridge),
    .sol_done    (),
    .sol_slot    (),
    .sol_weights (),
    .sol_offset  (),
    .sol_status  ()
  );

  // Require inner at 0 and no issue whenever start is high
  // Then the mutant that keeps inner at start steps exactly as the design from the first reset on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && u_solver.start) begin
      assert (u_solver.inner == 3'd0 && !u_solver.stream_issue);
    end
  end

  // Hold the snapshot to the cycles since its first word
  always_comb begin
    if (reset_seen) begin
      assert (snap_valid == (since_first < 11'(WORDS)));
      assert (!snap_valid || (snap_count == 6'(since_first) && snap_first == (since_first == 11'd0)));
    end
  end

  // Require the solver idle once SETTLE cycles have passed since a first word
  // These lemmas let induction span one solve instead of the whole spacing.
  always_comb begin
    if (reset_seen && since_first >= 11'(SETTLE)) begin
      assert (u_solver.phase == 3'd0 && u_solver.inner == 3'd0 && u_solver.pending == '0);
      assert (!u_solver.solving && !u_solver.converting && !u_solver.sol_done);
      assert (!u_solver.word_valid && !u_solver.center_valid && !u_solver.product_valid && !u_solver.inject_valid);
      assert (!u_solver.u_from_int.op_valid && !u_solver.u_from_int.norm_valid);
      assert (!u_solver.u_fma.op_valid && !u_solver.u_fma.s1_valid && !u_solver.u_fma.s2_valid
              && !u_solver.u_fma.s3_valid);
      assert (!u_solver.u_rsqrt.op_valid && u_solver.u_rsqrt.stage_valid == '0);
      assert (!u_solver.u_to_fixed.op_valid && !u_solver.u_to_fixed.sign_valid && !u_solver.u_to_fixed.shift_valid);
      assert (!u_solver.term_valid && !u_solver.partial_valid && !u_solver.numerator_done && !u_solver.offset_done);
    end
  end

endmodule
