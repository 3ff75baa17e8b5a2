// Event counters and sticky status

module cre_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tile_start,
  input  logic        framing_error,
  input  logic        dropped_beat,
  input  logic        solve_done,
  input  logic [2:0]  solve_status,
  input  logic        tile_out,
  input  logic        residual_saturated,
  input  logic        busy,
  input  logic [2:0]  clear_req,

  output logic [31:0] tiles_in,
  output logic [31:0] tiles_out,
  output logic [31:0] framing_errors,
  output logic [31:0] dropped_beats,
  output logic [31:0] singular_count,
  output logic [8:0]  status
);

  // Find the rising edge of each clear request. The copy and its history
  // have no reset, so neither reset can make an edge.
  logic [2:0] clear_copy;
  logic [2:0] clear_history;
  logic [2:0] clear_pulse;

  always_ff @(posedge clk) begin
    clear_copy    <= clear_req;
    clear_history <= clear_copy;
  end

  assign clear_pulse = clear_copy & ~clear_history;

  // Collect the sticky events
  logic singular_event;
  logic [2:0] event_bits;

  assign singular_event = solve_done && solve_status[0];
  assign event_bits[0]  = framing_error;
  assign event_bits[1]  = singular_event;
  assign event_bits[2]  = (solve_done && (solve_status[1] || solve_status[2])) || residual_saturated;

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_in       <= '0;
      tiles_out      <= '0;
      framing_errors <= '0;
      dropped_beats  <= '0;
      singular_count <= '0;
    end else begin
      tiles_in       <= tiles_in + 32'(tile_start);
      tiles_out      <= tiles_out + 32'(tile_out);
      framing_errors <= framing_errors + 32'(framing_error);
      dropped_beats  <= dropped_beats + 32'(dropped_beat);
      singular_count <= singular_count + 32'(singular_event);
    end
  end

  // Keep sticky bits, a new event winning over a clear
  logic [2:0] sticky;
  logic       busy_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky     <= 3'b000;
      busy_level <= 1'b0;
    end else begin
      sticky     <= (sticky & ~clear_pulse) | event_bits;
      busy_level <= busy;
    end
  end

  assign status = {busy_level, 5'd0, sticky};

endmodule
