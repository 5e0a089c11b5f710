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

Review of the 1 GHz grade for release 3.0
-----------------------------------------

The grade changes timing classes that the architecture fixes at one cycle, so its plan (the grade's limits, the constraints by grade, RTL only where a class is cell-limited, threshold voltage by plan, a new layout) was reviewed against the specification and the plan alone, with concrete cases worked on the sign-off tables of release 2.1 at 850 MHz (run r21's layout). To first order each setup slack at SS loses 176 ps at 1 GHz, and a port path gains the smaller outside budget back (70 ps inputs, 80 ps outputs). On that count 374 endpoints of release 2.1 would miss. Four findings of a first reading (SG-1 to SG-4) were checked and three came out with other figures, given here; SG-5 to SG-7 are the review's own. Ports at 1 GHz (`m_axis_tready` +39.8 ps to first order), hold at FF (independent of the period), shift at 10 ns, IR (about 1.9% in our hashing load) and the SLVT room of the SHA rounds found no fault. The first layout at the grade (run r23) then closed every class without an RTL change, since synthesis at 1.0 ns and repair after the tree shorten the paths that the first-order count takes as they were.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - Register gate enables: in release 2.1 the worst, `clockgate$_1292/ENA` of lane 0's walker (its `level_end` registers, the one-cycle stack update), has +100.6 ps at SS at 850 MHz (not lane 1's +83.6 ps of run r16), so about -75 ps at 1 GHz, and at-speed capture times the same enable. 72 of 1,444 gates fall below +176 ps: 40 in the walkers and 32 in reassembly.
     - high
     - A class of its own in the specification's 1 GHz section, inside the threshold-voltage plan and the 32% share. Synthesis at the grade's clock and repair after the tree close it: no gate needed its feedback multiplexer back.
     - run r23: register gate enables +81.1 ps at SS at 1 GHz in func and capture (`scripts/timing_classes.py` on sign-off's tables); run r24 at both grades
   * - SG-2
     - Macro gate enables: release 2.1 put ten of the eleven gates' enables on the last hold buffer before `ce_in`; the context SRAM gate had +116.1 ps at SS (about -60 ps at 1 GHz) with +198.5 ps of hold it did not need, and lane ring 1's +174.0 ps (about -2 ps). The context SRAM's address pins, launched from the same ingress register, were shorter still (`addr_in[3]` about -29 ps), behind hold buffers too.
     - high
     - The new layout takes each gate's enable from the chip enable's net as synthesis leaves it, ahead of the hold repair, which buffers only the macro's own pins; the hold repair runs against the 1 GHz setup at SS. Paths through the macros rest on a typical-only view and are marked as estimates.
     - run r23: macro gate enables +132.9 ps, `ce_in` +153.1 ps, macro read and write +128.7 ps at SS at 1 GHz (func and mbist); run r24
   * - SG-3
     - Crossing bounds: `set_max_delay 1176` between `tck` and `clk` and from `rst_n` is one 850 MHz period; left in a 1 GHz set it is 1.176 periods, and no limit catches it (the only one bounds the longest `set_max_delay`, `trst_n`'s 10 ns, and the recorded sum moves by 1.6%, inside the record check's 2%).
     - low
     - `constraints/grade.sdc` sets the period once for each grade, and the bounds are `$clk_period` in every mode.
     - `make sdc-bounds` on both sign-off runs (each bound equals that grade's period as sign-off read it); `make sdc-bounds-bad` holds the 1 GHz run to 1.176 ns and fails in every mode
   * - SG-4
     - Power workload: the design description gives `clk` 1.176 ns, the bench runs at that period and every pin's activity comes from it, so a 1 GHz configuration that reused it would report about 56.4 mW for about 60.2 mW (6% low, from release 2.1's parts).
     - medium
     - The 1 GHz configuration reads its own description, written by make from design.json with `clk` at 1.0 ns (`scripts/grade_design.py`).
     - run r24: the 1 GHz run's activity command line reads `+period_ns=1.0`
   * - SG-5
     - Reassembly is a one-cycle class that the plan did not name: 81 reassembly and context cache registers fall below +176 ps at 850 MHz (`report_count` +98.2 ps, `state` +105.5 ps, `u_context_cache.age` +108.7 ps), 119 endpoints with its gate enables and the context SRAM's pins. The grade's headroom on the input beats rests on the parser taking one segment a cycle, so the loop cannot be split.
     - high
     - Reassembly and context is a class of the specification's 1 GHz section, with the same threshold-voltage terms; the parser stays at one segment a cycle. Smaller sets outside every class (crossbar tags, lane `lane_ready`, CRC-64, report queue) are read as "other" in the class table.
     - run r23: reassembly and context +42.3 ps at SS at 1 GHz, the worst class; bench runs `contexts` and `workload` under sign-off (cycle counts do not depend on the period); run r24
   * - SG-6
     - Surplus hold buffers: 341 hold buffers stood before the lane rings' and the context SRAM's inputs in release 2.1 with far more hold than the margin; lane ring 1's `wd_in[30]`, from the collar's port select through three buffers, had +103.0 ps of setup (about -73 ps at 1 GHz) and +132.2 ps of hold at FF, and mbist times it the same way, so March C- at 1 GHz would fail at both rings.
     - high
     - The new layout's hold repair (after the tree and at global route) runs with the 1 GHz setup at SS in the same session, so it takes no buffer that setup cannot afford, and detailed routing starts only with setup within 5% of 1.0 ns.
     - run r23: macro read and write +128.7 ps at SS at 1 GHz in func and mbist, hold +14.9 ps at FF; run r24
   * - SG-7
     - Record: a layout that closes 1 GHz has about +176 ps more setup at 850 MHz than release 2.1's recorded +76.8 ps, far outside the record check's 2% of the period, so the first release run of the 850 MHz configuration would fail its record check; power and wire length move too, and `--release` cannot be combined with `--record`.
     - medium
     - One whole `make signoff SIGNOFF_FLAGS=--record` of both configurations on the new layout writes runs/signoff.csv with both names before the release run.
     - run r24 (record of both configurations); the release run of release 3.0
