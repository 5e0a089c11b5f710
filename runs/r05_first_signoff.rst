r05: first whole sign-off run on the routed block
=================================================

The flow of commit 502bec7 (aspect 1.8, channel regions, crossbar band), without the slew margin at global route that grt.tcl gained in that commit, took the frozen RTL (commit 1ffe4a5) through clock tree, global and detailed routing, fill and GDS in about five minutes at 8 threads (placement 46 s, clock tree 71 s, global route 26 s, detailed route 23 s, finish 14 s, GDS 19 s). To repeat the layout, check out 502bec7, take `-slew_margin 15` out of the repair in flow/grt.tcl and run `make gds` with flow/settings.tcl as committed (`core_aspect` 1.8, `core_utilization` 0.54, `place_density` 0.62, `crossbar_band_density` 25, `macro_channel_depth` 10.8). The whole sign-off ran with `make signoff-run` (`-j 4`) in a clean checkout of commit 2a46bda that held this layout as its build output.

Flow figures at the final stage
-------------------------------

==============================  ==============
Figure                          Value
==============================  ==============
Instances                       128,299
Standard cells                  121,563
Buffers                         13,494
Utilization                     57.0%
Setup at SS                     +34.5 ps
Hold at FF (func)               +19.0 ps
Hold at FF (shift)              +10.8 ps
Clock pin slew at TT            52.4 ps
Router violations               0
SLVT share                      2.97%
==============================  ==============

Sign-off by class
-----------------

Verdict: SIGNOFF FAIL, 26 checks passed, 3 failed, in 75 minutes::

  SIGNOFF FAIL cim_matcher (not signed off): 26 passed; failed: gatesim, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, structure, design, bench, coverage, crossings, equiv, rtl, placement, lvs, grid, power, macros, parasitics, slack (84 of 84 items: setup, hold, recovery, removal and pulse width in four modes at SS and FF), corners, ir, drc (3 of 3), mutants, exceptions, constrained (33 of 33), clocks (32 of 32), sdc (39 of 39), routing (6 of 6), goals (bench_block_cycles = 80). Not applicable: antenna (the kit has no rules), rebuilt, frozen.

Failed:

- gatesim, 1 of 20 items: the mbist run on the final netlist, from all four starts, 110 errors::

    fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL: 110 errors, first: m_axis_tlast on the
    first beat of a record: 7bd5fffddfc7dfeb7ff7e73f3ddfca7f

  The stages before it (TAP only, MBIST then traffic) pass. The errors start in the stage that pulses `trst_n` in mid-March, after which the report stream sends words that no source wrote. The same run passes on the synthesized netlist and on the RTL, so the difference lies in what the layout added (clock tree, hold buffers, stitched chains with `scan_en` held at 0). Not diagnosed in this session.
- electrical, 4 of 25 items: 9 pins over Liberty's 320 ps slew at SS in every mode, worst `load_slew25273/A` at 351 ps. They are inputs of load buffers that repair added after the clock tree, so the next flow run should repair slew once more after routing.

- record: the run was not made with `--record`, so runs/signoff.csv does not exist yet.

Own checks on the same layout: scan shift passes for 16 chains under four bypass masks, no control output is unknown after reset (RTL and netlist), the targets pass (SLVT 2.97%, port register skew 14.3 ps at SS and 11.5 ps at FF on `clk`), and IR passes for the three loads (1.64%, 0.34% and 1.17% at worst, see Doorframe-CIM static IR drop).

Sign-off timing of r05
----------------------

Printed by scripts/signoff_timing.py from the sign-off output of r05 (sign-off 1.6d) and the DEF that it wrote of the layout. Setup covers every max-delay check (setup, recovery, latch and output), hold every min-delay one, and TNS is summed over endpoints. Places are cell origins in um.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=======  ======  ==============  ==============  =============  =============
func     SS      +43.3           0.0             +49.2          0.0
func     TT      +288.3          0.0             +30.6          0.0
func     FF      +362.6          0.0             +18.2          0.0
shift    SS      +879.5          0.0             +43.0          0.0
shift    TT      +980.5          0.0             +23.0          0.0
shift    FF      +1033.0         0.0             +8.9           0.0
capture  SS      +43.3           0.0             +49.2          0.0
capture  TT      +288.3          0.0             +30.6          0.0
capture  FF      +362.6          0.0             +18.2          0.0
mbist    SS      +43.3           0.0             +49.2          0.0
mbist    TT      +288.3          0.0             +30.6          0.0
mbist    FF      +362.6          0.0             +18.2          0.0
=======  ======  ==============  ==============  =============  =============

Worst setup paths of r05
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
   * - +43.3
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.g[9]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.e[31]$_DFFE_PP_``
     - lane 0, above bank 3, (118.0, 155.2) to (124.6, 148.0)
     - 22 stages, 1059.4 ps, 27 um
     - +9.4
     - cells (1059.4 ps)
   * - +45.5
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][8]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][29]$_DFFE_PP_``
     - lane 0, above channel of lane rings 0/1, (148.7, 82.9) to (155.4, 76.7)
     - 39 stages, 1051.7 ps, 25 um
     - +10.1
     - cells (1051.7 ps)
   * - +46.0
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.g[9]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.e[31]$_DFFE_PP_``
     - lane 1, above bank 6, (263.7, 173.6) to (261.2, 160.9)
     - 22 stages, 1057.1 ps, 32 um
     - +8.8
     - cells (1057.1 ps)
   * - +49.3
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.a[2]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.a[23]$_DFFE_PP_``
     - lane 0, above lane ring 0, (137.3, 146.6) to (139.5, 160.1)
     - 23 stages, 1055.9 ps, 39 um
     - +19.4
     - cells (1055.9 ps)
   * - +50.9
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.w[1][8]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[15][30]$_DFFE_PP_``
     - lane 0, above channel of lane rings 0/1, (148.7, 82.9) to (158.2, 78.0)
     - 39 stages, 1061.9 ps, 24 um
     - +10.6
     - cells (1061.9 ps)

Worst hold paths of r05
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
   * - +8.9
     - shift at FF
     - ``scan_in[2]``
     - ``u_scan_bypass.g_chain[2].bypass_q$_DFF_P_``
     - port on the west edge (0.0, 155.3) to scan bypass, above bank 0 (4.8, 154.7)
     - 5 stages, 55.6 ps, 7 um
     - +25.6
     - clock skew (25.6 ps)
   * - +9.3
     - shift at FF
     - ``scan_in[14]``
     - ``u_scan_bypass.g_chain[14].bypass_q$_DFF_P_``
     - port on the west edge (0.0, 100.6) to scan bypass, above bank 0 (4.8, 95.8)
     - 5 stages, 52.0 ps, 12 um
     - +21.7
     - clock skew (21.7 ps)
   * - +13.8
     - shift at FF
     - ``scan_in[6]``
     - ``u_scan_bypass.g_chain[6].bypass_q$_DFF_P_``
     - port on the west edge (0.0, 137.1) to scan bypass, above bank 0 (4.5, 138.2)
     - 5 stages, 59.6 ps, 7 um
     - +25.8
     - clock skew (25.8 ps)
   * - +14.3
     - shift at FF
     - ``scan_in[4]``
     - ``u_scan_bypass.g_chain[4].bypass_q$_DFF_P_``
     - port on the west edge (0.0, 146.2) to scan bypass, above bank 0 (4.5, 145.3)
     - 5 stages, 59.4 ps, 8 um
     - +25.5
     - clock skew (25.5 ps)
   * - +14.6
     - shift at FF
     - ``scan_in[8]``
     - ``u_scan_bypass.g_chain[8].bypass_q$_DFF_P_``
     - port on the west edge (0.0, 128.0) to scan bypass, above bank 0 (4.4, 124.7)
     - 5 stages, 60.2 ps, 9 um
     - +25.3
     - clock skew (25.3 ps)

The tables are the output of `python3 scripts/signoff_timing.py build/signoff/cim_matcher --run r05` on the run's output folder. Sign-off reads +43.3 ps of setup at SS, 8.8 ps more than the flow's own figure, and the same paths lead in func, capture and mbist. They are the SHA-256 rounds and message schedules of both lanes, 22 to 39 cell stages within 40 um, with 9 to 19 ps of skew against them. The worst hold is in shift at FF, from the scan inputs into the bypass flops, where the capture clock reaches the flop 22 to 26 ps after the register that the input delay refers to. In func the worst hold is +18.2 ps at FF.

Skew is the launch clock's latency less the capture clock's after pessimism removal, with the sign turned for hold, so a positive skew costs slack in both tables. The path reports fold each net's delay into the stage that it drives. The cell share therefore holds the wire delay between stages, and the wire share would hold only the net into the endpoint, so the path length from the DEF is given instead.
