Result skid
===========

The top's core is 1.37 : 1 against about 1.3 : 1, because its own cells need
a 480 um spine. Release 1.1 narrows the spine to 380 um, and the floorplan
alone did not route there. The top area audit (top-audit-1) found the largest
saving in the 40-entry result queue, which held a credit for every word
between a drain request and the pins because the refinement could not stall.
The drain gather's per-lane FIFOs already keep every drain word in flight, so
the refinement now stops as a whole and the queue shrinks to a skid of four
entries at the pins. The specification (section Drain and result stream)
gives the grant rule and the depth.

Change
------

* ``hxe_result_queue`` keeps its input register, shifting entries, spare and
  output registers, now with four entries. A result goes straight from the
  input register to the output stage while the entries are empty. The queue
  grants one refinement step per cycle (``room``) while its entries after
  the edge, the grants of the last three cycles and the new one number at
  most four.
* ``hxe_drain_gather`` registers the grant next to the refinement
  (``advance``). Without it the gather takes no word out and issues no
  request, and its output register, on a clock gate of its own, keeps its
  word. The queue credit is gone. The drain ends one edge after lane 3's
  last reply (an 11-bit reply count), which is the edge at which the last
  word used to enter the refinement, and ``idle`` reports that no word of
  the drain is left in the FIFOs.
* ``hxe_refine`` runs every stage on one clock gate enabled by ``advance``.
  Its copies of the settings stay on ``clk``. A result is passed to the
  queue only after an edge at which the stages moved.
* ``hxe_frame_ctrl`` starts a drain only while the gather is idle.
* The four-state check's bad input removes the reset of the queue's new
  count register.

Clock gates were chosen over enables. The two gates cost 31 um\ :sup:`2`
each, where enables would put a multiplexer (18.1 um\ :sup:`2`) in front of
each of the 2,341 flip-flops behind them.

Area after synthesis
--------------------

Run top-audit-2 counted the synthesized top of this change with ``make
synth-top-netlist NUM_CORES=2`` and ``make area-audit-top AUDIT_DB=
AUDIT_TABLE=runs/top_result_skid_table.rst``. Placement was not run, so the
table has the synthesized figures only. The same two commands on the commit
before the change gave a table equal to that of top-audit-1::

   Area audit: netlist 37200 cells, 7420 flip-flops, 638239.8 um2; rows 37200 cells, 7420 flip-flops, 638239.8 um2
   Area audit: netlist 31478 cells, 6239 flip-flops, 539756.6 um2; rows 31478 cells, 6239 flip-flops, 539756.6 um2

.. list-table::
   :header-rows: 1

   * - Instance
     - Flip-flops before
     - Flip-flops after
     - Cells before
     - Cells after
     - Synthesis before (um2)
     - Synthesis after (um2)
   * - ``u_result_queue``
     - 1,432
     - 243
     - 6,566
     - 820
     - 116,265
     - 17,050
   * - ``u_refine``
     - 2,386
     - 2,387
     - 20,481
     - 20,424
     - 285,143
     - 284,597
   * - ``u_drain_gather``
     - 1,153
     - 1,160
     - 2,885
     - 2,953
     - 72,704
     - 73,910
   * - ``u_frame_ctrl``
     - 145
     - 145
     - 934
     - 946
     - 14,025
     - 14,081
   * - top glue
     - 12
     - 12
     - 69
     - 70
     - 1,052
     - 1,067
   * - Every other instance
     - 2,292
     - 2,292
     - 6,265
     - 6,265
     - 149,051
     - 149,051
   * - Total
     - 7,420
     - 6,239
     - 37,200
     - 31,478
     - 638,240
     - 539,757

The top loses 1,181 flip-flops and 98,483 um\ :sup:`2` after synthesis,
against the 1,183 flip-flops and 96,809 um\ :sup:`2` that top-audit-1
estimated. The skid takes 243 flip-flops, two more than the audit's
stand-in. The gather gains the grant register, the reply count and its
alignment register and loses the 6-bit credit. The refinement gains the
register that marks its moving edges.

.. include:: top_result_skid_table.rst

Bench
-----

The locked testbench passes unchanged, ``signoff run signoff/hxe_top.toml
--only lock,design,bench -j 2``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 19 s
   figures: bench_pixels_per_cycle=4 bench_dropped_pixels=0 bench_buffer_overflows=0 bench_cycles=2175

In ``+test=backpressure`` the drain with ``res_ready`` high throughout still
sends its 192 results within 4N + 8 cycles. A scratch probe in the frame
control saw 75 cycles from ``drain_start`` to the drain's end at N = 16 in
``+test=workload``, ``+test=frames`` and ``+test=envelope``, before and after
the change, so the shortest retrace is unchanged.

A scratch copy of the testbench, kept outside the repository, drove
``res_ready`` low for 1, 2, 3, 8 or 20 cycles at a time, with the high gaps
between them stepping from 1 to 13 cycles so that the stalls fall at every
phase of a drain. Its ``drain_hold``, ``continuous``, ``workload``,
``frames``, ``core_reset`` and two ``random`` runs passed at each length,
with assertions compiled in. A probe saw the entries reach four and never
overflow, and in ``continuous`` it saw drains held back by the gather for up
to 18 cycles in all. The copy's ``backpressure`` run failed only on its check
that the drain with ``res_ready`` high takes at most 4N + 8 cycles, because
the copy stalls that drain too. On
the synthesized netlist, with the lanes as RTL and cell models read from the
slow Liberty, the copy's ``drain_hold``, ``continuous``, ``core_reset`` and
``random`` (seed 5) runs passed at 1, 2, 8 and 20 cycles, and so did the 11
runs of the locked testbench. ``make four-state`` passes, and
``make test-four-state`` fails as expected on the queue's count without
reset.

Coverage and mutants
--------------------

``signoff run signoff/hxe_top.toml --only coverage,mutants -j 2`` passes::

   PASS  coverage     3 of 3 items passed, 102 s
           note: lines: 98.4% by the design's own bench alone, which is what binds at a release
           note: branches: 96.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 717 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

That is 28 of 30 mutants and 16 of 20 control mutants caught, as before the
change, with branches up from 96.1% to 96.4%. The 14 mutants drawn in the
four modules that the change touched are all caught. The survivors are the six that the specification lists for the top
(section Surviving mutants):

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
   * - all
     - ``hxe_cordic_vector.sv``, ``y >= 0`` stuck at 0 in step 10 of x
   * - all
     - ``hxe_counter.sv``, increment test stuck at 1 in
       ``u_processed_counter``
   * - control
     - ``hxe_lane_drain.sv`` of ``u_lane1``, ``drain_valid`` never reset
   * - control
     - ``hxe_phase_gen.sv``, ``finishing`` stuck at 1
   * - control
     - ``hxe_lane_store.sv`` of ``u_lane3``, ``bank_read[1]`` stuck at 1
   * - control
     - ``hxe_phase_gen.sv``, enable of the state clock gate stuck at 1

Not run
-------

* Placement, clock tree and routing. The placed saving, the clock tree
  behind the two new gates and the timing of the grant path across the
  spine are not known yet. At top-audit-1's growth from synthesis to
  placement the placed saving would be about 120,000 um\ :sup:`2`, which is
  an estimate.
* The testbench cases that hold ``res_ready`` low at every phase of a drain
  are not part of the locked testbench and were not run here. No scratch run
  used N = 1,024.
* Sign-off's ``gatesim`` needs the lane's Liberty views and the final
  netlist, which this build does not have, so it could not run.
