// AXI4-Lite bench master and protocol checker

module hxe_axi_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Options of the next transfer
  int aw_delay;
  int w_delay;
  int response_delay;
  logic [15:0] delay_lfsr;
  bit checks_on;
  bit abort;
  int errors;

  // Handshake counts
  longint aw_count;
  longint w_count;
  longint b_count;
  longint ar_count;
  longint r_count;
  int reset_cycles;

  initial begin
    awvalid = 0;
    awaddr = '0;
    awprot = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    arprot = '0;
    rready = 0;
    aw_delay = 0;
    w_delay = 0;
    response_delay = 0;
    delay_lfsr = 16'hACE1;
    checks_on = 0;
    abort = 0;
    errors = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    reset_cycles = 0;
  end

  // Take a response zero to three cycles late, so that every run sees held responses
  function automatic int extra_delay();
    delay_lfsr = {delay_lfsr[14:0], delay_lfsr[15] ^ delay_lfsr[13] ^ delay_lfsr[12] ^ delay_lfsr[10]};
    return int'(delay_lfsr[1:0]);
  endfunction

  // Move to the middle of an aclk cycle, where the bench drives
  task automatic drive_point();
    @(negedge clk);
    if (!aclk) @(negedge clk);
  endtask

  // Write one register
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit now,
                       output logic [1:0] response);
    bit address_done;
    bit data_done;
    int cycle;
    address_done = 0;
    data_done = 0;
    cycle = 0;
    if (!now) drive_point();
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    response = 2'bxx;
    while (!(address_done && data_done) && !abort) begin
      if (!address_done && cycle >= aw_delay) awvalid = 1;
      if (!data_done && cycle >= w_delay) wvalid = 1;
      @(posedge aclk);
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      drive_point();
      if (address_done) awvalid = 0;
      if (data_done) wvalid = 0;
      cycle++;
    end
    awvalid = 0;
    wvalid = 0;
    repeat (response_delay + extra_delay()) begin
      @(posedge aclk);
      drive_point();
    end
    bready = 1;
    do @(posedge aclk); while (!bvalid && !abort);
    if (bvalid) response = bresp;
    drive_point();
    bready = 0;
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, input bit now, output logic [31:0] data, output logic [1:0] response);
    if (!now) drive_point();
    araddr = address;
    arvalid = 1;
    data = 'x;
    response = 2'bxx;
    do @(posedge aclk); while (!arready && !abort);
    drive_point();
    arvalid = 0;
    repeat (response_delay + extra_delay()) begin
      @(posedge aclk);
      drive_point();
    end
    rready = 1;
    do @(posedge aclk); while (!rvalid && !abort);
    if (rvalid) begin
      data = rdata;
      response = rresp;
    end
    drive_point();
    rready = 0;
  endtask

  // Count handshakes
  always @(posedge aclk) begin
    if (!aresetn) begin
      reset_cycles <= reset_cycles + 1;
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
      ar_count <= 0;
      r_count <= 0;
    end else begin
      reset_cycles <= 0;
      if (awvalid && awready) aw_count <= aw_count + 1;
      if (wvalid && wready) w_count <= w_count + 1;
      if (bvalid && bready) b_count <= b_count + 1;
      if (arvalid && arready) ar_count <= ar_count + 1;
      if (rvalid && rready) r_count <= r_count + 1;
    end
  end

  // Outputs are quiet from the third cycle of an AXI reset
  assert property (@(posedge aclk) disable iff (!checks_on)
                   !aresetn && reset_cycles >= 3 |-> !(awready || wready || arready || bvalid || rvalid))
    else begin
      errors++;
      $error("AXI: ready or valid high during aresetn");
    end

  // Responses stay, unchanged, until taken
  assert property (@(posedge aclk) disable iff (!checks_on || !aresetn) bvalid && !bready |=> bvalid && $stable(bresp))
    else begin
      errors++;
      $error("AXI: bvalid or bresp changed before bready");
    end

  assert property (@(posedge aclk) disable iff (!checks_on || !aresetn)
                   rvalid && !rready |=> rvalid && $stable(rdata) && $stable(rresp))
    else begin
      errors++;
      $error("AXI: rvalid, rdata or rresp changed before rready");
    end

  // Responses only answer accepted requests
  assert property (@(posedge aclk) disable iff (!checks_on || !aresetn) bvalid |-> aw_count > b_count && w_count > b_count)
    else begin
      errors++;
      $error("AXI: bvalid without an accepted write (aw %0d w %0d b %0d)", aw_count, w_count, b_count);
    end

  assert property (@(posedge aclk) disable iff (!checks_on || !aresetn) rvalid |-> ar_count > r_count)
    else begin
      errors++;
      $error("AXI: rvalid without an accepted read (ar %0d r %0d)", ar_count, r_count);
    end

endmodule
