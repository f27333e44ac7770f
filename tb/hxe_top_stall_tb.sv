// Result back-pressure bench of the top

module hxe_top_stall_tb;
  import hxe_bench_pkg::*;

  // Register offsets
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BEATS = 12'h00C;
  localparam logic [11:0] SCAN_FRAMES = 12'h010;
  localparam logic [11:0] FILTER = 12'h01C;
  localparam logic [11:0] PERIOD = 12'h020;
  localparam logic [11:0] PERIOD_RECIP = 12'h024;
  localparam logic [11:0] Z0 = 12'h028;
  localparam logic [11:0] LAG = 12'h02C;
  localparam logic [11:0] QUALITY = 12'h030;
  localparam logic [11:0] PROCESSED_PIXELS = 12'h044;
  localparam logic [11:0] DROPPED_PIXELS = 12'h048;
  localparam logic [11:0] BUFFER_OVERFLOWS = 12'h050;
  localparam logic [11:0] OVERRUN_FRAMES = 12'h054;
  localparam logic [11:0] RESULTS = 12'h058;
  localparam logic [1:0] OKAY = 2'd0;

  localparam int MAX_RESULTS = 4096;

  // Cycles after a drain's last result in which a further result counts as extra
  localparam int SETTLE_CYCLES = 24;
  localparam int QUIET_LIMIT = 200;
  localparam int EARLY_OFFSETS = 20;

  // Pins
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic pix_valid;
  logic [47:0] pix_data;
  logic pix_frame_start;
  logic pix_line_start;
  logic res_valid;
  logic res_ready;
  logic [23:0] res_height;
  logic [7:0] res_quality;
  logic res_last;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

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

  hxe_axi_master axi (
    .clk(clk),
    .aclk(aclk),
    .aresetn(aresetn),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .awprot(s_axi_awprot),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .arprot(s_axi_arprot),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  // Run control
  string test_name;
  string case_dir;
  real period_ns;
  longint cycle;
  int errors;
  bit checks_on;
  longint watchdog_cycles;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Clocks
  initial begin
    clk = 0;
    aclk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Model case
  logic [35:0] case_config [0:255];
  logic [51:0] case_pixels [0:8191];
  logic [39:0] case_results [0:MAX_RESULTS];
  logic [131:0] case_state [0:MAX_RESULTS];
  registers_t registers;
  int result_total;
  string case_files [4] = '{"_config.hex", "_pixels.hex", "_results.hex", "_state.hex"};

  // Stream driver
  typedef struct packed {
    logic valid;
    logic frame_start;
    logic line_start;
    logic [47:0] data;
  } beat_t;

  beat_t beat_queue [$];
  longint last_beat_cycle;

  always @(negedge clk) begin
    beat_t entry;
    if (beat_queue.size() > 0) begin
      entry = beat_queue.pop_front();
      pix_valid <= entry.valid;
      pix_frame_start <= entry.frame_start;
      pix_line_start <= entry.line_start;
      pix_data <= entry.data;
    end else begin
      pix_valid <= 0;
      pix_frame_start <= 0;
      pix_line_start <= 0;
      pix_data <= '0;
    end
  end

  always @(posedge clk) if (checks_on && pix_valid) last_beat_cycle = cycle;

  // Stall driver: res_ready is low at the edges from stall_start to stall_start + stall_length - 1
  longint stall_start;
  int stall_length;

  always @(negedge clk) res_ready <= !(stall_length > 0 && cycle >= stall_start && cycle < stall_start + stall_length);

  // Result monitor
  logic [32:0] seen [$];
  longint seen_cycle [$];
  longint first_valid_cycle;
  longint transfers;
  int quiet_cycles;

  always @(posedge clk) begin
    if (checks_on && res_valid && first_valid_cycle < 0) first_valid_cycle = cycle;
    if (checks_on && res_valid && res_ready) begin
      seen.push_back({res_last, res_quality, res_height});
      seen_cycle.push_back(cycle);
      transfers++;
    end
    if (!checks_on || res_valid || !res_ready) quiet_cycles = 0;
    else quiet_cycles++;
  end

  // res_valid holds with its result until res_ready
  assert property (@(posedge clk) disable iff (!checks_on)
                   res_valid && !res_ready |=> res_valid && $stable({res_last, res_quality, res_height}))
    else fail("res_valid dropped or the result changed while res_ready was low");

  // Drain timing and tallies
  longint latency;
  int drain_span;
  longint drain_results;
  longint drain_failures;

  // Register access
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi.write(address, data, 4'hF, 0, response);
    if (response !== OKAY) fail($sformatf("write %03h = %08h: response %b", address, data, response));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi.read(address, 0, data, response);
    if (response !== OKAY) fail($sformatf("read %03h: response %b", address, response));
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Take one register write into the case's settings
  function automatic void take_register(logic [11:0] address, logic [31:0] value);
    case (address)
      BEATS: registers.beats = int'(value[10:0]);
      SCAN_FRAMES: registers.scan_frames = int'(value[12:0]);
      FILTER: begin
        registers.lowpass_shift = int'(value[2:0]);
        registers.background_shift = int'(value[7:4]);
        registers.moment_shift = int'(value[9:8]);
      end
      PERIOD: registers.period = int'(value[15:0]);
      PERIOD_RECIP: registers.period_recip = int'(value[15:0]);
      Z0: registers.z0 = int'($signed(value[19:0]));
      LAG: registers.lag = int'(value[11:0]);
      QUALITY: begin
        registers.mod_threshold = int'(value[15:0]);
        registers.edge_frames = int'(value[23:16]);
        registers.order_margin = int'(value[31:24]);
      end
      default: ;
    endcase
  endfunction

  // Load the case files and hold the results to the bench's own refinement of the drained states
  task automatic load_case(input string name);
    string path;
    int index;
    refine_cfg_t cfg;
    longint height;
    longint quality;
    int mismatches;

    foreach (case_config[i]) case_config[i] = {4'hF, 32'h0};
    foreach (case_pixels[i]) case_pixels[i] = {4'hF, 48'h0};
    foreach (case_results[i]) case_results[i] = {4'hF, 36'h0};
    foreach (case_state[i]) case_state[i] = {4'hF, 128'h0};
    foreach (case_files[i]) begin
      path = {case_dir, "/", name, case_files[i]};
      if (!file_exists(path)) fail({"missing model file ", path});
    end
    $readmemh({case_dir, "/", name, "_config.hex"}, case_config);
    $readmemh({case_dir, "/", name, "_pixels.hex"}, case_pixels);
    $readmemh({case_dir, "/", name, "_results.hex"}, case_results);
    $readmemh({case_dir, "/", name, "_state.hex"}, case_state);

    // settings
    registers = default_registers();
    index = 0;
    while (index < 254 && case_config[index][35:32] == 0 && case_config[index][31:0] != 32'hFFFFFFFF) begin
      take_register(case_config[index][11:0], case_config[index + 1][31:0]);
      index += 2;
    end
    if (case_config[index] != 36'h0FFFFFFFF) fail({name, "_config.hex does not end with 0FFFFFFFF"});
    result_total = 4 * registers.beats;
    if (result_total > MAX_RESULTS || registers.scan_frames * registers.beats > 8192)
      fail($sformatf("%s: N = %0d with %0d frames does not fit the bench", name, registers.beats, registers.scan_frames));
    if (case_pixels[registers.scan_frames * registers.beats - 1][51:48] != 0) fail({name, "_pixels.hex is short"});

    // expected results
    cfg.period = registers.period;
    cfg.period_recip = registers.period_recip;
    cfg.z0 = registers.z0;
    cfg.lag = registers.lag;
    cfg.mod_threshold = registers.mod_threshold;
    cfg.edge_frames = registers.edge_frames;
    cfg.order_margin = registers.order_margin;
    cfg.scan_frames = registers.scan_frames;
    mismatches = 0;
    for (int i = 0; i < result_total; i++) begin
      if (case_results[i][39:36] != 0 || case_state[i][131:128] != 0) begin
        fail($sformatf("%s: the model files end at result %0d of %0d", name, i, result_total));
        break;
      end
      refine(case_state[i][127:0], 0, cfg, height, quality);
      if (case_results[i][31:0] != {quality[7:0], height[23:0]} || case_results[i][32] != (i == result_total - 1)) begin
        if (mismatches < 3) fail($sformatf("%s: result %0d = %09h in the file, %09h from its state", name, i,
                                           case_results[i][32:0], {i == result_total - 1, quality[7:0], height[23:0]}));
        mismatches++;
      end
    end
    if (case_results[result_total][39:36] == 0) fail({name, "_results.hex has more lines than 4N"});
    note($sformatf("case %s: N = %0d, %0d frames, %0d results, refinement of the states agrees", name, registers.beats,
                   registers.scan_frames, result_total));
  endtask

  task automatic configure();
    int index;
    index = 0;
    while (index < 254 && case_config[index][35:32] == 0 && case_config[index][31:0] != 32'hFFFFFFFF) begin
      bus_write(case_config[index][11:0], case_config[index + 1][31:0]);
      index += 2;
    end
  endtask

  // Arm, wait for the arm to take effect, and send the whole scan without blanking inside a frame
  task automatic send_scan();
    logic [31:0] status;
    int polls;
    beat_t entry;

    bus_write(CONTROL, 32'h1);
    polls = 0;
    do begin
      bus_read(STATUS, status);
      polls++;
    end while (!status[0] && polls < 20);
    if (!status[0]) fail($sformatf("STATUS %08h, the arm never took effect", status));

    // Start every scan at the same aclk phase, so that every drain runs alike
    repeat (16) @(posedge clk);
    @(posedge aclk);
    for (int f = 0; f < registers.scan_frames; f++) begin
      for (int k = 0; k < registers.beats; k++) begin
        entry.valid = 1;
        entry.frame_start = k == 0;
        entry.line_start = k % 8 == 0;
        entry.data = case_pixels[f * registers.beats + k][47:0];
        beat_queue.push_back(entry);
      end
      entry = '0;
      repeat (2) beat_queue.push_back(entry);
    end
    while (beat_queue.size() > 0) @(posedge clk);
    @(posedge clk);
  endtask

  // Compare one drain with the model, result by result
  function automatic bit check_drain(string what);
    int index;
    int lasts;
    string places;
    index = 0;
    while (index < seen.size() && index < result_total
           && seen[index] == case_results[index][32:0]) index++;
    if (index == result_total && seen.size() == result_total) return 1;

    if (seen.size() != result_total)
      fail($sformatf("%s: %0d results, expected %0d", what, seen.size(), result_total));
    if (index < seen.size() && index < result_total) begin
      if (index + 1 < result_total && seen[index] == case_results[index + 1][32:0])
        fail($sformatf("%s: result %0d lost (the next one came in its place at cycle %0d)", what, index,
                       seen_cycle[index]));
      else if (index > 0 && seen[index] == case_results[index - 1][32:0])
        fail($sformatf("%s: result %0d repeated at cycle %0d", what, index - 1, seen_cycle[index]));
      else
        fail($sformatf("%s: result %0d = %09h at cycle %0d, expected %09h", what, index, seen[index],
                       seen_cycle[index], case_results[index][32:0]));
    end
    lasts = 0;
    places = "";
    foreach (seen[i]) begin
      if (seen[i][32]) begin
        lasts++;
        places = {places, $sformatf(" %0d", i)};
      end
    end
    if (lasts != 1 || seen.size() == 0 || !seen[seen.size() - 1][32])
      fail($sformatf("%s: res_last on result%s of %0d, expected on result %0d only", what,
                     lasts == 0 ? "s none" : places, seen.size(), result_total - 1));
    return 0;
  endfunction

  // Run one scan and drain it with res_ready low for hold cycles from offset cycles after its first result.
  // A negative offset starts the stall before the first result, which may then come later.
  task automatic drain_once(input int offset, input int hold, output bit passed);
    longint deadline;
    string what;
    seen.delete();
    seen_cycle.delete();
    first_valid_cycle = -1;
    stall_length = 0;
    send_scan();

    // place the stall from the reference drain's latency
    if (hold > 0) begin
      stall_start = last_beat_cycle + latency + offset;
      if (stall_start <= cycle + 1) fail($sformatf("stall at cycle %0d set too late", stall_start));
      stall_length = hold;
    end

    // A drain that lost a result ends when the pins have been quiet for a while with res_ready high
    deadline = last_beat_cycle + 8 * result_total + hold + 2000;
    while (seen.size() < result_total && cycle < deadline && !(first_valid_cycle >= 0 && quiet_cycles > QUIET_LIMIT))
      @(posedge clk);
    repeat (SETTLE_CYCLES) @(posedge clk);
    stall_length = 0;

    what = hold > 0 ? $sformatf("stall of %0d at offset %0d", hold, offset) : "reference drain";
    passed = 1;
    if (hold > 0 && offset >= 0 && first_valid_cycle != last_beat_cycle + latency) begin
      fail($sformatf("%s: first result %0d cycles after the last beat, %0d in the reference drain, so the stall is off",
                     what, first_valid_cycle - last_beat_cycle, latency));
      passed = 0;
    end
    if (!check_drain(what)) passed = 0;
    drain_results += seen.size();
    if (!passed) drain_failures++;
  endtask

  // Drain once with res_ready high and take the drain's timing as the reference
  task automatic reference_drain();
    bit passed;
    int gaps;
    string pattern;
    latency = 0;
    drain_once(0, 0, passed);
    if (first_valid_cycle < 0 || seen.size() == 0) begin
      fail("reference drain: no result");
      latency = 60;
      drain_span = result_total;
      return;
    end
    latency = first_valid_cycle - last_beat_cycle;
    drain_span = int'(seen_cycle[seen.size() - 1] - first_valid_cycle) + 1;
    gaps = drain_span - seen.size();
    note($sformatf("reference drain: first result %0d cycles after the last beat, %0d results over %0d cycles, %0d without one",
                   latency, seen.size(), drain_span, gaps));
    pattern = "";
    for (int i = 1; i < seen.size(); i++) begin
      if (seen_cycle[i] != seen_cycle[i - 1] + 1)
        pattern = {pattern, $sformatf(" %0d to %0d", seen_cycle[i - 1] - first_valid_cycle + 1, seen_cycle[i] - first_valid_cycle - 1)};
    end
    if (gaps > 0) note({"reference drain: no result at offsets", pattern});
  endtask

  // Every hold at every offset in the list
  task automatic sweep(input int holds [$], input int offsets [$], input string where);
    bit passed;
    longint failed_before;
    foreach (holds[h]) begin
      failed_before = drain_failures;
      foreach (offsets[i]) drain_once(offsets[i], holds[h], passed);
      note($sformatf("res_ready low for %0d at %s: %0d drains, %0d failed", holds[h], where, offsets.size(),
                     drain_failures - failed_before));
    end
  endtask

  // Counters against what crossed the pins
  task automatic check_counters(input longint scans);
    logic [31:0] data;
    bus_read(RESULTS, data);
    if (longint'(data) != transfers) fail($sformatf("RESULTS = %0d, %0d results crossed the pins", data, transfers));
    bus_read(PROCESSED_PIXELS, data);
    if (longint'(data) != scans * 4 * registers.beats * registers.scan_frames)
      fail($sformatf("PROCESSED_PIXELS = %0d, expected %0d", data, scans * 4 * registers.beats * registers.scan_frames));
    bus_read(DROPPED_PIXELS, data);
    if (data != 0) fail($sformatf("DROPPED_PIXELS = %0d", data));
    bus_read(OVERRUN_FRAMES, data);
    if (data != 0) fail($sformatf("OVERRUN_FRAMES = %0d", data));
    bus_read(BUFFER_OVERFLOWS, data);
    if (data != 0) fail($sformatf("BUFFER_OVERFLOWS = %0d", data));
    note($sformatf("counters: %0d results, %0d pixels processed over %0d scans", transfers,
                   scans * 4 * registers.beats * registers.scan_frames, scans));
  endtask

  // Main
  initial begin
    int holds [$];
    int offsets [$];
    int middle;
    longint scans;

    rst_n = 1;
    aresetn = 1;
    pix_valid = 0;
    pix_data = '0;
    pix_frame_start = 0;
    pix_line_start = 0;
    res_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    checks_on = 0;
    last_beat_cycle = 0;
    stall_start = 0;
    stall_length = 0;
    first_valid_cycle = -1;
    transfers = 0;
    quiet_cycles = 0;
    drain_results = 0;
    drain_failures = 0;
    latency = 0;
    drain_span = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "n16";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    watchdog_cycles = 400000;
    note($sformatf("test %s, clock %0.3f ns", test_name, period_ns));

    // reset both domains, starting with both released so that the synchronizers see them fall
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    aresetn = 0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    aresetn = 1;
    repeat (12) @(posedge clk);
    checks_on = 1;
    axi.checks_on = 1;

    case (test_name)
      "n16": begin
        load_case("stall_n16");
        holds = '{1, 2, 8, 20};
      end
      "n1024_short": begin
        load_case("stall_n1024");
        holds = '{1, 2};
      end
      "n1024_long": begin
        load_case("stall_n1024");
        holds = '{8, 20};
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      configure();
      reference_drain();

      // At N = 16 every offset from the first result to the last, and stalls that end before the first
      // result or are still on when it comes. At N = 1,024 one round of the four lanes at the start, in the
      // middle and at the end of the drain, so with the first and the last result.
      if (registers.beats <= 64) begin
        for (int offset = -EARLY_OFFSETS; offset < drain_span; offset++) offsets.push_back(offset);
        sweep(holds, offsets, $sformatf("every offset %0d to %0d", -EARLY_OFFSETS, drain_span - 1));
      end else begin
        middle = (drain_span / 2) & ~3;
        for (int offset = 0; offset < 4; offset++) offsets.push_back(offset);
        for (int offset = middle; offset < middle + 4; offset++) offsets.push_back(offset);
        for (int offset = drain_span - 4; offset < drain_span; offset++) offsets.push_back(offset);
        sweep(holds, offsets, $sformatf("offsets 0 to 3, %0d to %0d and %0d to %0d", middle, middle + 3,
                                        drain_span - 4, drain_span - 1));
      end
      scans = 1 + holds.size() * offsets.size();
      check_counters(scans);
      note($sformatf("%0d drains, %0d results checked, %0d drains failed", scans, drain_results, drain_failures));
    end

    // nothing may be left over
    repeat (50) @(posedge clk);
    if (seen.size() > result_total) fail($sformatf("%0d results after the last drain", seen.size() - result_total));
    errors += axi.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    @(posedge clk);
    while (cycle < watchdog_cycles && errors < 1000) @(posedge clk);
    if (errors >= 1000) $display("BENCH FAIL: stopped after %0d errors", errors);
    else $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
