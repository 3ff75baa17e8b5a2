// Stream output FIFO

module cre_stream_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // Work out both outcomes from registers alone, and let out_ready pick one
  // at the end, because out_ready comes late from the port.
  logic             load_output;
  logic             has_entries;
  logic             bypass_if_load;
  logic [COUNT_BITS-1:0] count_if_load;
  logic [COUNT_BITS-1:0] count_if_hold;

  assign load_output    = !out_valid || out_ready;
  assign has_entries    = count != '0;
  assign bypass_if_load = !has_entries && in_valid;
  assign count_if_load  = count + COUNT_BITS'(in_valid && has_entries) - COUNT_BITS'(has_entries);
  assign count_if_hold  = count + COUNT_BITS'(in_valid);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (in_valid && !(load_output && bypass_if_load)) begin
        write_pointer <= advance(write_pointer);
      end
      if (load_output && has_entries) begin
        read_pointer <= advance(read_pointer);
      end
      count <= load_output ? count_if_load : count_if_hold;
      if (load_output) begin
        out_valid <= has_entries || in_valid;
      end
    end
  end

  // Write storage and the output register
  // The entry at the write pointer is free, so it is written on every input
  // beat, even one that goes straight to the output.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      storage[write_pointer] <= in_data;
    end
    if (load_output) begin
      if (has_entries) begin
        out_data <= storage[read_pointer];
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the overflow check at the first reset
  // Until then the count holds its power-up value, so a full count with a write there is no overflow.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // Flag an overflow, which the credit counting must prevent
  always_ff @(posedge clk) begin
    if (check_armed && rst_n && in_valid && count == COUNT_BITS'(DEPTH) && !(load_output && has_entries)) begin
      $error("cre_stream_fifo overflow");
    end
  end
`endif

endmodule
