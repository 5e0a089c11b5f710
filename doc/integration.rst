Doorframe-CIM integration notes
===============================

`cim_matcher` is the certificate-chain indicator matcher of one 200GbE port of the TLS inspection chip. It takes the handshake byte stream of up to 64 flows on a 256-bit AXI4-Stream and sends one report per certificate on a 128-bit AXI4-Stream. It is one flat hard block in ASAP7 at 850 MHz, with two lanes and 11 SRAM macros: eight 256x128 hash-table banks, one 64x28 context SRAM and two 256x64 lane rings. Ports, registers and records are given in the interface specification (Doorframe-CIM interface, sections Ports and Registers), and the TAP in the TAP instruction map.

Outline
-------

The outline is frozen, so the pins, bumps and supply sources stay where the neighbouring blocks expect them while the netlist changes in closure. Release 1.1 moves the block to a die twice as wide as deep, which fits its slot in the chip, so every pin, bump and supply strap lies elsewhere than in release 1.0. The pin order is still that of the RTL freeze.

=====================  ===============================================
Item                   Value
=====================  ===============================================
Die                    341.280 x 170.640 um (58,236 um2), origin at the lower left corner
Core                   332.640 x 162.000 um, 4.32 um inside the die on every side, from (4.320, 4.320) to (336.960, 166.320)
Macro band             the south edge of the core up to y = 88.320 um (the banks are 84 um tall), with the macro row from x = 31.104 to 307.456 um
Signal layers          M2 to M7. M8 and M9 carry supply only.
=====================  ===============================================

The ten macros of the row and their channel logic fill the south band. A column of full-height rows at each end of the row holds the hashing of the lane on its side, and the crossbar band lies above the row. Ingress, reassembly and the context SRAM sit under the input pins, the report queue and output registers under the report pins, and the MBIST controller and the scan bypass flops near the test pins. The floorplan checks hold the starting utilization within a point of the 54% at which the outline was frozen. On this layout it is 54.2% with the spare cells.

Spare cells
~~~~~~~~~~~

The block carries 660 spare cells for metal-only ECOs, in 55 groups of 12. A group holds one TIELOx1, two INVx2, one BUFx2, two NAND2x1, two NOR2x1, one each of AOI22x1, OAI22x1 and AO22x1, and one DFFHQNx1. The groups stand on a grid of 30.24 x 27 um wherever they clear the macros, and two more go up each of the five macro channels. That puts 16 groups in the channels, 6 in the end columns, 11 in the crossbar band and 22 in the north band. The placement rule is in the flow notes (section Spare cells).

Every input of a spare gate is tied to the TIELO of its group, and the gates are dont_touch. The spare flops are clocked by `clk` from a leaf of the tree, with their data tied low and their output open. They stand in no scan chain, and add clock load but no timing path. The cells of group g are named ``spare_<g>_<k>``, its tie cell ``spare_<g>_tie`` and the tie net ``spare_<g>_low``.

The spare cells are ordinary cells of the hand-off netlist (660 ``spare_*`` instances in cim_matcher.v), the SPEF and the GDS, and the abstract covers them with the block's obstructions like every other cell. Their open outputs are among the drivers that the SPEF leaves unannotated (section Hand-off views).

Pins
----

Every signal pin lies on the north or the west edge. Along a stretch from a to b that holds n pins, pin k (counted from 0 at the stretch's west or south end) is placed at a + (k + 1/2)(b - a)/n and moved to the nearest track of its layer (x = 0.012 + 0.048 j on M5, y = 0.012 + 0.048 j on M4). The middle of the die is x = 170.640 um.

===============  ==========  ============  ============  =====  ========  ====================================================================
Stretch          Edge        From (um)     To (um)       Pins   Pitch     Order
===============  ==========  ============  ============  =====  ========  ====================================================================
Input stream     north, M5   x = 4.320     x = 166.640   300    0.541 um  west to east: `s_axis_tready`, `s_axis_tvalid`, `s_axis_tlast`, `s_axis_tuser[0]` to `[2]`, `s_axis_tid[0]` to `[5]`, then for each byte b from 0 to 31 `s_axis_tdata[8b]` to `[8b+7]` followed by `s_axis_tkeep[b]`
Middle           north, M5   x = 166.640   x = 174.640   2      4.000 um  west to east: `clk`, `rst_n`
Report stream    north, M5   x = 174.640   x = 336.960   131    1.239 um  west to east: `m_axis_tready`, `m_axis_tvalid`, `m_axis_tlast`, `m_axis_tdata[0]` to `[127]`
Test             west, M4    y = 92.640    y = 166.320   38     1.939 um  north to south: `tck`, `trst_n`, `tms`, `tdi`, `tdo`, `scan_en`, then `scan_in[i]` and `scan_out[i]` for chain i from 0 to 15
===============  ==========  ============  ============  =====  ========  ====================================================================

The north stretches run from the core's west edge to 4 um west of the middle, over the next 8 um, and on to the core's east edge. The test stretch runs from 4.32 um above the macro band to the core's north edge, so its southernmost pin is `scan_out[15]` and its northernmost `tck`. The single source of this order is flow/pins.tcl.

A north pin is a 0.024 x 0.084 um rectangle on M5 that touches the die edge, and a west pin the same turned on M4. flow/pins_frozen.tsv holds the centre of every pin as the frozen floorplan placed it, and the floorplan check compares each pin with it. The pins at the ends of the stretches are:

===================  ====================
Pin                  Centre (um)
===================  ====================
`s_axis_tready`      (4.572, 170.598)
`s_axis_tkeep[31]`   (166.380, 170.598)
`clk`                (168.636, 170.598)
`rst_n`              (172.620, 170.598)
`m_axis_tready`      (175.260, 170.598)
`m_axis_tdata[127]`  (336.348, 170.598)
`tck`                (0.042, 165.372)
`scan_out[15]`       (0.042, 93.612)
===================  ====================

Bumps and supply
----------------

The block has one supply pair, VDD and VSS, which the macros share. We read the chip's bumps as one array on a 50 um pitch, centred on the die, with VDD and VSS in a checkerboard. On this die that is 7 columns by 4 rows, 14 bumps of each net with 16 um pads, and the nearest bumps of a rail are 70.7 um apart. The bump centres are:

=============  ========  ========  =========  =========  =========  =========  =========
y (um)         x 20.640  x 70.640  x 120.640  x 170.640  x 220.640  x 270.640  x 320.640
=============  ========  ========  =========  =========  =========  =========  =========
160.320        VSS       VDD       VSS        VDD        VSS        VDD        VSS
110.320        VDD       VSS       VDD        VSS        VDD        VSS        VDD
60.320         VSS       VDD       VSS        VDD        VSS        VDD        VSS
10.320         VDD       VSS       VDD        VSS        VDD        VSS        VDD
=============  ========  ========  =========  =========  =========  =========  =========

The M8 straps run east to west and the M9 straps north to south. Both are 2 um wide and run in VDD and VSS pairs on an 8.33 um pitch, six pairs to the bump pitch. A pair is centred on every bump row and column, so two M9 straps of the bump's own net run under each 16 um pad. The straps end at their last crossing inside the core, so the VDD straps span y = 11.4 to 163.4 um and the VSS straps y = 7.2 to 159.2 um. The abstract's VDD and VSS pins are the M8 and M9 straps (section Hand-off views).

The floorplan writes the bump table (cim_matcher.bumps.csv in the views) with one line per feed point: net, bump centre, pad size, then the layer and position of the point. Each bump feeds both of its M9 straps at points 4 um apart, wherever the strap runs under the pad. That is four points a strap for the bumps of the two middle rows. The pads of the bottom and top rows reach past the ends of the straps, to y = 2.3 and 168.3 um, so a VDD bump of the bottom row and a VSS bump of the top row feed each strap at two points, and a VSS bump of the bottom row and a VDD bump of the top row at three. The table has 180 lines, 90 on each rail. These points are the supply sources of every drop analysis of the block.

Static drop is analysed at SS (0.63 V) for three loads at 1.25 times their power, against 3% of the supply (18.9 mV on each rail). The drop of each load and rail, the worst pins and a drop map are in Doorframe-CIM static IR drop (section Results).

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

There is a functional model at each corner and a shift-mode model at SS and FF, one Liberty file each. The top uses the functional models to time its paths to the block's stream ports and TAP pins, and the shift models to time the test rail:

=======  ========  ===========  =================================  ==================
Corner   Supply    Temperature  Use at the block                   Models
=======  ========  ===========  =================================  ==================
SS       0.63 V    100 C        setup and hold                     functional, shift
TT       0.70 V    25 C         clock slew                         functional
FF       0.77 V    0 C          hold                               functional, shift
=======  ========  ===========  =================================  ==================

The notes below hold for both kinds of model.

- The macros have a typical view only, and it serves in every corner.
- Each model was written from a copy of its mode's constraints without `set_driving_cell`, which would otherwise be folded into every arc from an input. The top gives its own drivers.
- The setup and hold arcs of the inputs hold the block's derates (5% on cells and nets, 10% on the macros). The delay arcs (clock to output and clock tree) hold none, so the top's cell derate applies to them as in flat timing. The top must not derate the check arcs a second time.
- An output's tables are indexed by the total capacitance of its net. The model gives the pin the capacitance of the block's own wire to it (up to 3.7 fF), which the top's timer adds to the load.
- The block's clock insertion delay is held as minimum and maximum clock tree paths from `clk` and `tck`, with a second pair for the `tck` registers behind an inversion. In the SS model, for a sharp edge at the pin, the registers' clock arrives 224 to 307 ps after `clk` and 158 to 185 ps after `tck`, and the top's tree must allow for it. The registers at the ports see it 231 to 252 ps after `clk` (242.8 ps on average) and 166 to 170 ps after `tck`. With an ideal clock at the top, the timer takes the insertion delay off the clock-to-output arcs.
- The model writer leaves out exceptions with -to or -through. The views therefore take out every arc whose port the block does not time from or to the arc's clock in the model's mode. In the functional models these are the 64 timing groups of `scan_out` (early and late, from `clk` and from `tck`), which that mode leaves untimed. The writer gives `scan_in`, `scan_en` and `s_axis_tlast` (which nothing reads) no arcs in that mode.
- `rst_n` and `trst_n` carry setup arcs derived as for synchronous inputs, while the block bounds them only with set_max_delay (1,176 ps and 10 ns, clock latency ignored). The top bounds them with its own constraints, and the view check does not compare these arcs.
- The capture and mbist modes have no model. The top times them with the netlist and SPEF, or leaves them to the block's own sign-off.

Shift models
~~~~~~~~~~~~

The shift models (library names `cim_matcher_shift_SS` and `cim_matcher_shift_FF`) time the block as the chip's test rail sees it while the chains shift. They are written from shift.sdc, with `clk` at 10 ns, test mode held at 1 and `scan_en` free. Each is written in a session of its own and reads the SPEF of its corner, as written by the functional session. Beside the arcs of the functional models, they hold:

==============  ====================================  ==========================================================================
Port            Arcs                                  Paths in the block
==============  ====================================  ==========================================================================
`scan_in[i]`    setup and hold at `clk`               into the first element of chain i and into its bypass flop
`scan_en`       setup and hold at `clk`               through its buffer tree to the scan enable of every scan flop
`scan_out[i]`   clock to output from `clk`            early from the bypass flop, late from the last element of the chain, each through the bypass mux and an output buffer
==============  ====================================  ==========================================================================

Their other arcs (stream ports, TAP pins and clock tree paths) agree with the functional model of the same corner within 0.01 ps at SS and 0.05 ps at FF, and so does the insertion delay of both clocks.

shift.sdc holds the bypass mask's paths to `scan_out` false, since the TAP loads the mask before shifting starts and it holds still while the chains shift. That exception has -to, so the writer leaves it out and gives each `scan_out` an early and a late arc from the falling edge of `tck`, which launches the mask. The block does not time these paths, so the views take out those 32 timing groups, and the top must hold the mask's paths to the rail false as well.

The hops from flop to flop inside the chains are not in the models. The flow repairs their hold in shift mode, and the block's sign-off times them.

Test access
-----------

The test pins sit on the west edge, where the chip's test rail runs. Scan runs in 16 chains from `scan_in[i]` to `scan_out[i]`, each of which can be bypassed through a single flop. The TAP sets test mode and the bypass mask and runs memory BIST. Its instructions, registers and sequences are in the TAP instruction map.

Scan chains
~~~~~~~~~~~

Every `clk` flop is a scan flop apart from the TAP, the synchronizers, the test reset stages in `cim_reset`, the per-chain bypass flops and the 55 spare flops. The two functional reset stages are scanned so that capture can control the reset. A lockup latch (a DLL cell), which adds no shift cycle, stands wherever a chain moves between clock-gate branches or clock domains. The chains of the final layout of release 1.1 (run r11), from the chain order file of `make handoff` on that layout, are:

.. Written by scripts/chain_table.py from cim_matcher.scan_chains.tsv.

=====  =====  ==============  =========================================================  ========================================================
Chain  Flops  Lockup latches  First element (at scan_in)                                 Last element (before scan_out)
=====  =====  ==============  =========================================================  ========================================================
0      1,457  0               ``u_ingress.spare[61]$_DFFE_PP_``                          ``u_report.entry[2][162]$_DFFE_PP_``
1      1,457  0               ``u_report.entry[1][159]$_DFFE_PP_``                       ``u_report.entry[14][224]$_DFFE_PP_``
2      1,457  0               ``u_report.entry[6][96]$_DFFE_PP_``                        ``u_reassembly.tracker_flow[26]$_DFFE_PP_``
3      1,457  0               ``u_reassembly.tracker_flow[14]$_DFFE_PP_``                ``u_report.entry[13][134]$_DFFE_PP_``
4      1,457  0               ``u_report.entry[14][134]$_DFFE_PP_``                      ``u_report.entry[2][113]$_DFFE_PP_``
5      1,457  0               ``u_report.entry[7][185]$_DFFE_PP_``                       ``u_config.record_word[103]$_DFFE_PP_``
6      1,456  0               ``g_lane[0].u_lane.u_lookup.queue_key[0][42]$_DFFE_PP_``   ``g_lane[0].u_lane.u_walker.copy[484]$_DFFE_PP_``
7      1,456  0               ``g_lane[1].u_lane.u_lookup.sha256_slot[1][7]$_DFFE_PP_``  ``g_lane[1].u_lane.u_sha1.w[8][21]$_DFFE_PP_``
8      1,457  0               ``u_config.record_word[44]$_DFFE_PP_``                     ``g_bank[5].u_bank.u_sram.u_collar.bist_fail$_DFFE_PP_``
9      1,457  0               ``g_bank[5].u_bank.wdata_q[1]$_DFFE_PP_``                  ``g_lane[1].u_lane.u_staging.slot[7][7]$_DFFE_PP_``
10     1,456  0               ``g_lane[0].u_lane.u_reader.prefetch[7][20]$_DFFE_PP_``    ``g_lane[0].u_lane.u_walker.copy[123]$_DFFE_PP_``
11     1,456  0               ``g_lane[1].u_lane.u_staging.slot[0][34]$_DFFE_PP_``       ``g_bank[2].u_bank.word_q[113]$_DFFE_PP_``
12     1,456  0               ``g_lane[1].u_lane.u_reader.prefetch[5][38]$_DFFE_PP_``    ``g_lane[1].u_lane.u_reader.prefetch[5][33]$_DFFE_PP_``
13     1,456  0               ``g_bank[2].u_bank.word_q[51]$_DFFE_PP_``                  ``g_bank[6].u_bank.word_q[9]$_DFFE_PP_``
14     1,456  1               ``g_bank[6].u_bank.word_q[20]$_DFFE_PP_``                  ``g_lane[0].u_lane.u_lookup.sha1_slot[0][37]$_DFFE_PP_``
15     1,456  1               ``g_lane[0].u_lane.u_walker.copy[96]$_DFFE_PP_``           ``g_lane[1].u_lane.u_lookup.queue_key[0][18]$_DFFE_PP_``
=====  =====  ==============  =========================================================  ========================================================

scripts/chain_table.py writes the table from the chain order file. The chains hold 23,304 scan flops and 2 lockup latches in all. `u_ingress.spare` is the second holding register of the ingress, not a spare cell.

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

1. Load SCAN_CONFIG with test mode 1 and the bypass mask. Test mode opens every clock gate and holds the functional reset.
2. Shift with `scan_en` high and `clk` at 10 ns, driving and sampling the scan ports 4 ns after the rising edge. A chain whose bypass bit is set is one flop long and does not invert.
3. Capture with `scan_en` low at the functional period.
4. Clear test mode. The `clk` logic is then reset and the memories are initialized as after `rst_n`.

Memory BIST
~~~~~~~~~~~

March C- runs over all 11 macros at once. The tester loads MBIST_CONTROL with select, then with select and run, polls MBIST_STATUS for done, reads the fail flags and first failing addresses in the same scan, and clears MBIST_CONTROL. The sequences and the register layout are in the TAP instruction map (sections Memory BIST and Registers). The March takes 2,567 `clk` cycles from the start seen in `clk` to done.

Test time
~~~~~~~~~

On the chip's test rails the blocks are daisy-chained, and a block whose test is done, or that waits its turn, is bypassed while the others go on (A Novel Test Time Reduction Algorithm for Test Architecture Design for Core-Based System Chips, section 2, Prior Work, and section 4, Experimental Results). Our 16 chains take 16 rail wires. While the block is tested a pattern takes as many shift cycles as its longest chain, and while it is bypassed each wire passes through one bypass flop.

scripts/test_time.py reads the chain order file and the MBIST cycle count and prints the figures. For the final layout of release 1.1 (run r11)::

  python3 scripts/test_time.py build/handoff/cim_matcher.scan_chains.tsv --mbist-cycles 2567

===========================================  ===========  =====================
Figure                                       Cycles       Time
===========================================  ===========  =====================
Shift per pattern, block tested              1,457        14.570 us at 100 MHz
Shift per pattern, every chain bypassed      1            0.010 us at 100 MHz
MBIST, March C- from start to done           2,567        3.020 us at 850 MHz
MBIST as the bench's `mbist` run drives it   4,981        5.860 us at 850 MHz
===========================================  ===========  =====================

Capture cycles come on top of the shift cycles. The March figure is counted from the controller's sequence (TAP instruction map, section Duration). The last row is the `mbist` run of the sign-off on the final netlist of release 1.1, in gate-level simulation, and its count is the same as in release 1.0. It holds the TAP scans at 20 ns, the polls and the reading of MBIST_STATUS.

Hand-off views
--------------

`make handoff` brings the layout up to date, writes the views from the final database into build/handoff/ and checks them against it. `make handoff-views` and `make check-views` do either step on the final database as it stands, into the folder that HANDOFF names. The abstract, the netlist and the chain order come from one layout-tool session. Each timing model is written in a session of its own, because with several corners loaded every model takes the slow corner's clock-to-output, which in the fast model would hide hold misses at the top.

===================================  ==========================================================================
File                                 Contents
===================================  ==========================================================================
cim_matcher.gds                      the layout
cim_matcher.lef                      abstract: size, signal pins, supply pins on the M8 and M9 straps, obstructions on M1 to M7
cim_matcher.v                        final netlist with the scan chains, flat, without fillers, taps and decaps
lib/cim_matcher_{SS,TT,FF}.lib       timing model of the functional mode, one corner each
lib/cim_matcher_shift_{SS,FF}.lib    timing model of the shift mode, one corner each
spef/cim_matcher_{SS,TT,FF}.spef     parasitics of the final netlist
constraints/\*.sdc                   the block's constraints: func, shift, capture and mbist, which read clocks, ports and derates
cim_matcher.scan_chains.tsv          scan chain order, traced in the final database
cim_matcher.bumps.csv                bump sites and the feed points of the drop analysis
work/                                logs, the tool's own abstract, the constraints from which the models were written, and the tables of arcs compared by the view check (arcs_SS.tsv, arcs_shift_SS.tsv and so on)
===================================  ==========================================================================

The abstract has 473 pins, the 471 signal pins on their own layers (M4 on the west edge, M5 on the north edge) and VDD and VSS. The VDD and VSS pins are the M8 and M9 straps of each net, where the grid of the top and the bumps land. Each net has 19 straps on M8, and VDD has 39 on M9 and VSS 40. Obstructions cover the whole block on M1 to M7, since signals are routed up to M7, and there are none on M8 and M9. The top must not route signals over the block, and a top wire on M8 or M9 over it must be of the net of the strap it touches.

The netlist and the SPEF use the same flat names. The SPEF annotates every driver of the netlist except the 1,070 outputs that drive nothing, which are those of the 605 spare gates and flops and 465 full-adder carry outputs (CON). ASAP7 has one RC set, so the three SPEF files are the same extraction. Each is written in a session of its own, and the extraction does not repeat exactly, so a few nets differ between the files in the order of their nodes and in the last digit of some values. On the final database of release 1.1, 31 of 124,269 nets differ, every net keeps its total capacitance and its number of segments, and the largest change is 0.03% of the resistance of one net. `make handoff` does not copy the TAP instruction map or the static IR drop notes, which go to integration with the repository's documents.

`make check-views` reads each view once against the final database. It checks:

- the size, pins and supply straps of the abstract against the DEF, and its obstructions against the signal layers
- the ports of the netlist, its instances with their cells and its number of nets against the database
- the chain order against the netlist, element by element, with the cell, clock net and polarity of each element
- the arcs of each model against the block's own timing at its ports, with the constraints of the model's mode in the same corner, within 1 ps or 1%, whichever is larger
- that each model has arcs for every port and clock that the block times in that mode
- the annotation and worst slacks of each SPEF against the flow's extraction (no more unannotated drivers, slacks within 1 ps), once for each corner, with the functional model
- that the constraints of every mode read without a query that matches nothing

Both the models and the check take each input of a gate on its own, as sign-off's timer does. With the layout tool's default, which times inputs on one net as switching together, the hold arcs of `m_axis_tready` were 1.1 to 2.1 ps more pessimistic than the block on the final layout of release 1.0 (run r07), and the check failed.

The views of the final layout of release 1.1 (run r11) come from `make handoff` on that layout, which also proved the hand-off netlist equal to the RTL with `scan_en` held at 0. Every check passed, with these figures. The SPEF slacks are the worst of the functional mode at each corner.

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 SS          TT          FF          shift SS    shift FF
=====================================  ==========  ==========  ==========  ==========  ==========
Check arcs compared                    1,204       1,204       1,204       1,272       1,272
Worst check arc deviation (ps)         0.01        0.01        0.01        0.01        0.01
Delay arcs compared                    540         540         540         604         604
Worst delay arc deviation (ps)         0.67        0.62        0.54        1.47        0.65
Worst setup slack with the SPEF (ps)   +39.42      +265.53     +341.22     n/a         n/a
Worst hold slack with the SPEF (ps)    +46.74      +31.93      +16.00      n/a         n/a
=====================================  ==========  ==========  ==========  ==========  ==========

An arc counts once for each of its tables (rise and fall). The shift models add 68 check arcs (`scan_in` and `scan_en`) and 64 delay arcs (`scan_out`). The worst delay deviations are on late clock-to-output arcs, which the models give up to 1.47 ps (shift SS) above the block on the long `scan_out` paths (about 850 ps). Early arcs lie up to 0.40 ps below the block. Nearly all deviations therefore err on the safe side. The exceptions are one late arc of `m_axis_tdata[92]` in both SS models, 0.15 ps below the block, and early arcs up to 0.03 ps above it. The three tables of `rst_n` and `trst_n` in each model were not compared (section Timing model).

`make check-views-bad` moves pin `clk` of the abstract by 0.864 um, delays the setup arc of `s_axis_tvalid` in the SS model by 5 ps, and delays the setup arc of `scan_in[3]` in the shift SS model by 5 ps. The check must then fail on the moved pin alone and on the two tables of each delayed arc alone, and it did so on the views of release 1.1. In two further runs outside make on the views of release 1.0, the shift SS check failed on the model as the writer left it, on each table of the 32 timing groups from `tck`, and on a model without the arcs of `scan_out[0]`, on that port alone.

Checked and not checked
-----------------------

- The TAP sequences, the bypass masks and memory BIST passed in the bench's `mbist` and `resets` runs, on the RTL and in gate-level simulation of the synthesized and the final netlist, in the sign-off of the final layout of release 1.1. Both `mbist_fault` runs passed there too: a stuck bit in every macro of each of the three kinds was flagged and its row located through MBIST_STATUS.
- The scan shift check passed through all 16 chains under the masks 0x0000, 0xFFFF, 0x5555 and 0xAAAA on the final netlist of release 1.1, and so did the capture-then-exit check in 8 seeds.
- The bench runs in gate-level simulation take zero delays. Timing rests on sign-off's static checks.
- The views were written from the final database of the frozen outline and read back against it (section Hand-off views). No top has read the abstract or the models.
- The timing models cover the functional and shift modes. Capture and mbist have none.
- The drop figures of the hashing and MBIST loads rest on estimated macro power (Doorframe-CIM static IR drop, section Results).
- The SRAMs are the kit's stand-in macros. They have a typical view only, and the GDS holds them as empty cells with their LEF pins.
- There is a single RC corner, so the SPEF files carry no RC spread.
