r23: the present RTL laid out against the 1 GHz grade
=====================================================

The working copy of commit 6ecf82f (release 2.1's RTL, the constraints by grade, the flow at `FLOW_GRADE = 1000`) ran synthesis, floorplan and placement, then the clock tree, global and detailed route and finishing, at 8 threads, on 2026-12-24 from 15:24: synthesis to placement in about one minute, the tree in 47 s, global route to GDS in 92 s. The later commits up to the release change no input of these stages, so their layout is the same. Sign-off's slack check of the 1 GHz configuration (`signoff run signoff/cim_matcher_1ghz.toml --only slack`, 14 minutes) judged the routed layout, and `--only slack,electrical,sdc,constrained,exceptions,clocks` of the 850 MHz configuration followed.

Classes before repair
---------------------

`make paths PATHS_STAGE=3_3_place_dp PATHS_MARGIN=100`: the placed database with placement parasitics, ideal clocks, electrical repair only. Setup at SS at 1 GHz, clk endpoints below +100 ps:

=========================  =====  ==========  =========  =========  ==============================================================
Class                      Count  Worst (ps)  Cells      Wires      Worst path
=========================  =====  ==========  =========  =========  ==============================================================
Crossbar and banks         69     -177.8      839.8      162.3      `u_xbar.table_pending[3][11]` to `u_xbar.table_rsp[88]`
Macro read and write       81     -30.7       767.6      125.0      lane 1 collar `bist_q[13]` to the ring's `wd_in[12]`
Reassembly and context     244    +5.1        758.3      25.0       `u_reassembly.queue[299]` to `state[91]`
Other (lane 1)             63     +8.4        734.3      60.5       `u_config.access_bank[1]` to lane 1 `u_lookup.req_key[0]`
SHA-256 round              116    +18.1       781.1      34.7       lane 0 `w[0][2]` to `kwhd[30]`
SHA-1 round                41     +34.9       763.3      2.7        lane 1 `d[0]` to `e[30]`
Other (lane 0)             81     +35.4       787.9      9.8        lane 0 `u_reader.left[1]` to `u_staging.write_ptr[8]`
Walker stack update        41     +45.2       780.4      52.0       lane 1 `byte_index[1]` to `byte_value[4]`
Other (report queue)       48     +68.7       669.1      24.0       lane 0 `record_valid` to `u_report.entry[10][40]`
Stream ports               4      +79.1       397.5      11.7       `m_axis_tready` to `u_report.count[4]`
=========================  =====  ==========  =========  =========  ==============================================================

Only two classes miss before timing repair, both by load: the crossbar's worst path drives a net of 64 loads at 407 ps of slew from one AND2 (the synthesis report shows the same net unbuffered, since synthesis leaves wide fanout to the layout), and the ring's write data from the collar's port select. Everything else is cell delay within the period; no class is limited by wire.

Classes after the tree
----------------------

After the tree and repair (`make paths PATHS_STAGE=4_cts PATHS_MARGIN=100`, skew counted as the capture clock's arrival less the launch clock's): stream ports -3.0 ps (`m_axis_tready` to `u_report.count[3]`, 349.8 ps of cells behind the 450 ps budget), and every other class at +15.8 ps or more: SHA-256 +18.5, macro read and write +21.8, reassembly +25.5, register gate enables +29.1 (48.4 ps of the enable's time is the gate's earlier clock), SHA-1 +35.0, walker +39.5, macro gate enables and `ce_in` +70.0, crossbar +95.5. At global route the flow read +29.8 ps at SS and +18.1 ps of hold at FF with no overflow, and at the final stage +35.0 ps and +15.8 ps, 0 routing violations.

Sign-off at 1 GHz
-----------------

::

  PASS  slack        84 of 84 items passed, 849 s
  figures: period_ns=1 setup_slack_ns=0.042331 hold_slack_ns=0.01486
  SIGNOFF PARTIAL cim_matcher_1ghz (not signed off): 1 passed

Worst setup at SS is +42.3 ps in func, capture and mbist alike, +716.3 ps in shift; hold at FF +14.9 ps in every mode. By class at SS (`scripts/timing_classes.py` on func/SS/sta.tsv, the same in capture and mbist):

=================================  ==========  ==============================================================
Class                              Worst (ps)  Worst path
=================================  ==========  ==============================================================
Reassembly and context             +42.3       `u_config.timeout_cycles[1]` to `u_reassembly.tracker_reached[1]`
SHA-256 round                      +44.6       lane 1 `f[5]` to `a[31]`
SHA-1 round                        +57.2       lane 1 `b[2]` to `c[30]`
Stream ports                       +69.8       `m_axis_tready` to `u_report.count[4]`
Register gate enables              +81.1       `u_reassembly.state[96]` to `clockgate$_306/ENA`
Walker stack update                +95.5       lane 1 `level_valid[6]` to `byte_index[2]`
Macro read and write               +128.7      lane 0 `u_reader.cert_ptr[0]` to the ring's `addr_in[3]`
Macro gate enables and `ce_in`     +132.9      lane 1 `u_reader.left[14]` to lane ring 1's gate ENA
Crossbar and banks                 +150.5      bank 1 `init_done` to lane 0 `u_lookup.req_key[57]`
MBIST collars                      +264.6      `u_mbist.address[0]` to `u_mbist.element[0]`
=================================  ==========  ==============================================================

The 80 endpoints below +100 ps are 34 of SHA-256, 24 stream port paths, 8 register gate enables, 7 of SHA-1, 4 of reassembly and 3 of the walker. The macro gates' enables: context SRAM +240.9 ps, lane ring 0 +241.1 ps, banks +431 to +477 ps; the chip-enable pins +153.1 ps at the worst (lane ring 0); hold at the gates' enables +63.7 ps at FF at the worst, at the chip-enable pins +28.8 ps.

Layout
------

Die 324.432 x 166.320 um as release 2.0 and 2.1 (aspect 1.951), pins in the frozen order, starting utilization 54.1% (floorplan check), 576 spare cells. 92,280 standard cells of which 4,081 SLVT (4.4%) and 9,405 LVT, 99,074 instances, 58.3% utilization routed. Own checks at both grades on the final layout (`own-targets own-ir` with `OWN_GRADE` 1000 and 850): port register skew 17.8 ps at SS and 11.2 ps at FF; IR at 1.25 times hashing 1.99% VDD / 2.71% VSS at 1 GHz and 1.69% / 2.30% at 850 MHz, scan shift 0.30% / 0.33%, MBIST 1.60% / 2.21% at 1 GHz and 1.36% / 1.88% at 850 MHz (estimates: macro power). Release 2.1's hashing drop at 850 MHz was 1.57% / 1.59% (run r21): the worst VSS point is the same row end beside a macro halo (x 186 um, y 48 um), where a leaf clock buffer and repair buffers now stand; the average drop is unchanged (4.75 mV against 4.68 mV).

Hand-off views
--------------

`make handoff` on the same layout (2 minutes 41 s): the abstract, nine timing models and three SPEF files read back (VIEWS PASS for each), the hand-off netlist proved equal to the RTL (EQUIVALENT, exit 0), and the top-level read with two matchers passed in every mode at SS and FF at both grades; its worst port slack at 1 GHz is +71.8 ps at `m_axis_tready` (setup, SS), at 850 MHz +167.8 ps. `make views-diff` against release 2.1's views (run r20's hand-off folder) first failed, since its arc tables change shape on a new layout; the comparison now takes `--relayout` for a release laid out anew, and lists LEF, bumps and derates as the same and every other view as new (integration notes, Release 3.0). The bad cases of the views, the top-level read and the comparison failed as they must.

The partial run of the 850 MHz configuration (`--only slack,electrical,sdc,constrained,exceptions,clocks`) passed slack (84 of 84, +165.8 ps) and electrical (25 of 25) and was stopped before its other checks to free memory for run r24, which ran them all.

Decision
--------

No class is cell-limited at the grade: synthesized against 1.0 ns and repaired after the tree, the present RTL meets 1 GHz with +42.3 ps at SS, so release 3.0 changes no RTL and keeps the floorplan. The first-order count of the design review (374 endpoints of release 2.1 short at 1 GHz) took the release 2.1 paths as they were; the new synthesis picks faster cells (SLVT 4.8% of cells at synthesis against 1.9% for 850 MHz) and the repair closes the rest. The layout goes to the whole sign-off of both grades with `--record` (run r24).
