r14: clock gating, clock tree and floorplan of release 2.0, judged at global route
==================================================================================

Runs of 2026-12-23 on the RTL of commit f788863 (macro gates in the SRAM wrappers, `scan_en` as every gate's test enable). Synthesis ran at 6 or 8 threads; the layout stages at 2 to 8 threads, each variant in a build folder of its own from the same floorplan database, with the flow scripts of the commit named and one setting changed.

Register clock gating in synthesis
----------------------------------

Each row is one synthesis of the same RTL with the clock gating setting named (tools/README.rst has the command). Area is synthesis's cell area without macros; bits are register bits behind a gate.

=============================================  ======  ==========  ===========  ========  =============
Setting                                        Gates   Gated bits  Ungated set  Area um2  Bits per gate
=============================================  ======  ==========  ===========  ========  =============
none (release 1.1's script)                    0       0           n/a          14,492    n/a
ICGx1, sets chosen by cost                     3,891   22,283      200          12,726    3 to 6
ICGx1, at least 4 bits                         3,865   22,205      302          12,743    3 to 6
ICGx1, at least 8 bits                         2,835   22,048      459          12,459    4 to 8
ICGx1, at least 16 bits                        1,387   21,159      1,348        12,210    9 to 16
any gate, at least 8 bits                      1,491   22,048      459          12,172    8 to 16 (SLVT)
ICGx3 RVT, 8 to 16 bits (chosen)               1,491   22,048      459          12,176    8 to 16
the same, stream registers excepted (final)    1,444   21,325      448          12,200    8 to 16
=============================================  ======  ==========  ===========  ========  =============

ICGx1 drives at most six to eight registers, which halves the bits behind a gate; the synthesis left to choose took ICGx3 in SLVT. The chosen setting names the RVT ICGx3. The final row keeps the multiplexers of the input registers of `cim_ingress` and of the report queue's output registers, beat flags and read pointer, whose enables come from `s_axis_tvalid` and `m_axis_tready`: with them gated, the gates counted as port registers 97.8 ps before the mean clock arrival at SS (the limit is 58.8 ps).

Clock tree through the gates
----------------------------

============================================  ===============  ============  ==================  ================
Flow state (draw 2)                           clk arrivals     Hold buffers  Shift hold at FF    Port registers
                                              at SS (ps)       after tree    after tree (ps)     at SS (ps)
============================================  ===============  ============  ==================  ================
gates as tree sinks, chains by placement      277 to 517       18,226        -47.0               -88.7
register gates of a channel held in it        332 to 412       18,201        -17.4               -97.8
chains keep each gate's registers together    (the same tree)  7,076         +13.4               n/a
stream registers excepted from gating         n/a              n/a           +13.4               +43.9
============================================  ===============  ============  ==================  ================

The latest arrivals of the first tree were the input and read-data registers of banks 0 to 3, whose register gates stood at the channel mouths, outside the channel regions; the gates now join the region of their registers. Hold repair stopped at its buffer limit in the first two rows. Ordering each chain gate by gate, so that only one hop in 8 to 16 crosses between gated nets, took the hold buffers to 7,076, against 9,836 in release 1.0. Arrivals were sampled on every seventh register (3,340) by the gates above them: behind register gates only 335.7 to 411.6 ps, behind a lane gate and a register gate 336.1 to 378.0 ps, ungated 331.5 to 415.9 ps.

Global route of the floorplan
-----------------------------

Die 324.432 x 166.320 um, core 315.792 x 157.680 um, channels 21.6 um, crossbar band 27 um at 25%. Overflow is the global router's final count in tracks, after repair, for placement draws 1, 2 and 3; the stage stops on any overflow.

=================================================  ======  ======  ======  =====================================
Variant                                            Draw 1  Draw 2  Draw 3  Notes
=================================================  ======  ======  ======  =====================================
reserve 0.25, density 0.62 (release 1.1's)         38      5       10      hot gcells move with the draw
routability-driven placement, default target       n/a     5       n/a     placement unchanged
die 328.860 um wide (53.2% utilization)            32      n/a     n/a
reserve 0.20                                       5       3       0       draw 3: detailed route 0 violations
reserve 0.15                                       3       1       n/a
reserve 0.20, density 0.58                         16      3       17      worse
100 rip-up rounds                                  38      5       10      the router stops at round 6 alone
lane hashers held in the end columns               n/a     n/a     7,324   setup -250 to -466 ps at placement
routability target 0.9, reserve 0.25               5       1       13
routability target 0.9, reserve 0.20               0       0       2
routability target 0.85, reserve 0.20              3       0       0
routability target 0.9, reserve 0.15 (chosen)      0       0       0       setup +69.0, +18.2, +16.8 ps
=================================================  ======  ======  ======  =====================================

The hot gcells lay where the lane bus runs from reassembly's output registers to lane 0's staging buffer in the north band (x 58 to 75 um, y 128 to 136 um), at the crossbar's middle above the rings (x 150 to 172 um, y 90 to 96 um), and at bank 4's pin edge, where nets between the ring column and the channel east of bank 4 cross the bank on M6 (x 204.6 um, y 70 to 80 um). Total usage stayed at 22 to 25% of the adjusted capacity, and in every run the router reported that all overflowing gcell edges had free tracks beyond the adjustment. The chosen flow routed draws 2 and 3 in detail with no violation (28 s for draw 2 on 5 threads). Draw 2 stays pinned.

With the supply grid of commit 29b8ff0 (the context SRAM's own straps and the supply ring, run r15), the chosen flow routed draws 1, 2 and 3 globally again with no overflow, at +11.8, +35.3 and +89.8 ps of setup at SS and +19.6, +16.9 and +17.2 ps of hold at FF (the flow's own figures after repair). Draw 2 is the layout of runs r16 and r17.
