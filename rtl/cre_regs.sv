// Register port

module cre_regs #(
  parameter int LANES = 2
) (
  input  logic        clk_reg,
  input  logic        s_axi_aresetn,
  input  logic        rst_n_port,
  input  logic        core_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [31:0] tiles_in,
  input  logic [31:0] tiles_out,
  input  logic [31:0] framing_errors,
  input  logic [31:0] dropped_beats,
  input  logic [31:0] singular_count,
  input  logic [8:0]  status,

  output logic [31:0] act_ridge,
  output logic [9:0]  act_thresh_pos,
  output logic [9:0]  act_thresh_neg,
  output logic [2:0]  clear_req
);

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_PARAMS        = 10'h001;
  localparam logic [9:0] ADDR_APPLY         = 10'h004;
  localparam logic [9:0] ADDR_RIDGE         = 10'h008;
  localparam logic [9:0] ADDR_THRESH        = 10'h009;
  localparam logic [9:0] ADDR_ACTIVE_RIDGE  = 10'h00C;
  localparam logic [9:0] ADDR_ACTIVE_THRESH = 10'h00D;
  localparam logic [9:0] ADDR_TILES_IN      = 10'h010;
  localparam logic [9:0] ADDR_TILES_OUT     = 10'h011;
  localparam logic [9:0] ADDR_FRAMING       = 10'h012;
  localparam logic [9:0] ADDR_DROPPED       = 10'h013;
  localparam logic [9:0] ADDR_SINGULAR      = 10'h014;
  localparam logic [9:0] ADDR_STATUS        = 10'h018;

  localparam logic [31:0] ENGINE_ID     = 32'h4352_4531;
  localparam logic [31:0] RIDGE_RESET   = 32'h3C80_0000;
  localparam logic [9:0]  THRESH_RESET  = 10'd64;

  // Port open only outside both resets. The rst_n port is sampled directly
  // so that the port closes before the core's internal reset begins, and the
  // registered core reset keeps it closed until that reset has ended.
  logic core_reset_done;
  logic port_open;

  always_ff @(posedge clk_reg) begin
    core_reset_done <= core_rst_n;
  end

  always_ff @(posedge clk_reg) begin
    port_open <= s_axi_aresetn && rst_n_port && core_reset_done;
  end

  // Write channel state
  logic        have_address;
  logic        have_data;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic        write_response;

  assign s_axi_awready = port_open && !have_address && !write_response;
  assign s_axi_wready  = port_open && !have_data && !write_response;

  logic        address_taken;
  logic        data_taken;
  logic        write_now;
  logic [9:0]  write_address;
  logic [31:0] write_data;

  assign address_taken = s_axi_awvalid && s_axi_awready;
  assign data_taken    = s_axi_wvalid && s_axi_wready;
  assign write_now     = (have_address || address_taken) && (have_data || data_taken);
  assign write_address = have_address ? held_address : s_axi_awaddr[11:2];
  assign write_data    = have_data ? held_data : s_axi_wdata;

  // Accept address and data in either order
  always_ff @(posedge clk_reg) begin
    if (!s_axi_aresetn) begin
      have_address   <= 1'b0;
      have_data      <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (write_now) begin
        have_address   <= 1'b0;
        have_data      <= 1'b0;
        write_response <= 1'b1;
      end else begin
        if (address_taken) begin
          have_address <= 1'b1;
        end
        if (data_taken) begin
          have_data <= 1'b1;
        end
        if (s_axi_bready) begin
          write_response <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (address_taken) begin
      held_address <= s_axi_awaddr[11:2];
    end
    if (data_taken) begin
      held_data <= s_axi_wdata;
    end
  end

  assign s_axi_bvalid = write_response;
  assign s_axi_bresp  = 2'b00;

  // Shadow and active configuration
  logic [31:0] shadow_ridge;
  logic [9:0]  shadow_thresh_pos;
  logic [9:0]  shadow_thresh_neg;

  always_ff @(posedge clk_reg) begin
    if (!s_axi_aresetn) begin
      shadow_ridge      <= RIDGE_RESET;
      shadow_thresh_pos <= THRESH_RESET;
      shadow_thresh_neg <= THRESH_RESET;
      act_ridge         <= RIDGE_RESET;
      act_thresh_pos    <= THRESH_RESET;
      act_thresh_neg    <= THRESH_RESET;
    end else if (write_now) begin
      if (write_address == ADDR_RIDGE) begin
        shadow_ridge <= write_data;
      end
      if (write_address == ADDR_THRESH) begin
        shadow_thresh_pos <= write_data[9:0];
        shadow_thresh_neg <= write_data[25:16];
      end
      if (write_address == ADDR_APPLY && write_data[0]) begin
        act_ridge      <= shadow_ridge;
        act_thresh_pos <= shadow_thresh_pos;
        act_thresh_neg <= shadow_thresh_neg;
      end
    end
  end

  // Raise each cleared bit for one register clock cycle. A register reset
  // only lowers the request, so it never looks like a clear to the core.
  always_ff @(posedge clk_reg) begin
    if (!s_axi_aresetn) begin
      clear_req <= 3'b000;
    end else if (write_now && write_address == ADDR_STATUS) begin
      clear_req <= write_data[2:0];
    end else begin
      clear_req <= 3'b000;
    end
  end

  // Read data from the values before this edge
  logic [31:0] read_value;
  logic        read_response;

  always_comb begin
    case (s_axi_araddr[11:2])
      ADDR_ID:            read_value = ENGINE_ID;
      ADDR_PARAMS:        read_value = 32'(LANES);
      ADDR_RIDGE:         read_value = shadow_ridge;
      ADDR_THRESH:        read_value = {6'd0, shadow_thresh_neg, 6'd0, shadow_thresh_pos};
      ADDR_ACTIVE_RIDGE:  read_value = act_ridge;
      ADDR_ACTIVE_THRESH: read_value = {6'd0, act_thresh_neg, 6'd0, act_thresh_pos};
      ADDR_TILES_IN:      read_value = tiles_in;
      ADDR_TILES_OUT:     read_value = tiles_out;
      ADDR_FRAMING:       read_value = framing_errors;
      ADDR_DROPPED:       read_value = dropped_beats;
      ADDR_SINGULAR:      read_value = singular_count;
      ADDR_STATUS:        read_value = {23'd0, status};
      default:            read_value = 32'd0;
    endcase
  end

  assign s_axi_arready = port_open && !read_response;

  always_ff @(posedge clk_reg) begin
    if (!s_axi_aresetn) begin
      read_response <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_response <= 1'b1;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rvalid = read_response;
  assign s_axi_rresp  = 2'b00;

  logic unused_inputs;
  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_wstrb, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule
