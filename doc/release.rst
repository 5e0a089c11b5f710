Release notes
=============

Release 3.1
-----------

Release 3.1 of `cim_matcher` mends six faults of release 3.0's RTL that runs at the block's ports found, and is laid out anew at the 1 GHz grade and signed off at both grades, as release 3.0 was. No feature was added and no limit relaxed. The changes are listed in the RTL freeze (doc/freeze.rst), and each fault has a case in the project's own benches that fails on release 3.0 and passes now (`make unit`, the top and reset benches and the lane, reassembly and test-access unit benches):

- An aborted or timed-out certificate whose ring was full deadlocked its lane and stalled the input for good. It is now drained and reported ABORTED or TIMEOUT, and the next certificate follows.
- A zero-length entry that filled a lane's descriptor queue let the next entry start on that lane. The lane choice now counts a start that waits on the lane bus.
- `rst_n` cut a report record between its two beats. A record whose first beat was taken now keeps its second beat offered across `rst_n` (interface, Ports).
- `rst_n` changed `s_axis_tready` and `m_axis_tvalid` between `clk` edges. Both now come from registers and fall at the first and fourth `clk` edge after `rst_n` falls.
- `rst_n` cleared the MBIST fail flags while the TAP still read done. MBIST_STATUS now shows done only with that March's flags, or all zero (TAP instruction map, Registers).
- A TLS 1.3 entry header at a list's end was reported with length 0, and a timeout inside an entry header skipped that entry's report. Both now give the entry's own length, index and list_left.

The layout is the flow of release 3.0 with two changes that the new netlist asked for: routability-driven placement swells cells from 85% of routing capacity, and the buffers of `rst_n` and `trst_n` are dont_touch (doc/flow.rst). 

The working copy of commit 63746c2 ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6` (run r26, runs/r26_release31_record.rst, 124 minutes): the flow to GDS, both configurations one after the other, the bounds check and the own checks at both grades.

::

  SIGNOFF PASS cim_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cim_matcher_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SDC-BOUNDS PASS
  SDC-BOUNDS PASS

==========================================  ======================  ======================
Figure (run r26)                            850 MHz                 1 GHz
==========================================  ======================  ======================
Setup at SS, func, capture, mbist           +148.4 ps               +42.4 ps
Setup at SS, shift                          +870.4 ps               +694.4 ps
Hold at FF, every mode                      +17.4 ps                +17.4 ps
Power, sign-off's workload (goal 80 mW)     52.00 mW                60.91 mW
Sign-off IR                                 0.76%                   0.89%
Own IR, hashing at 1.25 times, VDD / VSS    1.64% / 1.69%           1.93% / 1.99%
Port register skew at SS (5% of period)     20.8 ps                 20.8 ps
==========================================  ======================  ======================

Known limits. The run with the release bars (the three gate-level fault entries) was not made for release 3.1, so its faults check ran the record entries only. Sign-off's mutant check keeps a third survivor, the `trst_n` term of the report unit's flush, which the specification's bench cannot reach; the project's reset bench kills it. The release commit is the one that carries run r26's runs/signoff.csv.

Release 3.0
-----------

Release 3.0 of `cim_matcher` adds a 1 GHz speed grade: release 2.1's RTL laid out anew against the 1 GHz constraints, on release 2.0's outline, pins, bumps and supply grid, and signed off on that one layout twice: against the specification's 850 MHz limits, unchanged (`signoff/cim_matcher.toml`), and against the grade's locked limits (`signoff/cim_matcher_1ghz.toml`). At 1 GHz two lanes carry 12.8 Gb/s of certificate bytes. No RTL changed, and no 850 MHz target was relaxed. Release 3.0 is commit 3f4839f, which carries run r24's runs/signoff.csv; later commits change documents only.

A clean clone of commit 452608c beside the project's checkout, with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--record` (run r24, 182 minutes): the flow to GDS, both sign-off configurations one after the other, the bounds check and the own checks at both grades.

::

  SIGNOFF PASS cim_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cim_matcher_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SDC-BOUNDS PASS
  SDC-BOUNDS PASS

==========================================  ======================  ======================
Figure (run r24)                            850 MHz                 1 GHz
==========================================  ======================  ======================
Setup at SS, func, capture, mbist           +165.8 ps               +42.3 ps
Setup at SS, shift                          +892.3 ps               +716.3 ps
Hold at FF, every mode                      +14.9 ps                +14.9 ps
Power, sign-off's workload (goal 80 mW)     51.54 mW                60.36 mW
Sign-off IR                                 1.19%                   1.39%
Own IR, hashing at 1.25 times, VDD / VSS    1.69% / 2.30%           1.99% / 2.71%
Port register skew at SS (5% of period)     17.8 ps                 17.8 ps
==========================================  ======================  ======================

The run with the release bars (run r25, runs/r25_release30_bars.rst): a clean clone of commit 3f4839f beside the project's checkout, with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--release` on 2026-12-25. The layout came out byte for byte that of run r24. The 850 MHz configuration ran with every fault entry, the three gate-level ones among them; the 1 GHz configuration was started by hand beside it while the 850 MHz run was in its faults check, and the bounds check and own checks were run by hand after them (the record says why).

::

  SIGNOFF PASS cim_matcher: 30 passed (faults 6 of 6, record 16 of 16); not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cim_matcher_1ghz: 29 passed (record 16 of 16); not applicable: frozen, antenna, rebuilt, levels, faults
  SDC-BOUNDS PASS
  SDC-BOUNDS PASS

Each gate-level fault entry failed gatesim's final/test=mbist from all four starts with its own macro's March C- fail flag: bank 3 '00000001000', the context SRAM '00100000000' and lane ring 0 '01000000000', the last after the traffic that the run sends first had lost its reports. Lane ring 0's gate-level entry, never seen to fail on release 2.1, is seen to fail on release 3.0. The faults check took 3.5 hours, since each gate-level copy ran its 96 bench runs on one core.

What changed from release 2.1:

- Constraints: constraints/grade.sdc sets the `clk` period of func, capture and mbist and the stream budgets (470/530 ps at 850 MHz, 400/450 ps at 1 GHz) once for each grade, from `CIM_GRADE`; the crossing bounds between `tck` and `clk` and the bound of `rst_n` are one period of the grade (`make sdc-bounds`, design review SG-3).
- Sign-off: two configurations share signoff/cim_matcher.common.toml; the 1 GHz one reads a design description with `clk` at 1.0 ns, written by make from design.json, so that its power workload runs at 1 GHz (SG-4). The [frozen] table of release 2.1 is gone; the three fault entries stand in the 850 MHz configuration, on the new DEF.
- Layout: synthesis and every stage run at the 1 GHz grade; the global-route gate allows 5% of 1.0 ns. The layout is made anew, so each macro gate takes its enable ahead of the hold repair (SG-2). `make paths` and scripts/timing_classes.py read setup by timing class. The scripts of release 2.1's metal-only ECO stay in its commit.
- Timing classes at SS at 1 GHz: reassembly and context +42.3 ps, SHA-256 +44.6, SHA-1 +57.2, stream ports +69.8, register gate enables +81.1, walker +95.5, macro read and write +128.7, macro gate enables +132.9, crossbar and banks +150.5, MBIST collars +264.6 ps.
- Threshold voltage: SLVT cells are 4.42% of 92,280 standard cells (at most 8.78% in a unit, reassembly), and give 55% of the standard cells' leakage at TT (about 88 uW, against 59 uW in release 2.1); no blanket swap.
- Power by part at 1 GHz: macros 36.11 mW (estimates included), clock 9.94 mW, registers 9.41 mW, other logic 4.91 mW, leakage 1.51 mW. At 850 MHz 51.54 mW against release 2.1's 51.41 mW.
- Own checks run at both grades (targets and IR take the grade's period and macro power); the top-level read of the views runs at both grades; `make views-diff` (with `--relayout`) compares the views with release 2.1's.
- The specification's clocking section, the interface's port budgets, the IR notes and the integration notes give both grades; the design review has the grade's rows SG-1 to SG-7.

Known limits
~~~~~~~~~~~~

- The two configurations of the release-bars run overlapped instead of running one after the other, and the bounds and own checks after them were run by hand (run r25). With `-j 4` the gate-level fault entries run on one core each, so the 850 MHz configuration alone takes about five hours.
- Paths through the SRAMs, the macros' power and the IR of the hashing and MBIST loads rest on the kit's typical-only stand-in views.
- Hold at FF is +14.9 ps, 3.3 ps less than release 2.1's; a flat read at the top may lose 4 to 6 ps.
- Sign-off's IR rose from 0.76% to 1.19% at 850 MHz at the same power, and the own hashing load at 1 GHz reaches 2.71% on VSS at one row end.
- The block is about twice the planned 50,000 instances and has 11 macros, not 12. The report queue's count compare is a mutant that no input can reach.

Release 2.1
-----------

Release 2.1 of `cim_matcher` is commit 572f358. It is release 2.0's routed layout with a metal-only ECO that closes design review finding G-2: the clock gate of each of the 11 SRAM macros takes its enable from the macro's chip-enable net alone, in MBIST as in function, and no longer from a net that the collar's BIST bit also drove. March C-'s own accesses now open each gate, so a gate that cannot open fails the March at its macro and MBIST_STATUS names it. Ports, pins, outline, bumps, supply grid, modes and constraints are those of release 2.0, and so are every cell and its place.

A clean clone of commit 572f358 beside the project's checkout, with an empty build folder, started `make signoff SIGNOFF_FLAGS="--release -j 8"` (run r22) at 11:06 on 2026-12-24. Every check up to goals passed (frozen, equiv, rtl, gatesim, slack, power, ir, drc, lvs and mutants among them); it was still in its faults check, whose three gate-level entries each run sign-off's whole gate-level simulation of the final netlist with a gate closed, when the session that ran it ended and stopped it. Run r22 therefore gave no verdict, and it is not run again: release 3.0's release run carries every gate-level fault entry. What r22 left unseen: lane ring 0's gate-level fault entry was never seen to fail on release 2.1 (it was still in its reset runs); bank 3's failed in a faults-only run (run r20), and the context SRAM's gate-level run had failed March C- at the context SRAM inside r22 before the check printed a verdict.

Run r21 (a clean clone of commit e30d213, the same layout) ran the whole sign-off with `--record` and wrote runs/signoff.csv: SIGNOFF PASS cim_matcher with 29 checks passed, and every own check passed. Its figures equal release 2.0's but for the wire length (919,238 to 919,147 um) and the cell count of the present RTL's synthesis (72,891 to 72,994), which sign-off takes as the reference of the ECO netlist: power 51.4 mW, setup +76.8 ps at SS, hold +18.2 ps at FF, cell area 16,115 um2, sign-off IR 0.76%.

What changed from release 2.0:

- RTL: in the three SRAM wrappers the gate's enable is `macro_ce`, and the assertion allows a macro clock edge only with `macro_ce` or `scan_en` (freeze notes). The unit test bench checks one macro clock edge per March access and none in an idle MBIST cycle, and catches a gate held closed by that macro's fail flag and release 2.0's enable by the assertion.
- Layout: `make signoff` rebuilds release 2.0's layout from commit eeaed9e with that commit's own makefile (byte for byte run r17's database), and flow/eco_metal.tcl moves the ENA pin of each macro gate, found from the macro's clock pin, onto the net of its `ce_in` pin, and routes the 22 touched nets again on M2 to M7. Cells added, removed, resized and moved: 0 (sign-off's frozen check, with release 2.0's DEF as its start). The 11 cells that drove the former enables stay, without a load.
- Proof: equiv proves the ECO netlist against the present RTL synthesized, rtl against the RTL. Sign-off's slack at the 22 touched pins: the gates' enables +116.1 ps of setup at SS and +148.4 ps of hold at FF at the worst, the chip-enable pins +190.7 and +37.7 ps (make eco-paths, run r21).
- Test: [[fault]] entries hold the gate of bank 3, lane ring 0 and the context SRAM closed in the final netlist. The own MBIST record check names each macro; sign-off's gate-level mbist run must fail with each, at the release bars. On release 2.0's netlist the same stuck leg passed March C- at all three macros (run r20).
- Hand-off: capture and MBIST timing models at SS and FF; a top-level read of the LEF and the models under a top with two matchers (`make check-top-views`); `make views-diff` lists which views changed from release 2.0 (integration notes, section Release 2.1).
- The context SRAM's drop per milliampere is kept in the IR notes as a property of the grid, not an open item (2.66 and 2.44 mV at sign-off, 4.89 and 4.56 mV in our hashing load, against a limit of 3% of the supply).

Known limits
~~~~~~~~~~~~

- The macros' clock-pin power is the kit's stand-in view, so 24.0 of release 2.0's 43.9 mW saving rests on the macro model.
- The block is about twice the planned 50,000 instances and has 11 macros, not 12.
- The 11 cells left without a load by the ECO still switch with their inputs.
- The top-level read uses a top without a tree, wires or registers; the block's own timing rests on its sign-off.
- The report queue's count compare is a mutant that no input can reach.
- The release bars (run r22) gave no verdict, and lane ring 0's gate-level fault entry was never seen to fail on this release.
- The ECO was not made the way the team's own rule for an ECO asks. That rule keeps the frozen design's RTL and scripts as they are, so that make rebuilds its database; puts the RTL or test change in eco/ as a patch that make applies to a copy; and gives the ECO its own sign-off configuration with the same limits, a [frozen] table and its own targets. Release 2.1 changed rtl/ itself, rebuilds release 2.0's layout from the history (commit eeaed9e), and keeps [frozen] in the block's own configuration. A source archive without the history therefore cannot build release 2.1: it builds only from a clone that holds both commits. A later ECO follows the rule.

Release 2.0
-----------

Release 2.0 of `cim_matcher` is commit eeaed9e, which adds to commit 04b3f0e the runs/signoff.csv of run r17 and the documents. It gates the clocks of the registers and of the SRAMs by their enables, lays the smaller netlist out on a die of 324.432 x 166.320 um (aspect 1.95, 53,960 um2) that keeps the starting utilization at 54%, and strengthens the supply grid at the context SRAM. Ports, pin order, modes and constraints are those of release 1.1. The pins, the bumps (still 7 x 4) and the supply sources moved with the outline.

A clean clone of commit 04b3f0e beside the project's checkout, with an empty build folder, ran `make signoff` (run r17): the flow to GDS, and then, from the same folder, the whole sign-off run with `--record` and the project's own checks on the final layout.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        84 of 84 items passed, 1734 s
  PASS  power        4 of 4 items passed, 1808 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cim_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       14 figures were written to runs/signoff.csv, not compared

The lock check compared the specification's locked files (the clone sat beside the project's checkout). Every own check passed on the final layout. Setup is +76.8 ps at SS and hold +18.2 ps at FF over the four modes, power 51.4 mW, sign-off IR 0.76%. CI passed on commit 3f767c0 (9 steps, 0 failed); the later commits change run records and documents only.

Run r16 (commit 05cd979, the same netlist and floorplan with the supply ring of VSS inside) wrote the first record of release 2.0. Its setup slack was 27 ps from the layout of the final grid, beyond the record's 2% of the period, so r17 wrote the record anew. A clean clone of commit eeaed9e beside the project's checkout, with an empty build folder, later ran `make signoff SIGNOFF_FLAGS=--release` (run r19): SIGNOFF PASS cim_matcher with 29 checks passed, the record check 16 of 16 items, and every own check passing, with r17's figures. The first attempt at the release bars (on 66fb458) had stopped before sign-off at the check that the supply sources in the configuration are those of the floorplan, which commit 04b3f0e mends. Power on sign-off's workload fell from 95.3 mW in release 1.1 to 51.4 mW (goal: at most 80 mW). runs/r16_release20.rst has the figures against release 1.1 by part and by unit, and runs/r14_gating_floorplan.rst the synthesis settings and the floorplans tried.

What changed from release 1.1:

- Synthesis puts a clock gate on every set of 8 to 16 register bits that load under one enable: 1,444 gates for 21,325 bits. The stream registers whose enables come from the ports keep their multiplexers. Cell area fell from 14,492 to 12,200 um2 at synthesis.
- Each SRAM wrapper gates its macro's clock by the chip enable, open in MBIST and scan shift, with an assertion that fails on a macro clock edge without an access (a change after the freeze, in doc/freeze.rst). Every gate's test enable is `scan_en`, the lane gates' included, so the gates follow their enables in capture.
- The scan step puts the register gates' test enables on `scan_en`, and the chains keep each gate's registers together, which took the hold buffers after the tree from 18,226 to 7,076. The specification's clocking section states how the lockup-latch rule applies to the gates (two latches, as before).
- The die shrank to keep 54%, with 4 bump rows. Placement is routability-driven, and global routing leaves 15% of each layer to the detailed router instead of 25%: three placement draws route globally with no overflow.
- The context SRAM has M5 to M7 straps of its own, and an M8/M9 ring ties the ends of every top strap, with VDD inside (IR notes, section Context SRAM supply).
- Equivalence with the gating runs on the synthesis hints in CI. The chain 14 mutant proof runs in the equivalence checker.
- The unit benches check the macro gates: open with an access, in MBIST and in shift, and closed otherwise, each seen to fail on a planted fault.

The clocking and floorplan sections were reviewed against the specification alone before the first routed run; the five findings are G-1 to G-5 in the design review.

Known limits
~~~~~~~~~~~~

- The macros' clock-pin power is the kit's stand-in view, so 24.0 of the 43.9 mW saved rests on the macro model.
- The context SRAM's pins see several times a bank's drop per milliampere in both analyses, which the grid cannot close.
- The chip-enable leg of each macro clock gate is not covered by production test (G-2; closed in release 2.1).
- The block is about twice the planned 50,000 instances and has 11 macros, not 12. No top has read the views. Capture and MBIST have no timing model.
- The report queue's count compare is a mutant that no input can reach.

Release 1.1
-----------

Release 1.1 of `cim_matcher` is commit 064af71. It lays the frozen RTL of release 1.0 out again on the outline of the block's slot, a die of 341.280 x 170.640 um (aspect 2.00, 58,236 um2), and adds 660 spare cells for metal-only ECOs. The netlist, the pin order, the modes and the constraints are those of release 1.0. The pins, the bumps (now 7 x 4) and the supply sources moved with the outline.

A clean checkout of that commit with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release` (run r12): the flow to GDS, the whole sign-off run with the release bars, and the project's own checks on the final layout.

::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS cim_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

signoff/pending is empty, so no item was open, and every own check passed on the final layout. The lock check had nothing to compare in that checkout, which lay outside the folder that holds the specification's locked limits. In the project's own folder the same configuration passes it (2 of 2, in run r11 and again after r12). The figures equal run r11's to the last digit, and the final DEF of both runs is the same byte for byte. CI passed on the release notes' commit, 9 steps in 16 minutes. Release 1.1 is rebuilt by a checkout of commit 064af71 and `make signoff` in an empty build folder.

Run r11 on the same layout (commit 495479e, documents aside the same) wrote runs/signoff.csv, and r12 is held to it. Setup is +49.0 ps at SS and hold +15.0 ps at FF over the four modes, 9.7 ps better and 3.5 ps worse than release 1.0. runs/r11_release11.rst has the figures against release 1.0's run r09, and runs/r10_aspect2.rst the floorplans tried.

What changed from release 1.0:

- The five pin channels are 21.6 um instead of 28.2 um, and the macro row stands in the middle of the core with a full-height column at each end, which global placement fills with the hashing of the lane on that side. The specification's floorplan section derives it and was reviewed before the first routed run (design review, findings F-1 to F-4).
- 55 groups of spare cells (gates dont_touch with tied inputs, one clocked flop each) on a 30 x 27 um grid and in every macro channel (flow notes, section Spare cells). They count in the starting utilization of 54.2%, and equivalence, the RTL check and the structure check pass with them.
- The floorplan check and the targets check the die's aspect, and the floorplan check the pin order along each edge against the freeze.
- The hand-off adds shift-mode timing models at SS and FF, read back against the database like the functional ones.
- The bench's mbist run checks the bypass of every chain under four masks, and `make mutant-proof` proves the chain 14 select mutant invisible at the RTL.
- The layout picture shows the cells by top-level unit.

Hand-off views
~~~~~~~~~~~~~~

`make handoff` on the layout of release 1.1 built every view and read each back against the final database (integration notes, section Hand-off views): the abstract with 473 pins, the five timing models with check arcs within 0.01 ps and delay arcs within 1.47 ps, the SPEF, the netlist proved equal to the RTL, and the chain order. `make check-views-bad` failed on each planted fault alone.

Known limits
~~~~~~~~~~~~

- The SRAMs have a typical view only, so paths through them and the IR of the hashing and MBIST loads are estimates.
- The block is about twice the planned 50,000 instances and has 11 macros, not 12.
- No top has read the views. Capture and MBIST have no timing model.
- The report queue's count compare is a mutant that no input can reach.
- The floorplan passed global routing in two of three placement draws (runs/r10_aspect2.rst), so a change that moves placement may need another draw.

Release 1.0
-----------

Release 1.0 of `cim_matcher` is commit b85d11d. The repository carries no tags, so a release is named by its commit. It is the block of two lanes with 11 SRAM macros on the frozen die of 317.412 x 183.600 um, in ASAP7 at 850 MHz, with 16 scan chains, March C- memory BIST on every macro and the TAP.

A clean checkout of that commit with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release` (run r09): the flow to GDS, the whole sign-off run with the release bars, and the project's own checks on the final layout.

::

  SIGNOFF PASS cim_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty, so no item was open. Release 1.0 is rebuilt by a checkout of commit b85d11d and `make signoff` (with `SIGNOFF_FLAGS=--release` for the release bars) in an empty build folder. The main figures agree with runs/signoff.csv, which run r07 wrote, within sign-off's 2%.

Setup is +39.3 ps at SS and hold +18.5 ps at FF over the four modes, the die is 58,277 um2, and the lane takes 80 cycles a block. The own checks passed on the final layout (runs/r09_release.rst). CI passed on the same commit.

Hand-off views
~~~~~~~~~~~~~~

`make handoff` builds the views from the final database into build/handoff/ and reads each back against it. They are built, not committed, and the release's layout is the one of run r08, where they were checked.

===================================  ==========================================================
View                                 Contents
===================================  ==========================================================
cim_matcher.gds                      the layout, as sign-off's DRC and LVS passed it
cim_matcher.lef                      abstract with signal pins, supply straps on M8 and M9, obstructions on M1 to M7
cim_matcher.v                        final netlist with the scan chains, equal to the RTL
lib/cim_matcher_{SS,TT,FF}.lib       timing model of the functional mode, one corner each
spef/cim_matcher_{SS,TT,FF}.spef     parasitics of the final netlist
constraints/\*.sdc                   func, shift, capture and mbist, with clocks, ports and derates
cim_matcher.scan_chains.tsv          chain order with clock branch and polarity of every element
cim_matcher.bumps.csv                bump sites and feed points
===================================  ==========================================================

Known limits
~~~~~~~~~~~~

- The SRAMs are the kit's stand-in macros with a typical view only. Paths through them are estimates in every corner, and the IR figures of the hashing and MBIST loads rest on their estimated power.
- The block is about twice the planned 50,000 instances and has 11 macros, not the 12 of a three-lane block (runs/r02_lanes.rst).
- The timing models cover the functional mode only, and no top has read the views yet.
- Two mutants survive the bench: the bypass select of chain 14, whose chain tail the RTL ties low, and the unreachable compare of the report queue's count (runs/r09_release.rst).
