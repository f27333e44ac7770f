// Frame and scan control

module hxe_frame_ctrl #(
  parameter int DRAIN_WAIT = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  // registered beat
  input  logic        beat_valid,
  input  logic        beat_frame_start,
  input  logic        beat_line_start,

  // configuration
  input  logic [10:0] beats,
  input  logic [12:0] scan_frames,
  input  logic [15:0] timeout,
  input  logic        continuous,
  input  logic        arm,

  // forwarded beat, aligned with the pixel data of the next stage
  output logic        forward_valid,
  output logic        forward_frame_start,
  output logic        forward_line_start,

  // phase generator
  output logic        phase_restart,
  output logic        phase_advance,
  output logic        phase_marker,
  output logic        phase_open_ready,
  output logic        phase_compute_restart,
  output logic [11:0] kept_frame,
  output logic        kept_first,

  // drain
  output logic        drain_start,
  output logic [10:0] drain_min_beats,
  input  logic        drain_done,
  input  logic        gather_idle,
  input  logic        last_result_taken,

  // status and events
  output logic        shadow_load,
  output logic        engine_active,
  output logic        draining,
  output logic        arm_pending,
  output logic [11:0] frame_index,
  output logic [12:0] dropped_increment,
  output logic        overrun
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] SCAN = 2'd2;
  localparam int WAIT_WIDTH = $clog2(DRAIN_WAIT + 1);

  logic [1:0]  state;
  logic        frame_open;
  logic        frame_kept;
  logic [10:0] beat_count;
  logic [15:0] idle_cycles;
  logic        first_pending;
  logic [10:0] scan_min_beats;
  logic        drain_pending;
  logic        drain_queued;
  logic [WAIT_WIDTH-1:0] drain_wait;
  logic        lanes_busy;
  logic [10:0] pending_min_beats;
  logic [1:0]  unfinished_scans;
  logic [10:0] last_beat;
  logic [15:0] last_idle;
  logic        timeout_on;
  logic [12:0] last_index;

  logic        marker;
  logic        plain_beat;
  logic        scanning;
  logic        timeout_hit;
  logic        end_by_count;
  logic        end_by_marker;
  logic        frame_end;
  logic [10:0] frame_processed;
  logic [10:0] scan_min_at_end;
  logic        late_beat;
  logic        last_frame;
  logic        scan_end;
  logic        drain_busy;
  logic        lanes_blocked;
  logic [1:0]  state_after_end;
  logic        scan_restart;
  logic        next_frame;
  logic        frame_opens;
  logic        opens_kept;
  logic        kept_beat;
  logic [1:0]  state_after_stream;
  logic        idle_for_arm;
  logic        arm_takes_effect;
  logic        start_drain;
  logic [12:0] dropped_now;
  logic        armed;
  logic        open_ready;

  // Classify the beat
  assign marker = beat_valid & beat_frame_start;
  assign plain_beat = beat_valid & ~beat_frame_start;
  assign scanning = state == SCAN;

  // Register the limits taken from the settings
  // The subtractions and compares left no time for the frame logic and the
  // phase generator behind them. The settings change only at an arm, which
  // comes at least two cycles before a scan's frame can end, so these
  // registers are current whenever the scan runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat <= 11'd15;
      last_idle <= 16'd1023;
      timeout_on <= 1'b1;
      last_index <= 13'd63;
    end else begin
      last_beat <= beats - 11'd1;
      last_idle <= timeout - 16'd1;
      timeout_on <= timeout != 16'd0;
      last_index <= scan_frames - 13'd1;
    end
  end

  // Find the end of the open frame: N beats, the next marker or the timeout
  assign timeout_hit = scanning & frame_open & ~beat_valid & timeout_on & (idle_cycles == last_idle);
  assign end_by_count = scanning & frame_open & plain_beat & (beat_count == last_beat);
  assign end_by_marker = scanning & frame_open & marker;
  assign frame_end = end_by_count | end_by_marker | timeout_hit;
  assign late_beat = scanning & ~frame_open & plain_beat;

  // Count the beats that reached the lanes
  always_comb begin
    if (!frame_kept) begin
      frame_processed = 11'd0;
    end else if (end_by_count) begin
      frame_processed = beats;
    end else begin
      frame_processed = beat_count;
    end
  end

  assign scan_min_at_end = (frame_processed < scan_min_beats) ? frame_processed : scan_min_beats;

  // Close the scan after its last frame
  assign last_frame = {1'b0, frame_index} == last_index;
  assign scan_end = frame_end & last_frame;
  assign drain_busy = drain_pending | drain_queued | lanes_busy;
  assign lanes_blocked = drain_busy | scan_end;

  always_comb begin
    state_after_end = state;
    if (scan_end) begin
      if (continuous & ~arm_pending & ~drain_busy) begin
        state_after_end = ARMED;
      end else begin
        state_after_end = IDLE;
      end
    end
  end

  // Open a frame on a marker. A frame that starts while the last one is open is dropped whole.
  assign scan_restart = marker & (state_after_end == ARMED);
  assign next_frame = marker & (state_after_end == SCAN);
  assign frame_opens = scan_restart | next_frame;
  assign opens_kept = frame_opens & ~frame_open & ~lanes_blocked;
  assign kept_beat = opens_kept | (scanning & frame_open & frame_kept & plain_beat);
  assign state_after_stream = scan_restart ? SCAN : state_after_end;

  // Count dropped pixels at the end of each frame and for each beat outside a frame
  always_comb begin
    dropped_now = 13'd0;
    if (frame_end) begin
      dropped_now = {(beats - frame_processed), 2'b00};
    end else if (late_beat) begin
      dropped_now = 13'd4;
    end
  end

  // Arm at once when idle, otherwise once the last result has left
  assign idle_for_arm = (state_after_stream != SCAN) & (unfinished_scans == 2'd0) & ~scan_end;
  assign arm_takes_effect = (arm | arm_pending) & idle_for_arm;
  assign shadow_load = arm_takes_effect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      arm_pending <= 1'b0;
    end else if (arm_takes_effect) begin
      state <= ARMED;
      arm_pending <= 1'b0;
    end else if (arm) begin
      // A pending arm also ends continuous mode, so a waiting next scan is cancelled
      arm_pending <= 1'b1;
      state <= (state_after_stream == ARMED) ? IDLE : state_after_stream;
    end else begin
      state <= state_after_stream;
    end
  end

  // Track the open frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_kept <= 1'b0;
      beat_count <= 11'd0;
      idle_cycles <= 16'd0;
      frame_index <= 12'd0;
      first_pending <= 1'b0;
      scan_min_beats <= 11'd0;
    end else begin
      if (frame_opens) begin
        frame_open <= 1'b1;
        frame_kept <= opens_kept;
        beat_count <= 11'd1;
      end else begin
        if (frame_end) begin
          frame_open <= 1'b0;
        end
        if (scanning & frame_open & plain_beat) begin
          beat_count <= beat_count + 11'd1;
        end
      end

      if (beat_valid) begin
        idle_cycles <= 16'd0;
      end else if (scanning & frame_open & (idle_cycles != 16'hFFFF)) begin
        idle_cycles <= idle_cycles + 16'd1;
      end

      if (scan_restart) begin
        frame_index <= 12'd0;
      end else if (next_frame) begin
        frame_index <= frame_index + 12'd1;
      end

      // Restart the state of every pixel until one kept frame of the scan is complete
      if (scan_restart) begin
        first_pending <= 1'b1;
      end else if (end_by_count & frame_kept) begin
        first_pending <= 1'b0;
      end

      if (scan_restart) begin
        scan_min_beats <= beats;
      end else if (frame_end) begin
        scan_min_beats <= scan_min_at_end;
      end
    end
  end

  // Forward kept beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_frame_start <= 1'b0;
      forward_line_start <= 1'b0;
    end else begin
      forward_valid <= kept_beat;
      forward_frame_start <= opens_kept;
      forward_line_start <= kept_beat & beat_line_start;
    end
  end

  // Give the index and first-frame flag of a kept frame to the phase generator, which carries them
  // Tell the phase generator about a kept frame from registers and the marker only
  // No frame is open when one opens kept, so no end condition holds and the
  // state stays as it is. The generator ANDs the marker with the ready state
  // itself, because within this module synthesis merged the short form with
  // the long decision above. The assertions below compare the two forms.
  assign armed = state == ARMED;
  assign open_ready = ~frame_open & ~drain_busy & (armed | scanning);
  assign kept_frame = armed ? 12'd0 : frame_index + 12'd1;
  assign kept_first = armed | first_pending;
  assign phase_marker = marker;
  assign phase_open_ready = open_ready;
  assign phase_compute_restart = armed;

  assign phase_restart = scan_restart;
  assign phase_advance = next_frame;

  // Start the drain once the lanes have written back. A scan that ends during a drain queues its own.
  // The gather may still hold the last drain's words while the result queue
  // holds the refinement, so the next drain also waits for the gather.
  assign start_drain = drain_pending & (drain_wait == '0) & ~lanes_busy & gather_idle;
  assign drain_start = start_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_queued <= 1'b0;
      drain_wait <= '0;
      lanes_busy <= 1'b0;
      pending_min_beats <= 11'd0;
      drain_min_beats <= 11'd0;
    end else begin
      if (scan_end & ~drain_busy) begin
        drain_pending <= 1'b1;
        drain_wait <= WAIT_WIDTH'(DRAIN_WAIT);
        pending_min_beats <= scan_min_at_end;
      end else begin
        if (drain_wait != '0) begin
          drain_wait <= drain_wait - 1'b1;
        end
        if (start_drain) begin
          drain_pending <= 1'b0;
        end else if (drain_queued & ~drain_pending & ~lanes_busy) begin
          // Every frame of a queued scan was dropped, so all its pixels carry the flag
          drain_pending <= 1'b1;
          pending_min_beats <= 11'd0;
        end
      end

      if (scan_end & drain_busy) begin
        drain_queued <= 1'b1;
      end else if (drain_queued & ~drain_pending & ~lanes_busy) begin
        drain_queued <= 1'b0;
      end

      if (start_drain) begin
        lanes_busy <= 1'b1;
        drain_min_beats <= pending_min_beats;
      end else if (drain_done) begin
        lanes_busy <= 1'b0;
      end
    end
  end

  // Count scans whose last result has not left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unfinished_scans <= 2'd0;
    end else if (scan_end & ~last_result_taken) begin
      unfinished_scans <= unfinished_scans + 2'd1;
    end else if (last_result_taken & ~scan_end) begin
      unfinished_scans <= unfinished_scans - 2'd1;
    end
  end

  assign engine_active = state != IDLE;
  assign draining = unfinished_scans != 2'd0;

  // Register the counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_increment <= 13'd0;
      overrun <= 1'b0;
    end else begin
      dropped_increment <= dropped_now;
      overrun <= marker & (frame_opens ? lanes_blocked : arm_pending);
    end
  end

  // Check the registered limits against the settings
  assert property (@(posedge clk) disable iff (!rst_n) !(scanning && (last_beat != beats - 11'd1)));
  assert property (@(posedge clk) disable iff (!rst_n) !(scanning && (last_idle != timeout - 16'd1)));
  assert property (@(posedge clk) disable iff (!rst_n) !(scanning && (timeout_on != (timeout != 16'd0))));
  assert property (@(posedge clk) disable iff (!rst_n) !(scanning && (last_index != scan_frames - 13'd1)));

  // Check the short form of a kept frame's opening against the decision
  assert property (@(posedge clk) disable iff (!rst_n) (marker & open_ready) == opens_kept);
  assert property (@(posedge clk) disable iff (!rst_n) !(opens_kept && (armed != scan_restart)));

  // Check the bounds that the queue and the counters rely on
  assert property (@(posedge clk) disable iff (!rst_n) !(scan_end & drain_queued));
  assert property (@(posedge clk) disable iff (!rst_n) !(scan_end & (unfinished_scans == 2'd3)));

endmodule
