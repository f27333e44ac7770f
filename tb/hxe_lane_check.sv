// Lane port checks

package hxe_lane_watch_pkg;

  typedef struct packed {
    logic [11:0] frame;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic first;
    logic frame_start;
    logic [11:0] pixel;
  } lane_beat_t;

  // One entry for each bound checker, in the order in which they start
  string names [$];
  lane_beat_t beats [8][$];
  bit record_beats;
  int errors;

  function automatic int join_watch(string name);
    names.push_back(name);
    return names.size() - 1;
  endfunction

  // The lane number of a checker in hxe_top, from its instance name, or -1
  function automatic int lane_of(int index);
    string name;
    name = names[index];
    for (int at = 0; at + 7 <= name.len(); at++) begin
      if (name.substr(at, at + 5) == "u_lane" && name[at + 6] >= "0" && name[at + 6] <= "3") return name[at + 6] - "0";
    end
    return -1;
  endfunction

endpackage

module hxe_lane_check (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [11:0] in_pixel,
  input logic        in_frame_start,
  input logic        in_first_frame,
  input logic [11:0] in_frame,
  input logic [15:0] in_cos,
  input logic [15:0] in_sin,
  input logic        drain_valid,
  input logic        stat_processed,
  input logic        stat_collision,
  input logic        stat_overflow
);
  import hxe_lane_watch_pkg::*;

  int index;
  bit reset_seen = 0;
  realtime reset_time = 0;
  lane_beat_t beat;

  initial index = join_watch($sformatf("%m"));

  // Note when the reset reached the registers: at its falling edge, or at the first clock edge of a
  // reset that was low from the start
  always @(negedge rst_n) begin
    reset_seen = 1;
    reset_time = $realtime;
  end

  always @(posedge rst_n) reset_seen = 0;

  always @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      reset_seen = 1;
      reset_time = $realtime;
    end
  end

  // Check the outputs that read 0 in reset, half a cycle away from the edges that change them.
  // A reset that falls on this very edge has not been seen by the registers yet, so it waits.
  // scan_out has no value in reset: in the netlist it is the last flip-flop of each chain.
  always @(negedge clk) begin
    if (!rst_n && reset_seen && $realtime > reset_time) begin
      if (drain_valid || stat_processed || stat_collision || stat_overflow) begin
        errors++;
        $display("BENCH FAIL [%0t] %m: in reset drain_valid %0d stat_processed %0d stat_collision %0d stat_overflow %0d",
                 $realtime, drain_valid, stat_processed, stat_collision, stat_overflow);
      end
    end
  end

  // Hand every beat that the lane captures to the bench
  always @(posedge clk) begin
    if (record_beats && rst_n && in_valid) begin
      beat.frame = in_frame;
      beat.cosine = in_cos;
      beat.sine = in_sin;
      beat.first = in_first_frame;
      beat.frame_start = in_frame_start;
      beat.pixel = in_pixel;
      beats[index].push_back(beat);
    end
  end

endmodule
