Design review
=============

The architecture was reviewed twice against the requirements alone, by working concrete cases through it. Every fault that could be shown is listed here with the fix that went into the specification and the test or run that covers it. Bench runs are named by their plusargs (`+test=NAME`). A later change to the architecture gets the same review, and its rows join this table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Flows A, B, C, D send single beats in turn. Each beat needs a context read and a write-back on the one SRAM port, so the input runs at one beat per two cycles, and A1 B1 A2 reads A's context before A1's write-back lands.
     - high
     - Eight-entry context cache with write-back, reads two beats ahead, forwarding from the cache and the pending write. The specification states one beat per cycle while at most every other beat misses, and one per two cycles in the worst case.
     - bench `contexts`: A, B, A, B beat by beat, eight flows interleaved with `s_axis_tready` never low, 64 flows in turn with the worst rate measured
   * - DR-2
     - A chain of three interleaved with another flow loses its chain index when an entry ends on a beat boundary and the tracker is freed.
     - high
     - The context word holds a 4-bit chain index and a 20-bit list count inside a Certificate message. Lists of 1 MiB or more are reported as oversize and skipped.
     - bench `chains`: interleaved chain with an entry ending on a beat boundary, TLS 1.2 and 1.3, oversize list
   * - DR-3
     - Flows A, B, C hold the three lanes and flow D's whole chain is skipped with one report, although a lane frees during it.
     - high
     - Eight trackers, each bound to a lane or skipping. A skipped entry gets its own NO_LANE report and the next entry tries again. Only a full pool skips the rest of a list.
     - bench `lanes`: the A, B, C, D case and a full tracker pool
   * - DR-4
     - A lane's gate closes with a lookup in flight or a finished certificate waiting for the report unit, so the certificate never finishes. The enable also comes from unreset flops at power-up.
     - high
     - Idle also needs no outstanding lookup and no waiting certificate. Ring macro, staging buffer and writer stay on the free clock. The gate is open during reset.
     - bench `backpressure`: certificates ending with `m_axis_tready` low and with lookups in flight. Assertions in the lane that no response or record handshake meets a closed gate.
   * - DR-5
     - `m_axis_tready` low for longer than the timeout, or a 16 KB certificate filling its ring, times out healthy certificates of other flows.
     - high
     - The timer stands still only while the block itself holds the head beat (full ring or full report path).
     - bench `timeout`: backpressure longer than the timeout and a 16 KB certificate with no timeout, and a true timeout
   * - DR-6
     - A flow ID reused mid-certificate leaves the old tracker held until its timeout, whose late abort then skips the new connection's chain.
     - medium
     - `s_axis_tuser[1]` aborts the flow's tracker in the same cycle and the lane reports the certificate as ABORTED.
     - bench `lanes`: flow ID reused mid-certificate, new chain fully reported
   * - DR-7
     - After `rst_n`, a flow that was mid-message is parsed from the middle of the message and reports a certificate that does not exist.
     - medium
     - Reset writes RESYNC, which a flow leaves only on a beat with `s_axis_tuser[1]`.
     - bench `resets`: `rst_n` alone at its minimum length mid-traffic, old connection without reports, new connection reported, a beat in the first ready cycle
   * - DR-8
     - `trst_n` in mid-March drops BIST select while `s_axis_tready` is high, so the next beat is parsed against undefined memories. `rst_n` during BIST sends the initialization writes into the collars.
     - medium
     - Test mode and BIST select reach `clk` through synchronizers and hold the functional reset. Leaving them releases it after eight cycles and runs the initialization. Only done crosses back, after fail bits and addresses are stable.
     - bench `mbist`: MBIST then traffic without `rst_n`, `trst_n` in mid-March, `rst_n` during MBIST, status read as done is first seen
   * - DR-9
     - A 10 um channel between a mirrored bank pair is 55% full before halos and its rows get no taps.
     - medium
     - Channels of at least 16 um with scripted taps. Only macro-side registers and hold buffers in the channel, compares at its mouth.
     - floorplan check in CI and the tap rule of the early sign-off run
   * - DR-10
     - Round 0 of a second SHA block adds H and then runs the round, two carry-propagate adders in one cycle.
     - medium
     - SHA-256 adds H in its first idle cycle. SHA-1 folds H0 into round 79 and forms H1 to H4 in rounds 77 to 79.
     - placed timing at SS on both round loops, and `bench_block_cycles` at most 80 from bench `workload`
   * - DR-11
     - An 8-byte lane bus carries a third of the certificate bytes that three lanes can hash.
     - low
     - A 128-bit lane bus with a staging buffer in each lane.
     - bench `workload`: one beat per cycle with mixed messages, every lane saturated
   * - DR-12
     - The bank macro has no write mask, so writing one way is a read-modify-write and two back-to-back writes to one word lose the first.
     - low
     - Configuration writes whole words.
     - bench `table`: back-to-back writes to one word, then lookups of both ways and a read
   * - DR-13
     - Read as one array on a 50 um pitch, each rail's bumps are 70.7 um apart, not 50.
     - low
     - The conservative reading is taken, and the bump sites are the sources of every IR analysis.
     - IR analysis of each load at 1.25 times its power
   * - DR-14
     - The plan's own registers come to 15,000 to 17,000 flops, and the macro inputs add several thousand hold buffers outside the 50,000 estimate.
     - low
     - The first synthesis and placement count them and set `LANES`.
     - first synthesis and placement records in runs/
   * - DR-15
     - Table writes to the banks and no-lane reports also leave the north band, about 150 wires that were not counted.
     - low
     - `cim_config` sits beside the crossbar, so table writes enter the banks the way lookups do.
     - congestion map at global route

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The timer also stood still while any beat waited in the reassembly queue. Under steady input from other flows, three flows that stop mid-certificate hold all lanes for ever.
     - high
     - The timer stands still only in cycles in which the head beat is stalled by a lane that can't take bytes or by the report path. Every other cycle counts.
     - bench `timeout`: three stalled flows under sustained traffic from other flows time out and free their lanes
   * - R2-2
     - After a timeout only the tracker knew how far into its entry the flow was. Freeing it made the flow parse certificate bytes as an entry header, keeping it let dead flows hold every tracker.
     - high
     - The tracker is freed and a per-flow flag set. The flow's next beat skips the rest of the list, whose length the context always knows, with one LIST_SKIPPED report naming the next index.
     - bench `timeout`: a flow resumes after its timeout, one LIST_SKIPPED report and no false certificates
   * - R2-3
     - Two connections on one flow ID, with certificates in flight at once, gave reports with the same flow and index.
     - high
     - An 8-bit connection number per flow, incremented by every `s_axis_tuser[1]` beat, is carried in every report.
     - bench `lanes`: two connections on one flow ID with certificates in flight at once
   * - R2-4
     - Leaving scan test initialized the memories but left scan data in the flops (outstanding lookup counts, valid trackers, queued reports). The test-mode edge detector, being scanned, could miss the fall.
     - high
     - Unscanned synchronizers in `cim_reset` hold the functional reset while test mode or BIST select is set and for eight cycles after both fall, then the memory initialization runs. The same rule covers leaving MBIST. On the final netlist scan data also reached the stream handshakes, so they are forced low while the unscanned reset source is active (RTL freeze, section Changes after the freeze).
     - bench `mbist`: test mode set and cleared through the TAP, then traffic, on the RTL and in sign-off's gate-level runs. `own-exit` on the final netlist: random data in all 16 chains, one capture, exit through the TAP, then a certificate workload, 8 seeds (run r06). `own-exit-bad` cuts the exit stretch.
   * - R2-5
     - The 4-bit chain index wrapped after 16 certificates, so a list of 18 gave two reports for index 0 and 1.
     - medium
     - The index stays at 15 from the sixteenth entry on, and each report carries the list bytes left at its entry's start, which fall strictly along a list.
     - bench `chains`: a list of 18 certificates
   * - R2-6
     - With `m_axis_tready` registered at the pin, a legal AXI4-Stream output was impossible: a beat was either sent twice or withdrawn.
     - medium
     - `m_axis_tready` drives the output registers' load enable directly, budgeted at 611 ps with its fanout.
     - bench `backpressure`: random `m_axis_tready` with protocol assertions. Timing of the path in sign-off.

Floorplan review for release 1.1
--------------------------------

The floorplan section of the specification for the die of aspect 2.0 was reviewed against the specification alone, before the first routed run, with concrete cases for tracks in the crossbar band and the channel mouths, pins per um of the north and west edges, scan hops across the macro row and the bump grid. Those four cases found no fault: the band's cut west of the crossbar needs about 1,008 of its 1,260 usable tracks, a mouth about 570 to 700 of its 1,040 vertical tracks, the input stream has 11 M5 tracks a pin, and a hop over a bank pair (about 36 um) only adds hold margin. The faults below were shown by arithmetic on the section's own figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The macro row's figures did not add up: back-to-back macros were said to have their halos between them, and the row at the narrowest channel, the row at 21.6 um and the end columns disagreed by up to 3.6 um.
     - low
     - The section states the 1.08 um halo, the abutting backs (0.13 um on the macro grid), the snapped channel of 21.73 um and the row of 167.2 + 5 x 21.73 + 4 x 0.13 = 276.4 um, which with the columns of 26.8 and 29.5 um fills the 332.64 um core.
     - floorplan check of run r11 (macro positions and channel widths on the final layout)
   * - F-2
     - Two lanes, about 54% of the cells, cannot fit above their rings: the ring column holds about 5,500 um2 against a need of 8,700 um2, so the lanes spill over the bank pairs into the north band given to reassembly and the report queue.
     - medium
     - The section gives the lanes' measured area (about 3,900 um2 each) against the ring column's 6,600 um2 and says where they go: global placement puts each lane's block reader, SHA-1, SHA-256 and walker into the end column on its side, fed by the ring's 64-bit read port, and keeps staging, ring writer and lookup above the ring. The unit picture of the layout shows it.
     - run r10 (global route, no overflow), run r11 (sign-off) and its unit picture
   * - F-3
     - The bump rule gives 7 columns on release 1.0's die too, so the section's "6 by 4 in release 1.0" contradicted its own rule, and the new die's corner lies 2.5 um farther from a bump than the old die would under the rule.
     - low
     - The section says release 1.0 rounded the edge over the pitch (6 by 4), gives the corner distances (58.3 um now, 69.0 um for release 1.0 as built, 55.8 um under the rule) and the bump positions. IR is judged at the corners by the drop analysis.
     - IR by load on the final layout of run r11
   * - F-4
     - Minor figures: the height above the banks (77.7 and 90.6 um) was 0.3 um off the core height less the bank height, and the IR budget named twelve macros where the block has eleven.
     - low
     - Corrected to 78.0 and 91.0 um, and to eleven macros.
     - none needed

Clocking and floorplan review for release 2.0
---------------------------------------------

The clock gating section and the floorplan section of the specification for release 2.0 were reviewed against the specification alone, before the first routed run, with concrete cases for gate enable timing at SS, hold in shift at FF across gated branches, the gates in capture and MBIST, track supply at the channel mouths and end columns of the smaller core, and the bump grid over the new die. Enable timing (about 880 ps left for a register gate's enable logic, about 620 ps needed by the worst macro enable), the port budgets with the stream registers ungated, shift hold between register gates (skew up to about 20 ps) and into a lane branch (covered by its lockup latch), the channel mouths (unchanged from release 1.1) and the bump figures found no fault. The faults below came with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The specification put the descriptor queue on the lane's gated clock and let the gate close with a certificate still open, so a description arriving at a closed lane, or a timeout abort of a stalled certificate, would find no clock edge and be lost.
     - high (in the text)
     - The RTL already keeps the descriptor queue and abort flags in the staging unit on the free clock, and the lane stays busy while a certificate is open. The specification now says so.
     - bench runs timeout and lanes under sign-off (runs r16 and r17); unit lane bench
   * - G-2
     - The chip-enable leg of a macro gate was tested by neither scan (its output drives only the macro's clock pin) nor MBIST (which held the gate open through `bist_active`): a gate stuck closed passed both and left a bank unclocked in use.
     - medium
     - The gate's enable is `macro_ce` alone, the chip enable as the collar drives it in every mode, and its test enable stays `scan_en`. March C-'s own accesses now open the gate, so a gate that cannot open fails the March at its macro, whose fail flag MBIST_STATUS shows. The macro changes state only at an edge with its chip enable, so function is unchanged. Release 2.1 makes the change as a metal-only ECO on the routed layout of release 2.0 (RTL freeze, section Changes after the freeze).
     - unit test bench (`make unit`): no macro clock edge with MBIST selected and no access, one edge for each March access. `make unit-bad`: faults 11 to 13 hold the bank, context and lane wrapper's gate closed and are caught by that macro's fail flag read through the TAP, faults 14 to 16 restore release 2.0's enable in each wrapper and are caught by `clock_only_on_access`, and faults 8 to 10 hold each gate open. At gate level, [[fault]] entries in the sign-off configuration hold the gate of one bank, one lane ring and the context SRAM closed in the final netlist: the own MBIST record check names each macro (run r20), and sign-off's gate-level mbist run fails with each at the release bars (run r22). On release 2.0's netlist the stuck chip-enable leg passed March C- at all three (run r20).
   * - G-3
     - The scan section asked for a lockup latch at every clock-gate branch, about 1,500 to 2,900 latches over the register gates, while the clock gating section asked for two.
     - low
     - The scan section now names the branches of the lane gates, as the clock gating section does, and register gates are leaves of their branch.
     - chain table of runs r16 and r17; shift hold at FF by clock gate of run r16 (`make shift-hops`)
   * - G-4
     - The end columns of release 2.0 (2,850 and 3,360 um2 of rows) cannot hold a lane's hashing of about 2,000 um2 at the placement density, against 61% in release 1.1.
     - medium
     - The section no longer says the columns take each lane's hashing. A region that held each lane's reader, hashers and walker in its column was tried: setup was 250 to 466 ps short at placement and global routing overflowed by 7,324 tracks, so placement stays free, and the chosen floorplan is judged at global route over three draws.
     - run r14 (global route of three draws) and the layout picture of run r17
   * - G-5
     - Figures of release 1.1 stood in the release 2.0 floorplan: 80 um left to place, the ring column's rows, the input stream's 0.54 um a pin, and a longest scan hop of 36 um that lane 0's branch exceeds.
     - low
     - Corrected for release 2.0 (63.8 um, 115.7 um and 6,380 um2, 0.513 um a pin, 1.175 um for the report stream, 1.83 um for the test pins); the hop lengths are taken from the routed chains (up to 311 um into a lane branch).
     - floorplan check of runs r16 and r17; hop lengths of run r16 in the specification
