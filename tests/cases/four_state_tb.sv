// Four-state reset check of the top
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int IDLE_CYCLES = 400;
  localparam int SETTLE_CYCLES = 4;
  localparam int ENGINE_ID = 32'h48584501;

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        pix_valid;
  logic [47:0] pix_data;
  logic        pix_frame_start;
  logic        pix_line_start;
  logic        res_valid;
  logic        res_ready;
  logic [23:0] res_height;
  logic [7:0]  res_quality;
  logic        res_last;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  hxe_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_frame_start(pix_frame_start),
    .pix_line_start(pix_line_start),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_height(res_height),
    .res_quality(res_quality),
    .res_last(res_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive aclk in the same step as clk, so that neither domain sees the other's new values early
  initial begin
    clk = 0;
    aclk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  int cycle;
  int errors;
  int unknown_samples;
  bit checking;
  string reported [$];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("FOUR-STATE ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic bit already_reported(string name);
    foreach (reported[i]) if (reported[i] == name) return 1;
    return 0;
  endfunction

  // Flag an unknown bit, once per output
  function automatic void check_known(string name, logic reduced);
    if (reduced === 1'bx) begin
      unknown_samples++;
      if (!already_reported(name)) begin
        reported.push_back(name);
        fail($sformatf("%s is unknown", name));
      end
    end
  endfunction

  // Sample every output in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      check_known("res_valid", ^res_valid);
      check_known("res_last", ^res_last);
      check_known("s_axi_awready", ^s_axi_awready);
      check_known("s_axi_wready", ^s_axi_wready);
      check_known("s_axi_bvalid", ^s_axi_bvalid);
      check_known("s_axi_bresp", ^s_axi_bresp);
      check_known("s_axi_arready", ^s_axi_arready);
      check_known("s_axi_rvalid", ^s_axi_rvalid);
      check_known("s_axi_rresp", ^s_axi_rresp);
      check_known("scan_out", ^scan_out);
      check_known("res_height", ^res_height);
      check_known("res_quality", ^res_quality);
      check_known("s_axi_rdata", ^s_axi_rdata);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Read one register over AXI, with the inputs changed away from the aclk edges
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge aclk);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 32);
    if (s_axi_arready !== 1'b1) fail("no AR handshake within 32 aclk cycles");
    @(negedge aclk);
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 32) begin
      @(posedge aclk);
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) fail("no read response within 32 aclk cycles");
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge aclk);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // Define every input, with both resets released
    rst_n = 1;
    aresetn = 1;
    pix_valid = 0;
    pix_data = '0;
    pix_frame_start = 0;
    pix_line_start = 0;
    res_ready = 1;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    unknown_samples = 0;
    checking = 0;

    // Assert both resets after the synchronizers have filled with the released level
    wait_cycles(8);
    @(negedge clk);
    $display("[cycle %0d] asserting rst_n and aresetn", cycle);
    rst_n = 0;
    aresetn = 0;
    wait_cycles(12);

    // Check the In reset values of the outputs
    @(negedge clk);
    if (res_valid !== 1'b0 || res_last !== 1'b0 || res_height !== '0 || res_quality !== '0)
      fail($sformatf("result outputs in reset: valid %b last %b height %h quality %h",
                     res_valid, res_last, res_height, res_quality));
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail($sformatf("AXI ready outputs in reset: awready %b wready %b arready %b",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    if (s_axi_bvalid !== 1'b0 || s_axi_bresp !== '0 || s_axi_rvalid !== 1'b0 || s_axi_rresp !== '0
        || s_axi_rdata !== '0)
      fail($sformatf("AXI responses in reset: bvalid %b bresp %b rvalid %b rresp %b rdata %h",
                     s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata));
    if (scan_out !== '0) fail($sformatf("scan_out in reset: %b", scan_out));
    $display("[cycle %0d] in-reset output values checked", cycle);

    // Release both resets and start sampling 4 cycles later
    rst_n = 1;
    aresetn = 1;
    $display("[cycle %0d] released rst_n and aresetn", cycle);
    wait_cycles(SETTLE_CYCLES);
    @(posedge clk);
    checking = 1;
    $display("[cycle %0d] sampling outputs every cycle", cycle);

    // Idle
    wait_cycles(IDLE_CYCLES);
    $display("[cycle %0d] %0d idle cycles done, %0d unknown samples", cycle, IDLE_CYCLES, unknown_samples);

    // Read the engine identifier
    axi_read(12'h000, data, response);
    $display("[cycle %0d] AXI read of ID: data %h response %b", cycle, data, response);
    if (data !== ENGINE_ID || response !== 2'b00)
      fail($sformatf("ID read %h response %b, expected %h response 00", data, response, ENGINE_ID));
    wait_cycles(20);

    checking = 0;
    $display("[cycle %0d] %0d unknown samples, %0d errors", cycle, unknown_samples, errors);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 2000.0);
    $display("FOUR-STATE FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
