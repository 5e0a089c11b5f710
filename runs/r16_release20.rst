r16: whole sign-off of release 2.0 with --record
================================================

The working copy of commit 05cd979 ran `make signoff SIGNOFF_FLAGS=--record` in the project's folder (build/ a link into the cache): the flow to GDS at 8 threads on the floorplan of run r14 (placement draw 2), the whole sign-off run with `-j 4`, and the own checks on the final layout, in 74 minutes. The commits up to dd0f775 change documents and report scripts only. The own unknowns check then failed on the RTL in the four-state simulator (below), and after the fix of its assertion (commit 20de1f9, the same netlist) every own check passed on this layout. Commit 66fb458 adds the runs/signoff.csv that this run wrote.

Verdict
-------

::

  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        84 of 84 items passed
  PASS  clocks       32 of 32 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cim_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures::

  figures: synth_cells=72891 die_area_um2=53960 core_area_um2=49794 cell_area_um2=16026 wire_length_um=919865
  power_mw=51.373 macro_power_mw=30.894 clock_power_mw=8.549 sequential_power_mw=7.915 leakage_power_mw=1.479
  ir_drop_pct=1.118 ir_drop_mv=7.827 setup_slack_ns=0.04958 hold_slack_ns=0.018863 clock_skew_ns=0.0616
  port_skew_ns=0.0344 clock_slew_ps=14.8 timed_endpoints=223712 exceptions=23 excepted_endpoints=26935

The power goal of at most 80 mW is met with 51.4 mW. The coverage is 99.6% of lines and 98.8% of branches, and the mutants check caught 28 of 30 (93.3%) and 20 of 20 control mutants, with the two survivors of release 1.1.

Before and after
----------------

Release 1.1 is run r11 (its figures and its power report, which run r15 rebuilt to the last digit). Power by part and unit comes from `make power-units` on each run's power report and final DEF (scripts/power_units.py): units are those of the layout picture, a lane and the reassembly include their macros' Liberty power and the banks theirs, and the clock class holds the tree and, in release 2.0, the clock gates. The macro estimates are the part of sign-off's power that its power report does not list.

=====================================  ==================================  ==================================
Figure                                 r11, release 1.1                    r16, release 2.0
=====================================  ==================================  ==================================
Power (mW, sign-off's workload)        95.26                               51.37
  macros, Liberty                      26.67                               2.69
  macros, estimates                    28.20                               28.20
  registers                            24.90 (23,525)                      7.92 (23,518)
  clock tree                           10.73 (714 cells)                   7.68 (2,510 cells)
  clock gates                          0.00 (2 lane gates)                 0.87 (1,457 gates)
  other logic                          4.75                                4.02
  lane 0 / lane 1                      10.78 / 10.29                       5.47 / 5.19
  reassembly and ingress               7.03                                1.64
  banks                                22.59                               1.63
  report queue                         4.31                                0.17
  crossbar                             0.77                                0.35
  clock class                          10.73                               8.54
Synthesized cells                      100,483                             72,891
Standard cells (spares)                121,736 (660)                       92,421 (576)
Cell area (um2)                        18,037                              16,026
Die (um)                               341.280 x 170.640                   324.432 x 166.320
Die area (um2), aspect                 58,236, 2.00                        53,960, 1.95
Starting / routed utilization          54.20% / 57.49%                     54.00% / 58.14%
Setup WNS / TNS at SS (ps)             +49.0 / 0                           +49.6 / 0
Hold WNS / TNS at FF (ps)              +15.0 / 0                           +18.9 / 0
Global route overflow, three draws     0, 0 and 5 tracks                   0, 0 and 0 tracks (r14)
Wire length (um)                       978,571                             919,865
Sign-off IR (workload)                 2.80% (19.62 mV, VSS)               1.12% (7.83 mV, VDD)
IR hashing, VDD / VSS (estimate)       1.89% / 1.65%                       1.69% / 1.67%
IR shift, VDD / VSS                    0.31% / 0.29%                       0.37% / 0.28%
IR MBIST, VDD / VSS (estimate)         1.41% / 1.30%                       1.55% / 1.29%
Clock gates                            2 lane gates                        2 lane, 11 macro, 1,444 register
                                                                           gates of 8 to 16 bits (21,325 bits)
Scan chains                            1,456 to 1,457 flops, 2 lockups     1,456 to 1,457 flops, 2 lockups
SLVT share                             1.57%                               2.16%
Port register skew, clk at SS          21.4 ps                             20.9 ps (own), 34.4 ps (sign-off)
=====================================  ==================================  ==================================

Power fell by 43.9 mW. Of that, 24.0 mW is the macros' Liberty power, which the kit's stand-in views charge at every clock edge of a macro: it rests on the macro model, and real SRAMs may draw otherwise. The other 19.9 mW is in standard cells: registers 17.0 mW, whose clock pins now see edges only when their gate opens, the clock tree 2.2 mW net of the gates, which now stop most leaf nets, and 0.7 mW of logic, mostly the feedback multiplexers that the gates replace. The macro estimates that sign-off adds stay at 28.2 mW.

Setup gained 0.6 ps and hold 3.9 ps. The worst setup paths are again each lane's SHA-256 message schedule; lane 0's now lies above the ring column, where placement put it, with 47 to 49 um of wire. The worst hold paths are one- and two-stage hops at FF with 9 to 21 ps of clock skew against them, in the north band and above the rings. The worst clock gate enable has +83.6 ps of setup at SS (from the level flags of lane 1's DER walker) and +54.3 ps of hold at FF.

The IR figures of this run are of the grid with VSS as the inner supply ring. On this die no M8 VDD strap crossed the context SRAM, whose VDD pins were the worst of the block at sign-off (7.83 mV, 6.88 mV/mA against 0.52 to 0.64 mV/mA at a bank) and in the own hashing load (10.66 mV). Commit d7d7497 makes VDD the inner ring, and run r17 judges that grid (IR notes, section Context SRAM supply).

Own checks on the final layout
------------------------------

=======================================  ====================================================================
Check                                    Result
=======================================  ====================================================================
floorplan check on the final DEF         pass: die 324.432 x 166.320 um (aspect 1.951), every pin at its
                                         frozen place and in the freeze's order on both edges, no wire above
                                         M7, 16 chains of 1,456 to 1,457 flops, 2 lockup latches
scan shift                               pass, 16 chains under the masks 0x0000, 0xFFFF, 0x5555, 0xAAAA
capture-then-exit, 8 seeds               pass, ready 271 cycles after the update, 152 reports checked
unknowns after reset                     failed on the RTL in this run: every macro's clock assertion fired
                                         on edges whose enables were still unknown; after commit 20de1f9
                                         none in the RTL or the synthesized netlist
SLVT share                               2.16% of 92,421 standard cells
starting utilization                     54.00% (routed 58.14%), with 576 spare cells (48 flops)
port register skew                       `clk` 20.9 ps at SS and 15.0 ps at FF, `tck` 7.9 ps and 2.8 ps
IR at 1.25 times, hashing (estimate)     VDD 10.66 mV (1.69%), VSS 10.52 mV (1.67%), 120.4 mW
IR at 1.25 times, shift                  VDD 2.31 mV (0.37%), VSS 1.73 mV (0.28%), 19.3 mW
IR at 1.25 times, MBIST (estimate)       VDD 9.79 mV (1.55%), VSS 8.10 mV (1.29%), 87.3 mW
shift hops at FF, by clock gate          same gate 19,869 hops, worst +19.9 ps; across gates 1,657, +18.9 ps;
(`make shift-hops`)                      no register gate 1,760, +20.1 ps
=======================================  ====================================================================

Sign-off timing of r16
----------------------

Printed by scripts/signoff_timing.py from the sign-off output of r16 (sign-off 1.6d) and the DEF that it wrote of the layout. Setup covers every max-delay check (setup, recovery, latch and output), hold every min-delay one, and TNS is summed over endpoints. Places are cell origins in um.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=======  ======  ==============  ==============  =============  =============
func     SS      +49.6           0.0             +42.2          0.0
func     TT      +266.9          0.0             +27.7          0.0
func     FF      +352.5          0.0             +18.9          0.0
shift    SS      +776.1          0.0             +42.2          0.0
shift    TT      +913.4          0.0             +27.7          0.0
shift    FF      +990.2          0.0             +18.9          0.0
capture  SS      +49.6           0.0             +42.2          0.0
capture  TT      +266.9          0.0             +27.7          0.0
capture  FF      +352.5          0.0             +18.9          0.0
mbist    SS      +49.6           0.0             +42.2          0.0
mbist    TT      +266.9          0.0             +27.7          0.0
mbist    FF      +352.5          0.0             +18.9          0.0
=======  ======  ==============  ==============  =============  =============

Worst setup paths of r16
------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode and corner
     - Startpoint
     - Endpoint
     - Place (um)
     - Data path
     - Skew (ps)
     - Limit
   * - +49.6
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][8]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][29]$_DFFE_PP_``
     - lane 0, above lane ring 1 (180.6, 83.4) to lane 0, above channel of lane rings 0/1 (162.4, 69.7)
     - 40 stages, 1035.1 ps, 49 um
     - +17.4
     - cells (1035.0 ps)
   * - +50.8
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][8]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][31]$_DFFE_PP_``
     - lane 0, above lane ring 1 (180.6, 83.4) to lane 0, above channel of lane rings 0/1 (163.1, 73.4)
     - 42 stages, 1034.8 ps, 47 um
     - +17.9
     - cells (1034.8 ps)
   * - +54.3
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][8]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][30]$_DFFE_PP_``
     - lane 0, above lane ring 1 (180.6, 83.4) to lane 0, above channel of lane rings 0/1 (164.1, 73.2)
     - 42 stages, 1041.8 ps, 46 um
     - +17.9
     - cells (1041.8 ps)
   * - +63.9
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.w[1][8]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.w[15][31]$_DFFE_PP_``
     - lane 1, beside bank 7, (312.3, 66.4) to (306.1, 52.9)
     - 41 stages, 1037.0 ps, 33 um
     - +17.3
     - cells (1037.0 ps)
   * - +64.0
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.e[1]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.a[31]$_DFFE_PP_``
     - lane 0, above bank 5, (236.6, 141.5) to (227.5, 127.4)
     - 27 stages, 1043.4 ps, 29 um
     - +13.8
     - cells (1043.4 ps)

Worst hold paths of r16
-----------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode and corner
     - Startpoint
     - Endpoint
     - Place (um)
     - Data path
     - Skew (ps)
     - Limit
   * - +18.9
     - func, shift, capture, mbist at FF
     - ``u_config.access_word[73]$_DFFE_PP_``
     - ``u_report.entry[6][25]$_DFFE_PP_``
     - configuration, above channel of banks 2/3 (101.4, 145.0) to report queue, above channel of banks 2/3 (102.4, 145.3)
     - 2 stages, 49.1 ps, 2 um
     - +15.6
     - clock skew (15.6 ps)
   * - +19.2
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_reader.prefetch[4][24]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_walker.copy[280]$_DFFE_PP_``
     - lane 0, above lane ring 0, (146.4, 78.6) to (147.0, 70.2)
     - 2 stages, 48.4 ps, 9 um
     - +20.8
     - clock skew (20.8 ps)
   * - +19.4
     - func, shift, capture, mbist at FF
     - ``u_report.entry[9][52]$_DFFE_PP_``
     - ``u_report.m_axis_tdata[50]$_DFFE_PP_``
     - report queue, above channel of lane rings 0/1 (170.2, 150.7) to report queue, above lane ring 1 (171.6, 155.8)
     - 1 stages, 39.4 ps, 7 um
     - +8.8
     - clock skew (8.8 ps)
   * - +19.6
     - func, shift, capture, mbist at FF
     - ``g_lane[1].u_lane.u_reader.prefetch[6][20]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_walker.copy[404]$_DFFE_PP_``
     - lane 1, beside bank 7, (312.9, 28.1) to (311.4, 28.4)
     - 2 stages, 44.5 ps, 2 um
     - +16.4
     - clock skew (16.4 ps)
   * - +19.7
     - func, shift, capture, mbist at FF
     - ``g_lane[1].u_lane.u_reader.prefetch[6][24]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_walker.copy[408]$_DFFE_PP_``
     - lane 1, beside bank 7, (314.1, 27.3) to (312.6, 27.3)
     - 2 stages, 45.1 ps, 2 um
     - +16.3
     - clock skew (16.3 ps)

