Release notes
=============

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
