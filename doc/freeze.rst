RTL freeze
==========

The RTL of `cim_matcher` is frozen at the files under rtl/ as of commit 1ffe4a5, changed since only as listed below, and the whole sign-off run of the routed block of that RTL is recorded in runs/r05_first_signoff.rst. From here an RTL change needs a reason from a report, a review or a failing test, and the run that shows it.

The frozen design has two lanes, 11 macros, 23,468 registers and 100,462 logic cells after synthesis.

Changes after the freeze
------------------------

======================================  ====================================================================================
Change                                  Reason
======================================  ====================================================================================
`s_axis_tready` and `m_axis_tvalid`     Sign-off's gate-level run of the bench's mbist test failed on the final netlist only
forced low while test mode or BIST      (run r05, 110 errors from 24,718 ns). While the bench shifts random data with test
select is set (`cim_matcher`)           mode set, the stream registers are scan flops (`u_report.m_axis_tvalid` is element
                                        988 of chain 0), so the port showed beats of scan data, and the bench's record
                                        framing stayed out of step until `rst_n`. The RTL has no scan chains and passed.
                                        The handshakes are now gated by the unscanned test synchronizers (run r06).
Handshake gate taken from the reset     The capture-then-exit check on the final netlist of run r06 saw `m_axis_tvalid` high
source, not from the test hold          for one cycle after test mode fell in 3 of 8 seeds: the capture had left the scanned
(`cim_reset`, `cim_matcher`)            reset stages and the report's local reset register at 0, and the synchronized hold
                                        fell before they had cleared the valid register. The gate now follows the unscanned
                                        reset source, which stays active through the 8-cycle exit stretch (run r07).
Macro clock gates in the SRAM wrappers  Sign-off's power report of release 1.1 (run r11, 95.3 mW on the workload) put 26.7 mW
(`cim_sram_*`, `cim_bist_collar`),      in the macros' clock pins, which the macro views charge at every edge, whether or not
test enable of every clock gate on      the macro is accessed. Each wrapper now gates its macro's clock by the chip enable, or
`scan_en` (`cim_lane`, `cim_bank`,      by BIST while the collar is active (`bist_active`, new collar output), for release
`cim_reassembly`, `cim_matcher`)        2.0. The test enable of every gate, the lane gates' included, is `scan_en` instead of
                                        test mode, so that every register shifts and every gate follows its enable in
                                        capture; `cim_lane` takes `scan_en` in place of `test_mode`. Ports of the block are
                                        unchanged.
Macro clock gate enable is the chip     In release 2.0 the enable was `macro_ce || bist_active`, so MBIST held every macro
enable alone (`cim_sram_256x128`,       gate open, and the gate's chip-enable leg was tested by neither scan nor March C-. A
`cim_sram_256x64`, `cim_sram_64x28`)    gate stuck closed in use passed both (design review, Clocking and floorplan review
                                        for release 2.0, G-2). The enable is now `macro_ce` alone, the chip enable as the
                                        collar drives it in every mode, and the test enable stays `scan_en`. March C-'s own
                                        accesses open the gate, so a gate that cannot open fails the March at its macro and
                                        MBIST_STATUS names it. The macro changes state only at an edge with its chip enable,
                                        so function is unchanged. The wrappers' assertion allows a macro clock edge only
                                        with `macro_ce` or `scan_en`, and the collar's `bist_active` output is left open.
                                        Faults 11 to 16 of the unit test bench's negative runs show it. Made on the routed
                                        layout of release 2.0 as a metal-only ECO for release 2.1.
An aborted or timed-out certificate     A run at the ports of release 3.0 hung the block: an abort or timeout against a full
(`cim_lane_reader`)                     ring left the certificate's last words in the staging buffer, which only the reader
                                        could free, and the reader waited for them. Until an aborted certificate's end is
                                        written, the reader now passes over each of its words as soon as it is written.
                                        Cases abort_full_ring, timeout_full_ring and abort_random of the top bench and the
                                        lane bench's full-ring aborts fail on release 3.0 and pass.
Lane choice counts a start waiting      A zero-length entry that filled a lane's descriptor queue let the next entry start
on the lane bus, `lane_spare`           on that lane (`start_on_free_lane` failed, one report was lost and one doubled). The
                                        lane now also reports room for two starts, and a lane with a start waiting is free
                                        only with it (`cim_reassembly`, `cim_lane_staging`, `cim_lane`). Case
                                        zero_length_full_queue.
TLS 1.3 header at a list's end,         A TLS 1.3 entry header with fewer than two list bytes after it was reported
timeout inside an entry header          MALFORMED with length 0, and a timeout inside an entry header gave LIST_SKIPPED with
(`cim_reassembly`)                      the next entry's index. The tracker now starts on any whole header, the chain index
                                        moves on with a whole header, and a flow keeps the bytes of an unfinished header for
                                        its LIST_SKIPPED record. Cases header_at_list_end and timeout_in_header.
Stream handshakes from registers, a     `rst_n` changed `s_axis_tready` and `m_axis_tvalid` between `clk` edges and cut a
record's second beat kept across        report record between its beats. Both handshakes are now gated by unscanned
`rst_n`                                 registers that sample the synchronized reset, and the report unit keeps a record's
                                        second beat offered across `rst_n` (`cim_reset`, `cim_report`, `cim_matcher`). This
                                        replaces the gates of the two rows above. Cases edges and record of the reset bench.
MBIST status across `rst_n`             `rst_n` cleared done and the fail flags on one `clk` edge while the TAP still read
(`cim_mbist`, `cim_bist_collar`,        done, so a failing die could read as passing. The flags are cleared only by a new
`cim_tap`)                              March, which waits until the TAP has seen done fall, and done stays up until the
                                        TAP's echo of it has risen. Case mbist of the reset bench and the test-access unit
                                        bench.
======================================  ====================================================================================

Release 3.0, the 1 GHz grade, changes no RTL. The specification allows an RTL change only where a timing class is cell-limited and the layout cannot close it; the first layout at the grade (run r23) closed every class at SS with +42.3 ps or more, so none was made, and release 3.0 lays out release 2.1's RTL anew. The last five rows are release 3.1, which mends faults found at the ports of release 3.0 and is laid out anew at the grade.

North-edge pin order
--------------------

The pins of both streams are fixed from this freeze on, so the flow classifier on our west side and the report aggregator on our east side can route to them. Pins are spread evenly along their stretch of the north edge, on M5, from west to east:

=====================  ====================================================================================
Stretch                Pins, west to east
=====================  ====================================================================================
Input stream           `s_axis_tready`, `s_axis_tvalid`, `s_axis_tlast`, `s_axis_tuser[0]` to `[2]`, `s_axis_tid[0]` to `[5]`, then for each byte k from 0 to 31 `s_axis_tdata[8k]` to `[8k+7]` followed by `s_axis_tkeep[k]`
Middle                 `clk`, `rst_n`
Report stream          `m_axis_tready`, `m_axis_tvalid`, `m_axis_tlast`, `m_axis_tdata[0]` to `[127]`
=====================  ====================================================================================

The input stream takes the core's west edge to 4 um west of the die's middle, the middle pins the next 8 um, and the report stream the rest up to the core's east edge.

West-edge pin order
-------------------

On M4, from north to south, above the macro band: `tck`, `trst_n`, `tms`, `tdi`, `tdo`, `scan_en`, then `scan_in[i]` and `scan_out[i]` for chain i from 0 to 15.

The single source of this order is flow/pins.tcl.
