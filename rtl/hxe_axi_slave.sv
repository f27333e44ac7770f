// AXI4-Lite slave

module hxe_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        core_released,
  input  logic        core_alive,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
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
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;

  logic        core_up;
  logic        awready_last;
  logic        wready_last;
  logic        arready_last;
  logic        address_held;
  logic        data_held;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic        address_accepted;
  logic        data_accepted;
  logic        read_accepted;
  logic        address_present;
  logic        data_present;

  // Capture the request channels at the pins
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  always_ff @(posedge aclk) begin
    awaddr_q <= s_axi_awaddr;
    wdata_q <= s_axi_wdata;
    wstrb_q <= s_axi_wstrb;
    araddr_q <= s_axi_araddr;
  end

  // Find the handshakes of the previous cycle
  assign address_accepted = awvalid_q & awready_last;
  assign data_accepted = wvalid_q & wready_last;
  assign read_accepted = arvalid_q & arready_last;

  // Execute a write once address and data are both in
  assign address_present = address_held | address_accepted;
  assign data_present = data_held | data_accepted;
  assign write_enable = address_present & data_present;
  assign write_address = address_held ? held_address : awaddr_q;
  assign write_data = data_held ? held_data : wdata_q;
  assign write_strobe = data_held ? held_strobe : wstrb_q;

  // Read in the cycle after the handshake, the same cycle in which a write takes effect
  assign read_address = araddr_q;

  // Track the core domain's reset through a timed register
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_alive;
    end
  end

  // Offer ready for one cycle at a time, because the valid inputs are seen a cycle late
  // The synchronized core reset closes the port two clk cycles before the
  // engine enters reset, so a ready already raised is taken in time.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      awready_last <= 1'b0;
      wready_last <= 1'b0;
      arready_last <= 1'b0;
    end else begin
      s_axi_awready <= core_up & core_released & ~s_axi_awready & ~address_present & ~s_axi_bvalid;
      s_axi_wready <= core_up & core_released & ~s_axi_wready & ~data_present & ~s_axi_bvalid;
      s_axi_arready <= core_up & core_released & ~s_axi_arready & ~read_accepted & ~s_axi_rvalid;
      awready_last <= s_axi_awready;
      wready_last <= s_axi_wready;
      arready_last <= s_axi_arready;
    end
  end

  // Hold an address or data beat that arrived alone
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= address_present & ~write_enable;
      data_held <= data_present & ~write_enable;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_accepted) begin
      held_address <= awaddr_q;
    end
    if (data_accepted) begin
      held_data <= wdata_q;
      held_strobe <= wstrb_q;
    end
  end

  // Hold each response until it is taken. The ready pin acts at this edge, because a registered
  // ready would show the response for one cycle more and the master would take it twice.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_bvalid <= write_enable | (s_axi_bvalid & ~s_axi_bready);
      if (write_enable) begin
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end
      s_axi_rvalid <= read_accepted | (s_axi_rvalid & ~s_axi_rready);
      if (read_accepted) begin
        s_axi_rdata <= read_data;
        s_axi_rresp <= read_error ? SLVERR : OKAY;
      end
    end
  end

endmodule
