// Height extraction engine top bench

module hxe_top_tb;
  import hxe_bench_pkg::*;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BEATS = 12'h00C;
  localparam logic [11:0] SCAN_FRAMES = 12'h010;
  localparam logic [11:0] PHASE0 = 12'h014;
  localparam logic [11:0] PHASE_STEP = 12'h018;
  localparam logic [11:0] FILTER = 12'h01C;
  localparam logic [11:0] PERIOD = 12'h020;
  localparam logic [11:0] PERIOD_RECIP = 12'h024;
  localparam logic [11:0] Z0 = 12'h028;
  localparam logic [11:0] LAG = 12'h02C;
  localparam logic [11:0] QUALITY = 12'h030;
  localparam logic [11:0] TIMEOUT = 12'h034;
  localparam logic [11:0] FRAME = 12'h040;
  localparam logic [11:0] PROCESSED_PIXELS = 12'h044;
  localparam logic [11:0] DROPPED_PIXELS = 12'h048;
  localparam logic [11:0] BUFFER_COLLISIONS = 12'h04C;
  localparam logic [11:0] BUFFER_OVERFLOWS = 12'h050;
  localparam logic [11:0] OVERRUN_FRAMES = 12'h054;
  localparam logic [11:0] RESULTS = 12'h058;

  localparam logic [31:0] ENGINE_ID = 32'h48584501;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Cycles a marker keeps away from a drain's end or an arm
  localparam int DRAIN_END_GUARD = 24;
  localparam int CONTROL_GUARD = 16;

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
  int seed;
  real period_ns;
  longint cycle;
  int errors;
  bit checks_on;
  longint watchdog_cycles;

  // Random numbers independent of the simulator
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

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

  // Engine model fed from the pins

  typedef enum int {MODE_IDLE, MODE_ARMED, MODE_SCAN} mode_t;

  registers_t registers;
  registers_t shadow;
  mode_t mode;
  bit pending_arm;
  bit config_error;
  bit overrun;
  bit overrun_recorded;
  longint overrun_due [$];
  int aclk_parity;
  bit draining;
  int drains_open;
  int frame;
  bit frame_open;
  int frame_beats;
  int frame_processed;
  bit frame_kept;
  bit first;
  bit complete_seen;
  int min_beats;
  longint cos_now;
  longint sin_now;
  int idle_cycles;
  longint processed_count;
  longint dropped_count;
  longint overrun_count;
  longint results_count;
  longint collisions_seen;
  logic [127:0] store [LANES][1024];
  bit store_valid [LANES][1024];
  int store_scan [LANES][1024];
  int scan_id;
  logic [33:0] expected [$];
  int scans_ended;
  int results_seen;
  longint last_result_cycle;
  longint control_done_cycle;
  bit control_busy;

  // Lane ports, seen through the checkers bound to every hxe_lane
  int lane_checker [LANES];
  bit lanes_watched;
  longint lane_beats_checked;
  hxe_lane_watch_pkg::lane_beat_t lane_expected [LANES][$];

  // Reference model cases
  logic [35:0] case_config [0:255];
  logic [51:0] case_pixels [0:16383];
  logic [39:0] case_results [0:4095];
  logic [131:0] case_state [0:4095];
  logic [55:0] case_stimulus [0:65535];
  bit case_compare;
  int case_result_index;
  string case_name;

  function automatic logic [11:0] lane_pixel(logic [47:0] data, int lane);
    return data[lane * 12 +: 12];
  endfunction

  function automatic filter_t shadow_filter();
    filter_t shifts;
    shifts.lowpass_shift = shadow.lowpass_shift;
    shifts.background_shift = shadow.background_shift;
    shifts.moment_shift = shadow.moment_shift;
    return shifts;
  endfunction

  function automatic refine_cfg_t shadow_refinement();
    refine_cfg_t cfg;
    cfg.period = shadow.period;
    cfg.period_recip = shadow.period_recip;
    cfg.z0 = shadow.z0;
    cfg.lag = shadow.lag;
    cfg.mod_threshold = shadow.mod_threshold;
    cfg.edge_frames = shadow.edge_frames;
    cfg.order_margin = shadow.order_margin;
    cfg.scan_frames = shadow.scan_frames;
    return cfg;
  endfunction

  function automatic void model_core_reset();
    mode = MODE_IDLE;
    pending_arm = 0;
    draining = 0;
    drains_open = 0;
    drain_released = 0;
    frame = 0;
    frame_open = 0;
    frame_beats = 0;
    idle_cycles = 0;
    processed_count = 0;
    dropped_count = 0;
    overrun_count = 0;
    results_count = 0;
    expected.delete();

    // An overrun event survives only if it reaches the register file by this edge, just after which the
    // core is cleared
    foreach (overrun_due[i]) if (overrun_due[i] <= cycle) overrun_recorded = 1;
    overrun_due.delete();
    overrun = overrun_recorded;
  endfunction

  // Count an overrun and note the aclk edge at which the register file takes it. That is the first aclk
  // edge at least three clk edges after the marker's, behind the frame control and the two-cycle stretch.
  function automatic void model_overrun();
    longint due;
    due = cycle + 3;
    if (due % 2 != aclk_parity) due++;
    overrun_due.push_back(due);
    overrun = 1;
    overrun_count++;
  endfunction

  function automatic void model_axi_reset();
    registers = default_registers();
    config_error = 0;
  endfunction

  // Arm at once only when no scan runs and every result has left; a pending arm also cancels a
  // continuous scan that still waits for its first marker
  function automatic void model_arm();
    if (mode == MODE_SCAN || draining) begin
      pending_arm = 1;
      if (mode == MODE_ARMED) mode = MODE_IDLE;
    end else begin
      shadow = registers;
      mode = MODE_ARMED;
    end
  endfunction

  // Queue the drain's results
  function automatic void model_drain();
    refine_cfg_t cfg;
    longint height;
    longint quality;
    bit last;
    bit undefined;
    cfg = shadow_refinement();
    for (int k = 0; k < shadow.beats; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // a pixel that no frame of this scan processed has no defined result beyond its dropped flag
        undefined = !store_valid[lane][k] || store_scan[lane][k] != scan_id;
        if (undefined) begin
          height = 0;
          quality = 1;
          if (k < min_beats) fail($sformatf("bench: lane %0d pixel %0d never processed but not dropped", lane, k));
        end else begin
          refine(store[lane][k], k >= min_beats, cfg, height, quality);
        end
        last = (k == shadow.beats - 1) && (lane == LANES - 1);
        expected.push_back({undefined, last, quality[7:0], height[23:0]});
        results_count++;

        // Hold the bench model to the reference model's files
        if (case_compare) begin
          if (case_results[case_result_index][39:36] != 0) begin
            fail($sformatf("%s_results.hex has fewer lines than the drain", case_name));
          end else if (!undefined && case_results[case_result_index][32:0] != {last, quality[7:0], height[23:0]}
                       || undefined && {case_results[case_result_index][32], case_results[case_result_index][24]} != {last, 1'b1}) begin
            fail($sformatf("bench model result %0d = %09h, model file %09h", case_result_index,
                           {last, quality[7:0], height[23:0]}, case_results[case_result_index][32:0]));
          end
          if (case_state[case_result_index][131:128] != 0) begin
            fail($sformatf("%s_state.hex has fewer lines than the drain", case_name));
          end else if (!undefined && case_state[case_result_index][127:0] != store[lane][k]) begin
            fail($sformatf("bench model state %0d = %032h, model file %032h", case_result_index,
                           store[lane][k], case_state[case_result_index][127:0]));
          end
          case_result_index++;
        end
      end
    end
  endfunction

  // A scan that ends while a drain still holds the lanes queues its own drain and ends continuous mode.
  // The bench cannot see the lanes become free before the drain's last result, so it counts a drain
  // until then and keeps markers out of the gap.
  function automatic void model_end_scan();
    bit queued;
    scans_ended++;
    queued = drains_open > 0;
    model_drain();
    drains_open++;
    draining = 1;
    if (registers.continuous && !pending_arm && !queued) mode = MODE_ARMED;
    else mode = MODE_IDLE;
  endfunction

  function automatic void model_end_frame();
    dropped_count += LANES * (shadow.beats - frame_processed);
    if (frame_processed < min_beats) min_beats = frame_processed;
    if (frame_kept && frame_processed == shadow.beats) complete_seen = 1;
    frame_open = 0;
    if (frame == shadow.scan_frames - 1) model_end_scan();
  endfunction

  function automatic void model_forward(logic [47:0] data);
    int k;
    k = frame_beats;
    frame_beats++;
    if (frame_kept) begin
      if (lanes_watched) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_expected[lane].push_back({12'(frame), 16'(cos_now), 16'(sin_now), first, k == 0, lane_pixel(data, lane)});
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        store[lane][k] = lane_update(store[lane][k], longint'(lane_pixel(data, lane)), longint'(frame & 12'hFFF),
                                     cos_now, sin_now, first, shadow_filter());
        if (first) store_valid[lane][k] = 1;
        else if (!store_valid[lane][k]) fail($sformatf("bench: lane %0d pixel %0d updated but never started", lane, k));
        store_scan[lane][k] = scan_id;
      end
      frame_processed++;
      processed_count += LANES;
    end
    if (frame_beats == shadow.beats) model_end_frame();
  endfunction

  function automatic void model_marker(logic [47:0] data);
    bit early;
    early = frame_open && frame_beats < shadow.beats;
    if (frame_open) model_end_frame();

    // start a scan or advance the frame index
    if (mode == MODE_ARMED) begin
      mode = MODE_SCAN;
      scan_id++;
      frame = 0;
      complete_seen = 0;
      min_beats = shadow.beats;
    end else if (mode == MODE_SCAN) begin
      frame++;
    end else begin
      if (pending_arm) model_overrun();
      return;
    end

    // decide whether the frame is processed
    frame_open = 1;
    frame_beats = 0;
    frame_processed = 0;
    frame_kept = !early && !draining;
    first = !complete_seen;
    rotate(longint'((shadow.phase0 + frame * shadow.phase_step) & 16'hFFFF), cos_now, sin_now);
    if (draining) model_overrun();
    model_forward(data);
  endfunction

  function automatic void model_beat(bit frame_start, logic [47:0] data);
    if (frame_open && frame_beats < shadow.beats && shadow.timeout != 0
        && idle_cycles > shadow.timeout - timeout_guard && idle_cycles < shadow.timeout + timeout_guard) begin
      fail($sformatf("bench: beat after %0d idle cycles is too close to the timeout of %0d", idle_cycles,
                     shadow.timeout));
    end
    idle_cycles = 0;
    if (frame_start) begin
      model_marker(data);
    end else if (mode == MODE_SCAN) begin
      if (!frame_open) dropped_count += LANES;
      else model_forward(data);
    end
  endfunction

  function automatic void model_idle();
    if (frame_open && frame_beats < shadow.beats && shadow.timeout != 0) begin
      idle_cycles++;
      if (idle_cycles >= shadow.timeout) model_end_frame();
    end
  endfunction

  function automatic void model_finish_drain();
    if (drains_open > 0) drains_open--;
    if (drains_open > 0) return;
    draining = 0;
    drain_released = 0;
    if (pending_arm && mode != MODE_SCAN) begin
      pending_arm = 0;
      shadow = registers;
      mode = MODE_ARMED;
    end
  endfunction

  // Register write as the register file takes it; returns the expected response
  function automatic logic [1:0] model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] value;
    int field_a;
    int field_b;
    int field_m;
    for (int i = 0; i < 4; i++) mask[i * 8 +: 8] = {8{strobe[i]}};
    value = (model_register_value(address) & ~mask) | (data & mask);
    case (address)
      CONTROL: begin
        if (strobe[0]) begin
          if (data[2]) begin
            processed_count = 0;
            dropped_count = 0;
            overrun_count = 0;
            results_count = 0;
            collisions_seen = 0;
          end
          registers.continuous = data[1];
          if (data[0]) model_arm();
        end
        return OKAY;
      end
      STATUS: begin
        if (strobe[0] && data[3]) begin
          overrun_recorded = 0;
          overrun = overrun_due.size() > 0;
        end
        if (strobe[0] && data[5]) config_error = 0;
        return OKAY;
      end
      BEATS: begin
        if (value[10:0] % 2 != 0 || value[10:0] < 16 || value[10:0] > 1024) begin
          config_error = 1;
          return SLVERR;
        end
        registers.beats = int'(value[10:0]);
        return OKAY;
      end
      SCAN_FRAMES: begin
        if (value[12:0] < 1 || value[12:0] > 4096) begin
          config_error = 1;
          return SLVERR;
        end
        registers.scan_frames = int'(value[12:0]);
        return OKAY;
      end
      PHASE0: begin
        registers.phase0 = int'(value[15:0]);
        return OKAY;
      end
      PHASE_STEP: begin
        registers.phase_step = int'(value[15:0]);
        return OKAY;
      end
      FILTER: begin
        field_a = int'(value[2:0]);
        field_b = int'(value[7:4]);
        field_m = int'(value[9:8]);
        if (field_a == 0 || field_b == 0 || field_m == 0) begin
          config_error = 1;
          return SLVERR;
        end
        registers.lowpass_shift = field_a;
        registers.background_shift = field_b;
        registers.moment_shift = field_m;
        return OKAY;
      end
      PERIOD: begin
        registers.period = int'(value[15:0]);
        return OKAY;
      end
      PERIOD_RECIP: begin
        registers.period_recip = int'(value[15:0]);
        return OKAY;
      end
      Z0: begin
        registers.z0 = int'($signed(value[19:0]));
        return OKAY;
      end
      LAG: begin
        registers.lag = int'(value[11:0]);
        return OKAY;
      end
      QUALITY: begin
        registers.mod_threshold = int'(value[15:0]);
        registers.edge_frames = int'(value[23:16]);
        registers.order_margin = int'(value[31:24]);
        return OKAY;
      end
      TIMEOUT: begin
        // A timeout under 16 cycles would let a pixel be read again before its write-back is visible,
        // so such values are refused like an illegal N.
        if (value[15:0] != 0 && value[15:0] < 16) begin
          config_error = 1;
          return SLVERR;
        end
        registers.timeout = int'(value[15:0]);
        return OKAY;
      end
      default: return SLVERR;
    endcase
  endfunction

  function automatic logic [31:0] model_register_value(logic [11:0] address);
    case (address)
      ID: return ENGINE_ID;
      CONTROL: return {30'd0, registers.continuous, 1'b0};
      STATUS: return {26'd0, config_error, 1'b0, overrun, pending_arm, draining, mode != MODE_IDLE};
      BEATS: return 32'(registers.beats);
      SCAN_FRAMES: return 32'(registers.scan_frames);
      PHASE0: return 32'(registers.phase0);
      PHASE_STEP: return 32'(registers.phase_step);
      FILTER: return 32'(registers.lowpass_shift | (registers.background_shift << 4) | (registers.moment_shift << 8));
      PERIOD: return 32'(registers.period);
      PERIOD_RECIP: return 32'(registers.period_recip);
      Z0: return 32'(registers.z0) & 32'hFFFFF;
      LAG: return 32'(registers.lag);
      QUALITY: return 32'(registers.mod_threshold | (registers.edge_frames << 16) | (registers.order_margin << 24));
      TIMEOUT: return 32'(registers.timeout);
      FRAME: return 32'(frame);
      PROCESSED_PIXELS: return 32'(processed_count);
      DROPPED_PIXELS: return 32'(dropped_count);
      BUFFER_OVERFLOWS: return 0;
      OVERRUN_FRAMES: return 32'(overrun_count);
      RESULTS: return 32'(results_count);
      default: return 0;
    endcase
  endfunction

  function automatic bit mapped(logic [11:0] address);
    if (address[1:0] != 2'b00) return 0;
    return address <= TIMEOUT || (address >= FRAME && address <= RESULTS);
  endfunction

  // Stream driver and monitors

  typedef struct packed {
    logic valid;
    logic frame_start;
    logic line_start;
    logic [47:0] data;
  } beat_t;

  beat_t beat_queue [$];
  bit junk_on_idle;
  bit hold_markers;
  int ready_percent;
  longint valid_beats;
  // rst_n as the pins captured it at the last nine clk edges, the latest in bit 0. Below, C and E are the
  // first edges at which the pins capture rst_n low and high again.
  logic [8:0] core_pins;
  int core_release_cycles;
  int axi_release_cycles;
  longint drain_result_start;
  longint drain_span;
  bit forked_done;
  logic [31:0] transfer_data;
  logic [1:0] transfer_response;
  bit drain_released;

  // Hold a marker back while results of a drain are leaving and while an arm is in flight, because the
  // specification leaves open whether such a frame is processed (the lanes are free before the last result).
  function automatic bit marker_safe();
    return !hold_markers && !control_busy && !(draining && drain_released)
        && cycle - last_result_cycle >= DRAIN_END_GUARD
        && cycle - control_done_cycle >= CONTROL_GUARD;
  endfunction

  // Drive one queued beat or an idle cycle at every falling edge
  always @(negedge clk) begin
    beat_t entry;
    if (beat_queue.size() > 0 && !(beat_queue[0].valid && beat_queue[0].frame_start && !marker_safe())) begin
      entry = beat_queue.pop_front();
      pix_valid <= entry.valid;
      pix_frame_start <= entry.frame_start || (!entry.valid && junk_on_idle && chance(5));
      pix_line_start <= entry.line_start || (!entry.valid && junk_on_idle && chance(5));
      pix_data <= (entry.valid || !junk_on_idle) ? entry.data : 48'(next_random());
    end else begin
      pix_valid <= 0;
      pix_frame_start <= junk_on_idle && chance(5);
      pix_line_start <= junk_on_idle && chance(5);
      if (junk_on_idle) pix_data <= 48'(next_random());
    end
  end

  // Result stream back-pressure
  always @(negedge clk) begin
    if (ready_percent >= 100) res_ready <= 1;
    else if (ready_percent <= 0) res_ready <= 0;
    else res_ready <= chance(ready_percent);
  end

  // Feed the scoreboard with what crossed the pins. The engine still works at C + 3 and is cleared just
  // after it, and its first working edge after the release is E + 4.
  always @(posedge clk) begin
    core_pins <= {core_pins[7:0], rst_n};
    if (!rst_n) core_release_cycles <= 0;
    else core_release_cycles <= core_release_cycles + 1;
    if (!core_pins[2]) begin
      model_core_reset();
    end else if (core_pins[3]) begin
      while (overrun_due.size() > 0 && overrun_due[0] <= cycle) begin
        overrun_recorded = 1;
        void'(overrun_due.pop_front());
      end
      if (pix_valid) begin
        valid_beats++;
        model_beat(pix_frame_start, pix_data);
      end else begin
        model_idle();
      end
    end
  end

  // Note which clk edges are aclk edges
  always @(posedge aclk) aclk_parity = int'(cycle % 2);

  // Find the checker bound to each lane
  function automatic void watch_lanes();
    int lane;
    foreach (lane_checker[i]) lane_checker[i] = -1;
    for (int index = 0; index < hxe_lane_watch_pkg::names.size(); index++) begin
      lane = hxe_lane_watch_pkg::lane_of(index);
      if (lane < 0 || lane_checker[lane] >= 0) fail({"lane port checker in an unknown place: ", hxe_lane_watch_pkg::names[index]});
      else lane_checker[lane] = index;
    end
    lanes_watched = hxe_lane_watch_pkg::names.size() == LANES && errors == 0;
    hxe_lane_watch_pkg::record_beats = lanes_watched;
    if (lanes_watched) note("lane ports checked at u_lane0 to u_lane3");
    else if (hxe_lane_watch_pkg::names.size() == 0) note("no lane port checker in this build, so the lane ports are not checked");
    else fail($sformatf("%0d lane port checkers bound, expected %0d", hxe_lane_watch_pkg::names.size(), LANES));
  endfunction

  // Compare the beats that each lane captured with the ones the scoreboard forwarded. A core reset
  // drops those in flight, so both sides are emptied until its release has settled.
  always @(negedge clk) begin
    hxe_lane_watch_pkg::lane_beat_t seen;
    hxe_lane_watch_pkg::lane_beat_t want;
    if (lanes_watched) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rst_n || core_release_cycles < 4) begin
          hxe_lane_watch_pkg::beats[lane_checker[lane]].delete();
          lane_expected[lane].delete();
        end
        while (hxe_lane_watch_pkg::beats[lane_checker[lane]].size() > 0) begin
          seen = hxe_lane_watch_pkg::beats[lane_checker[lane]].pop_front();
          if (lane_expected[lane].size() == 0) begin
            fail($sformatf("u_lane%0d captured a beat of frame %0d that no kept frame sent", lane, seen.frame));
          end else begin
            want = lane_expected[lane].pop_front();
            lane_beats_checked++;
            if (seen != want)
              fail($sformatf("u_lane%0d port: frame %0d cos %0d sin %0d first %0d start %0d pixel %03h, expected %s", lane,
                             seen.frame, $signed(seen.cosine), $signed(seen.sine), seen.first, seen.frame_start, seen.pixel,
                             $sformatf("frame %0d cos %0d sin %0d first %0d start %0d pixel %03h", want.frame,
                                       $signed(want.cosine), $signed(want.sine), want.first, want.frame_start, want.pixel)));
          end
        end
      end
    end
  end

  // Check every result and the stream rules
  always @(posedge clk) begin
    logic [32:0] word;
    logic [33:0] want;
    word = {res_last, res_quality, res_height};
    if (checks_on) begin
      if (draining && res_ready) drain_released = 1;
      if (rst_n && res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result height %06h quality %02h last %0d", res_height, res_quality, res_last));
        end else begin
          want = expected.pop_front();
          if (want[33] ? {word[32], word[24]} != {want[32], want[24]} : word != want[32:0]) begin
            fail($sformatf("result %0d: height %06h quality %02h last %0d, expected height %06h quality %02h last %0d",
                           results_seen, res_height, res_quality, res_last, want[23:0], want[31:24], want[32]));
          end
          if (drain_result_start < 0) drain_result_start = cycle;
          results_seen++;
          if (want[32]) begin
            drain_span = cycle - drain_result_start + 1;
            drain_result_start = -1;
            last_result_cycle <= cycle;
            model_finish_drain();
          end
        end
      end
    end
  end

  // res_valid holds with its result until res_ready
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                   res_valid && !res_ready |=> res_valid && $stable({res_last, res_quality, res_height}))
    else fail("res_valid dropped or the result changed while res_ready was low");

  // No result from C + 4 to E + 4
  assert property (@(posedge clk) disable iff (!checks_on) core_pins[4:3] != 2'b11 |-> !res_valid)
    else fail("res_valid high while the core domain is in reset");

  // No AXI transfer is accepted while either domain is in reset
  always @(posedge aclk) begin
    if (!aresetn) axi_release_cycles <= 0;
    else axi_release_cycles <= axi_release_cycles + 1;
    if (checks_on && !aresetn) model_axi_reset();
  end

  // The ready outputs are low from the first aclk edge after C + 1 until the second aclk edge after E + 4,
  // so they are checked at the aclk edges from C + 4 to E + 8. After a reset of three cycles or less they can
  // also rise at E + 2 to C + 5, and may then be high at E + 4 to C + 7, where rst_n was captured low only in
  // core_pins[6:4].
  assert property (@(posedge aclk) disable iff (!checks_on)
                   core_pins[8:3] != 6'b111111 && !(core_pins[8:7] == 2'b11 && core_pins[3])
                   |-> !(s_axi_awready || s_axi_wready || s_axi_arready))
    else fail("AXI ready high while the core domain is in reset");

  assert property (@(posedge aclk) disable iff (!checks_on)
                   aresetn && axi_release_cycles == 0 && axi.reset_cycles >= 3
                   |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
    else fail("AXI ready or valid high in the first cycle after aresetn");

  // Note the aclk edge of the latest handshake on each request channel
  longint aw_handshake_edge;
  longint w_handshake_edge;
  longint ar_handshake_edge;

  always @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready) aw_handshake_edge = cycle;
    if (s_axi_wvalid && s_axi_wready) w_handshake_edge = cycle;
    if (s_axi_arvalid && s_axi_arready) ar_handshake_edge = cycle;
  end

  // Register access

  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit now;
    bit raw;
    string name;
    int id;
  } access_t;

  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_CHECK = 2;

  access_t write_requests [$];
  access_t read_requests [$];
  int access_next_id;
  logic [31:0] access_data [int];
  logic [1:0] access_response [int];

  // Hand one transfer to the AXI servers; the answer is kept under the returned number
  function automatic int post_access(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit now,
                                     bit raw, string name);
    access_t request;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.now = now;
    request.raw = raw;
    request.name = name;
    request.id = access_next_id;
    access_next_id++;
    if (kind == ACCESS_WRITE) write_requests.push_back(request);
    else read_requests.push_back(request);
    return request.id;
  endfunction

  // Serve writes one at a time and apply them to the scoreboard
  initial begin
    access_t request;
    logic [1:0] response;
    logic [1:0] want;
    forever begin
      while (write_requests.size() == 0) @(negedge clk);
      request = write_requests.pop_front();
      if (request.address == CONTROL) control_busy = 1;
      axi.write(request.address, request.data, request.strobe, request.now, response);
      if (response === OKAY || response === SLVERR) begin
        want = model_write(request.address, request.data, request.strobe);
        if (!request.raw && response !== want)
          fail($sformatf("write %03h = %08h: response %0d, expected %0d", request.address, request.data, response, want));
      end else if (!request.raw) begin
        fail($sformatf("write %03h = %08h: no response", request.address, request.data));
      end
      if (request.address == CONTROL) begin
        control_busy = 0;
        control_done_cycle = cycle;
      end
      access_data[request.id] = 0;
      access_response[request.id] = response;
    end
  end

  // Serve reads one at a time and compare checked registers with the scoreboard
  initial begin
    access_t request;
    logic [31:0] data;
    logic [31:0] want;
    logic [1:0] response;
    forever begin
      while (read_requests.size() == 0) @(negedge clk);
      request = read_requests.pop_front();
      axi.read(request.address, request.now, data, response);
      if (!request.raw && response !== (mapped(request.address) ? OKAY : SLVERR))
        fail($sformatf("read %03h: response %0d", request.address, response));
      if (request.kind == ACCESS_CHECK) begin
        want = model_register_value(request.address);
        if (request.address == BUFFER_COLLISIONS && processed_count != 0) want = data;
        if (data !== want) fail($sformatf("%s: register %03h = %08h, expected %08h", request.name, request.address, data, want));
      end
      access_data[request.id] = data;
      access_response[request.id] = response;
    end
  end

  // Stimulus

  int blank_percent;
  int long_gap_percent;
  int frame_gap_max;
  int line_beats;
  int timeout_guard;
  bit noise_pixels;

  // Synthetic surfaces
  real surface_z [LANES][1024];
  real surface_sigma [LANES][1024];
  real surface_amplitude [LANES][1024];
  real surface_background [LANES][1024];
  real fringe_period;
  int surface_beats;

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(next_random() % 1000000) / 1000000.0;
  endfunction

  function automatic void make_surfaces(int beats, int frames, real amplitude_scale, real period_frames);
    fringe_period = period_frames;
    surface_beats = beats;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < beats; k++) begin
        surface_z[lane][k] = random_real(-2.0, real'(frames) + 2.0);
        surface_sigma[lane][k] = random_real(1.5, 6.0);
        surface_amplitude[lane][k] = amplitude_scale * random_real(20.0, 1500.0);
        surface_background[lane][k] = random_real(300.0, 2400.0);
      end
    end
  endfunction

  function automatic logic [11:0] synthetic_pixel(int lane, int k, int sample_frame);
    real offset;
    real value;
    offset = real'(sample_frame) - surface_z[lane][k];
    value = surface_background[lane][k]
          + surface_amplitude[lane][k] * $exp(-offset * offset / (2.0 * surface_sigma[lane][k] * surface_sigma[lane][k]))
            * $cos(2.0 * 3.141592653589793 * offset / fringe_period)
          + random_real(-3.0, 3.0);
    if (value < 0.0) value = 0.0;
    if (value > 4095.0) value = 4095.0;
    return 12'($rtoi(value + 0.5));
  endfunction

  function automatic logic [47:0] beat_data(int source_frame, int k);
    logic [47:0] data;
    for (int lane = 0; lane < LANES; lane++) data[lane * 12 +: 12] = synthetic_pixel(lane, k, source_frame);
    return data;
  endfunction

  function automatic void push_gap(int count);
    beat_t entry;
    entry.valid = 0;
    entry.frame_start = 0;
    entry.line_start = 0;
    entry.data = 0;
    repeat (count) beat_queue.push_back(entry);
  endfunction

  function automatic int random_gap(int blank, int long_gap);
    if (!chance(blank)) return 0;
    if (chance(long_gap)) return random_range(4, 24);
    return random_range(1, 3);
  endfunction

  typedef struct {
    int source_frame;
    int beats;
    bit marker;
    int blank;
    int long_gap;
    int frame_gap;
    bit noise;
  } frame_request_t;

  frame_request_t frame_requests [$];

  // Queue one frame of synthetic beats, with a marker on the first unless told otherwise
  function automatic void queue_frame(int source_frame, int beats, bit marker);
    frame_request_t request;
    request.source_frame = source_frame;
    request.beats = beats;
    request.marker = marker;
    request.blank = blank_percent;
    request.long_gap = long_gap_percent;
    request.frame_gap = frame_gap_max;
    request.noise = noise_pixels;
    frame_requests.push_back(request);
  endfunction

  // Turn frame requests into beats and blanking
  always @(posedge clk) begin
    frame_request_t request;
    beat_t entry;
    while (frame_requests.size() > 0) begin
      request = frame_requests.pop_front();
      for (int k = 0; k < request.beats; k++) begin
        if (k > 0) push_gap(random_gap(request.blank, request.long_gap));
        entry.valid = 1;
        entry.frame_start = request.marker && k == 0;
        entry.line_start = (k % line_beats) == 0;
        entry.data = request.noise ? 48'(next_random()) : beat_data(request.source_frame, k % surface_beats);
        beat_queue.push_back(entry);
      end
      if (request.frame_gap > 0 && chance(70)) push_gap(random_range(0, request.frame_gap));
    end
  end

  function automatic registers_t fringe_registers(int frames_per_fringe, int beats, int frames);
    registers_t r;
    r = default_registers();
    r.beats = beats;
    r.scan_frames = frames;
    r.phase_step = (65536 + frames_per_fringe / 2) / frames_per_fringe;
    r.period = frames_per_fringe * 256;
    r.period_recip = (65536 + frames_per_fringe / 2) / frames_per_fringe;
    r.edge_frames = 2;
    return r;
  endfunction

  // Model files

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Prove the bench arithmetic equal to the reference model's vectors
  logic [387:0] lane_vectors [0:9999];
  logic [51:0] rotate_vectors [0:9999];
  logic [291:0] refine_vectors [0:9999];

  // Tests

  // Keep the steps in a class, because Verilator inlines a module task at every call and the bench then
  // takes minutes to compile.
  class Bench;

    // Wait for the answer of one transfer
    static task automatic finish_access(input int id, output logic [31:0] read_data, output logic [1:0] response);
      while (!access_response.exists(id)) @(posedge clk);
      read_data = access_data[id];
      response = access_response[id];
      access_data.delete(id);
      access_response.delete(id);
    endtask

    static task automatic access(input int kind, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input bit now, input bit raw, input string name, output logic [31:0] read_data,
                          output logic [1:0] response);
      finish_access(post_access(kind, address, data, strobe, now, raw, name), read_data, response);
    endtask

    static task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] unused;
      logic [1:0] response;
      finish_access(post_access(ACCESS_WRITE, address, data, strobe, 0, 0, ""), unused, response);
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      reg_write_strobe(address, data, 4'hF);
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      finish_access(post_access(ACCESS_READ, address, 0, 0, 0, 0, ""), data, response);
    endtask

    // Read a register and compare it with the scoreboard
    static task automatic check_register(input logic [11:0] address, input string name);
      logic [31:0] data;
      logic [1:0] response;
      finish_access(post_access(ACCESS_CHECK, address, 0, 0, 0, 0, name), data, response);
    endtask

    static task automatic check_counters();
      logic [31:0] data;
      logic [1:0] response;
      int id;
      void'(post_access(ACCESS_CHECK, PROCESSED_PIXELS, 0, 0, 0, 0, "PROCESSED_PIXELS"));
      void'(post_access(ACCESS_CHECK, DROPPED_PIXELS, 0, 0, 0, 0, "DROPPED_PIXELS"));
      void'(post_access(ACCESS_CHECK, OVERRUN_FRAMES, 0, 0, 0, 0, "OVERRUN_FRAMES"));
      void'(post_access(ACCESS_CHECK, RESULTS, 0, 0, 0, 0, "RESULTS"));
      void'(post_access(ACCESS_CHECK, BUFFER_OVERFLOWS, 0, 0, 0, 0, "BUFFER_OVERFLOWS"));
      void'(post_access(ACCESS_CHECK, STATUS, 0, 0, 0, 0, "STATUS"));
      id = post_access(ACCESS_READ, BUFFER_COLLISIONS, 0, 0, 0, 0, "");
      finish_access(id, data, response);
      if (data > processed_count) fail($sformatf("BUFFER_COLLISIONS %0d exceeds the processed pixels", data));
      collisions_seen = data;
      note($sformatf("counters: processed %0d dropped %0d overrun frames %0d results %0d collisions %0d",
                     processed_count, dropped_count, overrun_count, results_count, collisions_seen));
    endtask

    static task automatic wait_stream();
      while (frame_requests.size() > 0 || beat_queue.size() > 0) @(posedge clk);
      repeat (2) @(posedge clk);
    endtask

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Wait until every expected result has left and the engine settled
    static task automatic wait_drained(input string what);
      longint start;
      start = cycle;
      while (mode == MODE_SCAN && cycle - start < 20000) @(posedge clk);
      while (draining || expected.size() > 0) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("%s: drain not finished, %0d results missing", what, expected.size()));
          expected.delete();
          draining = 0;
          drains_open = 0;
        end
      end
      wait_cycles(DRAIN_END_GUARD + 16);
      note($sformatf("%s: %0d results checked", what, results_seen));
    endtask

    // Write a configuration
    static task automatic configure(input registers_t r);
      logic [31:0] unused;
      logic [1:0] response;
      int id;
      void'(post_access(ACCESS_WRITE, BEATS, 32'(r.beats), 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, SCAN_FRAMES, 32'(r.scan_frames), 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, PHASE0, 32'(r.phase0), 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, PHASE_STEP, 32'(r.phase_step), 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, FILTER, 32'(r.lowpass_shift | (r.background_shift << 4) | (r.moment_shift << 8)),
                        4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, PERIOD, 32'(r.period), 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, PERIOD_RECIP, 32'(r.period_recip), 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, Z0, 32'(r.z0) & 32'hFFFFF, 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, LAG, 32'(r.lag), 4'hF, 0, 0, ""));
      void'(post_access(ACCESS_WRITE, QUALITY, 32'(r.mod_threshold | (r.edge_frames << 16) | (r.order_margin << 24)),
                        4'hF, 0, 0, ""));
      id = post_access(ACCESS_WRITE, TIMEOUT, 32'(r.timeout), 4'hF, 0, 0, "");
      finish_access(id, unused, response);
    endtask

    static task automatic arm(input bit continuous);
      reg_write(CONTROL, continuous ? 32'h3 : 32'h1);
    endtask

    // Queue a whole scan of synthetic frames and wait for the stream
    static task automatic run_frames(int count, int first_source_frame);
      for (int f = 0; f < count; f++) queue_frame(first_source_frame + f, registers.beats, 1);
      wait_stream();
    endtask

    // Reset both domains together
    static task automatic reset_all();
      // Start with both resets released, so that the synchronizers see them fall.
      rst_n = 1;
      aresetn = 1;
      wait_cycles(8);
      @(negedge clk);
      rst_n = 0;
      aresetn = 0;
      wait_cycles(12);
      @(negedge clk);
      rst_n = 1;
      aresetn = 1;
      wait_cycles(12);
      checks_on = 1;
      axi.checks_on = 1;
    endtask

    // Load one model case
    static task automatic load_case(input string name, output bit timed);
      string path;
      case_name = name;
      foreach (case_config[i]) case_config[i] = {4'hF, 32'h0};
      foreach (case_pixels[i]) case_pixels[i] = {4'hF, 48'h0};
      foreach (case_results[i]) case_results[i] = {4'hF, 36'h0};
      foreach (case_state[i]) case_state[i] = {4'hF, 128'h0};
      foreach (case_stimulus[i]) case_stimulus[i] = {4'hF, 52'h0};
      path = {case_dir, "/", name, "_config.hex"};
      if (!file_exists(path)) fail({"missing model file ", path});
      else $readmemh(path, case_config);
      path = {case_dir, "/", name, "_pixels.hex"};
      if (!file_exists(path)) fail({"missing model file ", path});
      else $readmemh(path, case_pixels);
      path = {case_dir, "/", name, "_results.hex"};
      if (!file_exists(path)) fail({"missing model file ", path});
      else $readmemh(path, case_results);
      path = {case_dir, "/", name, "_state.hex"};
      if (!file_exists(path)) fail({"missing model file ", path});
      else $readmemh(path, case_state);
      path = {case_dir, "/", name, "_stimulus.hex"};
      timed = file_exists(path);
      if (timed) $readmemh(path, case_stimulus);
      if (timed) note($sformatf("model case %s with its timed stimulus", name));
      else note($sformatf("model case %s", name));
    endtask

    // Play one model case: configure, arm, drive the scan, check every result and counter
    static task automatic run_case(input string name);
      bit timed;
      int i;
      int polls;
      int beats;
      int blank_setting;
      logic [31:0] data;
      beat_t entry;

      load_case(name, timed);

      // write the configuration in file order
      i = 0;
      while (i < 255 && case_config[i][35:32] == 0 && case_config[i][31:0] != 32'hFFFFFFFF) begin
        reg_write(case_config[i][11:0], case_config[i + 1][31:0]);
        i += 2;
      end
      if (case_config[i] != 36'h0FFFFFFFF) fail({name, "_config.hex does not end with 0FFFFFFFF"});

      // arm and wait until it has taken effect
      case_compare = 1;
      case_result_index = 0;
      arm(0);
      polls = 0;
      reg_read(STATUS, data);
      while (!data[0] && polls < 50) begin
        reg_read(STATUS, data);
        polls++;
      end
      if (!data[0]) fail($sformatf("%s: STATUS %08h, the arm never took effect", name, data));

      if (timed) begin
        // drive the stimulus cycle by cycle
        junk_on_idle = 0;
        i = 0;
        while (i < 65536 && case_stimulus[i][55:52] == 0) begin
          entry.valid = case_stimulus[i][50];
          entry.frame_start = case_stimulus[i][49];
          entry.line_start = case_stimulus[i][48];
          entry.data = case_stimulus[i][47:0];
          beat_queue.push_back(entry);
          i++;
        end
        if (i < 16) fail({name, "_stimulus.hex is empty"});
        wait_stream();
        junk_on_idle = 1;
        note($sformatf("%s: %0d stimulus cycles driven", name, i));
      end else begin
        // send every frame with blanking, in bursts with stretches of back-to-back beats
        blank_setting = blank_percent;
        beats = 0;
        for (int f = 0; f < registers.scan_frames; f++) begin
          for (int k = 0; k < registers.beats; k++) begin
            if (case_pixels[f * registers.beats + k][51:48] != 0) begin
              fail($sformatf("%s_pixels.hex ends before frame %0d beat %0d", name, f, k));
              break;
            end
            blank_percent = ((beats / 128) % 3 == 2) ? 0 : blank_setting;
            if (k > 0 || f > 0) push_gap(random_gap(blank_percent, long_gap_percent));
            entry.valid = 1;
            entry.frame_start = k == 0;
            entry.line_start = (k % line_beats) == 0;
            entry.data = case_pixels[f * registers.beats + k][47:0];
            beat_queue.push_back(entry);
            beats++;
          end
        end
        blank_percent = blank_setting;
        wait_stream();
        note($sformatf("%s: %0d frames sent", name, registers.scan_frames));
      end

      wait_drained(name);
      case_compare = 0;
      if (case_result_index != 4 * registers.beats) fail($sformatf("%s: %0d results compared", name, case_result_index));
      if (case_results[case_result_index][39:36] == 0)
        fail($sformatf("%s_results.hex has more lines than the drain", name));
      check_counters();
    endtask

    static task automatic check_arithmetic();
      string path;
      int count;
      int mismatches;
      filter_t shifts;
      logic [127:0] word;
      longint cosine;
      longint sine;
      longint height;
      longint quality;
      refine_cfg_t cfg;

      foreach (lane_vectors[i]) lane_vectors[i] = {4'hF, 384'h0};
      foreach (rotate_vectors[i]) rotate_vectors[i] = {4'hF, 48'h0};
      foreach (refine_vectors[i]) refine_vectors[i] = {4'hF, 288'h0};

      // lane update
      path = {case_dir, "/lane_update.hex"};
      if (!file_exists(path)) fail({"missing model file ", path});
      else $readmemh(path, lane_vectors);
      count = 0;
      mismatches = 0;
      while (count < 10000 && lane_vectors[count][387:384] == 0) begin
        shifts.lowpass_shift = int'(lane_vectors[count][59:57]);
        shifts.background_shift = int'(lane_vectors[count][63:60]);
        shifts.moment_shift = int'(lane_vectors[count][65:64]);
        word = lane_update(lane_vectors[count][255:128], longint'(lane_vectors[count][11:0]),
                           longint'(lane_vectors[count][23:12]), longint'($signed(lane_vectors[count][39:24])),
                           longint'($signed(lane_vectors[count][55:40])), lane_vectors[count][56], shifts);
        if (word != lane_vectors[count][383:256]) begin
          if (mismatches < 5) fail($sformatf("bench lane update differs from the model at vector %0d: %032h, model %032h",
                                             count, word, lane_vectors[count][383:256]));
          mismatches++;
        end
        count++;
      end
      if (count < 100) fail($sformatf("lane_update.hex holds only %0d vectors", count));
      note($sformatf("lane update: %0d vectors, %0d differ", count, mismatches));

      // rotation
      path = {case_dir, "/rotate.hex"};
      if (!file_exists(path)) fail({"missing model file ", path});
      else $readmemh(path, rotate_vectors);
      count = 0;
      mismatches = 0;
      while (count < 10000 && rotate_vectors[count][51:48] == 0) begin
        rotate(longint'(rotate_vectors[count][15:0]), cosine, sine);
        if (cosine != longint'($signed(rotate_vectors[count][31:16])) || sine != longint'($signed(rotate_vectors[count][47:32]))) begin
          if (mismatches < 5) fail($sformatf("bench rotation differs from the model at phase %04h", rotate_vectors[count][15:0]));
          mismatches++;
        end
        count++;
      end
      if (count < 100) fail($sformatf("rotate.hex holds only %0d vectors", count));
      note($sformatf("rotation: %0d vectors, %0d differ", count, mismatches));

      // refinement
      path = {case_dir, "/refine.hex"};
      if (!file_exists(path)) fail({"missing model file ", path});
      else $readmemh(path, refine_vectors);
      count = 0;
      mismatches = 0;
      while (count < 10000 && refine_vectors[count][291:288] == 0) begin
        cfg.period = longint'(refine_vectors[count][143:128]);
        cfg.period_recip = longint'(refine_vectors[count][159:144]);
        cfg.z0 = longint'($signed(refine_vectors[count][179:160]));
        cfg.lag = longint'(refine_vectors[count][191:180]);
        cfg.mod_threshold = longint'(refine_vectors[count][207:192]);
        cfg.edge_frames = longint'(refine_vectors[count][215:208]);
        cfg.order_margin = longint'(refine_vectors[count][223:216]);
        cfg.scan_frames = longint'(refine_vectors[count][236:224]);
        refine(refine_vectors[count][127:0], 0, cfg, height, quality);
        if (height[23:0] != refine_vectors[count][279:256] || quality[7:0] != refine_vectors[count][287:280]) begin
          if (mismatches < 5) fail($sformatf("bench refinement differs from the model at vector %0d: %06h %02h, model %06h %02h",
                                             count, height[23:0], quality[7:0], refine_vectors[count][279:256],
                                             refine_vectors[count][287:280]));
          mismatches++;
        end
        count++;
      end
      if (count < 100) fail($sformatf("refine.hex holds only %0d vectors", count));
      note($sformatf("refinement: %0d vectors, %0d differ", count, mismatches));
    endtask

    // Sustained workload at the smallest region with random blanking
    static task automatic test_workload();
      logic [31:0] processed;
      logic [31:0] dropped;
      logic [31:0] overflows;
      longint beats_sent;
      check_arithmetic();
      blank_percent = 30;
      long_gap_percent = 10;
      frame_gap_max = 0;
      valid_beats = 0;
      run_case("workload_n16");
      beats_sent = valid_beats;
      note($sformatf("workload: %0d beats sent, %0d results left over %0d cycles", beats_sent, 4 * registers.beats,
                     drain_span));
      if (collisions_seen == 0) fail("BUFFER_COLLISIONS is 0 after random blanking");
      reg_read(PROCESSED_PIXELS, processed);
      reg_read(DROPPED_PIXELS, dropped);
      reg_read(BUFFER_OVERFLOWS, overflows);
      $display("FIGURE pixels_per_cycle %0.3f", real'(processed) / real'(beats_sent));
      $display("FIGURE dropped_pixels %0d", dropped);
      $display("FIGURE buffer_overflows %0d", overflows);
    endtask

    // R1: wide envelopes against the model, and heights that clamp near frame 0
    static task automatic test_envelope();
      blank_percent = 10;
      run_case("envelope_wide");
      run_case("scan_edges");
    endtask

    // R2: two filter settings with the lag configured
    static task automatic test_filters();
      blank_percent = 15;
      run_case("filters_a1");
      run_case("filters_a3");
    endtask

    // R3: a drain held past the next scan's first frame, arm during the drain, back-pressure
    static task automatic test_drain_hold();
      registers_t first_config;
      registers_t second_config;
      first_config = fringe_registers(5, 32, 6);
      first_config.z0 = 'h180;
      first_config.lag = 'h30;
      configure(first_config);
      make_surfaces(32, 6, 1.0, 5.0);
      ready_percent = 0;
      arm(0);
      run_frames(6, 0);
      wait_cycles(80);
      note("drain_hold: scan ended, drain held by res_ready low");
      check_register(STATUS, "STATUS while draining");

      // arm the next scan with another configuration while the drain waits
      second_config = fringe_registers(4, 16, 8);
      second_config.phase0 = 'h1000;
      second_config.z0 = -'h100;
      second_config.lowpass_shift = 3;
      second_config.background_shift = 5;
      second_config.moment_shift = 1;
      second_config.mod_threshold = 300;
      second_config.edge_frames = 2;
      second_config.order_margin = 40;
      configure(second_config);
      arm(0);
      check_register(STATUS, "STATUS with the arm pending");
      note("drain_hold: arm pending, two frames arrive during the drain");
      make_surfaces(16, 8, 0.7, 4.0);
      run_frames(2, 0);
      wait_cycles(20);
      check_register(STATUS, "STATUS after frames during the drain");
      check_register(OVERRUN_FRAMES, "OVERRUN_FRAMES");

      // release the results with back-pressure
      ready_percent = 40;
      wait_drained("drain_hold first scan");
      check_register(STATUS, "STATUS after the drain");

      // the next scan starts at the next marker with its own configuration
      run_frames(4, 0);
      wait_cycles(40);
      check_register(FRAME, "FRAME in the second scan");
      run_frames(4, 4);
      ready_percent = 75;
      wait_drained("drain_hold second scan");
      check_counters();
      reg_write(STATUS, 32'h28);
      check_register(STATUS, "STATUS after clearing");
    endtask

    // R3, R5: core reset alone in mid-traffic, accepted transfers, access in the first cycle after
    static task automatic test_core_reset();
      registers_t config_one;
      logic [31:0] data;
      logic [1:0] response;
      longint accepted;
      config_one = fringe_registers(6, 16, 12);
      config_one.lowpass_shift = 1;
      config_one.background_shift = 3;
      config_one.moment_shift = 3;
      config_one.z0 = 'h80;
      configure(config_one);
      make_surfaces(16, 12, 1.0, 6.0);
      ready_percent = 100;
      arm(0);

      // reset in the middle of frame 5 while beats go on
      for (int f = 0; f < 8; f++) queue_frame(f, 16, 1);
      while (!(mode == MODE_SCAN && frame == 5 && frame_beats >= 7)) @(posedge clk);
      @(negedge clk);
      rst_n = 0;
      note("core_reset: rst_n asserted in frame 5");
      wait_cycles(12);
      @(negedge clk);
      if (!aclk) @(negedge clk);
      rst_n = 1;

      // re-arm in the first cycle after the release
      access(ACCESS_WRITE, CONTROL, 32'h1, 4'hF, 1, 0, "", data, response);
      note("core_reset: re-armed right after the release");
      wait_stream();
      check_register(STATUS, "STATUS after re-arm");
      run_frames(12, 0);
      wait_drained("core_reset scan after re-arm");
      check_counters();
      check_register(FILTER, "FILTER kept through the core reset");
      check_register(Z0, "Z0 kept through the core reset");

      // a read accepted before the reset is answered after it
      axi.response_delay = 30;
      accepted = axi.ar_count;
      forked_done = 0;
      fork
        begin
          logic [31:0] value;
          logic [1:0] answer;
          access(ACCESS_READ, PHASE_STEP, 0, 0, 0, 0, "", value, answer);
          if (value !== model_register_value(PHASE_STEP)) fail($sformatf("read across a core reset returned %08h", value));
          forked_done = 1;
        end
      join_none
      while (!(axi.ar_count > accepted)) @(posedge clk);
      @(negedge clk);
      rst_n = 0;
      note("core_reset: rst_n asserted with a read unanswered");
      wait_cycles(24);
      @(negedge clk);
      rst_n = 1;
      while (!forked_done) @(posedge clk);

      // a write accepted before the reset completes and takes effect
      accepted = axi.b_count;
      forked_done = 0;
      fork
        begin
          logic [31:0] value;
          logic [1:0] answer;
          access(ACCESS_WRITE, PHASE0, 32'h2345, 4'hF, 0, 0, "", value, answer);
          forked_done = 1;
        end
      join_none
      while (!(axi.aw_count > accepted && axi.w_count > accepted)) @(posedge clk);
      @(negedge clk);
      rst_n = 0;
      note("core_reset: rst_n asserted with a write unanswered");
      wait_cycles(24);
      @(negedge clk);
      rst_n = 1;
      while (!forked_done) @(posedge clk);
      axi.response_delay = 0;
      check_register(PHASE0, "PHASE0 written across a core reset");

      // address accepted, then a core reset: the data waits for the release and the write completes
      axi.w_delay = 10;
      accepted = axi.aw_count;
      forked_done = 0;
      fork
        begin
          logic [31:0] value;
          logic [1:0] answer;
          access(ACCESS_WRITE, PHASE0, 32'h3456, 4'hF, 0, 0, "", value, answer);
          forked_done = 1;
        end
      join_none
      while (!(axi.aw_count > accepted)) @(posedge clk);
      @(negedge clk);
      rst_n = 0;
      note("core_reset: rst_n asserted between address and data");
      wait_cycles(40);
      @(negedge clk);
      rst_n = 1;
      while (!forked_done) @(posedge clk);
      axi.w_delay = 0;
      check_register(PHASE0, "PHASE0 written with a core reset between address and data");

      // reset in the middle of a drain
      config_one = fringe_registers(4, 32, 4);
      configure(config_one);
      make_surfaces(32, 4, 1.0, 4.0);
      ready_percent = 50;
      arm(0);
      run_frames(4, 0);
      accepted = results_seen;
      while (!(results_seen >= accepted + 20 && expected.size() > 0)) @(posedge clk);
      @(negedge clk);
      rst_n = 0;
      note("core_reset: rst_n asserted in the middle of a drain");
      wait_cycles(10);
      @(negedge clk);
      rst_n = 1;
      wait_cycles(200);
      check_counters();

      // the engine runs normally afterwards
      config_one = fringe_registers(4, 16, 6);
      configure(config_one);
      make_surfaces(16, 6, 1.0, 4.0);
      ready_percent = 100;
      arm(0);
      run_frames(6, 0);
      wait_drained("core_reset scan after the drain reset");
      check_counters();

      // a reset at four successive cycles of a drain that runs at full rate, because the lanes reply in
      // turn and every lane must meet one with its reply on its port
      configure(fringe_registers(4, 16, 1));
      make_surfaces(16, 1, 1.0, 4.0);
      ready_percent = 100;
      for (int phase = 0; phase < LANES; phase++) begin
        arm(0);
        run_frames(1, 0);
        while (!res_valid) @(posedge clk);
        wait_cycles(phase);
        @(negedge clk);
        rst_n = 0;
        wait_cycles(6);
        @(negedge clk);
        rst_n = 1;
        wait_cycles(8);
      end
      note("core_reset: rst_n asserted at four successive cycles of a drain");
      check_counters();

      // frame markers that set the overrun status just before, at and just after the capture of rst_n low
      overrun_near_reset(-1, 0, 0);
      overrun_near_reset(-1, 1, 0);
      overrun_near_reset(0, 0, 1);
      overrun_near_reset(0, 1, 0);
      overrun_near_reset(1, 0, 1);
      overrun_near_reset(1, 1, 1);
      ready_percent = 100;
    endtask

    // Send a marker while an arm waits behind a held drain, which sets STATUS.overrun, and capture rst_n
    // low the given number of cycles after it, or before it when negative. The marker's own capture edge
    // is or is not an aclk edge, and the bit must then read as kept.
    static task automatic overrun_near_reset(input int cycles_after, input bit on_aclk_edge, input bit kept);
      beat_t entry;
      logic [31:0] data;
      string where;
      int gap;

      // one scan of one frame, its results held, and an arm behind them
      reg_write(STATUS, 32'h08);
      ready_percent = 0;
      arm(0);
      run_frames(1, 0);
      while (!draining) @(posedge clk);
      arm(0);
      wait_cycles(CONTROL_GUARD);

      // the marker behind idle cycles when rst_n goes first, then rst_n at a falling edge of clk
      gap = cycles_after < 0 ? -cycles_after : 0;
      @(posedge aclk);
      if (on_aclk_edge != (gap % 2 == 1)) @(posedge clk);
      if (!marker_safe() || beat_queue.size() != 0) fail("overrun: the marker cannot go out");
      push_gap(gap);
      entry.valid = 1;
      entry.frame_start = 1;
      entry.line_start = 1;
      entry.data = beat_data(0, 0);
      beat_queue.push_back(entry);
      @(negedge clk);
      repeat (gap + cycles_after) @(negedge clk);
      rst_n = 0;
      wait_cycles(8);
      if (beat_queue.size() != 0) fail("overrun: the marker was held back");
      @(negedge clk);
      rst_n = 1;

      // the overrun reads as the rule has it, and the engine is idle with every count cleared
      reg_read(STATUS, data);
      where = on_aclk_edge ? "on" : "off";
      note($sformatf("core_reset: rst_n captured low %0d cycles after a marker captured %s an aclk edge: STATUS %08h",
                     cycles_after, where, data));
      if (data[3] !== kept) fail($sformatf("rst_n %0d cycles after an overrun marker: STATUS.overrun %0d, expected %0d",
                                           cycles_after, data[3], kept));
      check_register(STATUS, "STATUS after an overrun next to a core reset");
      check_counters();
    endtask

    // R5: a CONTROL arm, and on its own a STATUS read, first sampled at every aclk edge from nine clk cycles
    // before to six after the capture of rst_n low, so at both aclk phases. An idle port offers ready every
    // other aclk cycle, so each offset is run with ready high and with ready low at that first edge. Reads
    // go first, while the engine stays idle.
    static task automatic test_reset_transfers();
      int early;
      int late;
      string kind_name;
      axi.response_delay = 8;
      for (int kind = 0; kind < 2; kind++) begin
        early = 0;
        late = 0;
        for (int offset = -9; offset <= 6; offset++) begin
          transfer_at_reset(kind == 1, offset, 1, early, late);
          transfer_at_reset(kind == 1, offset, 0, early, late);
        end
        kind_name = kind == 1 ? "arms" : "reads";
        note($sformatf("reset_transfers: %0d %s accepted before the engine's reset, %0d after the release", early,
                       kind_name, late));
        if (early == 0 || late == 0) fail("reset_transfers: the offsets do not reach both sides of the reset");
      end
      axi.response_delay = 0;
    endtask

    static function automatic string from_reset(longint edge_at, longint reset_edge);
      longint offset;
      offset = edge_at - reset_edge;
      return $sformatf("C%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    endfunction

    // A handshake may come up to the engine's reset edge C + 3, and again once the ready outputs may rise
    static function automatic void check_handshake(string what, string channel, longint edge_at, longint reset_edge,
                                                   longint ready_edge);
      if (edge_at < 0) fail($sformatf("%s: %s never accepted", what, channel));
      else if (edge_at > reset_edge + 3 && edge_at <= ready_edge)
        fail($sformatf("%s: %s handshake at %s, after the engine's reset edge C+3 and not after %s (%s)", what,
                       channel, from_reset(edge_at, reset_edge), from_reset(ready_edge, reset_edge),
                       "the second aclk edge after E+4"));
    endfunction

    // Present one transfer first at aclk edge C + offset, with rst_n captured low at C and high again at
    // E = C + 40. An arm accepted at H reaches the engine at H + 3, so it takes effect only from the
    // engine's first working edge E + 4 on.
    static task automatic transfer_at_reset(input bit arm, input int offset, input bit offered, inout int early,
                                            inout int late);
      longint present_edge;
      longint reset_edge;
      longint release_edge;
      longint ready_edge;
      longint accepted_edge;
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] want;
      string phase;
      string what;

      // place the edges from a falling clk edge in the high half of aclk, where ready holds the value that
      // the next aclk edge samples
      @(negedge clk);
      if (!aclk) @(negedge clk);
      present_edge = cycle + 17;
      if ((arm ? s_axi_awready : s_axi_arready) != offered) present_edge += 2;
      reset_edge = present_edge - offset;
      release_edge = reset_edge + 40;
      ready_edge = release_edge + ((release_edge - present_edge) % 2 == 0 ? 8 : 7);
      phase = offset % 2 == 0 ? "on" : "off";
      what = $sformatf("%s first sampled at %s, C %s an aclk edge, ready %0d", arm ? "CONTROL arm" : "STATUS read",
                       from_reset(present_edge, reset_edge), phase, offered);
      aw_handshake_edge = -1;
      w_handshake_edge = -1;
      ar_handshake_edge = -1;
      forked_done = 0;

      // drive rst_n and the transfer at falling clk edges
      while (cycle != release_edge) begin
        @(negedge clk);
        if (cycle == reset_edge) rst_n = 0;
        if (cycle == release_edge) rst_n = 1;
        if (cycle == present_edge - 1) begin
          fork
            begin
              if (arm) axi.write(CONTROL, 32'h1, 4'hF, 1, transfer_response);
              else axi.read(STATUS, 1, transfer_data, transfer_response);
              forked_done = 1;
            end
          join_none
        end
      end

      // every accepted transfer is answered
      while (!forked_done && cycle < release_edge + 100) @(posedge clk);
      if (!forked_done) begin
        fail($sformatf("%s: no response by %s", what, from_reset(cycle, reset_edge)));
        axi.abort = 1;
        while (!forked_done) @(posedge clk);
        axi.abort = 0;
      end else if (transfer_response !== OKAY) begin
        fail($sformatf("%s: response %0d, expected OKAY", what, transfer_response));
      end else if (!arm && transfer_data !== model_register_value(STATUS)) begin
        fail($sformatf("%s: STATUS %08h, expected %08h", what, transfer_data, model_register_value(STATUS)));
      end

      // no handshake between the engine's reset edge and the release
      if (arm) begin
        check_handshake(what, "AW", aw_handshake_edge, reset_edge, ready_edge);
        check_handshake(what, "W", w_handshake_edge, reset_edge, ready_edge);
        accepted_edge = aw_handshake_edge > w_handshake_edge ? aw_handshake_edge : w_handshake_edge;
        if (aw_handshake_edge < 0 || w_handshake_edge < 0) accepted_edge = -1;
      end else begin
        check_handshake(what, "AR", ar_handshake_edge, reset_edge, ready_edge);
        accepted_edge = ar_handshake_edge;
      end
      if (accepted_edge >= 0 && accepted_edge <= reset_edge + 3) early++;
      if (accepted_edge > ready_edge) late++;

      // the engine is busy after the release only when the arm reached it at a working edge
      if (arm && accepted_edge >= 0 && accepted_edge + 3 >= release_edge + 4) model_arm();
      wait_cycles(4);
      axi.read(STATUS, 0, data, response);
      want = model_register_value(STATUS);
      note($sformatf("reset_transfers: %s, accepted at %s, STATUS %08h after the release", what,
                     accepted_edge < 0 ? "none" : from_reset(accepted_edge, reset_edge), data));
      if (response !== OKAY || data !== want)
        fail($sformatf("%s: STATUS after the release %08h response %0d, expected %08h (%s)", what, data, response, want,
                       want[0] ? "busy" : "idle"));
    endtask

    // R5: AXI reset alone in mid-traffic, access in the first cycle after
    static task automatic test_axi_reset();
      registers_t config_one;
      logic [31:0] data;
      logic [1:0] response;
      longint accepted;
      config_one = fringe_registers(5, 16, 10);
      config_one.z0 = 'h200;
      config_one.lag = 'h40;
      config_one.lowpass_shift = 3;
      config_one.background_shift = 2;
      config_one.moment_shift = 1;
      config_one.mod_threshold = 200;
      config_one.edge_frames = 2;
      config_one.order_margin = 32;
      configure(config_one);
      make_surfaces(16, 10, 1.0, 5.0);
      ready_percent = 100;
      arm(1);
      for (int f = 0; f < 10; f++) queue_frame(f, 16, 1);

      // reset the AXI domain with a read outstanding
      while (!(mode == MODE_SCAN && frame == 3)) @(posedge clk);
      axi.response_delay = 20;
      accepted = axi.ar_count;
      forked_done = 0;
      fork
        begin
          logic [31:0] value;
          logic [1:0] answer;
          access(ACCESS_READ, PERIOD, 0, 0, 0, 1, "", value, answer);
          forked_done = 1;
        end
      join_none
      while (!(axi.ar_count > accepted)) @(posedge clk);
      @(negedge clk);
      aresetn = 0;
      axi.abort = 1;
      note("axi_reset: aresetn asserted with a read outstanding, scan running");
      while (!forked_done) @(posedge clk);
      axi.abort = 0;
      axi.response_delay = 0;
      wait_cycles(16);
      @(negedge clk);
      if (!aclk) @(negedge clk);
      aresetn = 1;

      // read in the first cycle after the release: the register file is back at reset
      access(ACCESS_READ, PERIOD, 0, 0, 1, 0, "", data, response);
      if (response !== OKAY || data !== 32'h400) fail($sformatf("PERIOD after aresetn = %08h response %0d", data, response));
      note("axi_reset: first access after the release answered");
      check_register(FILTER, "FILTER after aresetn");
      check_register(CONTROL, "CONTROL after aresetn");

      // the scan finishes with the configuration it was armed with, and no scan follows it,
      // because the reset ended continuous mode
      wait_stream();
      wait_drained("axi_reset scan");
      check_counters();

      // write in the first cycle after another release, then run on defaults
      @(negedge clk);
      aresetn = 0;
      wait_cycles(10);
      @(negedge clk);
      if (!aclk) @(negedge clk);
      aresetn = 1;
      access(ACCESS_WRITE, SCAN_FRAMES, 32'd5, 4'hF, 1, 0, "", data, response);
      check_register(SCAN_FRAMES, "SCAN_FRAMES written right after aresetn");
      make_surfaces(16, 5, 1.0, 4.0);
      arm(0);
      run_frames(5, 0);
      wait_drained("axi_reset scan on defaults");
      check_counters();
    endtask

    // R4 and frame rules: early and late markers, short frames, timeout
    static task automatic test_frames();
      registers_t config_one;
      beat_t entry;
      logic [31:0] data;

      // model cases: beats past N, timeouts, early markers, a short first frame
      blank_percent = 20;
      run_case("frame_errors_late");
      run_case("first_frame_short");
      run_case("frame_errors_early");

      // illegal N over AXI, read back
      reg_write(BEATS, 32'd15);
      reg_write(BEATS, 32'd17);
      reg_write(BEATS, 32'd14);
      reg_write(BEATS, 32'd0);
      reg_write(BEATS, 32'd1026);
      check_register(BEATS, "BEATS after illegal writes");
      check_register(STATUS, "STATUS after illegal writes");
      reg_write(STATUS, 32'h20);
      check_register(STATUS, "STATUS after clearing the config error");
      reg_write(BEATS, 32'd1024);
      check_register(BEATS, "BEATS = 1024");

      config_one = fringe_registers(4, 16, 8);
      config_one.timeout = 64;
      configure(config_one);
      ready_percent = 100;
      blank_percent = 20;
      long_gap_percent = 0;

      // scan with high peaks
      make_surfaces(16, 8, 2.5, 4.0);
      arm(0);
      run_frames(8, 0);
      wait_drained("frames high peaks");

      // short first frame: 10 beats, then a marker; the next frame starts early and is dropped
      config_one.scan_frames = 10;
      reg_write(SCAN_FRAMES, 32'd10);
      make_surfaces(16, 10, 0.3, 4.0);
      arm(0);
      queue_frame(0, 10, 1);
      queue_frame(1, 16, 1);
      for (int f = 2; f < 10; f++) queue_frame(f, 16, 1);
      wait_stream();
      wait_drained("frames short first frame");
      check_counters();

      // late marker (beats past N) and a short last frame closed by the timeout
      reg_write(SCAN_FRAMES, 32'd6);
      make_surfaces(16, 6, 1.0, 4.0);
      arm(0);
      for (int f = 0; f < 4; f++) queue_frame(f, 16, 1);
      queue_frame(4, 18, 1);
      queue_frame(5, 10, 1);
      wait_stream();
      note("frames: last frame left short, waiting for the timeout");
      wait_drained("frames timeout");
      check_counters();

      // early marker mid-scan, and a short frame dropped whole
      reg_write(SCAN_FRAMES, 32'd9);
      make_surfaces(16, 9, 1.0, 4.0);
      arm(0);
      for (int f = 0; f < 3; f++) queue_frame(f, 16, 1);
      queue_frame(3, 6, 1);
      queue_frame(4, 8, 1);
      queue_frame(5, 16, 1);
      for (int f = 6; f < 9; f++) queue_frame(f, 16, 1);
      wait_stream();
      wait_drained("frames early markers");
      check_counters();

      // TIMEOUT under 16 is refused; at 16 a frame closed by the timeout is followed at once by the next
      // marker, and one idle cycle less makes that marker end the frame early instead
      reg_write(TIMEOUT, 32'd12);
      reg_write(TIMEOUT, 32'd1);
      reg_write(STATUS, 32'h20);
      reg_write(TIMEOUT, 32'd16);
      reg_write(SCAN_FRAMES, 32'd5);
      make_surfaces(16, 5, 1.0, 4.0);
      timeout_guard = 0;
      blank_percent = 0;
      frame_gap_max = 0;
      arm(0);
      queue_frame(0, 16, 1);
      queue_frame(1, 1, 1);
      wait_stream();
      hold_markers = 1;
      while (!(frame_open == 0 && frame == 1)) @(posedge clk);
      hold_markers = 0;
      queue_frame(2, 16, 1);
      queue_frame(3, 1, 1);
      wait_stream();
      hold_markers = 1;
      wait_cycles(12);
      hold_markers = 0;
      queue_frame(4, 16, 1);
      wait_stream();
      wait_drained("frames at the shortest timeout");
      check_counters();
      timeout_guard = 8;
      blank_percent = 20;
      frame_gap_max = 4;

      // TIMEOUT 0 never closes a short last frame; the next marker does
      reg_write(TIMEOUT, 32'd0);
      reg_write(SCAN_FRAMES, 32'd3);
      make_surfaces(16, 4, 1.0, 4.0);
      arm(0);
      run_frames(2, 0);
      queue_frame(2, 9, 1);
      wait_stream();
      wait_cycles(1500);
      check_register(STATUS, "STATUS with a short last frame and no timeout");
      note("frames: short last frame held open with TIMEOUT 0, a marker ends it");
      queue_frame(3, 16, 1);
      wait_stream();
      wait_drained("frames no timeout");
      check_counters();
      reg_write(TIMEOUT, 32'd64);

      // beats with no marker before the scan and markers while idle are ignored
      queue_frame(0, 16, 0);
      run_frames(2, 0);
      check_counters();
    endtask

    // Continuous mode with frames during a drain, then an arm that stops it
    static task automatic test_continuous();
      registers_t config_one;
      registers_t config_two;
      config_one = fringe_registers(4, 32, 12);
      config_one.phase0 = 'h2000;
      configure(config_one);
      make_surfaces(32, 12, 1.0, 4.0);
      ready_percent = 0;
      blank_percent = 10;
      frame_gap_max = 2;
      arm(1);

      // first scan, then the next scan's frames while the drain is held
      for (int f = 0; f < 12; f++) queue_frame(f, 32, 1);
      for (int f = 0; f < 3; f++) queue_frame(f, 32, 1);
      while (!(scans_ended == 1 && mode == MODE_SCAN && frame == 2)) @(posedge clk);
      note("continuous: second scan running while the first drain is held");
      ready_percent = 70;
      for (int f = 3; f < 12; f++) queue_frame(f, 32, 1);
      while (!(!draining)) @(posedge clk);
      note("continuous: first drain done");

      // arm with a new configuration: continuous stops after this scan
      config_two = fringe_registers(3, 16, 5);
      config_two.z0 = 'h40;
      reg_write(BEATS, 32'd16);
      reg_write(SCAN_FRAMES, 32'd5);
      reg_write(PHASE_STEP, 32'(config_two.phase_step));
      reg_write(PERIOD, 32'(config_two.period));
      reg_write(PERIOD_RECIP, 32'(config_two.period_recip));
      reg_write(Z0, 32'(config_two.z0));
      arm(0);
      check_register(STATUS, "STATUS with the arm pending in continuous mode");
      wait_stream();
      wait_drained("continuous second scan");
      check_register(STATUS, "STATUS armed again");
      make_surfaces(16, 5, 1.0, 3.0);
      run_frames(5, 0);
      wait_drained("continuous third scan");
      check_counters();
      reg_write(STATUS, 32'h08);
      check_register(STATUS, "STATUS after clearing the overrun");

      // an arm while a continuous scan waits for its first marker cancels that scan until the drain is over
      configure(fringe_registers(4, 32, 2));
      make_surfaces(32, 3, 1.0, 4.0);
      ready_percent = 0;
      arm(1);
      run_frames(2, 0);
      wait_cycles(60);
      reg_write(SCAN_FRAMES, 32'd3);
      arm(0);
      check_register(STATUS, "STATUS after an arm while a continuous scan waits");
      run_frames(2, 0);
      ready_percent = 100;
      wait_drained("continuous scan with an arm pending");
      check_register(STATUS, "STATUS armed by the pending arm");
      run_frames(3, 0);
      wait_drained("scan armed after the drain");
      check_counters();

      // scans shorter than a held drain: the one that ends during it queues its drain, with every pixel
      // dropped, and ends continuous mode, so later frames are ignored
      configure(fringe_registers(4, 32, 2));
      make_surfaces(32, 2, 1.0, 4.0);
      ready_percent = 0;
      arm(1);
      for (int f = 0; f < 8; f++) queue_frame(f % 2, 32, 1);
      wait_stream();
      note($sformatf("continuous: %0d scans ended, %0d drains waiting", scans_ended, drains_open));
      ready_percent = 100;
      wait_drained("continuous scans behind a held drain");
      check_counters();
    endtask

    // Registers: reset values, refusals, strobes, unmapped addresses, counters
    static task automatic test_registers();
      logic [31:0] data;
      logic [31:0] read_data;
      logic [31:0] old_value;
      logic [1:0] response;
      logic [1:0] read_response;
      longint write_edge;
      longint read_edge;

      // reset values
      check_register(ID, "ID");
      for (logic [11:0] address = CONTROL; address <= TIMEOUT; address += 4) check_register(address, "reset value");
      for (logic [11:0] address = FRAME; address <= RESULTS; address += 4) check_register(address, "counter after reset");

      // every bit of the configuration registers
      reg_write(PHASE0, 32'h0000A5C3);
      reg_write(PHASE_STEP, 32'h00005A3C);
      reg_write(PERIOD, 32'h0000FFFF);
      reg_write(PERIOD_RECIP, 32'h00000001);
      reg_write(Z0, 32'h000FFFFF);
      reg_write(LAG, 32'h00000FFF);
      reg_write(QUALITY, 32'hFFFFFFFF);
      reg_write(TIMEOUT, 32'h0000FFFF);
      reg_write(FILTER, 32'h00000377);
      reg_write(SCAN_FRAMES, 32'd4096);
      for (logic [11:0] address = BEATS; address <= TIMEOUT; address += 4) check_register(address, "written value");
      reg_write(PHASE0, 32'h00005A3C);
      reg_write(QUALITY, 32'h01020304);
      reg_write(Z0, 32'h00080000);
      reg_write(FILTER, 32'h00000111);
      reg_write(SCAN_FRAMES, 32'd1);
      for (logic [11:0] address = BEATS; address <= TIMEOUT; address += 4) check_register(address, "written value");

      // partial strobes
      reg_write_strobe(QUALITY, 32'hAABBCCDD, 4'b0101);
      check_register(QUALITY, "QUALITY after strobes 0101");
      reg_write_strobe(QUALITY, 32'h11223344, 4'b1010);
      check_register(QUALITY, "QUALITY after strobes 1010");
      reg_write_strobe(PHASE0, 32'h0000FF00, 4'b0010);
      check_register(PHASE0, "PHASE0 after strobe 0010");

      // refused values keep the old one and set the config error
      reg_write(SCAN_FRAMES, 32'd0);
      reg_write(SCAN_FRAMES, 32'd4097);
      reg_write(FILTER, 32'h00000370);
      reg_write(FILTER, 32'h00000307);
      reg_write(FILTER, 32'h00000077);
      reg_write(BEATS, 32'd1023);
      reg_write(BEATS, 32'd8);
      for (logic [11:0] address = BEATS; address <= FILTER; address += 4) check_register(address, "after a refused write");
      check_register(STATUS, "STATUS config error");

      // only a STATUS write of bit 5 in byte 0 clears the config error
      reg_write_strobe(STATUS, 32'h20, 4'b1110);
      check_register(STATUS, "STATUS config error after a STATUS write without byte 0");
      reg_write(STATUS, 32'h18);
      reg_write(PHASE_STEP, 32'h00000020);
      check_register(STATUS, "STATUS config error after writes of bit 5 elsewhere");
      reg_write(STATUS, 32'h20);
      check_register(STATUS, "STATUS config error cleared");

      // unmapped and read-only addresses
      reg_read(12'h038, data);
      if (data !== 0) fail($sformatf("unmapped read returned %08h", data));
      reg_read(12'h05C, data);
      reg_read(12'hFFC, data);
      reg_write(12'h03C, 32'h1234);
      reg_write(12'h800, 32'h1234);
      reg_write(ID, 32'h0);
      reg_write(RESULTS, 32'h55);
      check_register(ID, "ID after a write");
      check_register(STATUS, "STATUS after unmapped writes");

      // Match on the whole address: no other bit may alias a register
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        if (bit_index >= 2 && bit_index <= 6) continue;
        reg_write(PHASE0 | (12'd1 << bit_index), 32'h00007E81);
        reg_read(PHASE0 | (12'd1 << bit_index), data);
        if (data !== 0) fail($sformatf("read of %03h returned %08h", PHASE0 | (12'd1 << bit_index), data));
        reg_write(CONTROL | (12'd1 << bit_index), 32'h00000002);
      end
      check_register(PHASE0, "PHASE0 after writes to addresses that differ in one bit");
      check_register(CONTROL, "CONTROL after writes to addresses that differ in one bit");
      check_register(STATUS, "STATUS after writes to addresses that differ in one bit");

      // address before data and data before address
      axi.aw_delay = 0;
      axi.w_delay = 3;
      reg_write(PHASE_STEP, 32'h00001111);
      axi.aw_delay = 4;
      axi.w_delay = 0;
      reg_write(PHASE_STEP, 32'h00002222);
      axi.aw_delay = 0;
      axi.w_delay = 0;
      check_register(PHASE_STEP, "PHASE_STEP after split writes");

      // a read and a write to one register in the same cycle
      for (int attempt = 0; attempt < 2; attempt++) begin
        old_value = model_register_value(PHASE0);
        write_edge = -1;
        read_edge = -1;
        fork
          begin
            access(ACCESS_WRITE, PHASE0, 32'h00000F0F + 32'(attempt), 4'hF, 0, 0, "", data, response);
          end
          begin
            access(ACCESS_READ, PHASE0, 0, 0, 0, 0, "", read_data, read_response);
          end
          begin
            bit address_seen;
            bit data_seen;
            address_seen = 0;
            data_seen = 0;
            while (write_edge < 0 || read_edge < 0) begin
              @(posedge aclk);
              if (s_axi_awvalid && s_axi_awready) address_seen = 1;
              if (s_axi_wvalid && s_axi_wready) data_seen = 1;
              if (write_edge < 0 && address_seen && data_seen) write_edge = cycle;
              if (read_edge < 0 && s_axi_arvalid && s_axi_arready) read_edge = cycle;
            end
          end
        join
        if (read_edge <= write_edge && read_data !== old_value)
          fail($sformatf("read with a write in the same cycle returned %08h, old value %08h", read_data, old_value));
        if (read_edge > write_edge && read_data !== model_register_value(PHASE0))
          fail($sformatf("read after a write returned %08h", read_data));
        note($sformatf("registers: write accepted at %0d, read at %0d", write_edge, read_edge));
      end

      // no strobe changes nothing, and bits outside the fields are ignored
      reg_write_strobe(PHASE0, 32'h00001234, 4'h0);
      reg_write_strobe(BEATS, 32'h00000011, 4'h0);
      check_register(PHASE0, "PHASE0 after a write with no strobe");
      reg_write(BEATS, 32'hFFFFF820);
      reg_write(LAG, 32'hABCDE123);
      check_register(BEATS, "BEATS written with bits outside the field");
      check_register(LAG, "LAG written with bits outside the field");
      check_register(STATUS, "STATUS after writes outside the fields");

      // continuous reads back; arm and clear read 0
      reg_write(CONTROL, 32'h2);
      check_register(CONTROL, "CONTROL with continuous set");
      reg_write(CONTROL, 32'h0);

      // an arm while armed reloads the shadows: the scan runs on the second configuration
      configure(fringe_registers(6, 16, 4));
      arm(0);
      check_register(STATUS, "STATUS armed");
      configure(fringe_registers(4, 16, 3));
      arm(0);
      make_surfaces(16, 3, 1.0, 4.0);
      ready_percent = 100;
      run_frames(3, 0);
      wait_drained("registers scan after two arms");

      // counters count a scan and clear on request
      check_counters();
      reg_write(CONTROL, 32'h4);
      check_counters();
      check_register(CONTROL, "CONTROL reads 0");
    endtask

    // Drain back-pressure: no result lost or repeated
    static task automatic test_backpressure();
      configure(fringe_registers(4, 64, 4));
      make_surfaces(64, 4, 1.0, 4.0);
      blank_percent = 30;
      ready_percent = 30;
      arm(0);
      run_frames(4, 0);
      forked_done = 0;
      fork
        begin
          while (draining) begin
            ready_percent = chance(20) ? 0 : random_range(5, 100);
            wait_cycles(random_range(1, 40));
          end
          forked_done = 1;
        end
      join_none
      wait_drained("backpressure");
      while (!forked_done) @(posedge clk);
      ready_percent = 100;
      check_counters();

      // a second scan drained with res_ready high throughout
      configure(fringe_registers(7, 48, 5));
      make_surfaces(48, 5, 1.0, 7.0);
      arm(0);
      run_frames(5, 0);
      wait_drained("backpressure ready high");
      if (drain_span > 4 * 48 + 8) fail($sformatf("drain with res_ready high took %0d cycles for %0d results", drain_span, 4 * 48));
      check_counters();

      // Take one result at a time and hold the rest long enough for the drain to fill every buffer. Over
      // 64 results the held results sit at every position of any output queue up to 64 deep.
      configure(fringe_registers(4, 16, 3));
      make_surfaces(16, 3, 1.0, 4.0);
      ready_percent = 0;
      arm(0);
      run_frames(3, 0);
      while (draining || expected.size() > 0) begin
        wait_cycles(64);
        ready_percent = 100;
        wait_cycles(1);
        ready_percent = 0;
      end
      ready_percent = 100;
      wait_drained("backpressure one result at a time");
      check_counters();
    endtask

    // Random scans for broad coverage
    static task automatic test_random();
      registers_t r;
      int period_frames;
      for (int scan = 0; scan < 8; scan++) begin
        period_frames = random_range(3, 9);
        r = fringe_registers(period_frames, 2 * random_range(8, 24), random_range(3, 10));
        r.phase0 = random_range(0, 65535);
        r.lowpass_shift = random_range(1, 7);
        r.background_shift = random_range(1, 15);
        r.moment_shift = random_range(1, 3);
        r.z0 = random_range(-1024, 1024);
        r.lag = random_range(0, 1023);
        r.mod_threshold = random_range(0, 2000);
        r.edge_frames = random_range(0, 3);
        r.order_margin = random_range(0, 127);

        // every other scan takes any register value, so heights clamp at both ends
        if (scan % 2 == 1) begin
          r.z0 = random_range(-524288, 524287);
          r.period = random_range(1, 65535);
          r.period_recip = random_range(0, 65535);
          r.lag = random_range(0, 4095);
          r.mod_threshold = random_range(0, 65535);
          r.edge_frames = random_range(0, 255);
          r.order_margin = random_range(0, 255);
        end

        // noise over the whole sample range drives the envelope into saturation
        noise_pixels = scan % 4 == 2;
        if (noise_pixels) r.lowpass_shift = 1;
        configure(r);
        make_surfaces(r.beats, r.scan_frames, random_real(0.2, 2.0), real'(period_frames));
        blank_percent = random_range(0, 60);
        long_gap_percent = random_range(0, 20);
        ready_percent = random_range(20, 100);
        arm(0);
        run_frames(r.scan_frames, 0);
        wait_drained($sformatf("random scan %0d (N %0d, S %0d)", scan, r.beats, r.scan_frames));
      end
      noise_pixels = 0;
      check_counters();

      // the largest region: every word of the banks and the full width of the beat and drain counters
      r = fringe_registers(4, 1024, 2);
      configure(r);
      make_surfaces(1024, 2, 1.0, 4.0);
      blank_percent = 5;
      ready_percent = 90;
      arm(0);
      run_frames(2, 0);
      wait_drained("random scan at N 1024");
      check_counters();
    endtask

  endclass

  // Main

  initial begin
    rst_n = 1;
    aresetn = 1;
    pix_valid = 0;
    pix_data = '0;
    pix_frame_start = 0;
    pix_line_start = 0;
    res_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    checks_on = 0;
    registers = default_registers();
    shadow = default_registers();
    mode = MODE_IDLE;
    pending_arm = 0;
    config_error = 0;
    overrun = 0;
    overrun_recorded = 0;
    aclk_parity = 0;
    lanes_watched = 0;
    lane_beats_checked = 0;
    draining = 0;
    drains_open = 0;
    drain_released = 0;
    frame = 0;
    frame_open = 0;
    frame_beats = 0;
    frame_processed = 0;
    frame_kept = 0;
    first = 0;
    complete_seen = 0;
    min_beats = 0;
    cos_now = 0;
    sin_now = 0;
    idle_cycles = 0;
    processed_count = 0;
    dropped_count = 0;
    overrun_count = 0;
    results_count = 0;
    collisions_seen = 0;
    scans_ended = 0;
    results_seen = 0;
    last_result_cycle = -1000;
    control_done_cycle = -1000;
    control_busy = 0;
    case_compare = 0;
    case_result_index = 0;
    junk_on_idle = 1;
    hold_markers = 0;
    ready_percent = 100;
    valid_beats = 0;
    core_pins = '1;
    core_release_cycles = 0;
    axi_release_cycles = 0;
    drain_result_start = -1;
    drain_span = 0;
    blank_percent = 20;
    long_gap_percent = 5;
    frame_gap_max = 4;
    line_beats = 8;
    timeout_guard = 8;
    noise_pixels = 0;
    foreach (store_valid[lane, k]) store_valid[lane][k] = 0;
    foreach (store_scan[lane, k]) store_scan[lane][k] = 0;
    scan_id = 0;
    aw_handshake_edge = -1;
    w_handshake_edge = -1;
    ar_handshake_edge = -1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    watchdog_cycles = 150000;
    note($sformatf("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));

    Bench::reset_all();
    watch_lanes();
    case (test_name)
      "workload": Bench::test_workload();
      "envelope": Bench::test_envelope();
      "filters": Bench::test_filters();
      "drain_hold": Bench::test_drain_hold();
      "core_reset": Bench::test_core_reset();
      "reset_transfers": Bench::test_reset_transfers();
      "axi_reset": Bench::test_axi_reset();
      "frames": Bench::test_frames();
      "continuous": Bench::test_continuous();
      "registers": Bench::test_registers();
      "backpressure": Bench::test_backpressure();
      "random": Bench::test_random();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing may be left over
    Bench::wait_cycles(50);
    if (expected.size() != 0) fail($sformatf("%0d expected results never arrived", expected.size()));
    if (beat_queue.size() != 0) fail("stimulus left in the queue");
    foreach (lane_expected[lane])
      if (lane_expected[lane].size() != 0) fail($sformatf("%0d beats never reached u_lane%0d", lane_expected[lane].size(), lane));
    if (lanes_watched) note($sformatf("lane ports: %0d beats checked", lane_beats_checked));
    errors += axi.errors;
    errors += hxe_lane_watch_pkg::errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    @(posedge clk);
    while (cycle < watchdog_cycles && errors < 20) @(posedge clk);
    if (errors >= 20) $display("BENCH FAIL: stopped after %0d errors", errors);
    else $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
