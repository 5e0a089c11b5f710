r24: whole sign-off of release 3.0 at both grades in a clean clone, with --record
=================================================================================

A clone of commit 452608c beside the project's checkout (so that the lock check compares the specification's locked files), with build/ a link to an empty cache folder, ran `make signoff SIGNOFF_FLAGS=--record` from 16:09 to 19:12 on 2026-12-24 (182 minutes): synthesis and the flow to GDS at the 1 GHz grade (the final DEF is byte for byte that of run r23, sha256 014f8486...), the whole sign-off of `cim_matcher` (850 MHz, 86 minutes) and then of `cim_matcher_1ghz` (1 GHz, 90 minutes), each at `-j 4`, `make sdc-bounds`, and the own checks at both grades. Both runs wrote their figures to runs/signoff.csv, which the release commit carries.

Verdicts
--------

::

  PASS  slack        84 of 84 items passed, 1748 s
  PASS  gatesim      24 of 24 items passed, 4366 s
  PASS  faults       3 of 3 items passed, 31 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=51.539 period_ns=1.176 setup_slack_ns=0.16579 hold_slack_ns=0.01486 ...
  SIGNOFF PASS cim_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  PASS  slack        84 of 84 items passed, 2375 s
  PASS  gatesim      24 of 24 items passed, 4974 s
  N/A   faults       no [[fault]] is listed for this run
  figures: ... power_mw=60.362 period_ns=1 setup_slack_ns=0.042331 hold_slack_ns=0.01486 ...
  SIGNOFF PASS cim_matcher_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  SDC-BOUNDS PASS   (each grade: clk to tck, tck to clk and rst_n equal to its period in every mode)

The faults check of `cim_matcher` ran the three record entries (the own MBIST record check names bank 3, lane ring 0 and the context SRAM with each gate held closed); its three gate-level entries run only with the release bars. The 1 GHz run's activity ran the workload at `+period_ns=1` (design review SG-4); the 850 MHz run's at `+period_ns=1.176`.

Slack by mode
-------------

==========================  ===============  ===============
Worst slack                 850 MHz          1 GHz
==========================  ===============  ===============
Setup, SS, func             +165.8 ps        +42.3 ps
Setup, SS, capture          +165.8 ps        +42.3 ps
Setup, SS, mbist            +165.8 ps        +42.3 ps
Setup, SS, shift            +892.3 ps        +716.3 ps
Hold, FF, every mode        +14.9 ps         +14.9 ps
==========================  ===============  ===============

The worst hold is bank 2's `wdata_q[40]` to `read_tag[40]` at FF. TNS is 0 everywhere. Worst setup at SS in func by class (`scripts/timing_classes.py`; capture and mbist give the same):

=================================  =========  =========  ==============================================================
Class                              850 MHz    1 GHz      Worst path at 1 GHz
=================================  =========  =========  ==============================================================
Reassembly and context             +218.3     +42.3      `u_config.timeout_cycles[1]` to `u_reassembly.tracker_reached[1]`
SHA-256 round                      +220.6     +44.6      lane 1 `f[5]` to `a[31]`
SHA-1 round                        +233.2     +57.2      lane 1 `b[2]` to `c[30]`
Stream ports                       +165.8     +69.8      `m_axis_tready` to `u_report.count[4]`
Register gate enables              +257.1     +81.1      `u_reassembly.state[96]` to `clockgate$_306/ENA`
Walker stack update                +271.5     +95.5      lane 1 `level_valid[6]` to `byte_index[2]`
Macro read and write               +304.7     +128.7     lane 0 `u_reader.cert_ptr[0]` to the ring's `addr_in[3]`
Macro gate enables and `ce_in`     +308.9     +132.9     lane 1 `u_reader.left[14]` to lane ring 1's gate ENA
Crossbar and banks                 +326.5     +150.5     bank 1 `init_done` to lane 0 `u_lookup.req_key[57]`
MBIST collars                      +440.6     +264.6     `u_mbist.address[0]` to `u_mbist.element[0]`
=================================  =========  =========  ==============================================================

At 850 MHz the stream ports bind (+165.8 ps, the 530 ps budget of `m_axis_tready`); at 1 GHz reassembly and the SHA rounds do.

Against release 2.1
-------------------

=============================  ===================  ===================  ===================
Figure                         Release 2.1 (r21)    3.0 at 850 MHz       3.0 at 1 GHz
=============================  ===================  ===================  ===================
Setup at SS / hold at FF       +76.8 / +18.2 ps     +165.8 / +14.9 ps    +42.3 / +14.9 ps
Power                          51.41 mW             51.54 mW             60.36 mW
  internal, switching          14.19, 7.55 mW       14.28, 7.56 mW       16.78, 8.88 mW
  leakage (TT)                 1.477 mW             1.506 mW             1.506 mW
  clock                        8.56 mW              8.46 mW              9.94 mW
  macros (Liberty + estimate)  30.89 mW             30.90 mW             36.11 mW
Sign-off IR                    0.76%                1.19%                1.39%
Cell area                      16,115 um2           16,101 um2
Wire length                    919,147 um           933,470 um
Synthesized cells              72,994               73,434
Placed standard cells          93,239               92,280
SLVT cells                     1,929 (2.07%)        4,081 (4.42%)
=============================  ===================  ===================  ===================

Power by unit (sign-off's instance report, `make power-units POWER_RUN=...`; dynamic = internal + switching; leakage at sign-off's TT, macros included in their units; SLVT_leak = SLVT's share of the standard cells' leakage):

===========  ========================  ========================  ========================  =====================
Unit         2.1 at 850 MHz (r21)      3.0 at 850 MHz            3.0 at 1 GHz              SLVT cells (3.0)
===========  ========================  ========================  ========================  =====================
lane 0       5.48 mW, SLVT_leak 57%    5.58 mW, SLVT_leak 71%    6.53 mW                   939 (4.84%)
lane 1       5.19 mW, 55%              5.33 mW, 74%              6.24 mW                   1,102 (5.57%)
reassembly   1.65 mW, 70%              1.67 mW, 81%              1.94 mW                   1,525 (8.78%)
crossbar     0.35 mW, 70%              0.35 mW, 72%              0.41 mW                   334 (4.80%)
banks        1.63 mW, 3%               1.63 mW, 17%              1.74 mW                   26 (0.21%)
report       0.17 mW, 16%              0.17 mW, 40%              0.20 mW                   108 (1.18%)
control      0.09 mW                   0.07 mW                   0.08 mW                   40 (2.38%)
clock        8.55 mW                   8.45 mW                   9.93 mW                   6 (0.15%)
all cells    23.21 mW, 38%             23.34 mW, 55%             27.17 mW                  4,081 (4.42%)
===========  ========================  ========================  ========================  =====================

The macro estimates of the limits (28.20 mW at 850 MHz, 33.19 mW at 1 GHz) come on top of the cells. Standard-cell leakage at sign-off's TT rose from about 59 uW to about 88 uW, SLVT cells giving 55% of it. From the kit's Liberty (each cell's mean over its leakage states, an estimate), the standard cells leak 450 uW at SS, 55 uW at TT and 35 uW at FF (release 2.1: 330, 36 and 23 uW); SLVT is 4.42% of the cells in all and at most 8.78% in a unit (reassembly), against the limit of 32%.

Own checks
----------

At 1 GHz (build/own/final): floorplan check pass; scan shift pass, 16 chains x 4 bypass masks, 23,304 flops, longest chain 1,457; unknowns after reset none (RTL and netlist); exit from test 8 seeds, `s_axis_tready` 271 cycles after the update, 152 reports; targets pass (SLVT 4.42%, starting utilization 54.10%, aspect 1.951, port register skew 17.8 ps at SS and 11.2 ps at FF against 50 ps); IR at 1.25 times hashing 1.99% / 2.71%, shift 0.30% / 0.33%, MBIST 1.60% / 2.21% (VDD / VSS). At 850 MHz (build/own/final_850): targets pass against 58.8 ps; IR hashing 1.69% / 2.30%, shift 0.30% / 0.33%, MBIST 1.36% / 1.88%.

Sign-off's own IR rose from 0.76% (release 2.1) to 1.19% at the same power; the own hashing load's worst VSS pin rose from 10.03 to 14.52 mV at 850 MHz, at the same row end beside a macro halo, with the average drop unchanged (doc/ir.rst). Both stay within 3%.

Decision
--------

Release 3.0's figures are recorded for both configurations. What is left is the run with the release bars on the release commit, in a clean clone, with the three gate-level fault entries (about an hour each); it was not started, since it could not end within this session.
