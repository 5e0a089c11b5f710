Power grid
----------

The grid is built at the floorplan stage by flow/pdn.tcl, and flow/bumps.tcl gives the bump sites and the feed points. The sizes of the top layers and the bumps are set in flow/settings.tcl. Each strap in the table is a VDD/VSS pair repeated at the pitch given, and the share is that of the core area that both nets take on the layer, measured on the built grid.

==========  ============================  ========  ======================================================
Layer       Straps                        Share     Joins
==========  ============================  ========  ======================================================
M1, M2      0.018 um rails on every row   5%        M2 to M5
M5          0.12 um, 5.4 um pitch         5%        M6, and over the macros 2.7 um pitch to their M4 rails
M6          0.288 um, 5.4 um pitch        11%       M7, with a 0.34 x 0.08 um cut pitch
M7          0.544 um, 10.8 um pitch       10%       M8
M8, M9      2.0 um, 8.333 um pitch        47%, 46%  M8 to M9, with a 0.114 um cut pitch
==========  ============================  ========  ======================================================

The cut pitches avoid the via spacing faults that the default arrays give between M6 and M7 and between M8 and M9. M6 and M7 take their widest allowed width already, and we keep M5 to M7 as they were, since signals route up to M7 and the north band from M4 to M7 is where congestion starts.

Top layers
~~~~~~~~~~

The kit's wire resistances give M5 to M9 nearly the same sheet resistance, 0.34 to 0.46 ohm per square (the resistance per micron times the layer's minimum width). The top layers are thus no thicker than those below, and only width lowers their resistance. Each rail's bumps are 70.7 um apart, so the current spreads over tens of microns in M8 and M9, and their resistance per rail sets most of the drop. Signals stop at M7, so these two layers carry supply only:

- 2.0 um is the widest strap that the technology LEF allows on M8 and M9.
- Six pairs to a bump pitch (8.333 um) space all straps evenly, 2.17 um apart, and give each rail 24% of the layer. The straps end at the last crossing inside the core, so the measured share is 46 to 47% rather than 48%.
- A pair is centred on every bump row and column, so each 16 um pad lies over two straps of its own net.

The table gives the average VDD drop of the hashing load after the clock tree, on the first floorplan, that goes away when one layer's resistance is set to almost nothing. The former grid had 1.6 um pairs at 25 um on M8 and M9.

==========  ===============  ===============
Layer       Former grid mV   This grid mV
==========  ===============  ===============
M1, M2      1.7              0.7
M5          3.1              1.3
M6          3.8              1.5
M7          7.4              2.6
M8          9.9              3.0
M9          12.9             3.2
Vias        1.6              1.0
Total       18.2             5.3
==========  ===============  ===============

M7 costs less too, because M8 straps of each net are now 8.3 um apart instead of 25 um, so current runs a third as far on M7.

Core M5 stays at a 5.4 um pitch. A rail then runs up to 5.4 um past its last M2 to M5 via where its row stops at a macro halo, and a group of clock buffers there sets the worst drop (see Results in the static IR drop notes). M5 at 2.7 um halves that length, but each M5 strap takes a via stack at every rail, and on the present floorplan global routing overflow rose from 9 to 35 tracks, mostly on M3 and M5.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The bumps are read as one array on a 50 um pitch, centred on the die, with VDD and VSS in a checkerboard, so each rail's nearest bumps are 70.7 um apart. Along each edge the array has as many bumps as fit with their 16 um pads inside the die, which gives 7 columns and 4 rows on the die of release 1.1 (release 1.0 rounded the edge length over the pitch and had 6 by 4). The floorplan writes bumps.csv with a line for each feed point: along every M9 strap of the bump's net whose centre lies under the pad, points 4 um apart, which makes two straps and eight points for a bump of the middle rows, and fewer for the top and bottom rows, whose pads reach past the straps' ends. The points are read from the built grid, so they follow any change of pitch or offset. Note that the grid builder puts the centre of a pair's first strap, which is VSS, at the offset.

Checks
~~~~~~

The floorplan stage stops if a supply pin is off its net or a grid shape does not join the rest, and writing the feed points stops if a bump has no strap of its net under the pad. The platform's KLayout rules for M5 to M9 and V4 to V9, run on a GDS of the floorplan, find no rule broken by this grid that the former one did not break. Both leave markers of the V4 to V7 rules that want a via as wide as the metal above it, which no wide strap meets. The same run without the cut pitches gives 52 V6 spacing markers.

Global routing of one clock-tree database of the first floorplan with either grid gives the same first route on every layer, and after repair 82 tracks of overflow with the former grid against 84 with this one, on M2, M4, M6 and M7, mostly in the band just above the macro row. The present floorplan leaves 9 tracks. M8 and M9 carry no signal, so the grid takes no routing resource beyond that of M5 to M7, which did not change. The grid takes 0.3 s to build.

Spare cells
-----------

The block carries spare cells for metal-only ECOs in groups of twelve: 660 cells (71 um2, 0.4% of the cell area) in 55 groups on the die of release 1.1, and 576 cells (62 um2) in 48 groups on the smaller die of release 2.0, where the grid clears fewer points. flow/spares.tcl places them at the floorplan stage, so they count in the starting utilization, and holds them in place through global placement. Detailed placement then legalizes them with the rest.

==================  =====  ==================================================================
Cell                Count  Connection
==================  =====  ==================================================================
TIELOx1             55     one a group, its output on every gate input of the group
INVx2               110    input tied low, dont_touch
BUFx2               55     input tied low, dont_touch
NAND2x1             110    inputs tied low, dont_touch
NOR2x1              110    inputs tied low, dont_touch
AOI22x1             55     inputs tied low, dont_touch
OAI22x1             55     inputs tied low, dont_touch
AO22x1              55     inputs tied low, dont_touch
DFFHQNx1            55     clock on `clk`, data tied low, output open, not dont_touch
==================  =====  ==================================================================

A group goes on every point of a grid of 30.24 x 27 um over the core whose group clears every macro and its halo by 1 um, and two more groups go up the middle of each of the five macro channels, at a third and two thirds of the macro height. On the layout of release 1.1 that gives 16 groups in the channels, 6 in the end columns beside the banks, 11 in the crossbar band and 22 in the north band among the lanes, reassembly and report. On the smaller die of release 2.0 it gives 48 groups: 16 in the channels, 2 above the lane rings, 10 at the height of the crossbar band and 20 in the north band, and none in the narrower end columns beside the banks. The grid's pitch is that of three to four groups per bank pair and one every 30 um along the band, so an ECO finds a spare group within about 20 um of any cell.

The gates are dont_touch, so that repair neither resizes nor removes them. The flops are not, because the clock tree builder must connect them, and they take the clock so that an ECO can use one as a register of the `clk` domain. With its clock tied low a spare flop is an unclocked register, which the flow's constraint check and sign-off's constrained check both fail (runs/r10_aspect2.rst, run F). The spare flops are not scan flops and stand in no chain. Their data input is constant, so they add clock load and no timing path.

Clock tree, routing and finishing
---------------------------------

The back end takes the placed database to GDS in five stages, each a script of its own that reads the previous stage's database from build/cim_matcher/ and writes its own. Every stage, from synthesis on, depends on a stamp in build/cim_matcher/stamps/ that holds the checksums of its inputs and is rewritten only when one of them changes. Make therefore starts again from the first stage whose script, constraints or input changed in content, a fresh checkout beside an existing build folder redoes nothing, and a stage whose database comes out byte for byte the same stops the chain. The flow repeats exactly at a fixed thread count: two runs at 8 threads from the same netlist wrote identical databases at every stage. The rules are in flow/flow.mk and flow/backend.mk.

=================  ================  ====================  ==================================================
Stage              Script            Reads                 Writes
=================  ================  ====================  ==================================================
Clock tree         flow/cts.tcl      3_3_place_dp.odb      4_cts.odb
Global route       flow/grt.tcl      4_cts.odb             5_1_grt.odb, 5_1_grt.def, route.guide
Detailed route     flow/drt.tcl      5_1_grt.odb           5_2_route.odb, 5_2_route.def, 5_2_route.spef
Finishing          flow/finish.tcl   5_2_route.odb         6_final.odb, 6_final.def, 6_final.v, 6_final.spef
GDS                flow/gds.py       6_final.def           6_final.gds
ECO round          flow/eco.tcl      6_final.odb, SPEF     eco/6_final.odb, .def, .v, .spef, .gds
=================  ================  ====================  ==================================================

Every stage times the functional mode in two scenes, SS for setup and FF for hold. The shift mode joins at FF for hold repair, because its hops from one flop's output straight into the next scan input are the shortest paths of the block. The macros have a typical view only, and it serves in every scene. Setup is never repaired in the shift mode, for the reason given under the trial run. A stage names its corners in `flow_corners` before it sources flow/load.tcl, which reads the cells at each of them, slow first, since the first library sets the units, and returns the library lists from which the stage defines its scenes.

Clock tree
~~~~~~~~~~

We build one tree for `clk` and a small one for `tck`, with BUFx16f at the root and BUFx12f below it, both LVT. Clock wires are estimated with the resistance of M5, on which the trunks are routed. The platform's default of 51 ohm/um is almost three times that and would have sized the tree for wires it never gets. The tree is held to 40 ps of skew.

The slew aim is 45 ps at SS. A leaf cluster spans at most a bank's width and its two halos (17.9 um), so no leaf serves registers in two channels, where its buffer would belong to neither region, and none runs up a whole channel. The leaves run on M2 and M3, not on M5, so their slew after extraction is higher than the estimate. An aim of 60 ps with BUFx6f leaves left 571 clock pins above the 60 ps limit at TT after routing, while 45 ps with nothing smaller than BUFx12f gave 47 ps at worst.

Up to release 1.1 the macros came off `clk` before the tree was built, since the tree builder would give them a tree of their own and clock them well ahead of their registers, and after the tree each hung on the free leaf net nearest its clock pin through a BUFx12f of its own. From release 2.0 each macro's clock comes from the clock gate in its wrapper, which stands in the macro's channel beside the pin, and the gate's clock pin is a sink of the register tree like any other. The script still moves a macro that hangs on `clk` itself, and reports how many stand behind gates (all eleven).

The tree is built through the clock gates (specification, section Clock gating). The lane gates get a tree behind them, and each of the 1,444 register gates drives its 8 to 16 registers directly or through one buffer. The tree builder balances the gated branches against the free ones. A register gate whose registers all lie in a bank channel joins the channel's region at placement (flow/place.tcl), like the channel's buffers: left outside, at the mouth, it made its registers the latest of the die (517 against a mean of about 350 ps at SS, run r14).

The placer keeps every cell that is not a member of a placement region out of it, and each bank channel is one (flow/README.rst). A leaf buffer of a channel's registers, a macro's own clock buffer and a hold buffer in front of a macro pin would therefore be legalized outside the channel. A leaf buffer of 48 registers in channel 0 landed 90 um away, and 1,313 clock pins reached 162 ps of slew at TT. After the tree, and again after each repair, a buffer or inverter whose loads all lie in channels joins the channel that holds most of them and moves to the middle of those loads before legalization.

A port or clock gate that still drives register clock pins directly gets one buffer, because the tree builder can leave a clock of ten registers or fewer without a tree, which sign-off rejects. The functional constraints are then read again with `::clock_tree_built` set, so that the port budgets count from the mean clock arrival at the registers.

Every port that switches gets a buffer of its own after placement, as sign-off's electrical check asks. The buffers that `rst_n` and `trst_n` drive are dont_touch, because no timed path needs them, and the tree's timing repair removed the one of `rst_n` as a spare buffer in the first layout of release 3.1 (run r26). Setup is repaired at SS and hold at FF with a margin of 20 ps. A shift hop between flops on one leaf net has about 27 ps of hold slack at FF, and less across leaves, so the margin decides how many hops get a buffer. With the register gates of release 2.0 a hop between two gated nets meets the skew of the tree, and chains stitched by placement alone crossed between gates at nearly every hop: hold repair took 18,226 buffers and stopped at its cap. The chains now keep each gate's registers together (flow/scan.tcl), and the tree took 7,076 hold buffers (run r14). The table is that of release 1.0:

============  ============  ===================================================
Hold margin   Hold buffers  Result
============  ============  ===================================================
25 ps         11,264        repair stopped at its cap of 20% of the cells
20 ps         5,521         hold met in both modes
============  ============  ===================================================

Global route
~~~~~~~~~~~~

Signals use M2 to M7 and the clock trunks M5 to M7. The only capacity adjustment is a cut on every layer that leaves the detailed router room for pin access and via spacing: the platform's 25% up to release 1.1, and 15% from release 2.0. On the smaller core of release 2.0 the routes overflowed at a few gcells, whose edges all had free tracks beyond the cut, and the routes with cuts of 20% and 15% reached detailed routing with no violation. Global placement is routability-driven from release 2.0 and swells the cells of gcells whose estimated demand passes 0.85 of capacity (0.9 up to release 3.0). With release 3.1's RTL, 0.9 left one M4 track over at one gcell where reassembly's lane bus registers meet lane 0's staging buffer, and 0.85 left none (run r26). runs/r14_gating_floorplan.rst lists the variants tried over three placement draws. Overflow is written by layer to reports/overflow_first.txt after the first route and to reports/overflow.txt after repair. The north band from M4 to M7 is where we expected overflow first. `make congestion` draws congestion.png beside the databases, a heat map of the whole die from a global route of the same DEF by the open router with the same layers and capacity cut, because the layout tool draws no pictures. A failed route leaves 5_1_grt_failed.def as well, and `make congestion GRT_DEF=build/cim_matcher/5_1_grt_failed.def` draws that one.

Setup and hold are repaired again on the global-route estimates, hold with a margin of 15 ps, since wire lengths are now close to final. Slew, capacitance and fanout are then repaired a second time on the new routes, because the hold buffers load nets that the first repair had left just inside their limits (9 pins at up to 351 ps against 320 ps in run r05). This pass also times the shift mode at SS and buffers nets of ports under case analysis, since `scan_en` is held at 0 in the functional mode and its tree was never seen by the repair. Hold is repaired once more after it, as it took up to 20 ps off the shift hops at FF. The stage writes 5_1_grt.odb only if no overflow is left and setup slack at SS is within 59 ps (5% of the period). Otherwise it writes 5_1_grt_failed.odb and its DEF and fails, so that detailed routing never starts on a layout that cannot close.

The ASAP7 technology LEF has no antenna rules. check_antennas runs but can find nothing, and no diodes are inserted.

Detailed route and finishing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router runs on M2 to M7 and the result is checked again for rule violations. A database with any is saved as 5_2_route_failed.odb and the stage fails. Databases and DEF files are written before extraction, which drops the router's patches.

Finishing fills every row with FILLER and FILLERxp5 cells of all three flavours, since the filler takes the flavour of its neighbours. We place no decap cells because, added after routing, they can break spacing to the wires. Taps stay. Every row is then checked for gaps, supply pins are connected, and the final database, DEF and Verilog netlist (without fillers and taps) are written. The kit's extraction rules hold one model, so one SPEF serves every corner. A TT scene is added only to report the clock slew that sign-off limits at TT.

GDS
~~~

KLayout merges the final DEF with the kit's cell GDS files through the platform's layer map. The LEF paths are given in full, because the technology file names them relative to the DEF and the vias would otherwise be lost. Cells stay instances. The platform has no GDS for the fake SRAMs, so they are empty cells, which sign-off takes as black boxes with their LEF pins. Pin shapes go to datatype 251, while the KLayout deck reads metal on datatype 0 only and the router's wires reach each pin on that datatype, so no pin copy is needed (sky130's copy from datatype 16 to 20 has no counterpart here).

ECO round
~~~~~~~~~

flow/eco.tcl repairs the final layout on sign-off's own parasitics (parasitics/SS.spef and FF.spef of a sign-off run). It removes the fillers, repairs setup and then hold with a 10 ps margin inside an incremental global route, and legalizes only the new and resized cells while the others are locked. Every net on a changed cell loses its wires and is routed again, the rows are filled, and the result is written to build/cim_matcher/eco/ with the same file names as the main run. `make eco eco-gds` reruns it.

Metal-only ECO of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 was release 2.0's routed layout with eleven connections changed (each macro clock gate's enable moved onto its macro's chip-enable net, runs/r20_metal_eco.rst). The scripts that rebuilt release 2.0 and made the change (flow/eco_metal.tcl, scripts/eco_diff.py, scripts/eco_paths.py) stay in release 2.1's commit, 572f358; a clone that holds that commit and release 2.0's (eeaed9e) builds it with `make signoff` there. Release 3.0 lays the present RTL out anew and needs neither.

Speed grade
~~~~~~~~~~~

From release 3.0 synthesis and every layout stage read the constraints at the 1 GHz grade (`FLOW_GRADE = 1000` in flow/flow.mk, passed to the tools as `CIM_GRADE`). The grade counts as an input of each stage's stamp, so changing it redoes synthesis and every stage after it. The global-route gate allows 5% of the grade's period (50 ps). `make paths PATHS_STAGE=4_cts PATHS_MARGIN=100` writes a stage's setup paths at SS below the margin with the cell, wire and skew parts of each, and sorts them into the timing classes of the specification (scripts/timing_classes.py, which also reads a sign-off run's timing table). `make paths-bad` gives the class report a table with a cut row, which must stop it.

Trial run
~~~~~~~~~

The scripts were developed on a trial database of the full block placed on a stand-in top (50,917 cells, 11,586 flops, 12 macros). Times are wall clock on 8 threads.

================  =========  ===================  ===============  ================  ==================
Stage             Time       Setup at SS          Hold at FF       Hold at FF shift  Other
================  =========  ===================  ===============  ================  ==================
Clock tree        36 s       +21.5 ps, TNS 0      +18.9 ps         +3.0 ps           skew 17.5 ps
Global route      14 s       +15.6 ps, TNS 0      +17.6 ps         -2.3 ps           overflow 0
Detailed route    13 s       +21.0 ps, TNS 0      +19.2 ps         +12.9 ps          0 violations
Finishing         9 s        +21.0 ps, TNS 0      +19.2 ps         +12.9 ps          clock slew 47 ps at TT
GDS               13 s
ECO round         13 s       +21.0 ps             +19.2 ps         +19.2 ps          30 cells changed
================  =========  ===================  ===============  ================  ==================

The shift hold miss after global routing lies on the paths from `scan_in` into the bypass flops. Their input delay counts from a reference register that the constraints pick with both corners loaded, and a fresh run after detailed routing reads +12.9 ps on the same paths.

The first global route overflowed by 7,370 tracks on 4,611 edges, and the router's extra rounds cleared all of it, leaving at most 21% use on any layer. Sign-off's placement, macros, routing, drc, lvs, parasitics and clocks checks passed on the trial layout, with setup slack of +27 ps at SS in every mode but the one below and hold slack of at least +11 ps at FF. Its grid check failed because the configuration names no supply sources yet, and its electrical check because 20 ports reach logic without a buffer.

One constraint was out of reach in the shift mode: the crossing bound of 1,176 ps from `tck` to `clk` also covered the paths from the TAP's bypass mask to `scan_out`, which carry a 4,000 ps output delay, and left them 3,006 ps short. The mask is loaded through the TAP before shifting and holds still while the chains shift, so constraints/shift.sdc now takes exactly those paths out of timing. Setup repair still stays away from the shift mode, whose period is 10 ns.

First placement of the full block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of the full block has 136,224 cells and 28,772 flops, well above the plan's estimate. The clock tree stage took 60 s and left setup at +20.2 ps and hold met in both modes, with 10,043 hold buffers. Global routing then stopped at the gate with an overflow of 77 tracks, 59 of them on M6. All of it lies at the south-east corner of lane ring 0, where about 28 read-data nets of banks 2 and 3 run east to compare logic placed beyond the ring, under the macro through the 4.32 um die margin and over it on M6. Lowering the M6 adjustment to 0.1 left 3 tracks in the same corridor and raised the share of the die above the detailed router's capacity from 0.2% to 2%. The cure belongs to placement, by keeping that logic in its banks' channel, or to the floorplan, by leaving the ring room below.

Two lanes
~~~~~~~~~

At two lanes the same overflow came back, 20 tracks at the bottom corners of the rings and banks. Its cause and cure are in runs/r04: the logic of each macro is held in its channel, the crossbar band above the macro row is placed at lower density, the core is 1.5 times as wide as deep, and buffers that serve a channel join it. The block then went through every stage (runs/r04b_aspect15_gds.rst; the flow now uses 1.8, runs/r04_global_route.rst):

==============  ======  ===================  ===========  ================  ==================================
Stage           Time    Setup at SS          Hold at FF   Hold at FF shift  Other
==============  ======  ===================  ===========  ================  ==================================
Clock tree      45 s    +26.1 ps, TNS 0      +20.0 ps     +6.8 ps           9,836 hold buffers
Global route    25 s    +26.3 ps, TNS 0      +17.2 ps     +11.4 ps          overflow 0
Detailed route  22 s    +28.4 ps, TNS 0      +17.7 ps     +17.7 ps          0 violations
Finishing       13 s    +28.4 ps, TNS 0      +17.7 ps     +17.7 ps          clock slew 51.4 ps at TT
GDS             19 s
==============  ======  ===================  ===========  ================  ==================================

Sign-off's slack and clocks checks passed on that layout, with +37.5 ps of setup at SS and +17.1 ps of hold at FF. Its electrical check found one net at 357 ps of slew against 320 ps, which the flow's own extraction had read under the limit, so the repair at global route now keeps 15% of each slew limit in hand.
