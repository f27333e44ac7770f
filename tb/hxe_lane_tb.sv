// Height extraction lane bench

module hxe_lane_tb;
  import hxe_bench_pkg::*;

  // Lane timing from the capture edge E of a beat or drain request
  localparam int READ_EDGE = 2;
  localparam int WRITE_EDGE = 15;
  localparam int REPLY_EDGE = 5;
  localparam int BUFFER_DEPTH = 2;
  localparam int RING = 32;

  // Pins
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [11:0] in_pixel;
  logic in_frame_start;
  logic in_line_start;
  logic in_first_frame;
  logic [11:0] in_frame;
  logic [15:0] in_cos;
  logic [15:0] in_sin;
  logic [2:0] cfg_lowpass_shift;
  logic [3:0] cfg_background_shift;
  logic [1:0] cfg_moment_shift;
  logic drain_start;
  logic drain_ready;
  logic drain_valid;
  logic [127:0] drain_data;
  logic stat_processed;
  logic stat_collision;
  logic stat_overflow;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  hxe_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_pixel(in_pixel),
    .in_frame_start(in_frame_start),
    .in_line_start(in_line_start),
    .in_first_frame(in_first_frame),
    .in_frame(in_frame),
    .in_cos(in_cos),
    .in_sin(in_sin),
    .cfg_lowpass_shift(cfg_lowpass_shift),
    .cfg_background_shift(cfg_background_shift),
    .cfg_moment_shift(cfg_moment_shift),
    .drain_start(drain_start),
    .drain_ready(drain_ready),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .stat_processed(stat_processed),
    .stat_collision(stat_collision),
    .stat_overflow(stat_overflow),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hxe_lane_check u_lane_check (.*);

  // Run control
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  int errors;
  bit checks_on;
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

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Store model: banks, collision buffer and schedule, cycle by cycle

  typedef struct packed {
    logic valid;
    logic drain;
    logic [9:0] address;
    logic [11:0] pixel;
    logic [11:0] frame;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic first;
  } read_t;

  logic [127:0] memory [1024];
  bit memory_valid [1024];
  bit entry_valid [BUFFER_DEPTH];
  logic [9:0] entry_address [BUFFER_DEPTH];
  logic [127:0] entry_data [BUFFER_DEPTH];
  bit entry_known [BUFFER_DEPTH];
  read_t read_ring [RING];
  bit write_ring_valid [RING];
  logic [9:0] write_ring_address [RING];
  logic [127:0] write_ring_data [RING];
  bit write_ring_known [RING];
  bit reply_ring_valid [RING];
  logic [127:0] reply_ring_data [RING];
  bit reply_ring_known [RING];
  filter_t shifts;

  int pixel_index;
  int drain_pointer;
  longint beats_seen;
  longint collisions_expected;
  longint overflows_expected;
  longint processed_seen;
  longint collisions_seen;
  longint overflows_seen;
  longint replies_expected;
  longint replies_seen;
  longint hits;
  longint drain_hits;
  longint replacements;
  int occupancy_peak;

  function automatic int find_entry(logic [9:0] address);
    for (int i = 0; i < BUFFER_DEPTH; i++) if (entry_valid[i] && entry_address[i] == address) return i;
    return -1;
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < BUFFER_DEPTH; i++) entry_valid[i] = 0;
    for (int i = 0; i < RING; i++) begin
      read_ring[i] = '0;
      write_ring_valid[i] = 0;
      reply_ring_valid[i] = 0;
    end
    pixel_index = 0;
    drain_pointer = 0;

    // Drop the beats and requests that were in flight
    beats_seen = processed_seen;
    replies_expected = replies_seen;
  endfunction

  // One clock edge of the store
  function automatic void model_edge(longint t);
    read_t read;
    int slot;
    int hit;
    int occupancy;
    bit read_bank_busy [2];
    bit write_bank_busy [2];
    logic [127:0] word;
    bit known;
    logic [127:0] updated;
    int write_slot;
    bit retired [2];

    slot = int'(t % RING);
    read = read_ring[slot];
    read_ring[slot] = '0;
    read_bank_busy[0] = read.valid && !read.address[0];
    read_bank_busy[1] = read.valid && read.address[0];
    write_bank_busy[0] = write_ring_valid[slot] && !write_ring_address[slot][0];
    write_bank_busy[1] = write_ring_valid[slot] && write_ring_address[slot][0];

    // read: the buffer wins over the bank
    if (read.valid) begin
      hit = find_entry(read.address);
      if (hit >= 0) begin
        word = entry_data[hit];
        known = entry_known[hit];
        hits++;
        if (read.drain) drain_hits++;
      end else begin
        word = memory[read.address];
        known = memory_valid[read.address];
      end
      if (read.drain) begin
        reply_ring_valid[(t + REPLY_EDGE + 1 - READ_EDGE) % RING] = 1;
        reply_ring_data[(t + REPLY_EDGE + 1 - READ_EDGE) % RING] = word;
        reply_ring_known[(t + REPLY_EDGE + 1 - READ_EDGE) % RING] = known;
      end else begin
        updated = lane_update(word, longint'(read.pixel), longint'(read.frame), longint'($signed(read.cosine)),
                              longint'($signed(read.sine)), read.first, shifts);
        write_slot = int'((t + WRITE_EDGE - READ_EDGE) % RING);
        if (write_ring_valid[write_slot]) fail("bench: two write-backs scheduled for one edge");
        write_ring_valid[write_slot] = 1;
        write_ring_address[write_slot] = read.address;
        write_ring_data[write_slot] = updated;
        write_ring_known[write_slot] = known || read.first;
      end
    end

    // retire one waiting entry per free bank, counted before this edge's write-back
    occupancy = 0;
    for (int i = 0; i < BUFFER_DEPTH; i++) if (entry_valid[i]) occupancy++;
    retired[0] = 0;
    retired[1] = 0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (entry_valid[i] && !retired[entry_address[i][0]] && !read_bank_busy[entry_address[i][0]]
          && !write_bank_busy[entry_address[i][0]]) begin
        memory[entry_address[i]] = entry_data[i];
        memory_valid[entry_address[i]] = entry_known[i];
        entry_valid[i] = 0;
        retired[entry_address[i][0]] = 1;
      end
    end

    // write-back: replace a buffered entry, divert on a bank collision, or write the bank
    if (write_ring_valid[slot]) begin
      hit = find_entry(write_ring_address[slot]);
      if (hit >= 0) begin
        entry_data[hit] = write_ring_data[slot];
        entry_known[hit] = write_ring_known[slot];
        collisions_expected++;
        replacements++;
      end else if (read_bank_busy[write_ring_address[slot][0]]) begin
        if (occupancy >= BUFFER_DEPTH) begin
          overflows_expected++;
        end else begin
          collisions_expected++;
          for (int i = 0; i < BUFFER_DEPTH; i++) begin
            if (!entry_valid[i]) begin
              entry_valid[i] = 1;
              entry_address[i] = write_ring_address[slot];
              entry_data[i] = write_ring_data[slot];
              entry_known[i] = write_ring_known[slot];
              break;
            end
          end
        end
      end else begin
        memory[write_ring_address[slot]] = write_ring_data[slot];
        memory_valid[write_ring_address[slot]] = write_ring_known[slot];
      end
      write_ring_valid[slot] = 0;
    end
    occupancy = 0;
    for (int i = 0; i < BUFFER_DEPTH; i++) if (entry_valid[i]) occupancy++;
    if (occupancy > occupancy_peak) occupancy_peak = occupancy;
  endfunction

  // Capture, model and check at every rising edge
  always @(posedge clk) begin
    read_t request;
    int slot;
    if (!rst_n) begin
      model_reset();
    end else begin
      // beats and drain requests captured at this edge
      if (in_valid && drain_ready) fail("bench: beat and drain request in one cycle");
      if (drain_start) drain_pointer = 0;
      if (in_valid) begin
        pixel_index = in_frame_start ? 0 : pixel_index + 1;
        request.valid = 1;
        request.drain = 0;
        request.address = 10'(pixel_index);
        request.pixel = in_pixel;
        request.frame = in_frame;
        request.cosine = in_cos;
        request.sine = in_sin;
        request.first = in_first_frame;
        read_ring[(cycle + READ_EDGE) % RING] = request;
        beats_seen++;
      end else if (drain_ready) begin
        request = '0;
        request.valid = 1;
        request.drain = 1;
        request.address = 10'(drain_pointer);
        read_ring[(cycle + READ_EDGE) % RING] = request;
        drain_pointer++;
        replies_expected++;
      end
      model_edge(cycle);

      // replies
      slot = int'(cycle % RING);
      if (checks_on) begin
        if (drain_valid !== reply_ring_valid[slot]) begin
          fail($sformatf("drain_valid %0d, expected %0d", drain_valid, reply_ring_valid[slot]));
        end else if (drain_valid) begin
          replies_seen++;
          if (!reply_ring_known[slot]) fail("bench: drain of a pixel that was never written");
          else if (drain_data !== reply_ring_data[slot])
            fail($sformatf("drain_data %032h, expected %032h", drain_data, reply_ring_data[slot]));
        end
        if (stat_processed) processed_seen++;
        if (stat_collision) collisions_seen++;
        if (stat_overflow) overflows_seen++;
      end
      reply_ring_valid[slot] = 0;
    end
  end

  // Stimulus

  typedef struct packed {
    logic valid;
    logic frame_start;
    logic first;
    logic [11:0] pixel;
    logic [11:0] frame;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic drain_start;
    logic drain_ready;
  } cycle_t;

  cycle_t cycle_queue [$];

  always @(negedge clk) begin
    cycle_t entry;
    if (cycle_queue.size() > 0) begin
      entry = cycle_queue.pop_front();
    end else begin
      entry = '0;
      entry.pixel = 12'(next_random());
    end
    in_valid <= entry.valid;
    in_frame_start <= entry.frame_start;
    in_line_start <= entry.frame_start;
    in_first_frame <= entry.first;
    in_pixel <= entry.pixel;
    in_frame <= entry.frame;
    in_cos <= entry.cosine;
    in_sin <= entry.sine;
    drain_start <= entry.drain_start;
    drain_ready <= entry.drain_ready;
  end

  function automatic void queue_idle(int count);
    cycle_t entry;
    entry = '0;
    repeat (count) cycle_queue.push_back(entry);
  endfunction

  // Queue one frame; gaps[k] idle cycles come before beat k
  function automatic void queue_frame(int beats, int frame, bit first, int gaps [], bit random_phase);
    cycle_t entry;
    longint cosine;
    longint sine;
    real offset;
    rotate(longint'(frame * 16384 + 1000) & 16'hFFFF, cosine, sine);
    for (int k = 0; k < beats; k++) begin
      if (k < gaps.size()) queue_idle(gaps[k]);
      entry = '0;
      entry.valid = 1;
      entry.frame_start = k == 0;
      entry.first = first;
      offset = real'(frame % 64) - real'((k * 7) % 40) - 10.0;
      entry.pixel = 12'($rtoi(2000.0 + (800.0 + 10.0 * k) * $exp(-offset * offset / 50.0) * $cos(1.5708 * offset)
                              + real'(random_range(-4, 4))));
      entry.frame = 12'(frame);
      if (random_phase) begin
        entry.cosine = 16'(random_range(-16384, 16384));
        entry.sine = 16'(random_range(-16384, 16384));
        entry.pixel = 12'(next_random());
      end else begin
        entry.cosine = 16'(cosine);
        entry.sine = 16'(sine);
      end
      cycle_queue.push_back(entry);
    end
  endfunction

  // Queue one frame at one phase whose samples rise by a step from beat to beat
  function automatic void queue_ramp_frame(int beats, int frame, bit first, int pixel, int step, int cosine, int sine);
    cycle_t entry;
    for (int k = 0; k < beats; k++) begin
      entry = '0;
      entry.valid = 1;
      entry.frame_start = k == 0;
      entry.first = first;
      entry.pixel = 12'(pixel + step * k);
      entry.frame = 12'(frame);
      entry.cosine = 16'(cosine);
      entry.sine = 16'(sine);
      cycle_queue.push_back(entry);
    end
  endfunction

  // Queue a drain of a number of pixels; the first request may share the cycle of drain_start
  function automatic void queue_drain(int pixels, int start_gap, int request_gap_percent, bit together);
    cycle_t entry;
    queue_idle(start_gap);
    entry = '0;
    entry.drain_start = 1;
    entry.drain_ready = together;
    cycle_queue.push_back(entry);
    for (int k = together ? 1 : 0; k < pixels; k++) begin
      if (chance(request_gap_percent)) queue_idle(random_range(1, 3));
      entry = '0;
      entry.drain_ready = 1;
      cycle_queue.push_back(entry);
    end
  endfunction

  int gaps [];

  function automatic void random_gaps(int beats, int blank_percent);
    gaps = new[beats];
    foreach (gaps[k]) gaps[k] = (k > 0 && chance(blank_percent)) ? random_range(1, 3) : 0;
  endfunction

  // Keep the steps in a class, because Verilator inlines a module task at every call.
  class Steps;

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic wait_queue();
      while (cycle_queue.size() > 0) @(posedge clk);
      wait_cycles(WRITE_EDGE + 8);
    endtask

    static task automatic set_filter(int a, int b, int m);
      @(negedge clk);
      cfg_lowpass_shift = 3'(a);
      cfg_background_shift = 4'(b);
      cfg_moment_shift = 2'(m);
      shifts.lowpass_shift = a;
      shifts.background_shift = b;
      shifts.moment_shift = m;
    endtask

    static task automatic reset_lane();
      rst_n = 1;
      wait_cycles(4);
      @(negedge clk);
      rst_n = 0;
      wait_cycles(6);
      @(negedge clk);
      rst_n = 1;
      wait_cycles(4);
      checks_on = 1;
    endtask

    // Drain the pixels and compare every reply, then the status pulses
    static task automatic drain_and_check(input int pixels, input string what);
      longint replies_before;
      replies_before = replies_seen;
      queue_drain(pixels, 0, 20, chance(50));
      wait_queue();
      wait_cycles(REPLY_EDGE + 4);
      if (replies_seen - replies_before != pixels) fail($sformatf("%s: %0d replies for %0d requests", what, replies_seen - replies_before, pixels));
      if (processed_seen != beats_seen) fail($sformatf("%s: stat_processed %0d, beats %0d", what, processed_seen, beats_seen));
      if (collisions_seen != collisions_expected)
        fail($sformatf("%s: stat_collision %0d, expected %0d", what, collisions_seen, collisions_expected));
      if (overflows_seen != overflows_expected)
        fail($sformatf("%s: stat_overflow %0d, expected %0d", what, overflows_seen, overflows_expected));
      note($sformatf("%s: beats %0d collisions %0d (replacing %0d) overflows %0d buffer hits %0d (drain %0d) peak entries %0d",
                     what, beats_seen, collisions_seen, replacements, overflows_seen, hits, drain_hits, occupancy_peak));
    endtask

    // Even frames with every single gap and random blanking: collisions, none lost
    static task automatic test_collisions();
      int frame;
      set_filter(2, 4, 2);
      frame = 0;
      random_gaps(16, 0);
      queue_frame(16, frame++, 1, gaps, 0);
      for (int position = 1; position < 16; position++) begin
        for (int length = 1; length <= 3; length++) begin
          gaps = new[16];
          foreach (gaps[k]) gaps[k] = (k == position) ? length : 0;
          queue_frame(16, frame++, 0, gaps, 0);
        end
      end
      repeat (40) begin
        random_gaps(16, 35);
        queue_frame(16, frame++, 0, gaps, 0);
        if (chance(30)) queue_idle(random_range(1, 5));
      end
      wait_queue();
      drain_and_check(16, "collisions");
      if (collisions_expected == 0) fail("collisions: the patterns made no collision");
      if (overflows_expected != 0) fail("collisions: even frames overflowed the model buffer");
    endtask

    // Odd frame lengths, which the top never sends, fill the buffer: hits, overflow and lost write-backs
    static task automatic test_odd();
      int frame;
      int beats;
      set_filter(3, 5, 3);
      frame = 0;
      random_gaps(17, 0);
      queue_frame(17, frame++, 1, gaps, 0);
      repeat (150) begin
        beats = chance(80) ? 2 * random_range(8, 11) + 1 : 2 * random_range(8, 11);
        random_gaps(beats, random_range(5, 40));
        queue_frame(beats, frame++, 0, gaps, 0);
        if (chance(20)) queue_idle(random_range(1, 4));
      end
      wait_queue();
      drain_and_check(17, "odd frames");
      if (hits == 0) fail("odd frames: no read hit the buffer");
      if (overflows_expected == 0) fail("odd frames: the buffer never overflowed");
      test_replacement(frame);
    endtask

    // Replacement trace of the cycle model, MbbbbbbbbbbbbbbbbMbbbbbbbbbbbbbbbb.Mbbbbbbbbbb. at the read edge
    static task automatic test_replacement(int frame);
      longint collisions_before;
      longint replacements_before;
      longint hits_before;
      longint overflows_before;
      collisions_before = collisions_seen;
      replacements_before = replacements;
      hits_before = hits;
      overflows_before = overflows_expected;

      // Queue the trace in one step, so that its cycles follow each other at the pins.
      // Every character is captured 2 cycles before its read edge, so the pattern shifts as a whole.
      gaps = new[0];
      queue_frame(17, frame, 0, gaps, 0);
      queue_frame(17, frame + 1, 0, gaps, 0);
      queue_idle(1);
      queue_frame(11, frame + 2, 0, gaps, 0);
      queue_idle(1);
      wait_queue();
      drain_and_check(17, "replacement trace");

      // Edges 17 to 29 collide once each and edge 46 replaces pixel 16's entry.
      if (collisions_seen - collisions_before != 14)
        fail($sformatf("replacement trace: stat_collision %0d, expected 14", collisions_seen - collisions_before));
      if (replacements - replacements_before != 1)
        fail($sformatf("replacement trace: %0d replacements in the bench model, expected 1",
                       replacements - replacements_before));
      if (hits - hits_before != 1)
        fail($sformatf("replacement trace: %0d buffer hits in the bench model, expected 1", hits - hits_before));
      if (overflows_expected != overflows_before) fail("replacement trace: more than two entries in the bench model");
    endtask

    // Assert rst_n a quarter cycle after an edge that raised the chosen output, hold it and release it
    static task automatic reset_after(input string output_name);
      bit high;
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
        high = output_name == "drain_valid" ? drain_valid : stat_processed;
      end while (!high && cycle_queue.size() > 0);
      if (!high) fail($sformatf("%s never rose before the reset", output_name));
      rst_n = 0;
      cycle_queue.delete();
      note($sformatf("rst_n asserted with %s high", output_name));
      wait_cycles(4);
      @(negedge clk);
      rst_n = 1;
      wait_cycles(4);
    endtask

    // Drains right behind the stream, back to back, spaced, and with drain_start and a request together
    static task automatic test_drain();
      int frame;
      set_filter(1, 1, 1);
      frame = 100;
      random_gaps(32, 0);
      queue_frame(32, frame++, 1, gaps, 0);
      for (int round = 0; round < 12; round++) begin
        random_gaps(32, 20);
        queue_frame(32, frame++, 0, gaps, 0);
        queue_drain(32, round % 3, (round % 2) * 40, round % 2);
        queue_drain(random_range(1, 32), 0, 0, 1);
        queue_idle(2);
      end
      wait_queue();
      drain_and_check(32, "drain");

      // every word of both banks
      random_gaps(1024, 10);
      queue_frame(1024, frame++, 1, gaps, 0);
      random_gaps(1024, 10);
      queue_frame(1024, frame++, 0, gaps, 0);
      wait_queue();
      drain_and_check(1024, "drain of 1024 pixels");

      // reset in the middle of the stream and of a drain, where every output that reads 0 in reset
      // must be 0, and the pixels written before drain as written
      random_gaps(64, 10);
      queue_frame(64, frame++, 0, gaps, 0);
      reset_after("stat_processed");
      random_gaps(64, 10);
      queue_frame(64, frame++, 0, gaps, 0);
      wait_queue();
      queue_drain(64, 0, 0, 1);
      reset_after("drain_valid");
      drain_and_check(64, "drain after resets in the stream and in a drain");
    endtask

    // Random frame indices, phases and samples with the filter shifts at their limits
    static task automatic test_arithmetic();
      int frame;
      for (int setting = 0; setting < 6; setting++) begin
        case (setting)
          0: set_filter(1, 1, 1);
          1: set_filter(7, 15, 3);
          2: set_filter(1, 15, 2);
          3: set_filter(7, 1, 1);
          4: set_filter(4, 8, 3);
          default: set_filter(random_range(1, 7), random_range(1, 15), random_range(1, 3));
        endcase
        wait_cycles(2);
        frame = random_range(0, 4095);
        random_gaps(16, 0);
        queue_frame(16, frame, 1, gaps, setting % 2);
        repeat (30) begin
          case (random_range(0, 3))
            0: frame = (frame + 1) % 4096;
            1: frame = (frame + random_range(28, 36)) % 4096;
            2: frame = frame;
            default: frame = random_range(0, 4095);
          endcase
          random_gaps(16, 20);
          queue_frame(16, frame, chance(3), gaps, chance(50));
        end
        wait_queue();
        drain_and_check(16, $sformatf("arithmetic a %0d b %0d m %0d", shifts.lowpass_shift, shifts.background_shift,
                                      shifts.moment_shift));
      end

      // Settle I, then Q, at 4,400 to 8,000 on a slow background. The peak stays once the envelope
      // stops rising, which holds only if the envelope at the peak is exact for magnitudes of 4,096
      // to 8,191.
      set_filter(1, 15, 2);
      wait_cycles(2);
      for (int axis = 0; axis < 2; axis++) begin
        queue_ramp_frame(16, 0, 1, 100, 0, 0, 0);
        for (frame = 1; frame < 25; frame++) begin
          queue_ramp_frame(16, frame, 0, 1200, 60, axis == 0 ? 16384 : 0, axis == 0 ? 0 : 16384);
          queue_idle(random_range(0, 3));
        end
        wait_queue();
        drain_and_check(16, axis == 0 ? "strong I at the peak" : "strong Q at the peak");
      end
    endtask

  endclass

  // Main

  initial begin
    rst_n = 1;
    in_valid = 0;
    in_pixel = '0;
    in_frame_start = 0;
    in_line_start = 0;
    in_first_frame = 0;
    in_frame = '0;
    in_cos = '0;
    in_sin = '0;
    cfg_lowpass_shift = 3'd2;
    cfg_background_shift = 4'd4;
    cfg_moment_shift = 2'd2;
    drain_start = 0;
    drain_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    checks_on = 0;
    beats_seen = 0;
    collisions_expected = 0;
    overflows_expected = 0;
    processed_seen = 0;
    collisions_seen = 0;
    overflows_seen = 0;
    replies_expected = 0;
    replies_seen = 0;
    hits = 0;
    drain_hits = 0;
    replacements = 0;
    occupancy_peak = 0;
    shifts.lowpass_shift = 2;
    shifts.background_shift = 4;
    shifts.moment_shift = 2;
    foreach (memory_valid[i]) memory_valid[i] = 0;
    model_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "collisions";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h2545F4914F6CDD1D ^ longint'(seed);
    note($sformatf("lane test %s, seed %0d", test_name, seed));

    Steps::reset_lane();
    if (hxe_lane_watch_pkg::names.size() != 1)
      fail($sformatf("%0d lane port checkers started, expected 1", hxe_lane_watch_pkg::names.size()));
    case (test_name)
      "collisions": Steps::test_collisions();
      "odd": Steps::test_odd();
      "drain": Steps::test_drain();
      "arithmetic": Steps::test_arithmetic();
      default: fail({"unknown test ", test_name});
    endcase

    Steps::wait_cycles(20);
    if (replies_seen != replies_expected) fail($sformatf("%0d replies for %0d requests", replies_seen, replies_expected));
    errors += hxe_lane_watch_pkg::errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    @(posedge clk);
    while (cycle < 200000 && errors < 20) @(posedge clk);
    if (errors >= 20) $display("BENCH FAIL: stopped after %0d errors", errors);
    else $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
