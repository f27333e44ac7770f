# State-store model findings

The lane keeps each pixel's state in two single-port banks, even pixels in one and odd pixels in the other. Pixel k is read on edge R and written back on edge R+L. When a read and a write-back meet in one bank, the read wins and the write-back enters the collision buffer. A buffered entry retires on an edge on which its bank has neither a read nor a write-back, a write-back to a buffered address replaces the entry, and every read compares its address with the buffer on edge R. Two Murphi models check this store before its RTL is written. `make model` runs both in about 15 minutes and leaves the generated verifiers, logs and traces in build/murphi/. No run may take longer than five minutes.

## Message model

`store_messages.m` holds pixels 0 and 2, both in the even bank, so that the write-back of one can collide with a read of the other. Each pixel has a pipeline that reads, updates and writes back, and the drain reads pixel 0 and then pixel 2 after the scan. Data is a version number (modulo 4) that every update increments. Timing is left free: a pending write-back may collide with any read, an entry may retire at any step, and read data is selected at any later step, in request order. Every receiver switches on its state, and an event that the state does not expect (read data for a pixel with no read outstanding, a drain reply out of order, a drain read of a pixel still in the pipeline) is an error.

The model checks that every read and drain read returns the latest write-back of its pixel, that a retiring entry holds the latest version, that no two entries match one read, that drain replies come in request order, that the buffer never overflows, and that from every state the store can settle (buffer empty, no read in flight, every pixel idle). Covers make sure that collisions, buffer hits, replacements and partial retirements occur.

With a depth of 2 the model finds no error in 34,544 states. With a depth of 1 it overflows, as expected when timing is free. The depth itself comes from the cycle model.

## Cycle model

`store_cycles.m` fires one rule per clock edge, at the lane's read edge. On each edge the stimulus chooses no beat, a beat, or a beat with `pix_frame_start`, so blanking is arbitrary, and one more bit that ends the scan at a frame end or issues the next drain read. The model contains the following:

- The top's frame rules. A processed frame has N beats from its marker, a marker before the N-th beat ends the frame and the frame that it starts is dropped whole, beats past N are dropped, and a frame may end by timeout. The scan may end at any frame end, so `SCAN_FRAMES` is free.
- The drain. It reads pixels 0 to N-1 with arbitrary gaps. Its first read may come on the edge after the last write-back, which is earlier than the 24 cycles that the top waits. Frames that arrive until its last read are dropped, and the next marker after that starts a new scan.
- The pipeline, L stages that hold the pixel index of each read.
- Both banks. Each word holds the pixel that its data belongs to and whether the data is that pixel's latest write-back.
- The buffer, with address, freshness and age per entry.

The only bypass is the buffer compare on edge R. Pipeline stages without a read, empty buffer slots, the beat and timeout counts outside a frame and the drain pointer outside the drain are undefined, which keeps N = 20 and L = 15 within five minutes. N therefore needs no further abstraction.

The version of each copy is kept relative to the pixel's latest write-back (latest or older), because every read is checked on its own edge. Absolute versions would multiply the states without adding any reachable error.

The model checks the following on every edge:

| check | error text |
|---|---|
| a read returns the latest write-back of its pixel | read returns a value older than the latest write-back |
| a read finds its own pixel's word | read returns another pixel's word |
| no pixel is read again before its write-back is visible | pixel read again before its write-back is visible |
| a retiring entry is the latest and is written to its own bank and word | retired entry is older than the latest write-back |
| one access per bank per edge | two accesses to one single-port bank on one edge |
| no overflow at depth `DEPTH` | collision buffer overflow |
| occupancy bounds | occupancy at the end of a cycle exceeds END_BOUND, ... within the cycle exceeds WITHIN_BOUND |
| an entry retires at most `AGE_BOUND` edges after the edge that follows its insertion | entry waits more than AGE_BOUND edges |
| no frame after the scan writes the store before it is drained | a frame after the scan writes the store before the drain has read it |
| no deadlock, and from every state the buffer and pipeline can empty with no drain pending | deadlock, or liveness property "store settles with the drain finished" violated |

### Results at even N

| run | N | L | states | time |
|---|---|---|---|---|
| murphi_cycles_n16_l11 | 16 | 11 | 106,922 | 7.4 s |
| murphi_cycles_n16_l13 | 16 | 13 | 427,884 | 35.7 s |
| murphi_cycles_n16_l15 | 16 | 15 | 1,711,918 | 151.4 s |
| murphi_cycles_n20_l11 | 20 | 11 | 133,602 | 8.4 s |
| murphi_cycles_n20_l13 | 20 | 13 | 534,420 | 35.4 s |
| murphi_cycles_n20_l15 | 20 | 15 | 2,137,926 | 188.5 s |
| murphi_cycles_reuse_depth1 | 16 | 13 | 427,884 | 31.7 s |
| murphi_cycles_timeout13 | 16 | 13 | 682,208 | 45.5 s |

All of these pass with DEPTH = 2, END_BOUND = 1, WITHIN_BOUND = 2 and AGE_BOUND = 0. They also pass with two claims that are set in every even-N run: no read (pipeline or drain) ever takes its data from the buffer, and no write-back ever replaces an entry. Most of the time goes into the liveness proof.

### Buffer depth

With even N, consecutive reads alternate banks across frame ends, and so do consecutive write-backs. An entry created on edge e had its read and write-back in bank x, so on edge e+1 the read and the write-back (if any) both use the other bank, and the entry retires. A new collision on edge e+1 can add one entry as the old one leaves. The buffer therefore holds at most one entry at the end of a cycle and two within a cycle, and no entry lives past the next edge. The runs above prove these bounds for N = 16 and 20 and L = 11, 13 and 15, and the witness runs below show that both bounds are reached.

The smallest depth is 2 when a slot freed by a retirement can take a new entry from the next edge on, which is how the model allocates by default. It is 1 if the allocator may write a new entry into the slot that retires on the same edge (`murphi_cycles_reuse_depth1` passes). Keep 2 entries as planned, with simple allocation. A depth of 1 without same-edge reuse overflows (`murphi_cycles_depth1`).

Because no read hits the buffer at even N, the compare, the forwarding multiplexer and the replacement logic are never exercised through `hxe_top`. The top-level testbench cannot cover them and mutants there will survive it. With the compare removed from the model, the N = 16, L = 13 run still passed, while at N = 17 the data check failed. These paths need the lane-level tests with 17-beat frames listed below (the lane has no N, so it accepts them).

The write-back half of the retire rule is not used at even N either. With write-backs left out of the rule, the N = 16, L = 11 run still passes, while at N = 17 a retirement and a write-back meet on one bank port (`murphi_check_port`).

The plan says that an entry retired on the edge of a read is still seen. This case never occurs, because an entry retires only on an edge without a read in its bank, and the single-port check would catch a retirement on the edge of a read that hits it. Taking the hit on edge R is still required, because an entry can retire on edge R+1 (see the late-compare case below).

## Decisions

The writer of the models had to decide the following, and the specification should state each one.

1. The hit and the buffered data are taken on the read's address edge R.
2. Buffered data reaches the data select through the same number of stages as SRAM data, so replies keep their order.
3. Every write-back whose address is buffered replaces the entry, even when its bank is free.
4. A write-back that replaces an entry counts as a write-back to its bank, so no entry of that bank retires on that edge. This can only be reached with odd frame lengths.
5. Each bank retires its oldest eligible entry, at most one per edge, and both banks can retire on the same edge. Data does not depend on which entry goes first (the message model retires entries in any order), so the lowest-numbered slot will do as well.
6. A slot freed by a retirement is reused from the next edge on.
7. A drain read and a pipeline read never share an edge, and the drain counts as running through the edge of its last read.
8. The drain must count as running from the end of the scan's last frame, not from `drain_start` (finding 3 below).
9. `TIMEOUT` must be 0 or at least 16 (finding 2 below). The model closes a frame on the edge that ends its TIMEOUT-th consecutive cycle without a beat, and a marker may open the next frame on the following edge.

## Counterexamples as directed tests

In the patterns below each character is one cycle of the lane's read edge: `.` means `pix_valid` low, `b` a beat and `M` a beat with `pix_frame_start`. The delay from the pins to the read edge is fixed, so the same pattern applies to `pix_valid` at the top and to `in_valid` and `in_frame_start` at the lane. Traces are in build/murphi/*.trace.

### Top-level tests (N = 16, L = 13)

| test | pattern and settings | what happens | expected in the testbench |
|---|---|---|---|
| two entries within a cycle | `Mb...........bb` (beats 0 and 1, eleven blank cycles, beats 2 and 3), then the rest of the frame and further frames without blanking | At edge 13 the read of pixel 2 meets the write-back of pixel 0 in the even bank. At edge 14 the read of pixel 3 meets the write-back of pixel 1 in the odd bank, and pixel 0 retires as pixel 1 enters. No later edge collides. | no overflow, `BUFFER_COLLISIONS` rises by 8 (two per lane), results equal the reference model |
| one entry at the end of a cycle | `M...........bb`, then as above | one collision, at edge 13 | no overflow, `BUFFER_COLLISIONS` rises by 4, results equal the reference model |
| early marker (R4) | `MM`, or the marker again on beat 6 | With the early frame processed, pixel 0 is read on two consecutive edges and one update is lost. | The rest of the first frame and the whole second frame are dropped and counted, and no update is lost. |
| short timeout | `TIMEOUT` = 12, `M............M` (one beat, twelve blank cycles, marker) | The timeout closes the frame, the next frame is processed, and pixel 0 is read on the edge of its own write-back. It passes with `TIMEOUT` = 13. | A write of 1 to 15 to `TIMEOUT` is refused. If the specification accepts it, this stimulus loses an update. |
| next scan during the drain wait | continuous mode, `MbbbbbbbbbbbbbbbM` with the scan ending at the 16th beat | The next frame starts on the very next cycle, before `drain_start`. It is processed as the next scan's first frame and overwrites pixel 0 before the drain reads it. | That frame is dropped, counted and sets overrun, and the finished scan's results equal the reference model. |

### Lane-level tests (17-beat frames, L = 13, depth 2)

| test | pattern | what happens | expected |
|---|---|---|---|
| late retirement | `Mbbbb.bbbbbbbbbbbbM` (blank after pixel 4, next frame at once) | The entry for pixel 4, created at edge 17, cannot retire at edge 18, where pixel 0 reads the even bank and pixel 5 writes back to the odd bank. | correct state at the next reads, no overflow |
| buffer hit | `Mbbbbbbbb.bbbbbbbbMbbbb`, then more beats | The entry for pixel 4 is held from edge 17 until pixel 4's next read at edge 22 takes it from the buffer. It retires at edge 23, one edge after the hit. | Pixel 4's update uses the buffered state. A compare taken after edge R would miss it. |
| replacement | `MbbbbbbbbbbbbbbbbMbbbbbbbbbbbbbbbb.Mbbbbbbbbbb.` | The entry for pixel 16 (edge 29) is hit at edge 33 and replaced by pixel 16's next write-back at edge 46. | correct state of pixel 16 in the next frame |
| overflow | three 17-beat frames back to back, no blanking (`M` and 16 `b`, twice, then `Mb`) | A third entry is needed at edge 35. Pixel 16's read at edge 33 also hits the buffer. | `stat_overflow` pulses and the sticky bit is set |
| peak occupancy | seven 17-beat frames back to back without blanking, then two beats of the next frame | 7 entries at the end of edge 119 and 8 within edge 120 | `stat_overflow` at depth 2 |

Only the overflow and peak-occupancy tests exceed two entries. The other lane tests stay within the planned depth, so they check data.

### Message-level counterexamples

Each of these breaks one rule of the Decisions list. They need no stimulus of their own, because the buffer-hit and replacement lane tests reach the same situations.

| rule broken | run | sequence |
|---|---|---|
| hit taken on edge R (1) | murphi_messages_late_compare | Pixel 2's read collides with pixel 0's write-back, and pixel 0 is read again, sampling the SRAM. The entry retires before the late compare, so the read returns the old version. |
| same latency for buffered data (2) | murphi_messages_early_hit_data | The drain reads pixel 0 from the SRAM and pixel 2 from the buffer, and pixel 2's reply overtakes. |
| replacement on a free bank (3) | murphi_messages_no_replace | Pixel 0's write-back goes to the free bank while an older entry of pixel 0 is buffered. That entry then retires over the newer word. |
| drain waits for the pipeline | murphi_messages_early_drain | The drain reads pixel 0 while its update is in flight. |

## Findings for the specification

1. A depth of 2 is enough at even N. The bounds in the plan (one entry at the end of a cycle, two within it) are proved for N = 16 and 20 at L = 11, 13 and 15, and the argument under Buffer depth holds for any even N.
2. `TIMEOUT` between 1 and L-1 breaks the revisit rule. A frame closed by timeout after one beat lets the next frame read pixel 0 within L cycles. Values of L or more are safe, because the pipeline has written back before the next frame's first read. To cover L up to 15, `TIMEOUT` values 1 to 15 must be refused.
3. In continuous mode, a frame that starts between the end of a scan's last frame and `drain_start` is processed if "a drain is running" only counts from `drain_start`. That frame then overwrites the results before they are drained. The drain must count as running from the end of the scan's last frame.
4. Odd N reaches 7 entries at the end of a cycle and 8 within one, with continuous 17-beat frames. An entry waits while the read and the write-back keep both banks busy, and in the witness trace the buffer gains one entry at each frame start.
5. At even N the buffer compare, the replacement and the write-back condition of the retire rule are never used. They stay in the design as the plan requires, but they need the lane-level tests above, and coverage of them must be collected at lane level.

## What the models leave out

- Data values and the update arithmetic are left out, and so is `in_first_frame` (a first-frame pixel is still read and written back).
- Only one lane is modelled. The four lanes see the same beat pattern and are independent.
- The top's arm, single and continuous modes, frame index, counters and reset are left out, as are the drain's credits and reply latency. Drain reads are checked on their read edge.
- `TIMEOUT` is checked at 0 in every even-N run, and at 12 and 13 only for N = 16 and L = 13. Larger values behave as 13, for the reason given in finding 2.
- Even values of L are not checked.
- With random blanking at N = 17, no search for more than 7 entries at the end of a cycle finished within five minutes (3.6 million states in 300 s, then cut). The odd-N maxima above hold for continuous traffic only.
- The message model has two pixels of one bank and versions modulo 4. A copy exactly four versions old would alias, but the checks fail on the first stale read, which is one version old.

## Checks seen to fail

Every check of both models has been seen to fail, except the message model's guard on its own capacity (more reads in flight than the model holds). The counterexample runs above show most of them. For the rest, a run edits one line of a copy of the model in build/murphi/ and expects exactly that check to fail.

| run | edit | error found | states | time |
|---|---|---|---|---|
| murphi_check_retire_bank | a retiring entry is written to the other bank | read returns a value older than the latest write-back | 151,832 | 4.2 s |
| murphi_check_owner | a direct write-back marks the other bank's word | read returns another pixel's word | 12,262 | 0.3 s |
| murphi_check_port | write-backs do not block retirement (N = 17) | two accesses to one single-port bank on one edge | 196,642 | 8.1 s |
| murphi_check_double_entry | no replacement (N = 17) | two buffer entries match one read | 654,909 | 39.4 s |
| murphi_check_stale_retire | a replacement leaves old data in the entry (N = 17) | retired entry is older than the latest write-back | 466,191 | 26.5 s |
| murphi_check_no_compare | no buffer compare (N = 17) | read returns a value older than the latest write-back | 267,027 | 16.7 s |
| murphi_check_shared_edge | a frame may start on the edge of the last drain read | pipeline read and drain read on one edge | 106,922 | 4.1 s |
| murphi_check_stuck_drain | the drain stops advancing | liveness property violated | 106,683 | 14.0 s |
| murphi_check_reread | a pixel may be read again while its update is in flight | read data for a pixel with no read outstanding | 46 | 0.0 s |
| murphi_check_drain_compare | drain reads skip the buffer | drain read returns a value older than the latest write-back | 378 | 0.0 s |
| murphi_check_two_hits | every write-back enters the buffer, no replacement | two buffer entries match one read | 235 | 0.0 s |
| murphi_check_no_retire | entries never retire | liveness property violated | 25,584 | 0.9 s |
| murphi_check_no_drain_start | the drain never starts | deadlock | 10 | 0.0 s |

Two edits pass, and they are kept as runs because they show what the top-level testbench cannot see: `murphi_check_no_compare_even` (no compare, 106,922 states, 7.1 s) and `murphi_check_port_even` (write-backs do not block retirement, 106,922 states, 5.6 s), both at N = 16 and L = 11.

## Runs

| run | expected | states | time |
|---|---|---|---|
| murphi_messages | pass | 34,544 | 0.4 s |
| murphi_messages_depth1 | collision buffer overflow | 91 | 0.0 s |
| murphi_messages_late_compare | read returns a value older than the latest write-back | 125 | 0.0 s |
| murphi_messages_early_hit_data | drain replies out of order | 626 | 0.0 s |
| murphi_messages_no_replace | retired entry is older than the latest write-back | 263 | 0.0 s |
| murphi_messages_early_drain | drain read of a pixel whose update is still in the pipeline | 93 | 0.0 s |
| murphi_cycles_end_occupancy | END_BOUND = 0 exceeded after 14 edges | 24,553 | 0.5 s |
| murphi_cycles_within_occupancy | WITHIN_BOUND = 1 exceeded after 15 edges | 51,186 | 1.3 s |
| murphi_cycles_depth1 | overflow after 15 edges | 51,186 | 1.3 s |
| murphi_cycles_odd_overflow | overflow after 36 edges | 465,692 | 18.4 s |
| murphi_cycles_odd_late_retire | entry waits, 19 edges | 157,672 | 7.5 s |
| murphi_cycles_odd_hit | buffer hit, 23 edges | 267,027 | 16.1 s |
| murphi_cycles_odd_replace | replacement, 47 edges | 466,137 | 31.5 s |
| murphi_cycles_odd_peak_end | END_BOUND = 6 exceeded after 120 edges | 13,234 | 0.8 s |
| murphi_cycles_odd_peak_within | WITHIN_BOUND = 7 exceeded after 121 edges | 13,429 | 0.8 s |
| murphi_cycles_odd_continuous | pass at 7 and 8, no blanking | 24,739 | 1.5 s |
| murphi_cycles_early_frame | revisit after 2 edges | 4 | 0.0 s |
| murphi_cycles_short_timeout | revisit after 14 edges | 40,750 | 0.9 s |
| murphi_cycles_drain_overlap | frame written before the drain, 17 edges | 128,949 | 4.9 s |

A run that expects an error passes only if the verifier stops on exactly that error. Counterexamples are searched on one thread, which gives a shortest trace, and the other runs use four threads. The even-N runs are in the table under Results at even N, and the edited-model runs under Checks seen to fail.
