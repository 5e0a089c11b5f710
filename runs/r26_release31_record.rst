r26: whole sign-off of release 3.1 at both grades, with --record
================================================================

Release 3.1 mends six faults of release 3.0's RTL (doc/freeze.rst). The working copy of commit 63746c2, with build/ a link to a cache folder, ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6` from 16:45 on 2026-12-25: the flow to GDS at the 1 GHz grade (final DEF sha256 46cc8710...), the whole sign-off of `cim_matcher` (850 MHz, 67 minutes) and then of `cim_matcher_1ghz` (1 GHz, 57 minutes; 124 minutes in all), `make sdc-bounds` and the own checks at both grades. The commits after 63746c2 during the run changed the layout picture, documents and the project's own reset bench, none an input of the sign-off. Both runs wrote their figures to runs/signoff.csv.

Before it
---------

Runs r26a (runs/r26a_global_route_311.rst) and r26b (runs/r26b_electrical_fail.rst) hold the details.

- The first layout of the new RTL failed global route with one M4 track over at one gcell (66, 134 um), where reassembly's lane bus registers meet lane 0's staging buffer, at 107% of what detailed routing can fill; the flow's setup slack at global route was +5.1 ps. Two placements were tried side by side from the same netlist: routability-driven placement from 0.85 of capacity (was 0.9) routed with no overflow and +12.5 ps at the final stage, a lower density of 0.60 left the overflow and -47.6 ps. The first was kept (flow/settings.tcl).
- A whole run on that layout (started 15:42, stopped at 16:34) failed electrical: `port_buffers: 1 ports meet logic with no buffer or pad between: rst_n`. The tree stage's timing repair had removed the buffer of `rst_n`, whose path is bounded only by a set_max_delay, as a spare buffer. The buffers that the asynchronous inputs drive are now dont_touch from placement on (flow/place.tcl). Every other check of that run that had ended passed (slack 84 of 84, power, ir, crossings, bench, equiv, lvs, rtl).
- The rerun of the flow then redid placement only, since the clock tree's content stamp hashed the placed DEF, which does not hold dont_touch marks, and a run was started on the old routed layout (16:34, stopped at 16:44). The stamp now hashes the placed database too (flow/backend.mk), and the flow rebuilt every stage from placement (46cc8710).

Verdicts
--------

::

  PASS  electrical   25 of 25 items passed, 1450 s
  PASS  slack        84 of 84 items passed, 1455 s
  PASS  gatesim      24 of 24 items passed, 2576 s
  PASS  mutants      2 of 2 items passed, 3199 s
  PASS  faults       3 of 3 items passed, 63 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=52.005 period_ns=1.176 setup_slack_ns=0.14842 hold_slack_ns=0.017357 ...
  SIGNOFF PASS cim_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  PASS  slack        84 of 84 items passed, 1290 s
  PASS  gatesim      24 of 24 items passed, 2695 s
  PASS  mutants      2 of 2 items passed, 3183 s
  figures: ... power_mw=60.912 period_ns=1 setup_slack_ns=0.042424 hold_slack_ns=0.017357 ...
  SIGNOFF PASS cim_matcher_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  SDC-BOUNDS PASS   (each grade)

The faults check ran the three record entries; the three gate-level entries run only with the release bars, and that run was not made for release 3.1. The mutant check caught 27 of 30 (90%, at least 85) and 20 of 20 control mutants. Its survivors are the two of release 3.0 (chain 14's bypass select, proved invisible at the RTL, and the report queue's count compare, which no input reaches) and a new one: the `trst_n` term of the report unit's flush stuck inactive. The specification's bench never has a record in progress at power-up, so it cannot see it. The project's reset bench now has a case for it (power_up), and its negative run 6 plants the mutant and is caught. The survivor stays in sign-off's count.

Slack by mode
-------------

==========================  ===============  ===============
Worst slack                 850 MHz          1 GHz
==========================  ===============  ===============
Setup, SS, func             +148.4 ps        +42.4 ps
Setup, SS, capture          +148.4 ps        +42.4 ps
Setup, SS, mbist            +148.4 ps        +42.4 ps
Setup, SS, shift            +870.4 ps        +694.4 ps
Hold, FF, every mode        +17.4 ps         +17.4 ps
==========================  ===============  ===============

The worst hold is reassembly's `timed_out[40]` to `timed_out[33]` at FF. TNS is 0 everywhere. Worst setup at SS in func by class at 1 GHz (`scripts/timing_classes.py` on sign-off's table; capture and mbist give the same), against release 3.0 (run r24):

=================================  =========  =========  ==============================================================
Class                              3.0        3.1        Worst path of 3.1
=================================  =========  =========  ==============================================================
Stream ports                       +69.8      +42.4      `s_axis_tvalid` to `u_ingress.spare[4]`
SHA-256 round                      +44.6      +43.4      lane 0 `w[1]` to `w[15]`
Reassembly and context             +42.3      +48.2      `u_reassembly.queue[2]` to the context cache's `age[15]`
Walker stack update                +95.5      +48.9      lane 0 `level_valid[0]` to `byte_index[3]`
SHA-1 round                        +57.2      +53.1      lane 0 `round_first` to `c[30]`
Macro read and write               +128.7     +54.6      lane 0 staging's `write_ptr[2]` to the ring's `wd_in[9]`
Register gate enables              +81.1      +86.4      lane 0 walker's `level_valid[0]` to `clockgate$_1299/ENA`
Crossbar and banks                 +150.5     +144.3     bank 0 `word_q[59]` to `u_xbar.lookup_rsp[33]`
Macro gate enables and `ce_in`     +132.9     +152.2     lane 1 `u_reader.read_ptr[3]` to lane ring 1's `ce_in`
MBIST collars                      +264.6     +344.1     the test reset stage to `u_mbist.state[0]`
=================================  =========  =========  ==============================================================

At 850 MHz the stream ports bind (+148.4 ps). The walker and ring write classes lost slack, though neither path starts or ends in a register that release 3.1 changed, so we read the loss as the new placement's.

Against release 3.0
-------------------

=============================  ===================  ===================  ===================  ===================
Figure                         3.0 at 850 MHz       3.1 at 850 MHz       3.0 at 1 GHz         3.1 at 1 GHz
=============================  ===================  ===================  ===================  ===================
Setup at SS / hold at FF       +165.8 / +14.9 ps    +148.4 / +17.4 ps    +42.3 / +14.9 ps     +42.4 / +17.4 ps
Power, sign-off's workload     51.54 mW             52.00 mW             60.36 mW             60.91 mW
Sign-off IR                    1.19%                0.76%                1.39%                0.89%
Own IR, hashing, VDD / VSS     1.69% / 2.30%        1.64% / 1.69%        1.99% / 2.71%        1.93% / 1.99%
Own IR, shift                  0.30% / 0.33%        0.28% / 0.28%        0.30% / 0.33%        0.28% / 0.28%
Own IR, MBIST                  1.36% / 1.88%        1.41% / 1.41%        1.60% / 2.21%        1.66% / 1.65%
=============================  ===================  ===================  ===================  ===================

=============================  ===================  ===================
Figure                         3.0 (r24)            3.1 (r26)
=============================  ===================  ===================
Synthesized cells              73,434               73,998
Placed standard cells          92,280               92,965
Registers                      23,468               23,611
Cell area                      16,101 um2           16,102 um2
Wire length                    933,470 um           916,963 um
Starting utilization           54.10%               54.28%
SLVT cells                     4,081 (4.42%)        3,270 (3.52%)
Port register skew at SS       17.8 ps              20.8 ps
=============================  ===================  ===================

Own checks
----------

At both grades: floorplan check pass (aspect 1.951); scan shift pass, 16 chains x 4 bypass masks, 23,439 flops; unknowns after reset none (RTL and netlist); exit from test 8 seeds, `s_axis_tready` 271 cycles after the update, 152 reports; targets pass (SLVT 3.52%, starting utilization 54.28%, port register skew 20.8 ps at SS and 12.8 ps at FF); IR as in the table above.

Hand-off
--------

`make handoff` on the same layout (a worktree of commit 4868692, whose flow gives the same final DEF, 46cc8710) read back the abstract, nine timing models and three SPEF files (VIEWS PASS for each), passed the top-level read with two matchers in every mode at SS and FF at both grades, and proved the hand-off netlist equal to the RTL (EQUIVALENT, exit 0). The worst port setup of the top-level read is +48.9 ps at `s_axis_tvalid` at 1 GHz and +154.9 ps at 850 MHz.

Decision
--------

Release 3.1's figures are recorded for both configurations. The run with the release bars (the three gate-level fault entries, about five hours at `-j 4`) was not made in this session.
