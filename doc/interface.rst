Doorframe-CIM interface
=======================

This is what `cim_matcher` shows at its ports and registers. The behaviour behind it is in the specification (doc/plan.rst).

Ports
-----

The stream ports are timed against budgets outside the block that count from the mean clock arrival at the block's registers: 470 ps for `s_axis_*` and 530 ps for `m_axis_*` at 850 MHz, and 400 ps and 450 ps at the 1 GHz grade (the specification's Budgets). `rst_n` is bounded by one functional period of the grade.

=========================  ===  =====  ===============================================================
Port                       Dir  Width  Use
=========================  ===  =====  ===============================================================
`clk`                      in   1      functional clock, 850 MHz or 1 GHz by grade; 100 MHz in scan shift
`rst_n`                    in   1      reset of the `clk` domain, active low, asynchronous to `clk`
`s_axis_tvalid`            in   1      input stream valid
`s_axis_tready`            out  1      input stream ready, from a register
`s_axis_tdata`             in   256    byte 0 in bits 7:0
`s_axis_tkeep`             in   32     a prefix of valid bytes (all zero allowed)
`s_axis_tid`               in   6      flow ID
`s_axis_tuser`             in   3      bit 0 configuration beat, bit 1 first beat of a new connection, bit 2 TLS 1.3 framing
`s_axis_tlast`             in   1      not used
`m_axis_tvalid`            out  1      report stream valid, from a register
`m_axis_tready`            in   1      report stream ready
`m_axis_tdata`             out  128    report beat, from a register
`m_axis_tlast`             out  1      last beat of a record, from a register
`scan_in`                  in   16     scan chain inputs
`scan_out`                 out  16     scan chain outputs
`scan_en`                  in   1      scan shift enable
`tck`                      in   1      TAP clock, 50 MHz, asynchronous to `clk`
`trst_n`                   in   1      TAP reset, asynchronous, active low
`tms`, `tdi`               in   1      TAP mode select and data in
`tdo`                      out  1      TAP data out, changes on the falling edge of `tck`
=========================  ===  =====  ===============================================================

Both streams follow AXI4-Stream: a transfer happens at a rising `clk` edge with valid and ready both high, valid never waits for ready, and a beat once offered is held unchanged until taken. No port accepts a transfer while the logic behind it is in reset or initializing.

`rst_n` is asserted asynchronously into a two-flop synchronizer and released through it. Both handshakes come from registers that sample the synchronizer, so they change only at rising `clk` edges. We count the edges from the first rising edge after `rst_n` falls, one later if `rst_n` falls within a flop's setup window before that edge:

- `s_axis_tready` falls at the first edge. A beat taken at that edge belongs to the traffic that the reset ends, since the input logic is cleared two edges later. It rises again once the initialization after the release has ended.
- `m_axis_tvalid` falls at the fourth edge if a record's first beat is offered and not yet taken, and no record starts from then until the reset is over.
- A record whose first beat was taken, at the fourth edge or earlier, keeps its second beat offered, unchanged and with `m_axis_tlast`, until it is taken, also while `rst_n` is held and before any other beat. The aggregator's framing therefore survives `rst_n`.
- Setting test mode or BIST select, and `rst_n` together with `trst_n` low (as at a power-up that holds both low), drop a record in progress: its second beat is never offered, so the aggregator must discard a partial record when it sets either. Both handshakes fall within four `clk` cycles of the Update-DR edge that sets test mode or BIST select.
- After a power-up by `rst_n` alone, with `trst_n` high and the TAP brought to Test-Logic-Reset by `tms`, the first beat offered can be a beat with `m_axis_tlast` left by the power-up state, which the aggregator discards. The block cannot tell that state from a record whose first beat was taken, which it keeps.

Configuration beats
-------------------

A beat with `s_axis_tuser[0]` high holds one command. `tkeep`, `tid` and the other sideband bits are ignored.

========  ===========  =========================================================
Bits      Field        Use
========  ===========  =========================================================
7:0       opcode       0x01 table write, 0x02 table read, 0x03 register write, 0x04 register read. Others are ignored.
10:8      bank         table commands
23:16     row          table commands
47:40     register     register commands
95:64     value        register write
255:128   word         table write: the whole 128-bit word, way 0 in bits 191:128
========  ===========  =========================================================

Commands are carried out one at a time in stream order. A table read returns the word as written by every earlier table write in the stream.

Registers
---------

=======  =========  ======  ==========  =================================================================
Address  Name       Access  Reset       Use
=======  =========  ======  ==========  =================================================================
0x00     ID         RO      0xCD010001  block identifier
0x01     TIMEOUT    RW      0x0FFFFF    tracker timeout in `clk` cycles, bits 23:0. 0 disables the timeout.
0x02     CERTS      RO      0           certificate records sent, 32 bits, wraps
0x03     HITS       RO      0           certificate records sent with a hit count above zero
0x04     DROPS      RO      0           certificate records sent with status ABORTED, TIMEOUT, NO_LANE, LIST_SKIPPED or OVERSIZE
=======  =========  ======  ==========  =================================================================

A write to a read-only or unknown address is ignored, and a read of an unknown address returns 0. The counters count a record when its first beat leaves on `m_axis`. A read of a counter and records in flight may meet in either order.

Report records
--------------

Every record is two beats, with `m_axis_tlast` on the second. Unused bits are zero.

Certificate record (type 1), beat 0:

========  ==========  ======================================================================
Bits      Field       Use
========  ==========  ======================================================================
3:0       type        1
7:4       status      see below
13:8      flow        flow ID
21:14     conn        the flow's connection number, incremented by every beat with `tuser[1]`, 0 after reset
25:22     index       chain index in the list, 0 to 15 (15 from the sixteenth entry on)
45:26     list_left   list bytes left at the entry's first header byte
47:46     lane        the lane that hashed the certificate (0 when none)
67:48     length      the entry's certificate length in bytes, 0xFFFFF for a declared length of 2^20 or more
71:68     hit_count   hits, 15 from the fifteenth on
79:72     lookups     lookups issued
95:80     sha1        SHA-1 digest bits 159:144 (the first two bytes)
127:96    sha256      SHA-256 digest bits 255:224 (the first four bytes)
========  ==========  ======================================================================

Beat 1 holds up to six hits, hit k in bits 20k+19:20k, as {key kind (4 bits), indicator ID (16 bits)}. Key kinds: 0 serial, 1 issuer, 2 subject, 3 SAN, 4 SHA-1, 5 SHA-256.

======  ============  ==============================================================================
Status  Name          Record
======  ============  ==============================================================================
0       OK            walked and hashed in full
1       MALFORMED     walk stopped at a DER fault (digests, lookups and hits as far as they go), or an entry that runs past its list (from reassembly: lane, digests, lookups and hits zero). An entry whose header runs past its list's end gets MALFORMED from reassembly with length 0
2       ABORTED       a new connection on the flow ended the certificate: lane given, everything else after length zero
3       TIMEOUT       the tracker's timer expired: as ABORTED
4       NO_LANE       no lane was free: flow, conn, index, list_left and length given
5       LIST_SKIPPED  the rest of a list was skipped (tracker pool full, or after a timeout): index and list_left of the first skipped entry, length zero. After a timeout list_left is the flow's list bytes left when the skip starts, which include the rest of the timed-out entry (after a timeout inside an entry header, that entry's own list_left)
6       OVERSIZE      a list of 1 MiB or more was skipped: index 0, list_left 0xFFFFF, length zero
======  ============  ==============================================================================

Table read record (type 2): beat 0 bits 3:0 are 2, bits 10:8 the bank and bits 23:16 the row. Beat 1 is the word.

Register read record (type 3): beat 0 bits 3:0 are 3 and bits 47:40 the register address. Beat 1 bits 31:0 are the value.

Where requests meet
-------------------

================================================  ====================================================================
Requests                                          Outcome
================================================  ====================================================================
Two beats of one flow, back to back, one of them  The second beat is parsed from the context that the first left, whether
missing the context cache                         the context is in the cache, in the pending write-back or in the SRAM.
Beats of more flows than the cache holds          Contexts are evicted and read back. Parsing is unchanged, only the rate falls
                                                  to one beat per two cycles in the worst case.
Lane ring writer against block reader             The reader has priority. The writer waits in the staging buffer.
Lookup against configuration write, same word     Grant order at the bank decides: a lookup granted after the write sees the new word,
                                                  one granted earlier the old. Neither can starve.
Configuration write against certificates          Order free: their lookups may see the word before or after the write.
in flight
Configuration read after a write, same word       Returns the new word.
Reports of different sources                      Order free (completion order). One source's reports keep its order.
New connection against a held tracker             The tracker is freed in the same cycle, the lane reports the certificate as ABORTED,
                                                  and the new connection's bytes are parsed from a message header. An entry whose
                                                  header is not yet complete is dropped without a report. A tracker in the TLS 1.3
                                                  extensions is freed, and its certificate, already sent whole, keeps its own report.
New connection against a timed-out flow           No LIST_SKIPPED report. The new connection starts clean.
Entry with every lane busy                        NO_LANE report, entry skipped, next entry tries again.
Entry with every tracker held                     LIST_SKIPPED report, rest of the list skipped.
`rst_n` against traffic                           Every context to RESYNC, the table to zero, connection numbers to 0, lost in-flight
                                                  certificates unreported. `s_axis_tready` low from the first edge until initialization
                                                  ends. A record's second beat is still sent (section Ports).
`trst_n` against traffic                          The TAP resets. Traffic goes on unless test mode or BIST select was set, in which
                                                  case leaving them resets and initializes the `clk` logic as `rst_n` does.
================================================  ====================================================================

Unit boundaries
---------------

Inside the block, units talk over the records of `rtl/cim_pkg.sv`. Every handshake is valid and ready (or grant) with a transfer at a rising edge with both high.

================  ==================================================================================================
Boundary          Records and rules
================  ==================================================================================================
ingress to        `beat_t` with `ready`. Payload beats to reassembly, configuration beats to configuration.
reassembly and
configuration
reassembly to     One shared `lane_bus_t`, valid for one cycle, taken by the lane named in `lane`. A transfer to lane k may be
lanes             sent only while `lane_ready[k]` is high (room for 16 bytes). `start` may be sent only to a lane with
                  `lane_free[k]` high, and with `lane_spare[k]` (room for two starts) high while another start to
                  lane k waits in the lane bus register. `abort` ends the lane's open certificate with `abort_status`.
lanes to          `lookup_req_t` with `grant`. The response `lookup_rsp_t` comes a fixed number of cycles after the grant
crossbar          (LOOKUP_LATENCY in the crossbar) and echoes kind and tag.
configuration to  `table_req_t` with `grant`. A read's `table_rsp_t` comes a fixed number of cycles after its grant.
crossbar
sources to        `record_t` with `ready`: lanes, reassembly and configuration.
report
================  ==================================================================================================
