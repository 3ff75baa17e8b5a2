// SRAM clock gate check

module sram_gate_check (
  input logic        chip_enable_in,
  input logic        write_enable_in,
  input logic [7:0]  address_in,
  input logic [63:0] write_data_in,
  input logic        test_enable_in
);

  // Toggle the clock on every step
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Drive the wrapper from flops, as the tile buffer does
  // Its pins then change only while the clock is high. The test enable is free too, since the gate passes every
  // clock while it is high.
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic        test_enable;

  always_ff @(posedge clk) begin
    chip_enable <= chip_enable_in;
    write_enable <= write_enable_in;
    address <= address_in;
    write_data <= write_data_in;
    test_enable <= test_enable_in;
  end

  logic [63:0] read_data;

  cre_sram_256x64 u_sram (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Follow one word as an ungated macro keeps it
  // The watched address and the word start free, with the word equal to the macro's power-up content there. Every
  // write to that address sets the word, and a read of it returns the word in the next cycle. After an idle cycle the
  // ungated macro's read data is unknown, so nothing is required of it there.
  logic [7:0]  watched;
  logic [63:0] word;
  logic        read_watched = 1'b0;
  logic        first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    first_step <= 1'b0;
    watched <= watched;
  end

  always_comb begin
    if (first_step) begin
      assume (u_sram.u_macro.memory[watched] == word);
    end
  end

  always_ff @(posedge clk) begin
    if (chip_enable && write_enable && address == watched) begin
      word <= write_data;
    end
    read_watched <= chip_enable && !write_enable && address == watched;
  end

  // Require the gated macro to store the word and to return it after a read
  always_comb begin
    assert (u_sram.u_macro.memory[watched] == word);
    if (read_watched) begin
      assert (read_data == word);
    end
  end

endmodule
