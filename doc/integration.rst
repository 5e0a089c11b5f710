Doorframe-CIM integration notes
===============================

`cim_matcher` is the certificate-chain indicator matcher of one 200GbE port of the TLS inspection chip. It takes the handshake byte stream of up to 64 flows on a 256-bit AXI4-Stream and sends one report per certificate on a 128-bit AXI4-Stream. It is one flat hard block in ASAP7 at 850 MHz, with two lanes and 11 SRAM macros: eight 256x128 hash-table banks, one 64x28 context SRAM and two 256x64 lane rings. Ports, registers and records are given in the interface specification (Doorframe-CIM interface, sections Ports and Registers), and the TAP in the TAP instruction map.

Release 3.1
-----------

Release 3.1 is release 3.0's block with six RTL faults mended and laid out anew at the same outline, pins, bumps and grid, and its views are written anew from that layout (`make handoff`, run r26; `make views-diff` against release 3.0 was not run). Its views read back and the top-level read with two matchers passes at both grades, with a worst port setup of +48.9 ps at `s_axis_tvalid` at 1 GHz and +154.9 ps at 850 MHz. What changes for the neighbours is at `rst_n` (interface, Ports): both stream handshakes come from registers and change only at `clk` edges, `s_axis_tready` falls at the first edge after `rst_n` falls, and a report record whose first beat was taken keeps its second beat offered across `rst_n`. A reset with `trst_n` low, as at a power-up that holds both low, and test mode or BIST select drop a record in progress, so the aggregator discards a partial record then. After a power-up by `rst_n` alone, the first beat offered can be a beat with `m_axis_tlast` left by the power-up state, which the aggregator discards. MBIST_STATUS read right after `rst_n` shows done only with its own March's flags (TAP instruction map, Registers).

Release 3.0
-----------

Release 3.0 is the same block at two speed grades: `clk` at 850 MHz as before, or at 1 GHz in func, capture and mbist (shift and `tck` unchanged). It is one netlist and one layout, made anew from the RTL of release 2.1 against the 1 GHz constraints and signed off at both grades. What the 1 GHz grade asks of the neighbours:

- The stream budgets outside the block are 400 ps for `s_axis_*` and 450 ps for `m_axis_*` (40% and 45% of the cycle, as 470 and 530 ps are at 850 MHz), counted from the mean clock arrival at the block's registers. The neighbours move to the same grade.
- The crossing bounds between `tck` and `clk` and the wire bound of `rst_n` are one functional period of the grade (1,000 ps), not 1,176 ps.
- The constraints in the hand-off are those of both grades: each SDC sources constraints/grade.sdc, which needs the variable `CIM_GRADE` (850 or 1000) in the environment of the timer that reads it and stops without it.
- Macro power for IR at 1 GHz is 3.53, 2.12 and 0.71 mW for the 256x128, 256x64 and 64x28 macros.

Every view changed from release 2.1 except the LEF abstract, the bump table and the derates: the outline, pins, bumps and supply grid are release 2.0's, so the top's floorplan, grid and routing to the block stand. `make views-diff HANDOFF_BASE=...` with release 2.1's hand-off folder (written in run r20 from the same scripts) gives:

===================================  =====================================================================================
View                                 Release 3.0 against release 2.1
===================================  =====================================================================================
cim_matcher.lef                      the same file
cim_matcher.bumps.csv                the same file
constraints/derates.sdc              the same file; the other SDC files take the period and budgets from grade.sdc (new)
cim_matcher.v                        a new netlist: 92,291 instances against 93,250, 86,447 names in both
cim_matcher.scan_chains.tsv          new chains, 16 as before
cim_matcher.gds, spef/\*.spef        new
lib/\*.lib                           the same 1,487 arcs in each functional, capture and MBIST model (1,587 in shift);
                                     largest setup at SS 577.9 to 598.9 ps, hold at SS 132.3 to 165.6 ps,
                                     clock-to-output at SS 907.2 to 829.7 ps (over each table, any slew and load)
===================================  =====================================================================================

The top-level read with two matchers (`make check-top-views` at each grade, section Top-level read) passes in every mode at SS and FF. Its worst port slacks in func, from the same views:

====================  ===================  ===================  ===================  ===================
Port group            1 GHz setup, SS      1 GHz hold, FF       850 MHz setup, SS    850 MHz hold, FF
====================  ===================  ===================  ===================  ===================
stream inputs         +106.0 ps            +39.1 ps             +212.0 ps            +39.1 ps
`s_axis_tready`       +194.2 ps            +80.3 ps             +300.2 ps            +80.3 ps
`m_axis_tready`       +71.8 ps             +52.0 ps             +167.8 ps            +52.0 ps
report outputs        +151.0 ps            +40.2 ps             +247.0 ps            +40.2 ps
====================  ===================  ===================  ===================  ===================

Chip integration takes every view anew and redoes its timing, its GDS merge and its chip-level checks. The function is release 2.1's, so the TAP map, the chain count, MBIST and test time in cycles are unchanged; MBIST at 1 GHz takes 2,567 cycles for the March, 2.57 us.

Release 2.1
-----------

Release 2.1 is release 2.0's layout with a metal-only ECO: the clock gate of each of the 11 SRAM macros takes its enable from the macro's chip-enable net instead of from the net that also opened it in MBIST (design review G-2; the freeze notes list the RTL change). No cell was added, removed, resized or moved, fill and taps are where they were, the clock tree, pins, outline and supply grid are unchanged, and 22 nets were touched: the 11 chip-enable nets, each with one pin more and routed again on M2 to M7, and the 11 former enable nets, each left with its driver alone and no wire. Sign-off's frozen check compared the layout with release 2.0's (cells added, removed, resized and moved all 0, nets rerouted 22). The views of both releases were written by the same scripts (`make views-diff`, run r20):

===================================  =====================================================================================
View                                 Release 2.1 against release 2.0
===================================  =====================================================================================
cim_matcher.lef                      the same file
cim_matcher.bumps.csv                the same file
constraints/\*.sdc                   the same files
cim_matcher.scan_chains.tsv          the same chains; only the comment naming the database differs
cim_matcher.v                        the same instances; the ENA pins of the 11 macro clock gates are on other nets
cim_matcher.gds                      new: the wires of the 22 touched nets
spef/\*.spef                         new: the 22 nets, and coupling on their neighbours
lib/\*.lib                           the same arcs in every model; 1,033 to 1,198 tables per model differ, by at most 6.39 ps at SS, 4.02 ps at TT and 2.61 ps at FF
===================================  =====================================================================================

The largest change in the models is the setup arc of `s_axis_tdata[225]`: the net from its input buffer reads 6.47 fF in release 2.1 against 7.65 fF, and its wires did not change, so the difference is coupling to a neighbour that the ECO rerouted or removed. Every model was read back against its own layout within 0.81 ps (section Hand-off views), and the top-level read (section of that name) gave the figures of release 2.0's views within 0.03 ps at every port group.

Chip integration takes the new GDS, netlist and SPEF, and the new models, and redoes its timing with them, its GDS merge and its chip-level checks (DRC, LVS). The abstract, the bumps, the pins and the constraints are those of release 2.0, so the top's floorplan, grid and routing stand. The ECO changes no function in use: a macro is written or read only at a clock edge with its chip enable, and the gate now passes exactly those edges, in MBIST too. What changes for test is that March C- now opens each macro's gate by its own accesses, so a gate that cannot open fails March C- at that macro and is named in MBIST_STATUS (TAP instruction map).

Outline
-------

The outline is frozen, so the pins, bumps and supply sources stay where the neighbouring blocks expect them while the netlist changes in closure. Release 2.0 gates the clocks of the registers and the SRAMs, which takes the feedback multiplexers of 21,325 register bits out of the netlist, and shrinks the die to keep the starting utilization at 54%. Every pin, bump and supply strap therefore lies elsewhere than in release 1.1 (die 341.280 x 170.640 um). The pin order is still that of the RTL freeze.

=====================  ===============================================
Item                   Value
=====================  ===============================================
Die                    324.432 x 166.320 um (53,960 um2, aspect 1.95), origin at the lower left corner
Core                   315.792 x 157.680 um, 4.32 um inside the die on every side, from (4.320, 4.320) to (320.112, 162.000)
Macro band             the south edge of the core up to y = 88.320 um (the banks are 84 um tall), with the macro row from x = 22.464 to 298.816 um
End columns            full-height rows beside the row, 18.144 um wide on the west (x = 4.320 to 22.464 um) and 21.296 um on the east (x = 298.816 to 320.112 um)
Signal layers          M2 to M7. M8 and M9 carry supply only.
=====================  ===============================================

The ten macros of the row and their channel logic fill the south band, and the crossbar band lies above the row. In the chosen placement the east end column holds the hashing of lane 1, the west column holds the MBIST controller and part of reassembly, whose rest lies in the north-west, and lane 0's hashing sits above the lane rings and in the north band. Ingress and the context SRAM sit under the input pins, the report queue and output registers under the report pins, and the scan bypass flops along the test pins. The floorplan checks hold the starting utilization within a point of the 54% at which the outline was frozen. On this layout it is 54.00% with the spare cells.

Spare cells
~~~~~~~~~~~

The block carries 576 spare cells for metal-only ECOs, in 48 groups of 12. A group holds one TIELOx1, two INVx2, one BUFx2, two NAND2x1, two NOR2x1, one each of AOI22x1, OAI22x1 and AO22x1, and one DFFHQNx1. The groups stand on a grid of 30.24 x 27 um wherever they clear the macros, and two more go up each of the five macro channels. The smaller die clears fewer grid points, so there are 7 groups fewer than in release 1.1. That puts 16 groups in the macro channels, 2 above the lane rings, 10 at the height of the crossbar band and 20 in the north band. No group stands in the end columns beside the banks. The placement rule is in the flow notes (section Spare cells).

Every input of a spare gate is tied to the TIELO of its group, and the gates are dont_touch. The spare flops are clocked by `clk` from a leaf of the tree, with their data tied low and their output open. They stand in no scan chain, and add clock load but no timing path. The cells of group g are named ``spare_<g>_<k>``, its tie cell ``spare_<g>_tie`` and the tie net ``spare_<g>_low``.

The spare cells are ordinary cells of the hand-off netlist (576 ``spare_*`` instances in cim_matcher.v), the SPEF and the GDS, and the abstract covers them with the block's obstructions like every other cell. Their open outputs are among the drivers that the SPEF leaves unannotated (section Hand-off views).

Pins
----

Every signal pin lies on the north or the west edge. Along a stretch from a to b that holds n pins, pin k (counted from 0 at the stretch's west or south end) is placed at a + (k + 1/2)(b - a)/n and moved to the nearest track of its layer (x = 0.012 + 0.048 j on M5, y = 0.012 + 0.048 j on M4). The middle of the die is x = 162.216 um.

===============  ==========  ============  ============  =====  ========  ====================================================================
Stretch          Edge        From (um)     To (um)       Pins   Pitch     Order
===============  ==========  ============  ============  =====  ========  ====================================================================
Input stream     north, M5   x = 4.320     x = 158.216   300    0.513 um  west to east: `s_axis_tready`, `s_axis_tvalid`, `s_axis_tlast`, `s_axis_tuser[0]` to `[2]`, `s_axis_tid[0]` to `[5]`, then for each byte b from 0 to 31 `s_axis_tdata[8b]` to `[8b+7]` followed by `s_axis_tkeep[b]`
Middle           north, M5   x = 158.216   x = 166.216   2      4.000 um  west to east: `clk`, `rst_n`
Report stream    north, M5   x = 166.216   x = 320.112   131    1.175 um  west to east: `m_axis_tready`, `m_axis_tvalid`, `m_axis_tlast`, `m_axis_tdata[0]` to `[127]`
Test             west, M4    y = 92.640    y = 162.000   38     1.825 um  north to south: `tck`, `trst_n`, `tms`, `tdi`, `tdo`, `scan_en`, then `scan_in[i]` and `scan_out[i]` for chain i from 0 to 15
===============  ==========  ============  ============  =====  ========  ====================================================================

The north stretches run from the core's west edge to 4 um west of the middle, over the next 8 um, and on to the core's east edge. The test stretch runs from 4.32 um above the macro band to the core's north edge, so its southernmost pin is `scan_out[15]` and its northernmost `tck`. The single source of this order is flow/pins.tcl.

A north pin is a 0.024 x 0.084 um rectangle on M5 that touches the die edge, and a west pin the same turned on M4. flow/pins_frozen.tsv holds the centre of every pin as the frozen floorplan of release 2.0 placed it, and the floorplan check compares each pin with it. Every pin of the final layout of the views stands at its frozen centre. The pins at the ends of the stretches are:

===================  ====================
Pin                  Centre (um)
===================  ====================
`s_axis_tready`      (4.572, 166.278)
`s_axis_tkeep[31]`   (157.980, 166.278)
`clk`                (160.236, 166.278)
`rst_n`              (164.220, 166.278)
`m_axis_tready`      (166.812, 166.278)
`m_axis_tdata[127]`  (319.548, 166.278)
`tck`                (0.042, 161.100)
`scan_out[15]`       (0.042, 93.564)
===================  ====================

Bumps and supply
----------------

The block has one supply pair, VDD and VSS, which the macros share. We read the chip's bumps as one array on a 50 um pitch, centred on the die, with VDD and VSS in a checkerboard. The die of release 2.0 still takes 7 columns by 4 rows, 14 bumps of each net with 16 um pads, and the nearest bumps of a rail are 70.7 um apart. The pads of the top and bottom rows come within 0.16 um of the die edge. The bump centres are:

=============  ========  ========  =========  =========  =========  =========  =========
y (um)         x 12.216  x 62.216  x 112.216  x 162.216  x 212.216  x 262.216  x 312.216
=============  ========  ========  =========  =========  =========  =========  =========
158.160        VSS       VDD       VSS        VDD        VSS        VDD        VSS
108.160        VDD       VSS       VDD        VSS        VDD        VSS        VDD
58.160         VSS       VDD       VSS        VDD        VSS        VDD        VSS
8.160          VDD       VSS       VDD        VSS        VDD        VSS        VDD
=============  ========  ========  =========  =========  =========  =========  =========

The M8 straps run east to west and the M9 straps north to south. Both are 2 um wide and run in VDD and VSS pairs on an 8.33 um pitch, six pairs to the bump pitch, with a pair centred on every bump row and column. A supply ring of 1.4 um on M8 and M9 runs round the core, with VDD inside and VSS outside, 1 um apart:

=====  ==========================  ==========================
Ring   West and east sides, x      South and north sides, y
=====  ==========================  ==========================
VDD    4.220 and 320.212 um        4.220 and 162.100 um
VSS    1.820 and 322.612 um        1.820 and 164.500 um
=====  ==========================  ==========================

Every strap runs out to the ring of its net, so the VDD straps end at 3.52 um from the die edge and the VSS straps at 1.12 um. Where a strap of the pitch would fall against the inner ring (VSS at y = 6.08 um and VDD at y = 160.24 um on M8, VDD at x = 5.97 um and VSS at x = 318.45 um on M9) the layout has none, so each net has 18 straps on M8 and 37 on M9. The abstract's VDD and VSS pins are the straps and the ring (section Hand-off views).

The floorplan writes the bump table (cim_matcher.bumps.csv in the views) with one line per feed point: net, bump centre, pad size, then the layer and position of the point. A bump feeds every M9 shape of its own net that runs under its pad, at points 4 um apart. The VDD straps stop at the inner ring, so under a pad of the bottom or top row they take three points where the VSS straps take four. At the west edge the VDD bumps feed the ring's west side (x = 4.220 um, just inside the pad edge at 4.216 um) in place of the missing strap. At the east edge the VDD bumps feed the ring's east side as a third shape, while a VSS bump has a single strap under its pad.

============================================  =====  ============================
Bumps                                         Count  Feed points of each bump
============================================  =====  ============================
middle rows, columns 1 to 6 from the west     12     8 (4 on each of 2 shapes)
bottom and top rows, VSS, columns 1 to 6      6      8
bottom and top rows, VDD, columns 1 to 6      6      6 (3 on each of 2 shapes)
east column, VDD (middle and bottom row)      2      12 and 9 (3 shapes)
east column, VSS (middle and top row)         2      4 (1 strap)
============================================  =====  ============================

The table has 209 lines, 105 on VDD and 104 on VSS. Release 1.1 had no ring and its straps ended at their last crossing inside the core, which gave 180. These points are the supply sources of every drop analysis of the block.

Static drop is analysed at SS (0.63 V) for three loads at 1.25 times their power, against 3% of the supply (18.9 mV on each rail), as the IR notes describe. We ran the three loads on the final database of the views (run r18) with its SPEF and the bump table above (scripts/ir_loads.tcl, as `make own-ir OWN_STAGE=final` calls it):

=========  ==========  ================  ================  ======
Load       Power (mW)  VDD drop          VSS drop          Result
=========  ==========  ================  ================  ======
hashing    120.9       9.87 mV (1.57%)   10.03 mV (1.59%)  pass
shift      19.4        1.74 mV (0.28%)   1.71 mV (0.27%)   pass
mbist      87.3        7.26 mV (1.15%)   8.42 mV (1.34%)   pass
=========  ==========  ================  ================  ======

The hashing and MBIST figures rest on the macros' estimated power (35.3 mW of it at 1.25). Run r16, with VSS as the inner ring, read 10.66 mV (1.69%) on VDD for hashing, at the VDD pins of the context SRAM, and sign-off's IR check read 7.83 mV (1.12%) there. The ring was swapped for that reason. The worst pins, drop maps and the context SRAM's connection are in Doorframe-CIM static IR drop (sections Results, Context SRAM supply and Release 2.0).

Power
~~~~~

Sign-off's power on its own workload is 51.4 mW for release 2.0 (run r16), against 95.3 mW for release 1.1 and the goal of at most 80 mW:

=====================================  ==========  ==========
Part                                   r11, 1.1    r16, 2.0
=====================================  ==========  ==========
Macros, sign-off's estimate (mW)       28.20       28.20
Macros, Liberty (mW)                   26.67       2.69
Registers (mW)                         24.90       7.92
Clock tree and clock gates (mW)        10.73       8.54
Other logic (mW)                       4.75        4.02
Total (mW)                             95.26       51.37
=====================================  ==========  ==========

The macros' Liberty power falls because a macro is now clocked only when it is accessed (section Clock gating). The kit's stand-in views charge it at every clock edge, so 24.0 mW of the saving rests on the macro model, and real SRAMs may draw otherwise. Run r16 was made on the same synthesized netlist and placement draw as the views, before the ring swap, and its power was not repeated on the layout of the views.

Clocks and resets
-----------------

==========  ======================  =============================================================
Clock       Period                  Notes
==========  ======================  =============================================================
`clk`       1.176 ns (850 MHz)      10 ns in scan shift, 1.176 ns in capture and MBIST
`tck`       20 ns (50 MHz)          asynchronous to `clk`
==========  ======================  =============================================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Every path between `clk` and `tck` either passes a synchronizer or is held still while the other side reads it, and each such crossing is bounded at 1,176 ps without hold checks.

=========  ========  ==============  ====================================================================
Reset      Domain    Minimum length  Effect
=========  ========  ==============  ====================================================================
`rst_n`    `clk`     8 `clk` cycles  asserted asynchronously and released through a two-flop synchronizer. Clears the `clk` logic, after which the contexts and the table are initialized (256 cycles) before `s_axis_tready` rises.
`trst_n`   `tck`     1 `tck` period  TAP to Test-Logic-Reset, IDCODE selected, TAP registers cleared. It leaves the `clk` logic alone unless test mode or BIST select was set.
=========  ========  ==============  ====================================================================

`rst_n` does not touch the TAP. Both inputs carry only a wire bound (1,176 ps for `rst_n`, 10 ns for `trst_n`) and no hold check.

Clock gating
~~~~~~~~~~~~

From release 2.0 nearly every register and every macro stands behind a clock gate. Each gate is the kit's integrated clock gate, whose latch is open while the clock is low.

=============  =====  ======================================  ==========================================
Gate           Count  Enable                                  Clocks
=============  =====  ======================================  ==========================================
Lane gate      2      the lane is busy                        the lane's gated units
Macro gate     11     an access (the macro's chip enable)     one macro's clock pin
Register gate  1,444  the load enable of 8 to 16 registers    21,325 register bits in all
=============  =====  ======================================  ==========================================

Every gate's test enable is `scan_en`. While it is high every gate is open, so every register and macro sees every clock edge in shift, as in release 1.1. Test mode no longer opens the lane gates. In capture `scan_en` is low, and the lane and register gates follow their functional enables. `scan_en` must be held low in functional and MBIST operation. We traced the test enable of each of the 1,457 gates in the final database back to the `scan_en` port, through buffers and an even number of inverters.

A macro is clocked only in a cycle with an access, in function and in MBIST alike, and in shift (release 2.0 also clocked it in every cycle while its collar ran BIST). In any other cycle its clock pin sees no edge, which a top-level power or IR analysis of the macro views must take into account. The stream registers at the ports are not gated, so no port path starts or ends at a gate's earlier clock edge, and the port budgets are those of release 1.1.

A chain takes a lockup latch wherever it moves between the branches of the two lane gates or between clock domains, two in all. A register gate is a leaf of its branch and is open in shift, so a chain passes between register gates without a latch. The chains keep the registers of each gate together, and sign-off times every hop for hold in shift mode at FF.

Port budgets by mode
--------------------

The constraints are one file per mode (func.sdc, shift.sdc, capture.sdc, mbist.sdc), each of which reads clocks.sdc, ports.sdc and derates.sdc. The budgets are the time outside the block. They count from the mean clock arrival at the block's registers, so the top balances its own registers against the block's, with the edge at the `clk` pin ahead by the block's insertion delay.

=====================================  ==========  ===============  ================================================
Ports                                  Clock       Outside, max     Inside the block
=====================================  ==========  ===============  ================================================
`s_axis_*` inputs                      `clk`       470 ps           straight into registers
`s_axis_tready`                        `clk`       470 ps           straight from a register
`m_axis_tready`                        `clk`       530 ps           load enable of the output registers, 611 ps before derate
`m_axis_*` outputs                     `clk`       530 ps           straight from registers
`tms`, `tdi`                           `tck`       8 ns             into the controller at the rising edge
`tdo`                                  `tck`       8 ns             launched at the falling edge, so 2 ns are left inside
`scan_in`, `scan_en`, `scan_out`       `clk`       4 ns             timed in shift mode only
=====================================  ==========  ===============  ================================================

Every minimum delay is 0. The constraints assume a BUFx4_ASAP7_75t_R at each input and 10 fF at each output, and hold every output to a 100 ps transition. ports.sdc sources the port-budget procedure of the sign-off environment (`at_mean_arrival`), which must be present where the constraints are read.

=========  ========  ==============================================  ====================================================
Mode       `clk`     Held by case analysis                           Left out of timing
=========  ========  ==============================================  ====================================================
func       1.176 ns  test mode 0, BIST select 0, `scan_en` 0         `scan_in`, `scan_out`
shift      10 ns     test mode 1                                     the bypass mask's paths to `scan_out`
capture    1.176 ns  test mode 1, `scan_en` 0                        `scan_in`, `scan_out`
mbist      1.176 ns  BIST select 1                                   `scan_en`, `scan_in`, `scan_out`
=========  ========  ==============================================  ====================================================

Each mode times the streams and the TAP with the budgets above. The case analysis on test mode and BIST select sits on the named drivers `u_tap.test_mode_drv` and `u_tap.bist_select_drv`.

Timing model
------------

There is a functional model at each corner and a model of each test mode (shift, capture and MBIST) at SS and FF, one Liberty file each. The top uses the functional models to time its paths to the block's stream ports and TAP pins, the shift models to time the test rail, and the capture and MBIST models for those modes:

=======  ========  ===========  =================================  ===================================
Corner   Supply    Temperature  Use at the block                   Models
=======  ========  ===========  =================================  ===================================
SS       0.63 V    100 C        setup and hold                     functional, shift, capture, MBIST
TT       0.70 V    25 C         clock slew                         functional
FF       0.77 V    0 C          hold                               functional, shift, capture, MBIST
=======  ========  ===========  =================================  ===================================

The notes below hold for every model.

- The macros have a typical view only, and it serves in every corner.
- Each model was written from a copy of its mode's constraints without `set_driving_cell`, which would otherwise be folded into every arc from an input. The top gives its own drivers.
- The setup and hold arcs of the inputs hold the block's derates (5% on cells and nets, 10% on the macros). The delay arcs (clock to output and clock tree) hold none, so the top's cell derate applies to them as in flat timing. The top must not derate the check arcs a second time.
- An output's tables are indexed by the total capacitance of its net. The model gives the pin the capacitance of the block's own wire to it (up to 1.8 fF), which the top's timer adds to the load.
- The block's clock insertion delay is held as minimum and maximum clock tree paths from `clk` and `tck`, with a second pair for the `tck` registers behind an inversion. In the SS model, for a sharp rising edge at the pin, the registers' clock arrives 236 to 314 ps after `clk` and 197 to 213 ps after `tck`, and the top's tree must allow for it. The clock of the gated registers passes one or two clock gates on the way. The registers at the ports see it 247 to 267 ps after `clk` (257.9 ps on average) and 197 to 205 ps after `tck`. With an ideal clock at the top, the timer takes the insertion delay off the clock-to-output arcs.
- The model writer leaves out exceptions with -to or -through. The views therefore take out every arc whose port the block does not time from or to the arc's clock in the model's mode. In the functional models these are the 64 timing groups of `scan_out` (early and late, from `clk` and from `tck`), which that mode leaves untimed. The writer gives `scan_in`, `scan_en` and `s_axis_tlast` (which nothing reads) no arcs in that mode.
- `rst_n` and `trst_n` carry setup arcs derived as for synchronous inputs, while the block bounds them only with set_max_delay (1,176 ps and 10 ns, clock latency ignored). The top bounds them with its own constraints, and the view check does not compare these arcs.

Shift models
~~~~~~~~~~~~

The shift models (library names `cim_matcher_shift_SS` and `cim_matcher_shift_FF`) time the block as the chip's test rail sees it while the chains shift. They are written from shift.sdc, with `clk` at 10 ns, test mode held at 1 and `scan_en` free. Each is written in a session of its own and reads the SPEF of its corner, as written by the functional session. Beside the arcs of the functional models, they hold:

==============  ====================================  ==========================================================================
Port            Arcs                                  Paths in the block
==============  ====================================  ==========================================================================
`scan_in[i]`    setup and hold at `clk`               into the first element of chain i and into its bypass flop
`scan_en`       setup and hold at `clk`               through its buffer tree to the scan enable of every scan flop and the test enable of every clock gate
`scan_out[i]`   clock to output from `clk`            early from the bypass flop, late from the last element of the chain, each through the bypass mux and an output buffer
==============  ====================================  ==========================================================================

Their other arcs (stream ports, TAP pins and clock tree paths) agree with the functional model of the same corner within 0.02 ps at SS and 0.01 ps at FF, and so does the insertion delay of both clocks.

shift.sdc holds the bypass mask's paths to `scan_out` false, since the TAP loads the mask before shifting starts and it holds still while the chains shift. That exception has -to, so the writer leaves it out and gives each `scan_out` an early and a late arc from the falling edge of `tck`, which launches the mask. The block does not time these paths, so the views take out those 32 timing groups, and the top must hold the mask's paths to the rail false as well.

The hops from flop to flop inside the chains are not in the models. The flow repairs their hold in shift mode, and the block's sign-off times them.

Capture and MBIST models
~~~~~~~~~~~~~~~~~~~~~~~~

The capture models (`cim_matcher_capture_SS` and `cim_matcher_capture_FF`) and the MBIST models (`cim_matcher_mbist_SS` and `cim_matcher_mbist_FF`) are written as the shift models are, from capture.sdc and mbist.sdc without `set_driving_cell`, each in a session of its own on the SPEF of its corner. Both modes run `clk` at the functional period. Capture holds test mode at 1 and `scan_en` at 0, and MBIST holds BIST select at 1 with no path from `scan_en`. Neither mode times `scan_in` or `scan_out` (section Port budgets by mode), so the writer gives `scan_in` and `scan_en` no arcs, and the views take out the 64 timing groups of `scan_out` as in the functional models.

Capture and MBIST change nothing on the paths from and to the ports. Both models hold exactly the arcs of the functional model, and each of their 1,744 tables agrees with the functional model of the same corner within 0.02 ps at SS and 0.01 ps at FF. The largest difference is on the late clock-to-output arc of `m_axis_tdata[75]` at SS and on the `tck` clock tree path behind the inversion at FF. A top may therefore time capture and MBIST with the functional models, but the hand-off carries all four so that each mode reads a model of its own constraints.

`make check-views` reads each model back against the final database in its own mode, as for the other models. On the final layout in build/cim_matcher, whose view check repeated every figure of run r18 (section Hand-off views), every check passed:

=====================================  ==========  ==========  ==========  ==========
Figure                                 capture SS  capture FF  mbist SS    mbist FF
=====================================  ==========  ==========  ==========  ==========
Check arcs compared                    1,204       1,204       1,204       1,204
Worst check arc deviation (ps)         0.01        0.01        0.01        0.01
Delay arcs compared                    540         540         540         540
Worst delay arc deviation (ps)         0.80        0.61        0.80        0.61
=====================================  ==========  ==========  ==========  ==========

The worst delay arcs are the late clock-to-output arcs of `m_axis_tdata[41]` at SS and `m_axis_tdata[48]` at FF. `make check-views-bad` also delays the setup arc of `m_axis_tready` in the capture SS model and the setup arc of `tdi` in the MBIST FF model by 5 ps, and the check failed on the two tables of each delayed arc alone.

Test access
-----------

The test pins sit on the west edge, where the chip's test rail runs. Scan runs in 16 chains from `scan_in[i]` to `scan_out[i]`, each of which can be bypassed through a single flop. The TAP sets test mode and the bypass mask and runs memory BIST. Its instructions, registers and sequences are in the TAP instruction map.

Scan chains
~~~~~~~~~~~

Every `clk` flop is a scan flop apart from the TAP, the synchronizers, the test reset stages in `cim_reset`, the per-chain bypass flops and the 48 spare flops. The two functional reset stages are scanned so that capture can control the reset. A lockup latch (a DLL cell), which adds no shift cycle, stands wherever a chain moves between the branches of the lane gates or between clock domains (section Clock gating). The chains of the final layout of release 2.0, from the chain order file of `make handoff` on that layout (run r18), are:

.. Written by scripts/chain_table.py from cim_matcher.scan_chains.tsv.

=====  =====  ==============  ======================================================  ====================================================
Chain  Flops  Lockup latches  First element (at scan_in)                              Last element (before scan_out)
=====  =====  ==============  ======================================================  ====================================================
0      1,457  0               ``u_report.entry[14][215]$_DFFE_PP_``                   ``u_reassembly.queue[605]$_DFFE_PP_``
1      1,457  0               ``u_report.m_axis_tdata[103]$_DFFE_PP_``                ``u_reassembly.queue[144]$_DFFE_PP_``
2      1,457  0               ``u_reassembly.queue[156]$_DFFE_PP_``                   ``u_report.entry[14][208]$_DFFE_PP_``
3      1,457  0               ``u_report.entry[10][114]$_DFFE_PP_``                   ``u_reassembly.reports[138]$_DFFE_PP_``
4      1,457  0               ``u_reassembly.queue[607]$_DFFE_PP_``                   ``u_report.entry[10][124]$_DFFE_PP_``
5      1,457  0               ``u_config.state[1]$_DFFE_PP_``                         ``u_xbar.lookup_rsp[51]$_DFF_P_``
6      1,456  0               ``g_lane[0].u_lane.u_sha256.round_key[3]$_DFFE_PP_``    ``g_lane[0].u_lane.u_sha256.w[12][15]$_DFFE_PP_``
7      1,456  0               ``g_lane[1].u_lane.u_lookup.hits[81]$_DFFE_PP_``        ``g_lane[1].u_lane.u_sha256.w[0][16]$_DFFE_PP_``
8      1,457  0               ``u_xbar.lookup_rsp[7]$_DFF_P_``                        ``u_xbar.bank_tag_q[6][13]$_DFFE_PP_``
9      1,457  0               ``u_xbar.bank_tag_q[6][8]$_DFFE_PP_``                   ``g_bank[3].u_bank.addr_q[4]$_DFFE_PP_``
10     1,456  0               ``g_bank[3].u_bank.addr_q[3]$_DFFE_PP_``                ``g_bank[2].u_bank.word_q[53]$_DFFE_PP_``
11     1,456  0               ``g_lane[0].u_lane.u_sha256.w[12][7]$_DFFE_PP_``        ``g_lane[0].u_lane.u_sha256.w[4][25]$_DFFE_PP_``
12     1,456  0               ``g_lane[1].u_lane.u_reader.prefetch[2][7]$_DFFE_PP_``  ``g_lane[1].u_lane.u_sha256.w[11][14]$_DFFE_PP_``
13     1,456  1               ``g_lane[0].u_lane.u_sha256.w[4][26]$_DFFE_PP_``        ``g_lane[1].u_lane.u_lookup.hits[83]$_DFFE_PP_``
14     1,456  0               ``g_bank[2].u_bank.word_q[56]$_DFFE_PP_``               ``g_bank[6].u_bank.word_q[45]$_DFFE_PP_``
15     1,456  1               ``g_bank[6].u_bank.word_q[38]$_DFFE_PP_``               ``g_lane[0].u_lane.u_sha256.round_key[0]$_DFFE_PP_``
=====  =====  ==============  ======================================================  ====================================================

scripts/chain_table.py writes the table from the chain order file. The chains hold 23,304 scan flops and 2 lockup latches in all, as in release 1.1.

The scan flops have only an inverted output, so the bit inverts at each flop and its polarity alternates along a chain. Lockup latches do not invert.

The chain order file is traced in the final database from each `scan_in` port through buffers and inverters to its `scan_out` port. `make handoff-views` stops with an error unless the trace gives the same elements, in the same order and with the same polarity, as the chains stitched at placement. Lines that begin with # name the generator and the fields. The other lines are tab-separated and of two kinds. The line of a chain begins with the word chain, followed by these fields:

============  ======================================================================
Field         Contents
============  ======================================================================
chain         chain number, 0 to 15
scan_in       input port of the chain
scan_out      output port of the chain
length        flops in the chain, which is the number of shift cycles
lockups       lockup latches in the chain
inverted      1 where the bit at `scan_out` is the complement of the bit shifted in
============  ======================================================================

A line for each element follows, in shift order:

============  ======================================================================
Field         Contents
============  ======================================================================
chain         chain number, 0 to 15
index         position from `scan_in`, from 0
kind          flop, lockup (a DLL latch between clock branches) or output (the last line of the chain, at `scan_out`)
cell          library cell in the final netlist, or - for the output
instance      flat instance name as in the netlist, or the `scan_out` bit
inverted      1 where the bit at this element is the complement of the bit shifted in
clock_net     clock-tree leaf net at the clock pin of the element
clock_branch  port:clk, or gate: followed by the clock gate above the leaf
clock_edge    rise for a scan flop, low for a lockup latch (open while its clock is low)
============  ======================================================================

A pattern goes as follows:

1. Load SCAN_CONFIG with test mode 1 and the bypass mask. Test mode holds the functional reset.
2. Shift with `scan_en` high, which opens every clock gate, and `clk` at 10 ns, driving and sampling the scan ports 4 ns after the rising edge. A chain whose bypass bit is set is one flop long and does not invert.
3. Capture with `scan_en` low at the functional period. The clock gates then follow their enables.
4. Clear test mode. The `clk` logic is then reset and the memories are initialized as after `rst_n`.

Memory BIST
~~~~~~~~~~~

March C- runs over all 11 macros at once. The tester loads MBIST_CONTROL with select, then with select and run, polls MBIST_STATUS for done, reads the fail flags and first failing addresses in the same scan, and clears MBIST_CONTROL. The sequences and the register layout are in the TAP instruction map (sections Memory BIST and Registers). The March takes 2,567 `clk` cycles from the start seen in `clk` to done.

Test time
~~~~~~~~~

On the chip's test rails the blocks are daisy-chained, and a block whose test is done, or that waits its turn, is bypassed while the others go on (A Novel Test Time Reduction Algorithm for Test Architecture Design for Core-Based System Chips, section 2, Prior Work, and section 4, Experimental Results). Our 16 chains take 16 rail wires. While the block is tested a pattern takes as many shift cycles as its longest chain, and while it is bypassed each wire passes through one bypass flop.

scripts/test_time.py reads the chain order file and the MBIST cycle count and prints the figures. For the final layout of release 2.0 (run r18)::

  python3 scripts/test_time.py build/handoff/cim_matcher.scan_chains.tsv --mbist-cycles 2567

===========================================  ===========  =====================
Figure                                       Cycles       Time
===========================================  ===========  =====================
Shift per pattern, block tested              1,457        14.570 us at 100 MHz
Shift per pattern, every chain bypassed      1            0.010 us at 100 MHz
MBIST, March C- from start to done           2,567        3.020 us at 850 MHz
MBIST as the bench's `mbist` run drives it   4,981        5.860 us at 850 MHz
===========================================  ===========  =====================

Capture cycles come on top of the shift cycles. The March figure is counted from the controller's sequence (TAP instruction map, section Duration). The last row is the `mbist` run of the sign-off on the final netlist of run r16, in gate-level simulation, and its count is the same as in releases 1.0 and 1.1. It holds the TAP scans at 20 ns, the polls and the reading of MBIST_STATUS.

Hand-off views
--------------

`make handoff` brings the layout up to date, writes the views from the final database into build/handoff/, checks them against it and reads them under a small top (section Top-level read). `make handoff-views` and `make check-views` do either step on the final database as it stands, into the folder that HANDOFF names. The abstract, the netlist and the chain order come from one layout-tool session. Each timing model is written in a session of its own, because with several corners loaded every model takes the slow corner's clock-to-output, which in the fast model would hide hold misses at the top.

===================================  ==========================================================================
File                                 Contents
===================================  ==========================================================================
cim_matcher.gds                      the layout
cim_matcher.lef                      abstract: size, signal pins, supply pins on the M8 and M9 straps and ring, obstructions on M1 to M7
cim_matcher.v                        final netlist with the scan chains, flat, without fillers, taps and decaps
lib/cim_matcher_{SS,TT,FF}.lib       timing model of the functional mode, one corner each
lib/cim_matcher_shift_{SS,FF}.lib    timing model of the shift mode, one corner each
lib/cim_matcher_capture_{SS,FF}.lib  timing model of the capture mode, one corner each
lib/cim_matcher_mbist_{SS,FF}.lib    timing model of the MBIST mode, one corner each
spef/cim_matcher_{SS,TT,FF}.spef     parasitics of the final netlist
constraints/\*.sdc                   the block's constraints: func, shift, capture and mbist, which read clocks, ports and derates
cim_matcher.scan_chains.tsv          scan chain order, traced in the final database
cim_matcher.bumps.csv                bump sites and the feed points of the drop analysis
work/                                logs, the tool's own abstract, the constraints from which the models were written, the tables of arcs compared by the view check (arcs_SS.tsv, arcs_shift_SS.tsv and so on) and the logs of the top-level read (top_func_SS.log and so on)
===================================  ==========================================================================

The abstract has 473 pins, the 471 signal pins on their own layers (M4 on the west edge, M5 on the north edge) and VDD and VSS. The VDD and VSS pins are the M8 and M9 straps and the ring of each net, where the grid of the top and the bumps land. Each net has 20 shapes on M8 and 39 on M9, of which two on each layer are its ring. Obstructions cover the whole block on M1 to M7, since signals are routed up to M7, and there are none on M8 and M9. The top must not route signals over the block, and a top wire on M8 or M9 over it must be of the net of the strap it touches.

The netlist and the SPEF use the same flat names. The SPEF annotates every driver of the netlist except the 532 outputs that drive nothing, which are those of the 528 spare gates and flops and 4 full-adder carry outputs (CON). ASAP7 has one RC set, so the three SPEF files are the same extraction. Each is written in a session of its own, and the extraction does not repeat exactly, so a few nets differ between the files in the order and number of their nodes and in the last digit of some values. In the views of release 2.0, 70 of the 95,795 annotated nets differ between the three files. Every net keeps its total capacitance, 4 nets gain or lose one node and one segment, and the largest change is 0.04% of the resistance of one net. `make handoff` does not copy the TAP instruction map or the static IR drop notes, which go to integration with the repository's documents.

`make check-views` reads each view once against the final database. It checks:

- the size, pins, supply straps and ring of the abstract against the DEF, and its obstructions against the signal layers
- the ports of the netlist, its instances with their cells and its number of nets against the database
- the chain order against the netlist, element by element, with the cell, clock net and polarity of each element
- the arcs of each model against the block's own timing at its ports, with the constraints of the model's mode in the same corner, within 1 ps or 1%, whichever is larger
- that each model has arcs for every port and clock that the block times in that mode
- the annotation and worst slacks of each SPEF against the flow's extraction (no more unannotated drivers, slacks within 1 ps), once for each corner, with the functional model
- that the constraints of every mode read without a query that matches nothing

Both the models and the check take each input of a gate on its own, as sign-off's timer does. With the layout tool's default, which times inputs on one net as switching together, the hold arcs of `m_axis_tready` were 1.1 to 2.1 ps more pessimistic than the block on the final layout of release 1.0 (run r07), and the check failed.

The views of the final layout of release 2.0 (run r18) come from `make handoff` on that layout, which also proved the hand-off netlist equal to the RTL with `scan_en` held at 0. Every check passed, with these figures. The SPEF slacks are the worst of the functional mode at each corner.

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 SS          TT          FF          shift SS    shift FF
=====================================  ==========  ==========  ==========  ==========  ==========
Check arcs compared                    1,204       1,204       1,204       1,272       1,272
Worst check arc deviation (ps)         0.01        0.01        0.01        0.01        0.01
Delay arcs compared                    540         540         540         604         604
Worst delay arc deviation (ps)         0.80        0.72        0.61        1.51        0.70
Worst setup slack with the SPEF (ps)   +66.20      +289.63     +370.73     n/a         n/a
Worst hold slack with the SPEF (ps)    +44.59      +29.81      +18.62      n/a         n/a
=====================================  ==========  ==========  ==========  ==========  ==========

An arc counts once for each of its tables (rise and fall). The shift models add 68 check arcs (`scan_in` and `scan_en`) and 64 delay arcs (`scan_out`). The worst delay deviations are on late clock-to-output arcs, which the models give up to 1.51 ps (shift SS, `scan_out[12]`) above the block on the long `scan_out` paths (about 830 ps) and up to 0.80 ps above it on `m_axis_tdata` (SS). Early arcs lie up to 0.55 ps below the block. No late arc lies below the block, so the only deviations on the unsafe side are early arcs up to 0.04 ps above it. The three tables of `rst_n` and `trst_n` in each model were not compared (section Timing model).

`make check-views-bad` moves pin `clk` of the abstract by 0.864 um, delays the setup arc of `s_axis_tvalid` in the SS model by 5 ps, and delays the setup arc of `scan_in[3]` in the shift SS model by 5 ps. The check must then fail on the moved pin alone and on the two tables of each delayed arc alone, and it did so on the views of release 2.0. In two further runs outside make on the views of release 1.0, the shift SS check failed on the model as the writer left it, on each table of the 32 timing groups from `tck`, and on a model without the arcs of `scan_out[0]`, on that port alone.

Top-level read
--------------

`make check-top-views` reads the views under a small top, as the chip's integration will. The top is the netlist tests/cases/top_two_matchers.v, which holds the chip's two matchers, `port0` and `port1`, under one `clk` and one `tck`. Every other port of each matcher goes to a top port of its own (`port0_s_axis_tdata` and so on). Each session reads the kit's cells of one corner, the hand-off abstract and one model, links the top and times, at both matchers, every port that the model's mode times. The functional, shift, capture and MBIST models are read at SS and at FF, eight sessions in all, and each writes work/top_<mode>_<corner>.log in the hand-off folder.

The top is constrained as the block's ports are:

- `clk` at 1,176 ps (10 ns in shift) and `tck` at 20 ns on the clock ports, propagated, with 35 ps of setup and 8 ps of hold uncertainty
- a BUFx4_ASAP7_75t_R at every input, the clock ports included, and 10 fF at every output
- 5% derates on cell and net delays, which reach the model's delay arcs and leave its check arcs alone
- the budgets of section Port budgets by mode as input and output delays, with every minimum at 0, on the ports that the mode times. `s_axis_tlast` reaches no register and has no arc, and the resets carry only a wire bound, so neither is timed.

The budgets count from the mean clock arrival at the block's registers. The top's own registers therefore stand on virtual clocks that lag the clock port by the block's insertion delay, taken midway between the model's shortest and longest clock tree path, with 0.95 times that lag early and 1.05 times late. We do not time the top with ideal clocks, because the layout tool then takes the longest insertion delay off the clock-to-output arcs and the shortest off the check arcs, which flatters both by up to the spread of the tree (80 ps for `clk` at SS). The clock ports drive both matchers through one buffer, so the edge at their pins is slower (75 to 79 ps at SS) and the tree longer than for the sharp edge of section Timing model:

======  =====  =========================  =========
Corner  Clock  Shortest to longest (ps)   Lag (ps)
======  =====  =========================  =========
SS      `clk`  285.0 to 365.0             325.0
SS      `tck`  218.2 to 236.9             227.5
FF      `clk`  163.6 to 216.9             190.2
FF      `tck`  139.0 to 147.3             143.1
======  =====  =========================  =========

The check prints one line for each finding and a PASS or FAIL line for each session. It fails on:

- a pin that is in the abstract or the model but not in the other, and a top port that reaches no pin of a matcher. The layout tool links such a top with a warning and leaves the connection out.
- a port that the budgets time where the model has no setup arc or no hold arc
- a negative setup or hold slack at any port
- a view that is missing or does not read, and a session that ends without its PASS line

We ran `make handoff-views check-views check-top-views` with HANDOFF=build/views_dev and LAYOUT_THREADS=4 on the final layout in build/cim_matcher, whose view check repeated every figure of run r18, and every session passed. The worst slacks of each port group over both matchers were as follows, in ps. In brackets is the block's own worst slack of the group, from its flat timing of the final database with the SPEF and the mode's constraints, in a session outside make.

============================  =====================  =====================  =====================  =====================
Ports                         SS setup               SS hold                FF setup               FF hold
============================  =====================  =====================  =====================  =====================
`s_axis_*` inputs             128.23 (121.26)        121.55 (107.87)        369.62 (374.25)        51.32 (41.20)
`s_axis_tready`               237.06 (231.67)        156.80 (157.44)        446.94 (446.63)        65.14 (79.24)
`m_axis_tready`               138.00 (131.10)        126.13 (112.45)        362.05 (366.70)        65.65 (55.53)
`m_axis_*` outputs            184.41 (179.02)        120.69 (121.07)        376.12 (375.78)        47.72 (58.27)
`tms`, `tdi`                  11,560.82 (11,561.13)  111.71 (107.55)        11,768.96 (11,768.15)  47.99 (44.67)
`tdo`                         1,671.73 (1,677.43)    10,192.56 (10,201.79)  1,820.68 (1,824.19)    10,084.58 (10,090.04)
`scan_in`, `scan_en` (shift)  4,230.43 (4,223.55)    101.95 (88.29)         5,074.93 (5,079.57)    40.71 (30.59)
`scan_out` (shift)            5,345.18 (5,360.56)    114.41 (114.79)        5,639.31 (5,633.28)    44.99 (58.93)
============================  =====================  =====================  =====================  =====================

The capture and MBIST sessions gave the functional figures within 0.01 ps. The shift sessions gave the same hold slacks at the stream and TAP ports, and setup slacks at the `clk` ports 8,824 ps longer, by the longer period. The top's slacks lie within 15.4 ps of the block's own, on either side. Its clock reaches the matchers through one buffer with a slower edge, and its lag is the middle of the tree, not the mean of the registers from which the budgets count. The read is therefore a check of the views and the budgets, while the block's timing rests on its sign-off. Note that the top's hold slacks at the inputs are up to 13.7 ps larger than the block's (`s_axis_tkeep[22]` and `m_axis_tready` at SS).

`make check-top-views-bad` damages one view at a time and runs the functional SS session on it: a model without the setup arc of `s_axis_tvalid`, an abstract without pin `m_axis_tvalid`, and a model whose setup arc of `m_axis_tready` is 1 ns late. The check must fail on each for that reason alone, at both matchers, and it did::

  TOP-VIEWS-FAIL func_SS port0_s_axis_tvalid: the model has no setup arc for it
  TOP-VIEWS-FAIL func_SS port1_s_axis_tvalid: the model has no setup arc for it
  TOP-VIEWS FAIL func_SS
  TOP-VIEWS-FAIL func_SS link: port0/m_axis_tvalid is in the model, not in the abstract
  TOP-VIEWS-FAIL func_SS link: port1/m_axis_tvalid is in the model, not in the abstract
  TOP-VIEWS FAIL func_SS
  TOP-VIEWS-FAIL func_SS port0_m_axis_tready: setup slack -862.00 ps
  TOP-VIEWS-FAIL func_SS port1_m_axis_tready: setup slack -862.00 ps
  TOP-VIEWS FAIL func_SS

Checked and not checked
-----------------------

- The TAP sequences, the bypass masks and memory BIST passed in the bench's `mbist` and `resets` runs, on the RTL and in gate-level simulation of the synthesized and the final netlist, in the sign-off of release 2.0 (run r16). Both `mbist_fault` runs passed there too: a stuck bit in every macro of each of the three kinds was flagged and its row located through MBIST_STATUS.
- The scan shift check passed through all 16 chains under the masks 0x0000, 0xFFFF, 0x5555 and 0xAAAA on the final netlist of run r16, and so did the capture-then-exit check in 8 seeds.
- Run r16 is the layout before the ring swap, made from the same synthesized netlist and placement draw. The sign-off, power and bench figures above were not repeated on the layout of the views. On that layout `make handoff` (run r18) ran the view check and the equivalence with the RTL, and for these notes we ran the drop analysis, the target figures of scripts/targets.tcl (utilization and port register arrivals) and the trace of the clock gates' test enables, with their output kept outside the build folder.
- Release 2.0: the chip-enable leg of a macro clock gate was tested neither by capture, which cannot observe the macro's clock pin, nor by MBIST, which held the gate open, so a gate stuck closed would pass production test (design review G-2). From release 2.1 March C- opens the gate by its own accesses. Sign-off's faults check holds a gate closed in the final netlist at a bank, a lane ring and the context SRAM, and gate-level MBIST must then fail and name that macro (run r20, and the whole sign-off runs of release 2.1).
- The bench runs in gate-level simulation take zero delays. Timing rests on sign-off's static checks.
- The views were written from the final database of the frozen outline and read back against it (section Hand-off views). The only top that has read the abstract and the models is the small one of the top-level read, which has no tree, no wires and no registers of its own.
- The drop figures of the hashing and MBIST loads rest on estimated macro power (Doorframe-CIM static IR drop, section Macro power).
- The SRAMs are the kit's stand-in macros. They have a typical view only, and the GDS holds them as empty cells with their LEF pins.
- There is a single RC corner, so the SPEF files carry no RC spread.
