r04b Two-lane block from RTL to GDS at aspect 1.5
=================================================

The two-lane block went through every stage of the flow to GDS with the fixes of r04, and sign-off's slack and clocks checks passed on the final layout. Its electrical check failed on one net whose slew at SS reads 357 ps against the limit of 320. All stages ran with `make gds` on 8 threads, on the RTL with the TAP and MBIST changes (that of commit 1ffe4a5). The run came before the commit of its flow. The nearest is 502bec7 with `core_aspect` set to 1.5 in flow/settings.tcl and `-slew_margin 15` taken out of the repair in flow/grt.tcl, since that margin is this run's finding.

Stages
------

==================  ======  ===================  ===================  ===================  ================================
Stage               Time    Setup at SS          Hold at FF           Hold at FF, shift    Other
==================  ======  ===================  ===================  ===================  ================================
Synthesis           21 s                                                                   100,163 logic cells, 23,467 flops
Floorplan           5 s                                                                    core 280.7 x 192.2 um, 53.9%
Placement           30 s    +33.9 ps, TNS 0                                                55.2%, 464 port buffers
Clock tree          45 s    +26.1 ps, TNS 0      +20.0 ps             +6.8 ps              9,836 hold buffers
Global route        25 s    +26.3 ps, TNS 0      +17.2 ps             +11.4 ps             overflow 0 (first route 1)
Detailed route      22 s    +28.4 ps, TNS 0      +17.7 ps             +17.7 ps             0 violations
Finishing           13 s    +28.4 ps, TNS 0      +17.7 ps             +17.7 ps             clock slew 51.4 ps at TT
GDS                 19 s                                                                   244 cells, 3 black boxes
==================  ======  ===================  ===================  ===================  ================================

The final layout has 121,314 cells, 6,343 taps and 11 macros (127,668 instances), 17,860 um2 of cells without taps and fill, and 57.0% utilization. Global routing left no overflow on any layer, at 16.0% use of M2, 29.1% of M3, 30.4% of M4, 19.9% of M5, 28.0% of M6 and 21.3% of M7. The detailed router's wires are 1.0 m long, a quarter of them on M3.

Sign-off
--------

`--only slack,electrical,clocks` on the final DEF took 55 minutes with 4 cores.

::

    PASS  slack        84 of 84 items passed
    PASS  clocks       32 of 32 items passed
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 15 pins over; worst rebuffer11505/A 0.3571 ns (at most 0.32)
    figures: period_ns=1.176 setup_slack_ns=0.037476 hold_slack_ns=0.017054

Setup at SS is +37.5 ps (the SHA-256 message schedule of lane 0), hold at FF +17.1 ps in both modes, the output setup of the report stream +261 ps, and clock slew at TT 42.7 ps. Every port that switches has a buffer, and the unread `s_axis_tlast` was not listed. The outputs now meet their 100 ps limit with 43 ps at worst (`m_axis_tdata[117]` at TT), where they reached 431 ps before.

The 15 slew misses are the loads of one net. A BUFx2 in the space above the lane rings drives 14 repair inverters and buffers spread over 50 um, across bank 3 into channel 2/3. The flow's own extraction read it under the limit, so nothing repaired it. grt.tcl now repairs with 15% of each slew limit in hand. That change has not been run yet.

Not checked
-----------

- The layout with the slew margin, and the electrical check on it.
- The rest of sign-off, which is left to the whole run.
- How close global routing is to the gate: its first route had one track of overflow, which the repair rounds removed.
