r17: whole sign-off of release 2.0 in a clean clone, with --record
=================================================================

A clone of commit 04b3f0e beside the project's checkout, so that the lock check compares the specification's locked files, with build/ a link to an empty cache folder, built the layout with `make signoff` (the flow to GDS at 8 threads, placement draw 2). A first attempt, on commit 66fb458 with `--release`, stopped after the GDS at the check that the supply sources in the configuration are those of the floorplan: the ring swap of commit d7d7497 had moved the feed points. Commit 04b3f0e carries the new sources, and changes no stage input, so the same build folder went on: `--release` together with `--record` is refused by the sign-off command, and a partial run on the same layout had read setup +76.8 ps against run r16's recorded +49.6 ps, beyond the record's 2% of the period. So `signoff run signoff/cim_matcher.toml -j 5 --record` ran the whole sign-off, and `make own-final` the own checks, on that layout. The final DEF is byte for byte that of the project folder's build (runs r18 and the layout picture).

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  design       14 of 14 items passed, 54 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  placement    4 of 4 items passed, 225 s
  PASS  crossings    17 of 17 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 379 s
  PASS  lvs          7 of 7 items passed, 413 s
  PASS  grid         7 of 7 items passed, 828 s
  PASS  rtl          6 of 6 items passed, 1209 s
  PASS  parasitics   3 of 3 items passed, 1726 s
  PASS  electrical   25 of 25 items passed, 1727 s
  PASS  slack        84 of 84 items passed, 1734 s
  PASS  corners      17 of 17 items passed, 1734 s
  PASS  power        4 of 4 items passed, 1808 s
  PASS  ir           2 of 2 items passed, 2722 s
  PASS  macros       15 of 15 items passed, 3076 s
  PASS  routing      6 of 6 items passed, 3641 s
  PASS  gatesim      24 of 24 items passed, 3697 s
  PASS  exceptions   3 of 3 items passed, 3861 s
  PASS  constrained  33 of 33 items passed, 3862 s
  PASS  clocks       32 of 32 items passed, 3863 s
  PASS  sdc          39 of 39 items passed, 3863 s
  PASS  drc          3 of 3 items passed, 4034 s
  PASS  mutants      2 of 2 items passed, 4112 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared

Sign-off's figures::

  power_mw=51.410 macro_power_mw=30.892 ir_drop_pct=0.761 ir_drop_mv=5.324
  setup_slack_ns=0.076832 hold_slack_ns=0.018221 cell_area_um2=16115 wire_length_um=919238
  die_area_um2=53960 utilisation_pct=58.32 clock_skew_ns=0.0548 port_skew_ns=0.0317
  lines_percent=99.6 branches_percent=98.8 mutants_percent=93.3 control_mutants_percent=100.0

Own checks on the final layout (`make own-final`): floorplan check pass (die 324.432 x 166.320 um, aspect 1.951, every pin at its frozen place and order, 16 chains of 1,456 to 1,457 flops, 2 lockup latches); scan shift pass under four masks; capture-then-exit pass, 8 seeds, ready 271 cycles after the update; no unknowns after reset in the RTL or the synthesized netlist; SLVT 2.07% of 93,239 standard cells; starting utilization 54.00%, routed 58.32%; port register skew 19.8 ps at SS and 11.8 ps at FF; IR at 1.25 times: hashing 9.87 / 10.03 mV (1.57% / 1.59%), shift 1.74 / 1.71 mV, MBIST 7.26 / 8.42 mV (1.15% / 1.34%).

Power by part (`make power-units` on this layout's report): macros' Liberty 2.69 mW, estimates 28.2 mW, registers 7.92 mW, clock tree 7.71 mW, clock gates 0.86 mW, other logic 4.04 mW. At the context SRAM sign-off reads 2.66 mV on VDD and 2.44 mV on VSS (IR notes, section Release 2.0).

Sign-off timing of r17
----------------------

Printed by scripts/signoff_timing.py from the sign-off output of r17 (sign-off 1.6d) and the final DEF that it read. Setup covers every max-delay check (setup, recovery, latch and output), hold every min-delay one, and TNS is summed over endpoints. Places are cell origins in um.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=======  ======  ==============  ==============  =============  =============
func     SS      +76.8           0.0             +44.2          0.0
func     TT      +284.9          0.0             +29.5          0.0
func     FF      +367.0          0.0             +18.2          0.0
shift    SS      +767.8          0.0             +44.2          0.0
shift    TT      +907.4          0.0             +29.5          0.0
shift    FF      +985.6          0.0             +18.2          0.0
capture  SS      +76.8           0.0             +44.2          0.0
capture  TT      +284.9          0.0             +29.5          0.0
capture  FF      +367.0          0.0             +18.2          0.0
mbist    SS      +76.8           0.0             +44.2          0.0
mbist    TT      +284.9          0.0             +29.5          0.0
mbist    FF      +367.0          0.0             +18.2          0.0
=======  ======  ==============  ==============  =============  =============

Worst setup paths of r17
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
   * - +76.8
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.e[1]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.a[20]$_DFFE_PP_``
     - lane 0, above bank 5 (234.9, 141.8) to lane 0, above channel of banks 4/5 (225.8, 133.1)
     - 26 stages, 1012.9 ps, 27 um
     - +25.0
     - cells (1012.9 ps)
   * - +77.6
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.g[2]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.a[20]$_DFFE_PP_``
     - lane 1, above bank 7, (307.6, 159.3) to (289.3, 145.0)
     - 24 stages, 1001.6 ps, 41 um
     - +36.0
     - cells (1001.6 ps)
   * - +79.9
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha1.c[2]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha1.a[30]$_DFFE_PP_``
     - lane 0, above bank 4 (194.3, 153.1) to lane 0, above channel of banks 4/5 (208.1, 135.8)
     - 22 stages, 1021.3 ps, 49 um
     - +18.6
     - cells (1021.3 ps)
   * - +81.2
     - func, capture, mbist at SS
     - ``g_lane[1].u_lane.u_sha256.g[2]$_DFFE_PP_``
     - ``g_lane[1].u_lane.u_sha256.a[19]$_DFFE_PP_``
     - lane 1, above bank 7, (307.6, 159.3) to (290.0, 145.5)
     - 24 stages, 1003.5 ps, 40 um
     - +36.0
     - cells (1003.5 ps)
   * - +81.7
     - func, capture, mbist at SS
     - ``g_lane[0].u_lane.u_sha256.e[1]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.a[31]$_DFFE_PP_``
     - lane 0, above bank 5, (234.9, 141.8) to (227.9, 127.7)
     - 27 stages, 1012.8 ps, 35 um
     - +24.4
     - cells (1012.7 ps)

Worst hold paths of r17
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
   * - +18.2
     - func, shift, capture, mbist at FF
     - ``g_bank[4].u_bank.tag_q[16]$_DFFE_PP_``
     - ``g_bank[5].u_bank.read_tag[20]$_DFFE_PP_``
     - bank 4, channel of banks 4/5 (211.4, 26.7) to bank 5, channel of banks 4/5 (214.9, 36.2)
     - 2 stages, 67.2 ps, 15 um
     - +34.7
     - clock skew (34.7 ps)
   * - +18.6
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_sha256.w[12][1]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[11][1]$_DFFE_PP_``
     - lane 0, above lane ring 0, (141.2, 83.4) to (140.2, 86.4)
     - 2 stages, 46.5 ps, 4 um
     - +17.7
     - clock skew (17.7 ps)
   * - +18.8
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_sha256.w[12][15]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_sha256.w[11][15]$_DFFE_PP_``
     - lane 0, above lane ring 0, (142.2, 82.6) to (141.9, 84.2)
     - 2 stages, 47.1 ps, 3 um
     - +17.8
     - clock skew (17.8 ps)
   * - +19.2
     - func, shift, capture, mbist at FF
     - ``g_lane[0].u_lane.u_crc.remainder[33]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_lookup.queue_key[1][33]$_DFFE_PP_``
     - lane 0, above bank 4, (198.2, 120.4) to (203.0, 122.6)
     - 1 stages, 49.4 ps, 7 um
     - +24.0
     - clock skew (24.0 ps)
   * - +19.4
     - func, shift, capture, mbist at FF
     - ``u_reassembly.state[25]$_DFFE_PP_``
     - ``u_reassembly.state[22]$_DFFE_PP_``
     - reassembly, above bank 0, (9.3, 105.3) to (9.0, 105.8)
     - 1 stages, 34.3 ps, 1 um
     - +3.4
     - hold time (3.4 ps)

