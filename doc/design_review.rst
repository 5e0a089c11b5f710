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
