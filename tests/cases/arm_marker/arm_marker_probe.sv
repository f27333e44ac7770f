// Arm to first-marker distance

module arm_marker_probe (
  input logic clk,
  input logic rst_n,
  input logic shadow_load,
  input logic scan_restart
);

  longint edge_count = 0;
  longint load_edge = -1;
  bit loaded = 0;
  longint closest = -1;
  int armed_starts = 0;
  int other_starts = 0;
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  // Count edges from the shadow load to the pins' capture of the scan's first marker
  // The frame control sees a marker one edge after the pins capture it, so
  // the capture edge is the one before the edge that takes scan_restart.
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      loaded = 0;
    end else begin
      if (scan_restart) begin
        if (loaded) begin
          armed_starts++;
          $display("ARM-MARKER %s: marker captured %0d edges after the shadows loaded", test_name,
                   edge_count - 1 - load_edge);
          if (closest < 0 || edge_count - 1 - load_edge < closest) closest = edge_count - 1 - load_edge;
        end else begin
          other_starts++;
        end
        loaded = 0;
      end
      if (shadow_load) begin
        load_edge = edge_count;
        loaded = 1;
      end
    end
  end

  final begin
    $display("ARM-MARKER SUMMARY %s armed_starts %0d other_starts %0d closest %0d", test_name, armed_starts,
             other_starts, closest);
  end

endmodule

bind hxe_frame_ctrl arm_marker_probe u_arm_marker_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .shadow_load  (shadow_load),
  .scan_restart (scan_restart)
);
