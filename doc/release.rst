Release notes
=============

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
