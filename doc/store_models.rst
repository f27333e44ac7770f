================================
State-store models of the engine
================================

Each lane keeps the state of its pixels in two single-port banks, even pixels
in one and odd pixels in the other. A pixel is read at edge R and written back
at edge R+L, and a write-back that meets a read in its bank waits in the
collision buffer until the bank is free. The rules of the store are stated in
the engine specification under Collision buffer. Two Murphi models check those
rules against every timing that the stream can produce. This document
describes the models, their runs, what they found and which test carries each
counterexample.

Running the models
==================

The models and their runs are in ``model/murphi``, and you run all of them
with ``make model`` in that folder. It needs a C compiler and the ``rumur``
package, which it installs when it is missing. For each run the
script sets the run's constants in a copy of the model, generates the verifier
with ``rumur``, compiles it with ``-O2 -mcx16`` and runs it with a limit of
300 s. The copies, verifiers, logs and traces go to ``build/murphi``. A
counterexample is also written as a ``.trace`` file with one character per
edge.

A run that expects an error passes only if the verifier stops on exactly that
error, and a run that has no result within 300 s fails. Counterexamples are
searched on one thread, so that the trace is a shortest one. The other runs
use four threads. All 42 runs take about 14 minutes, and the longest takes
197 s. The times in the tables below are the verifiers' own and leave out
generation and compilation.

The models stay within the limit because every field that a state does not
use is undefined. These are the pipeline stages without a read, empty buffer
slots, the beat and timeout counts outside a frame and the drain pointer
outside the drain. The largest configuration, N = 20 and L = 15, then needs
2.1 million states and no further abstraction.

Message model
=============

``store_messages.m`` holds pixels 0 and 2, which share the even bank, so that
the write-back of one can collide with a read of the other. Each pixel has a
pipeline that reads, updates and writes back, and after the scan the drain
reads pixel 0 and then pixel 2. Data is a version number modulo 4 that every
update increments. Timing is free. A pending write-back may collide with any
read, an entry may be written to its bank at any step, and read data is
selected at any later step, in request order. Every receiver switches on its
state, and an event that the state does not expect is an error. Examples are
read data for a pixel with no read outstanding, a drain reply out of order and
a drain read of a pixel that is still in the pipeline.

The model checks that every read and drain read returns the latest write-back
of its pixel, that an entry written to its bank holds the latest version, that
no two entries match one read, that drain replies come in request order and
that the buffer never overflows. From every state the store must be able to
settle, with the buffer empty, no read in flight and every pixel idle. Cover
statements make sure that collisions, buffer hits, replacements and a
retirement that leaves another entry behind all occur.

With two entries the model finds no error in 34,544 states (0.4 s). With one
entry it overflows, as it must when timing is free, so the depth comes from
the cycle model.

Cycle model
===========

``store_cycles.m`` fires one rule per clock edge, at the lane's read edge. On
each edge the stimulus chooses no beat, a beat or a beat with a frame marker,
so blanking is arbitrary. A further choice ends the scan at a frame end or
issues the next drain read. The model contains the following parts.

* The top's frame rules. A processed frame has N beats from its marker. A
  marker before the N-th beat ends the frame, and the frame that it starts is
  dropped whole. Beats past N are dropped, and a frame may end by the timeout.
  The scan may end at any frame end, so ``SCAN_FRAMES`` is free.
* The drain, which reads pixels 0 to N - 1 with arbitrary gaps. Its first read
  may come on the edge after the last write-back, which is earlier than the
  top's wait of 24 cycles, so the wait has margin. Frames that arrive until
  its last read are dropped, and the next marker after that starts a new scan.
* The pipeline, L stages that hold the pixel of each read.
* Both banks. Each word holds the pixel that its data belongs to and whether
  the data is that pixel's latest write-back.
* The buffer, with the address, freshness and age of each entry.

The only bypass is the buffer compare at edge R. A copy's version is kept
relative to the pixel's latest write-back (latest or older), because every
read is checked on its own edge. Absolute versions would multiply the states
without adding a reachable error.

The model checks the following on every edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Error text
   * - A read returns the latest write-back of its pixel
     - read returns a value older than the latest write-back
   * - A read finds its own pixel's word
     - read returns another pixel's word
   * - No pixel is read again before its write-back is visible
     - pixel read again before its write-back is visible
   * - An entry written to its bank is the latest, and it goes to its own bank
       and word
     - retired entry is older than the latest write-back
   * - One access per bank per edge
     - two accesses to one single-port bank on one edge
   * - No overflow at ``DEPTH`` entries
     - collision buffer overflow
   * - Occupancy at most ``END_BOUND`` at the end of a cycle and
       ``WITHIN_BOUND`` within it
     - occupancy at the end of a cycle exceeds END_BOUND, occupancy within the
       cycle exceeds WITHIN_BOUND
   * - An entry is written at most ``AGE_BOUND`` edges after the edge that
       follows its insertion
     - entry waits more than AGE_BOUND edges
   * - No frame after the scan writes the store before the drain has read it
     - a frame after the scan writes the store before the drain has read it
   * - A drain read and a pipeline read never share an edge
     - pipeline read and drain read on one edge
   * - No deadlock, and from every state the buffer and the pipeline can empty
       with no drain pending
     - deadlock, liveness property "store settles with the drain finished"

Two further claims hold in every even-N run. No read, from the pipeline or the
drain, takes its data from the buffer, and no write-back replaces an entry.

Results at even N
-----------------

Every run below passes with two entries, ``END_BOUND`` = 1,
``WITHIN_BOUND`` = 2, ``AGE_BOUND`` = 0 and both claims. Most of the time goes
into the liveness proof.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Run
     - N
     - L
     - States
     - Time
   * - ``murphi_cycles_n16_l11``
     - 16
     - 11
     - 106,922
     - 7.3 s
   * - ``murphi_cycles_n16_l13``
     - 16
     - 13
     - 427,884
     - 32.5 s
   * - ``murphi_cycles_n16_l15``
     - 16
     - 15
     - 1,711,918
     - 143.5 s
   * - ``murphi_cycles_n20_l11``
     - 20
     - 11
     - 133,602
     - 7.8 s
   * - ``murphi_cycles_n20_l13``
     - 20
     - 13
     - 534,420
     - 41.0 s
   * - ``murphi_cycles_n20_l15``
     - 20
     - 15
     - 2,137,926
     - 197.0 s
   * - ``murphi_cycles_reuse_depth1``, one entry with same-edge reuse
     - 16
     - 13
     - 427,884
     - 32.7 s
   * - ``murphi_cycles_timeout13``, ``TIMEOUT`` = 13
     - 16
     - 13
     - 682,208
     - 42.8 s

Buffer depth
============

With even N, consecutive reads alternate between the banks across frame ends,
and so do consecutive write-backs. An entry made at edge e had its read and its
write-back in one bank x. At edge e+1 the read and the write-back, if any,
both use the other bank, so bank x is free and the entry is written. A new
collision at e+1 can add one entry while the old one leaves. The buffer
therefore holds at most one entry at the end of a cycle and two within a
cycle, and no entry lives past the next edge. The runs above prove these
bounds for N = 16 and 20 at L = 11, 13 and 15, and the argument holds for any
even N. The runs ``murphi_cycles_end_occupancy`` and
``murphi_cycles_within_occupancy`` show that both bounds are reached.

The smallest depth is two when a slot freed on an edge takes a new entry only
from the next edge on, which is how the lane allocates. It would be one if a
new entry could take the slot that empties on the same edge, as
``murphi_cycles_reuse_depth1`` shows. The lane keeps two entries with the
simpler allocation. One entry without same-edge reuse overflows
(``murphi_cycles_depth1``).

Because no read hits the buffer at even N, ``hxe_top`` never exercises the
compare, the forwarding path or the replacement, and the top testbench cannot
cover them. Two runs show this. With the compare removed,
``murphi_check_no_compare_even`` still passes at N = 16, while
``murphi_check_no_compare`` fails at N = 17. With write-backs left out of the
rule on writing entries, ``murphi_check_port_even`` passes at N = 16, while
``murphi_check_port`` finds a write and an entry on one bank port at N = 17.
These paths are covered at lane level with odd frame lengths, which the lane
accepts because it has no N.

Odd frame lengths
-----------------

At odd N the alternation breaks at every frame end. An entry then waits while
the read and the write-back keep both banks busy, and with back-to-back frames
of 17 beats the buffer gains one entry at each frame start. It reaches seven
entries at the end of a cycle and eight within one. This is why ``BEATS``
refuses odd N.

.. list-table::
   :header-rows: 1
   :widths: 34 40 14 12

   * - Run (N = 17)
     - Outcome
     - States
     - Time
   * - ``murphi_cycles_odd_peak_end``
     - ``END_BOUND`` = 6 exceeded after 120 edges
     - 13,234
     - 0.6 s
   * - ``murphi_cycles_odd_peak_within``
     - ``WITHIN_BOUND`` = 7 exceeded after 121 edges
     - 13,429
     - 0.6 s
   * - ``murphi_cycles_odd_continuous``
     - pass at 7 and 8, no blanking
     - 24,739
     - 1.3 s

With random blanking at N = 17, no search for more than seven entries at the
end of a cycle finished within the limit (3.6 million states in 300 s). The
maxima above therefore hold for back-to-back frames only.

Counterexamples and the tests that carry them
=============================================

In the patterns below each character is one cycle at the lane's read edge.
A dot means ``pix_valid`` low, ``b`` a beat and ``M`` a beat with
``pix_frame_start``. The delay from the pins to the read edge is fixed, so a
pattern applies to ``pix_valid`` at the top and to ``in_valid`` and
``in_frame_start`` at the lane alike. Edges are counted from 0 at the first
character. Unless a row says otherwise, N = 16 and L = 13. Top tests are runs
of the top testbench and lane tests runs of the lane testbench, each named by
its ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - Trace
     - Test
   * - ``murphi_cycles_end_occupancy``
     - ``M...........bb``. The read of pixel 2 meets the write-back of pixel 0
       in the even bank at edge 13, and one entry is left at the end of the
       cycle.
     - lane ``+test=collisions``
   * - ``murphi_cycles_within_occupancy``, ``murphi_cycles_depth1``,
       ``murphi_messages_depth1``
     - ``Mb...........bb``. As above, and at edge 14 the read of pixel 3 meets
       the write-back of pixel 1 in the odd bank while pixel 0 is written. Two
       entries are held within edge 14, so a buffer of one entry overflows.
     - lane ``+test=collisions`` (no overflow with two entries), lane
       ``+test=odd`` (lost write-backs of a full buffer)
   * - ``murphi_cycles_odd_late_retire``
     - ``Mbbbb.bbbbbbbbbbbbM`` (17 beats). The entry of pixel 4 from edge 17
       cannot be written at edge 18, where pixel 0 reads the even bank and
       pixel 5 writes back to the odd bank.
     - lane ``+test=odd``
   * - ``murphi_cycles_odd_hit``, ``murphi_messages_late_compare``
     - ``Mbbbbbbbb.bbbbbbbbMbbbb`` (17 beats). The entry of pixel 4 is held
       from edge 17 until pixel 4's next read takes it from the buffer at edge
       22, and it is written at edge 23. In the message trace the entry leaves
       before a late compare, and the read returns the old version.
     - lane ``+test=odd`` (reads that hit the buffer, state checked after
       every frame's drain)
   * - ``murphi_cycles_odd_overflow``
     - Three frames of 17 beats back to back (``M`` and 16 ``b`` twice, then
       ``Mb``). A third entry is needed at edge 35, and pixel 16's read at
       edge 33 also hits the buffer.
     - lane ``+test=odd`` (exact ``stat_overflow`` count and states)
   * - ``murphi_cycles_odd_peak_end``, ``murphi_cycles_odd_peak_within``
     - Seven frames of 17 beats back to back, then two beats of the next.
       Seven entries at the end of edge 119 and eight within edge 120.
     - No test drives this pattern. Lane ``+test=odd`` fills the buffer and
       checks every overflow.
   * - ``murphi_cycles_odd_replace``, ``murphi_messages_no_replace``
     - ``MbbbbbbbbbbbbbbbbMbbbbbbbbbbbbbbbb.Mbbbbbbbbbb.`` (17 beats). The
       entry of pixel 16 from edge 29 is hit at edge 33 and replaced by
       pixel 16's next write-back at edge 46. Without the replacement that
       write-back goes to the free bank, and the older entry later overwrites
       it.
     - lane ``+test=odd`` drives this exact pattern after its random frames
       and checks the drained state words and a ``stat_collision`` count of
       14. A lane with the replacement removed fails it.
   * - ``murphi_messages_early_hit_data``
     - The drain reads pixel 0 from the SRAM and pixel 2 from the buffer, and
       pixel 2's reply overtakes.
     - lane ``+test=drain`` (reply at E + 5 and order checked every cycle).
       A drain read that hits the buffer cannot occur at the lane ports,
       because the top requests pixels only after the pipeline has emptied.
   * - ``murphi_messages_early_drain``, ``murphi_cycles_drain_overlap``
     - The drain reads pixel 0 while its update is in flight. In the cycle
       trace, ``MbbbbbbbbbbbbbbbM`` in continuous mode with the scan ending at
       the 16th beat, the next frame starts in the next cycle, before
       ``drain_start``, and overwrites pixel 0 before the drain reads it.
     - every top run, whose results are compared with the reference model,
       and top ``+test=continuous`` (a frame right behind the scan's last
       beat is dropped)
   * - ``murphi_cycles_early_frame``
     - ``MM``. With the early frame processed, pixel 0 is read on two
       consecutive edges and one update is lost.
     - top ``+test=frames`` (model case ``frame_errors_early``, a spurious
       marker at beat 6)
   * - ``murphi_cycles_short_timeout``
     - ``TIMEOUT`` = 12, ``M............M``. The timeout closes the frame
       after one beat, the next frame is processed, and pixel 0 is read on
       the edge of its own write-back.
     - top ``+test=frames`` (writes of 12 and 1 refused, a scan at
       ``TIMEOUT`` = 16)

Rules that the runs settled
---------------------------

The message runs each break one rule of the specification's Collision buffer
section, and the cycle runs break the frame rules. The table lists which run
fails without which rule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Run that fails without it
   * - The hit and the buffered word are taken at edge R
     - ``murphi_messages_late_compare``
   * - Buffered data reaches the select through as many stages as SRAM data
     - ``murphi_messages_early_hit_data``
   * - A write-back to a buffered address replaces the entry, even when its
       bank is free
     - ``murphi_messages_no_replace``
   * - An entry waits while its bank has a write-back
     - ``murphi_check_port`` (N = 17)
   * - The drain reads no pixel whose update is in flight
     - ``murphi_messages_early_drain``
   * - The drain holds the lanes from the end of the scan's last frame
     - ``murphi_cycles_drain_overlap``
   * - A frame that starts early is dropped whole
     - ``murphi_cycles_early_frame``
   * - ``TIMEOUT`` is 0 or at least 16
     - ``murphi_cycles_short_timeout``
   * - Two entries, with a freed slot taken again from the next edge
     - ``murphi_cycles_depth1``

The order in which a bank takes its waiting entries is free. The message model
writes entries in any order and finds no error, and the cycle model writes the
oldest first, while the lane writes the lowest-numbered slot. The models and
the lane also count a write-back that replaces an entry as a write-back to its
bank, so no entry of that bank is written on that edge. This case needs odd
frame lengths. The model closes
a frame on the edge that ends its ``TIMEOUT``-th consecutive cycle without a
beat, and a marker may open the next frame on the following edge, as the
specification states.

Checks seen to fail
===================

Every check of both models has been seen to fail, except the message model's
guard on its own capacity (more reads in flight than the model holds). The
counterexample runs above show most of them. Each run below edits one line of
a copy of the model in ``build/murphi`` and expects exactly one check to fail.

.. list-table::
   :header-rows: 1
   :widths: 27 35 38

   * - Run
     - Edit
     - Error found (states, time)
   * - ``murphi_check_retire_bank``
     - an entry is written to the other bank
     - read returns a value older than the latest write-back (151,832, 3.1 s)
   * - ``murphi_check_owner``
     - a direct write-back marks the other bank's word
     - read returns another pixel's word (12,262, 0.2 s)
   * - ``murphi_check_port``
     - write-backs do not block the writing of entries (N = 17)
     - two accesses to one single-port bank on one edge (196,642, 6.3 s)
   * - ``murphi_check_double_entry``
     - no replacement (N = 17)
     - two buffer entries match one read (654,909, 38.5 s)
   * - ``murphi_check_stale_retire``
     - a replacement leaves old data in the entry (N = 17)
     - retired entry is older than the latest write-back (466,191, 24.7 s)
   * - ``murphi_check_no_compare``
     - no buffer compare (N = 17)
     - read returns a value older than the latest write-back (267,027,
       15.3 s)
   * - ``murphi_check_shared_edge``
     - a frame may start on the edge of the last drain read
     - pipeline read and drain read on one edge (106,922, 4.8 s)
   * - ``murphi_check_stuck_drain``
     - the drain stops advancing
     - liveness property violated (106,683, 14.4 s)
   * - ``murphi_check_reread``
     - a pixel may be read again while its update is in flight
     - read data for a pixel with no read outstanding (46, 0.0 s)
   * - ``murphi_check_drain_compare``
     - drain reads skip the buffer
     - drain read returns a value older than the latest write-back (378,
       0.0 s)
   * - ``murphi_check_two_hits``
     - every write-back enters the buffer, with no replacement
     - two buffer entries match one read (235, 0.0 s)
   * - ``murphi_check_no_retire``
     - entries are never written to their banks
     - liveness property violated (25,584, 0.9 s)
   * - ``murphi_check_no_drain_start``
     - the drain never starts
     - deadlock (10, 0.0 s)

Two edits pass, ``murphi_check_no_compare_even`` (106,922 states, 6.3 s) and
``murphi_check_port_even`` (106,922 states, 6.7 s), both at N = 16 and L = 11.
They are kept as runs because they show what the top testbench cannot see.

Counterexample runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 40 12 12

   * - Run
     - Expected error
     - States
     - Time
   * - ``murphi_messages_depth1``
     - collision buffer overflow
     - 91
     - 0.0 s
   * - ``murphi_messages_late_compare``
     - read returns a value older than the latest write-back
     - 125
     - 0.0 s
   * - ``murphi_messages_early_hit_data``
     - drain replies out of order
     - 626
     - 0.0 s
   * - ``murphi_messages_no_replace``
     - retired entry is older than the latest write-back
     - 263
     - 0.0 s
   * - ``murphi_messages_early_drain``
     - drain read of a pixel whose update is still in the pipeline
     - 93
     - 0.0 s
   * - ``murphi_cycles_end_occupancy``
     - ``END_BOUND`` = 0 exceeded after 14 edges
     - 24,553
     - 0.4 s
   * - ``murphi_cycles_within_occupancy``
     - ``WITHIN_BOUND`` = 1 exceeded after 15 edges
     - 51,186
     - 1.5 s
   * - ``murphi_cycles_depth1``
     - overflow after 15 edges
     - 51,186
     - 1.8 s
   * - ``murphi_cycles_odd_overflow``
     - overflow after 36 edges
     - 465,692
     - 20.3 s
   * - ``murphi_cycles_odd_late_retire``
     - entry waits, 19 edges
     - 157,672
     - 6.8 s
   * - ``murphi_cycles_odd_hit``
     - read takes its data from the buffer, 23 edges
     - 267,027
     - 12.2 s
   * - ``murphi_cycles_odd_replace``
     - write-back replaces an entry, 47 edges
     - 466,137
     - 23.6 s
   * - ``murphi_cycles_early_frame``
     - revisit after 2 edges
     - 4
     - 0.0 s
   * - ``murphi_cycles_short_timeout``
     - revisit after 14 edges
     - 40,750
     - 0.7 s
   * - ``murphi_cycles_drain_overlap``
     - frame written before the drain, 17 edges
     - 128,949
     - 4.2 s

The passing message run, ``murphi_messages``, is described under Message
model, the even-N runs under Results at even N and the odd-N bounds under Odd
frame lengths.

What the models leave out
=========================

* Data values and the update arithmetic are left out, and so is
  ``in_first_frame``. A pixel of a first frame is still read and written back.
* Only one lane is modelled. The four lanes see the same beat pattern and are
  independent.
* The top's arm, single and continuous modes, frame index, counters and reset
  are left out, as are the drain's credits and reply latency. Drain reads are
  checked on their read edge.
* ``TIMEOUT`` is checked at 0 in every even-N run, and at 12 and 13 only for
  N = 16 and L = 13. Larger values behave as 13, because the pipeline has
  written back before the next frame's first read.
* Even values of L are not checked.
* The odd-N maxima hold for back-to-back frames only, as stated under Odd
  frame lengths.
* The message model has two pixels of one bank and versions modulo 4. A copy
  exactly four versions old would alias, but the checks fail on the first
  stale read, which is one version old.
