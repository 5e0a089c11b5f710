r07: whole sign-off run with --record
=====================================

A clean checkout of commit 5653bae with an empty build folder ran `make signoff SIGNOFF_FLAGS=--record`: synthesis and the whole flow at 8 threads (layout C of run r06), the whole sign-off run with `-j 4`, and the own checks on the final layout. It took 71 minutes. The layout is the same, byte for byte, as that of every later commit up to the release, since none of them changes an input of a flow stage.

Verdict
-------

::

  SIGNOFF PASS cim_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       14 figures were written to runs/signoff.csv, not compared

Every class that r05 failed now passes: gatesim 24 of 24 items (every bench run on the synthesized and the final netlist, the two mbist_fault runs among them), electrical 25 of 25, and the record was written. runs/signoff.csv is the file that this run wrote, and later runs are held to it within 2%.

Sign-off's figures::

  figures: bench_block_cycles=80 synth_cells=1.0048e+05 die_area_um2=58277 core_area_um2=54023 cell_area_um2=17843
  wire_length_um=9.9782e+05 power_mw=94.692 period_ns=1.176 setup_slack_ns=0.03933 hold_slack_ns=0.018514
  timed_endpoints=2.1654e+05 exceptions=23 excepted_endpoints=25482 max_delays_ns=11.176

The die of 58,277 um2 meets the outline goal of at most 58,400 um2.

The mutants check passed with two survivors. Mutant 21 held the handshake gate of `s_axis_tready` open, which the RTL bench could not see because the reset stages pull ready low three cycles later anyway. The bench's mbist run now times the fall of ready from the Update-DR edge that sets test mode (3 cycles with the gate, 6 with the mutant, at most 4 allowed). Mutant 29 is the unreachable compare of the report queue's count, as before.

MBIST on the final netlist
--------------------------

========================================  ===================================================================
Bench run (gate level, final netlist)     Result
========================================  ===================================================================
mbist                                     done 4,981 cycles after select, no fail flag, traffic after test
                                          mode, `trst_n` in mid-March and `rst_n` all reported as expected
mbist_fault `+macro_sa0=165`              all 11 macros flagged, first failing address 165 in the 256-row
                                          macros and 37 in the context SRAM (165 modulo 64)
mbist_fault `+macro_sa1=90,165`           all 11 macros flagged, first failing address 90 and 26
========================================  ===================================================================

Own checks on the final layout
------------------------------

=======================================  ====================================================================
Check                                    Result
=======================================  ====================================================================
floorplan check on the final DEF         pass: die 317.412 x 183.600 um, every pin at its frozen place, no
                                         wire above M7, 16 chains of 1,456 to 1,457 flops, 2 lockup latches
scan shift                               pass, 16 chains under the masks 0x0000, 0xFFFF, 0x5555, 0xAAAA
capture-then-exit, 8 seeds               pass, ready 271 cycles after the update, 152 reports checked
unknowns after reset                     none in the RTL or the synthesized netlist
SLVT share                               1.77% of 120,622 standard cells
starting utilization                     53.93% (routed 56.99%)
port register skew                       `clk` 8.3 ps at SS and 6.0 ps at FF, `tck` 3.8 ps at both
IR at 1.25 times, hashing (estimate)     VDD 10.18 mV (1.62%), VSS 11.92 mV (1.89%), 110.4 mW
IR at 1.25 times, shift                  VDD 2.02 mV (0.32%), VSS 2.11 mV (0.33%), 19.4 mW
IR at 1.25 times, MBIST (estimate)       VDD 7.14 mV (1.13%), VSS 6.95 mV (1.10%), 70.8 mW
=======================================  ====================================================================

The hashing and MBIST loads rest on the macros' estimated power (35.3 mW of it).

Sign-off timing
---------------

Printed by `python3 scripts/signoff_timing.py build/signoff/cim_matcher --run r07` from this run's output and the DEF that it wrote. Setup covers every max-delay check and hold every min-delay one, TNS is summed over endpoints, and places are cell origins in um.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=======  ======  ==============  ==============  =============  =============
func     SS      +39.3           0.0             +46.6          0.0
func     TT      +231.7          0.0             +30.8          0.0
func     FF      +325.9          0.0             +18.5          0.0
shift    SS      +903.3          0.0             +46.6          0.0
shift    TT      +997.2          0.0             +30.8          0.0
shift    FF      +1046.8         0.0             +18.5          0.0
capture  SS      +39.3           0.0             +46.6          0.0
capture  TT      +231.7          0.0             +30.8          0.0
capture  FF      +325.9          0.0             +18.5          0.0
mbist    SS      +39.3           0.0             +46.6          0.0
mbist    TT      +231.7          0.0             +30.8          0.0
mbist    FF      +325.9          0.0             +18.5          0.0
=======  ======  ==============  ==============  =============  =============

Worst setup paths of r07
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
   * - +39.3
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.w[1][4]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.w[15][29]$_DFFE_PP_``
     - lane 1, above channel of banks 6/7, (287.7, 137.4) to (291.0, 139.9)
     - 43 stages, 1072.4 ps, 30 um
     - -0.1
     - cells (1072.3 ps)
   * - +43.8
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][4]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][30]$_DFFE_PP_``
     - lane 0, above channel of lane rings 0/1, (148.5, 78.0) to (150.8, 83.4)
     - 42 stages, 1053.1 ps, 25 um
     - +8.8
     - cells (1053.1 ps)
   * - +45.5
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.w[1][4]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.w[15][31]$_DFFE_PP_``
     - lane 1, above channel of banks 6/7, (287.7, 137.4) to (287.7, 139.3)
     - 42 stages, 1076.5 ps, 30 um
     - -0.0
     - cells (1076.5 ps)
   * - +47.5
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][5]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][31]$_DFFE_PP_``
     - lane 0, above channel of lane rings 0/1, (149.1, 69.4) to (151.3, 83.2)
     - 42 stages, 1053.5 ps, 36 um
     - +9.8
     - cells (1053.5 ps)
   * - +49.5
     - func, capture, mbist at SS
     - ``u_reassembly.offset[4]$_DFFE_PP_``
     - ``u_reassembly.state[92]$_DFFE_PP_``
     - reassembly, above bank 1, (65.1, 155.2) to (51.0, 163.1)
     - 28 stages, 1041.7 ps, 31 um
     - +18.0
     - cells (1041.7 ps)

Worst hold paths of r07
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
   * - +18.5
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_walker.copy[412]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_walker.copy[364]$_DFFE_PP_``
     - lane 0, above lane ring 0, (134.4, 73.7) to (134.8, 74.2)
     - 1 stages, 39.7 ps, 1 um
     - +6.2
     - hold time (7.0 ps)
   * - +18.6
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_sha1.a[28]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha1.a[18]$_DFFE_PP_``
     - lane 0, above channel of lane rings 0/1, (144.7, 142.3) to (145.2, 144.2)
     - 1 stages, 40.0 ps, 2 um
     - +6.4
     - hold time (7.1 ps)
   * - +18.7
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_lookup.req_key[22]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha1.w[0][16]$_DFFE_PP_``
     - lane 0, above channel of lane rings 0/1, (148.4, 120.4) to (149.2, 119.3)
     - 1 stages, 44.8 ps, 2 um
     - +12.0
     - clock skew (12.0 ps)
   * - +18.7
     - func, shift, capture, mbist at FF
     - ``u_reassembly.lane_out[41]$_DFFE_PP_``
     - ``u_reassembly.lane_out[61]$_DFFE_PP_``
     - reassembly, above bank 1, (62.0, 161.2) to (62.3, 157.7)
     - 1 stages, 40.1 ps, 4 um
     - +5.8
     - hold time (7.5 ps)
   * - +18.9
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_sha256.h[25]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.digest[56]$_DFFE_PP_``
     - lane 0, above bank 3, (112.1, 125.3) to (112.1, 127.2)
     - 1 stages, 45.6 ps, 2 um
     - +13.1
     - clock skew (13.1 ps)


The worst setup paths are the SHA-256 message schedules of both lanes, 42 to 43 cell stages within 36 um, and one reassembly state path. Cells take the whole of each path, so logic depth limits them, not wire or placement. The worst hold paths are scan hops of one stage between neighbouring flops, where the flop's own hold time or a little clock skew sets the margin. Shift's setup slack is large because it runs at 10 ns.
