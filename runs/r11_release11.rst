r11: whole sign-off run of release 1.1 with --record
====================================================

The working copy of commit 495479e with the build folder of run r10's chosen floorplan ran `make signoff SIGNOFF_FLAGS=--record`: the flow to GDS at 8 threads (floorplan B of runs/r10_aspect2.rst, placement draw 2), the whole sign-off run with `-j 4`, and the own checks on the final layout, in 95 minutes beside the hand-off views and a CI run. The later commits up to 064af71 change documents and CI only, and 064af71 adds the runs/signoff.csv that this run wrote.

Verdict
-------

::

  PASS  gatesim      24 of 24 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        84 of 84 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cim_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures::

  figures: bench_block_cycles=80 synth_cells=1.0048e+05 die_area_um2=58236 core_area_um2=53888 cell_area_um2=18037
  wire_length_um=9.7857e+05 power_mw=95.258 period_ns=1.176 setup_slack_ns=0.048991 hold_slack_ns=0.015017
  timed_endpoints=2.1654e+05 exceptions=23 excepted_endpoints=25482 max_delays_ns=11.176

The die of 58,236 um2 meets the outline goal of at most 58,400 um2, at an aspect of 2.000. Equivalence (synthesized to final), the RTL check and the structure check passed with the 660 spare cells in the netlist. The mutants check caught 28 of 30 (93.3%) and 20 of 20 control mutants (100%), with the same two survivors as release 1.0: the bypass select of chain 14, which `make mutant-proof` now proves invisible at the RTL and the mbist run kills on the final netlist, and the unreachable count compare of the report queue. Coverage reached 99.6% of lines and 98.8% of branches. Sign-off's workload IR read 2.80% against its 3%.

Before and after
----------------

Release 1.0 is run r09 (whose figures are r07's to the last digit). Setup is the worst at SS and hold the worst at FF over the four modes, both from sign-off.

=====================================  ==================================  ==================================
Figure                                 r09, release 1.0                    r11, release 1.1
=====================================  ==================================  ==================================
Die (um)                               317.412 x 183.600                   341.280 x 170.640
Die area (um2), aspect                 58,277, 1.73                        58,236, 2.00
Starting / routed utilization          53.93% / 56.99%                     54.20% / 57.49%
Standard cells (spares)                120,622 (none)                      121,736 (660)
Cell area (um2)                        17,843                              18,037
Setup WNS / TNS at SS (ps)             +39.3 / 0                           +49.0 / 0
Hold WNS / TNS at FF (ps)              +18.5 / 0                           +15.0 / 0
Global route overflow, first / final   log not kept / 0                    9,148 tracks / 0
Wire length (um)                       997,825                             978,571
Power (mW, sign-off's workload)        94.7                                95.3
SLVT share                             1.77%                               1.57%
Port register skew, clk at SS          8.3 ps                              21.4 ps (limit 58.8 ps)
IR hashing, VDD / VSS (estimate)       1.62% / 1.89%                       1.89% / 1.65%
IR shift, VDD / VSS                    0.32% / 0.33%                       0.31% / 0.29%
IR MBIST, VDD / VSS (estimate)         1.13% / 1.10%                       1.41% / 1.30%
Bumps                                  6 x 4                               7 x 4
Scan chains                            1,456 to 1,457 flops, 2 lockups     1,456 to 1,457 flops, 2 lockups
Capture-then-exit                      8 seeds, ready after 271            8 seeds, ready after 271
=====================================  ==================================  ==================================

Setup gained 9.7 ps. The worst paths of both releases lie inside the SHA-256 message schedule of a lane. In release 1.0 they sat in the north band above the bank pair 6/7 and the ring column. In release 1.1 they sit in the end columns beside banks 0 and 7, where the placer put each lane's hashing, with 34 to 35 um of wire and 9 to 10 ps of useful skew. Hold lost 3.5 ps and is now led by the staging buffer of lane 1 above its ring, short hops of one cell with 12 ps of clock skew against them, where release 1.0 was led by lane 0's walker above its ring. The port register skew rose from 8.3 to 21.4 ps, since the port registers of the two streams now spread over a wider north edge, and stays well inside its limit.

Own checks on the final layout
------------------------------

=======================================  ====================================================================
Check                                    Result
=======================================  ====================================================================
floorplan check on the final DEF         pass: die 341.280 x 170.640 um (aspect 2.000), every pin at its
                                         frozen place and in the freeze's order on both edges, no wire above
                                         M7, 16 chains of 1,456 to 1,457 flops, 2 lockup latches
scan shift                               pass, 16 chains under the masks 0x0000, 0xFFFF, 0x5555, 0xAAAA
capture-then-exit, 8 seeds               pass, ready 271 cycles after the update, 152 reports checked
unknowns after reset                     none in the RTL or the synthesized netlist
SLVT share                               1.57% of 121,736 standard cells
starting utilization                     54.20% (routed 57.49%), with 660 spare cells (55 flops)
port register skew                       `clk` 21.4 ps at SS and 16.0 ps at FF, `tck` 4.4 ps and 1.3 ps
IR at 1.25 times, hashing (estimate)     VDD 11.93 mV (1.89%), VSS 10.39 mV (1.65%), 111.3 mW
IR at 1.25 times, shift                  VDD 1.95 mV (0.31%), VSS 1.84 mV (0.29%), 19.6 mW
IR at 1.25 times, MBIST (estimate)       VDD 8.88 mV (1.41%), VSS 8.19 mV (1.30%), 70.7 mW
=======================================  ====================================================================

Sign-off timing
---------------

Printed by `python3 scripts/signoff_timing.py build/signoff/cim_matcher --run r11` from this run's output and the DEF that it wrote. Setup covers every max-delay check and hold every min-delay one, TNS is summed over endpoints, and places are cell origins in um.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=======  ======  ==============  ==============  =============  =============
func     SS      +49.0           0.0             +46.2          0.0
func     TT      +258.7          0.0             +31.2          0.0
func     FF      +334.7          0.0             +15.0          0.0
shift    SS      +896.6          0.0             +46.2          0.0
shift    TT      +992.8          0.0             +31.2          0.0
shift    FF      +1044.1         0.0             +15.0          0.0
capture  SS      +49.0           0.0             +46.2          0.0
capture  TT      +258.7          0.0             +31.2          0.0
capture  FF      +334.7          0.0             +15.0          0.0
mbist    SS      +49.0           0.0             +46.2          0.0
mbist    TT      +258.7          0.0             +31.2          0.0
mbist    FF      +334.7          0.0             +15.0          0.0
=======  ======  ==============  ==============  =============  =============

Worst setup paths of r11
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
   * - +49.0
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.w[1][5]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.w[15][30]$_DFFE_PP_``
     - lane 1, beside bank 7, (316.7, 51.3) to (326.6, 54.5)
     - 40 stages, 1047.9 ps, 35 um
     - +9.3
     - cells (1047.9 ps)
   * - +49.3
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][5]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][31]$_DFFE_PP_``
     - lane 0, beside bank 0, (25.1, 62.1) to (16.7, 68.3)
     - 41 stages, 1052.3 ps, 35 um
     - +10.0
     - cells (1052.3 ps)
   * - +51.2
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][5]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][30]$_DFFE_PP_``
     - lane 0, beside bank 0, (25.1, 62.1) to (13.9, 67.5)
     - 40 stages, 1045.5 ps, 35 um
     - +9.4
     - cells (1045.5 ps)
   * - +53.2
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.w[1][5]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.w[15][31]$_DFFE_PP_``
     - lane 1, beside bank 7, (316.7, 51.3) to (325.2, 55.4)
     - 40 stages, 1046.9 ps, 34 um
     - +9.3
     - cells (1046.9 ps)
   * - +53.3
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][5]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][29]$_DFFE_PP_``
     - lane 0, beside bank 0, (25.1, 62.1) to (13.2, 67.0)
     - 39 stages, 1042.8 ps, 34 um
     - +9.2
     - cells (1042.8 ps)

Worst hold paths of r11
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
   * - +15.0
     - func, shift, capture, mbist at FF
     - ``g_lane[1].u_lane.u_staging.slot[5][58]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_staging.slot[7][58]$_DFFE_PP_``
     - lane 1, above lane ring 1, (190.1, 55.6) to (190.1, 54.5)
     - 1 stages, 41.9 ps, 1 um
     - +12.1
     - clock skew (12.1 ps)
   * - +16.2
     - func, shift, capture, mbist at FF
     - ``g_lane[1].u_lane.u_staging.slot[0][0]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_staging.slot[6][63]$_DFFE_PP_``
     - lane 1, above lane ring 1, (185.8, 57.5) to (186.4, 54.5)
     - 1 stages, 42.8 ps, 4 um
     - +12.1
     - clock skew (12.1 ps)
   * - +16.7
     - func, shift, capture, mbist at FF
     - ``g_lane[1].u_lane.u_staging.slot[1][59]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_staging.slot[6][26]$_DFFE_PP_``
     - lane 1, above lane ring 1, (188.6, 58.0) to (188.8, 54.5)
     - 1 stages, 43.5 ps, 4 um
     - +12.4
     - clock skew (12.4 ps)
   * - +17.2
     - func, shift, capture, mbist at FF
     - ``g_lane[1].u_lane.u_staging.slot[7][0]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_staging.slot[3][58]$_DFFE_PP_``
     - lane 1, above lane ring 1, (187.1, 57.8) to (188.0, 54.0)
     - 1 stages, 43.6 ps, 5 um
     - +12.0
     - clock skew (12.0 ps)
   * - +17.3
     - func, shift, capture, mbist at FF
     - ``g_lane[1].u_lane.u_staging.slot[1][0]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_staging.slot[6][23]$_DFFE_PP_``
     - lane 1, above lane ring 1, (187.0, 58.9) to (187.1, 55.1)
     - 1 stages, 43.8 ps, 4 um
     - +12.2
     - clock skew (12.2 ps)


Not checked
-----------

- The macros have a typical view only, so paths through them and the IR of the hashing and MBIST loads are estimates, as in release 1.0.
- Sign-off's workload IR (2.80%) lies closer to its 3% than release 1.0's figure. It was not examined further in this run.
