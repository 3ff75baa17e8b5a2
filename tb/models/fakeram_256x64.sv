// Single-port 256 x 64 SRAM model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // The read data is valid only in the cycle after a read. After an idle cycle or a
  // write it is driven unknown, so that a reader capturing it at the wrong time fails.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int index = 0; index < 256; index++) begin
          memory[index] <= 'x;
        end
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
