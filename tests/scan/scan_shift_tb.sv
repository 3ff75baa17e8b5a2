// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int cycles;
  int response_file;
  string stimulus_name;
  string response_name;

  // Both clock ports run at the shift period in phase
  always #(HALF_PERIOD) clk = ~clk;

  cre_top dut (
    .clk(clk),
    .clk_reg(clk),
    .rst_n(1'b1),
    .s_axi_aresetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .px_valid(1'b0),
    .px_ready(),
    .px_data('0),
    .px_sot(1'b0),
    .px_eol(1'b0),
    .res_tvalid(),
    .res_tready(1'b1),
    .res_tdata(),
    .res_tlast(),
    .rec_tvalid(),
    .rec_tready(1'b1),
    .rec_tdata(),
    .rec_tlast(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_awprot('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_arprot('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp()
  );

  initial begin
    // Read the stimulus
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift: +stimulus, +response and +cycles are needed");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_name, stimulus, 0, cycles - 1);
    response_file = $fopen(response_name, "w");
    if (response_file == 0) begin
      $display("scan shift: cannot write %s", response_name);
      $fatal(1);
    end

    // Apply one bit a chain on each falling edge and record what the chains shift out, unknown bits included
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(response_file, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 200 == 0) $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end
    @(negedge clk);
    $fwrite(response_file, "%b\n", scan_out);
    $fclose(response_file);
    $display("scan shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
