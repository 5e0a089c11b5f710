r06: closure of the gate-level, electrical and exit findings
============================================================

Run r05 left three classes open: gatesim (the mbist run on the final netlist), electrical (slew at SS) and record. This record covers the first two and the capture-then-exit check that was added on the way. Each layout was made with `make gds` (8 threads) and checked with `signoff run signoff/cim_matcher.toml --only ...` on it. The flow repeats exactly at 8 threads, so the RTL and flow commits named give each layout again.

======  ===================================  ========================================
Layout  RTL                                  Flow
======  ===================================  ========================================
A       commit ed1a874 (gate from the hold)  commit 6365ec9 (second repair pass)
B       commit ed1a874                       commit 4798287 (repair after the join)
C       commit 5195388 (gate from the reset  commit 4798287, the layout of run r07
        source)
======  ===================================  ========================================

gatesim: beats of scan data on the report stream
------------------------------------------------

Sign-off's report on r05::

  fail final/test=mbist: 110 errors, first: m_axis_tlast on the first beat of a record: 7bd5fffddfc7dfeb7ff7e73f3ddfca7f

The first error comes at 24,718 ns, inside the bench step "mbist test mode", where the bench sets test mode through SCAN_CONFIG and shifts random data with `scan_en` high under three bypass masks. It does not come after the later `trst_n` pulse, as the pending row had it. In the final netlist the report valid register is a scan flop (`u_report.m_axis_tvalid`, element 988 of chain 0), so while the chains shift the port shows beats of scan data. The bench's sink then took them as records and stayed out of step with the two-beat framing until `rst_n`, which is why the later steps also failed. The synthesized netlist and the RTL have no chains and passed. The run starts from a random state in every seed, so each seed failed the same way.

The plan states that `s_axis_tready` and `m_axis_tvalid` are low while test mode or BIST select is set. With scan data in the flops that held only for the RTL. Commit ed1a874 forces both handshakes low from the unscanned test synchronizers in `cim_reset`. The bench is unchanged.

electrical: slew at SS
----------------------

=========================  ==============================================  ===================================================
Layout                     Sign-off's slew items at SS                     Cause
=========================  ==============================================  ===================================================
r05                        9 pins over 320 ps, worst 351 ps                hold buffers loaded nets after the electrical repair
A                          14 pins over, worst `load_slew23178/A` 357 ps   second repair's buffers moved into channel_4
B                          none over, func SS worst at `m_axis_tdata[71]`  
                           66 ps of its 100 ps limit
=========================  ==============================================  ===================================================

Commit 6365ec9 adds a second repair of slew, capacitance and fanout on the incremental global routes, with the shift mode timed at SS and the nets of ports under case analysis included, so that the `scan_en` tree is seen. Hold is repaired again after it, because it took shift hold at FF from +15 ps to -4.3 ps on the global-route estimate.

Layout A still failed. All 14 pins were inputs of the 33 buffers that the second repair had inserted, and every one of them had joined a macro channel. Joining moves a buffer to the middle of its loads. `load_slew23178`, driven by an AND3x1 at (62.6, 122.9) um, went to (146.0, 39.4) um in the lane rings' channel, at the end of 160 um of M6 and M7. The flow's own extraction read these nets under the limit, while sign-off's, with its via resistances, read up to 357 ps. Commit 4798287 repairs the driver nets once more after the join, on the global-route estimate, where it found 33 violations and fixed them with 8 resizes and 28 buffers that stay near their drivers.

Capture-then-exit
-----------------

`make own-exit` (scripts/scan_exit.py, 8 seeds) loads random data into all 16 chains, gives one capture edge, clears test mode through the TAP and runs a certificate workload.

=======================================  ===============  ==============================================================
Netlist                                  Seeds failed     Finding
=======================================  ===============  ==============================================================
r05-era layout, no handshake gate        8 of 8           `m_axis_tvalid` high or unknown in 1,253 to 1,800 test cycles
B (gate from the test hold)              3 of 8           `m_axis_tvalid` high for one cycle as the hold falls
C (gate from the reset source)           0 of 8           ready 271 cycles after the update, 152 reports checked
=======================================  ===============  ==============================================================

After a capture the scanned reset stages and the report's local reset register can hold 0, and the synchronized hold fell one cycle before they had cleared the valid register. Commit 5195388 takes the gate from the unscanned reset source, which stays active through the 8-cycle exit stretch. `make own-exit-bad` cuts that stretch and must see `s_axis_tready` rise after 263 cycles, under the 264 that the exit reset and initialization take.

Figures
-------

=================================  ==================  ==================  ==================
Figure                             r05                 A                   B
=================================  ==================  ==================  ==================
Flow setup at SS                   +34.5 ps            +42.7 ps            +43.0 ps
Flow hold at FF (func, shift)      +19.0, +10.8 ps     +17.2, +17.2 ps     +18.2, +18.2 ps
Sign-off setup WNS at SS           +43.3 ps            not read            +53.5 ps
Sign-off hold WNS at FF            +8.9 ps (shift)     not read            +18.0 ps
Slew pins over the limit           9                   14                  0
gatesim                            mbist fails         all 25 pass         not run
=================================  ==================  ==================  ==================

The exit fix changes the netlist again, and layout C is the one of the whole run r07. Sign-off's clocks check was not run on layouts A and B.
