Doorframe-CIM integration notes
===============================

`cim_matcher` is the certificate-chain indicator matcher of one 200GbE port of the TLS inspection chip. It takes the handshake byte stream of up to 64 flows on a 256-bit AXI4-Stream and sends one report per certificate on a 128-bit AXI4-Stream. It is a single flat hard block in ASAP7 at 850 MHz, with a die of 332.5 x 175.0 um. It holds two lanes and 11 SRAM macros: eight 256x128 hash-table banks, one 64x28 context SRAM and two 256x64 lane rings. Ports and registers are given in the interface specification (Doorframe-CIM interface, sections Ports and Registers).

Hand-off views
--------------

`make handoff` writes the views from the final database into build/handoff/. Each timing corner gets a layout-tool session of its own, because with several corners loaded every model takes the slow corner's clock-to-output.

===================================  ==========================================================================
File                                 Contents
===================================  ==========================================================================
cim_matcher.gds                      the layout
cim_matcher.lef                      abstract: size, signal pins, supply pins on M9, obstructions
cim_matcher.v                        final netlist, flat, without fillers and taps
lib/cim_matcher_{SS,TT,FF}.lib       timing model of the functional mode, one corner each
spef/cim_matcher_{SS,TT,FF}.spef     parasitics of the final netlist
constraints/\*.sdc                   the block's constraints: func, shift, capture and mbist, which read clocks, ports and derates
cim_matcher.scan_chains.tsv          scan chain order
cim_matcher.bumps.csv                bump sites and the feed points of the drop analysis
work/                                logs, the tool's own abstract, and the constraints from which the models were written
===================================  ==========================================================================

The abstract has the signal pins on their own layers (M4 on the west edge, M5 on the north edge) and the VDD and VSS pins on their M9 straps, where the bumps land. Obstructions cover the whole block on M1 to M7, since signals are routed up to M7, and follow the drawn straps on M8. The top must not route signals over the block.

The netlist and the SPEF use the same flat names, and the SPEF reads onto the netlist with every driver that has a load annotated. ASAP7 has one RC set, so the three SPEF files are the same extraction and differ only in rounding, from the fifth significant digit on.

=======  ========  ===========  =================================
Corner   Supply    Temperature  Use at the block
=======  ========  ===========  =================================
SS       0.63 V    100 C        setup and hold
TT       0.70 V    25 C         clock slew
FF       0.77 V    0 C          hold
=======  ========  ===========  =================================

Notes on the timing models:

- The macros have a typical view only, and it serves in every corner.
- The models were written from a copy of the functional constraints without `set_driving_cell`, which would otherwise be folded into every arc from an input. The top gives its own drivers.
- They hold no on-chip variation. We checked this by raising the late derate to 1.5, which left them unchanged. The top derates the block's arcs as it derates its cells (5% early and late).
- They hold the block's clock insertion delay as min and max clock tree paths from `clk` and `tck`. The top's tree must allow for it.
- The tool leaves out exceptions with -to or -through. The models therefore time `scan_out` from `clk` and `tck`, which the block's functional constraints leave untimed. Scan ports have no arcs otherwise.
- The shift, capture and mbist modes have no model. The top times them with the netlist and SPEF, or leaves them to the block's own sign-off.

Pins
----

Pins are spread evenly along each stretch. The north edge carries the streams and the clock, from west to east:

=================  =====  ==================================================================================
Stretch            Layer  Order
=================  =====  ==================================================================================
West half          M5     `s_axis_tready`, `s_axis_tvalid`, `s_axis_tlast`, `s_axis_tuser[0:2]`, `s_axis_tid[0:5]`, then for each byte b from 0 to 31 `s_axis_tdata[8b:8b+7]` followed by `s_axis_tkeep[b]`
Middle, 8 um       M5     `clk`, `rst_n`
East half          M5     `m_axis_tready`, `m_axis_tvalid`, `m_axis_tlast`, `m_axis_tdata[0:127]`
=================  =====  ==================================================================================

The west edge carries the test pins on M4, above the macro band, from north to south: `tck`, `trst_n`, `tms`, `tdi`, `tdo`, `scan_en`, then `scan_in[i]` and `scan_out[i]` in pairs for chains 0 to 15. The south and east edges have no pins.

Clocks and budgets
------------------

==========  ======================  =============================================================
Clock       Period                  Notes
==========  ======================  =============================================================
`clk`       1.176 ns (850 MHz)      10 ns in scan shift
`tck`       20 ns (50 MHz)          asynchronous to `clk`
==========  ======================  =============================================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Port budgets are the time outside the block. They count from the mean clock arrival at the block's registers, so the top balances its own registers against the block's, with the edge at the `clk` pin ahead by the block's insertion delay.

=====================================  ==========  ===============  ================================================
Ports                                  Clock       Outside, max     Inside the block
=====================================  ==========  ===============  ================================================
`s_axis_*` inputs                      `clk`       470 ps           straight into registers
`s_axis_tready`                        `clk`       470 ps           straight from a register
`m_axis_tready`                        `clk`       530 ps           load enable of the output registers, 611 ps
`m_axis_*` outputs                     `clk`       530 ps           straight from registers
`tms`, `tdi`, `tdo`                    `tck`       8 ns             `tdo` changes on the falling edge
`scan_in`, `scan_en`, `scan_out`       `clk`       4 ns             timed in shift mode only
=====================================  ==========  ===============  ================================================

Every minimum delay is 0. The block's constraints assume a BUFx4_ASAP7_75t_R at each input and 10 fF at each output. `ports.sdc` sources the port-budget helper of the sign-off environment (`at_mean_arrival`), which must be present where the constraints are read.

Resets
------

=========  ========  ==============  ====================================================================
Reset      Domain    Minimum length  Effect
=========  ========  ==============  ====================================================================
`rst_n`    `clk`     8 `clk` cycles  asserted asynchronously and released through a two-flop synchronizer. Clears the `clk` logic, then the contexts and the table are initialized before `s_axis_tready` rises.
`trst_n`   `tck`     1 `tck` period  TAP to Test-Logic-Reset, IDCODE selected, TAP registers cleared.
=========  ========  ==============  ====================================================================

`rst_n` does not touch the TAP. Both inputs carry only a wire bound (1,176 ps for `rst_n` and 10 ns for `trst_n`) and no hold check.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register. Its instructions are IDCODE (0001), SCAN_CONFIG (0010), MBIST_CONTROL (0011), MBIST_STATUS (0100) and BYPASS, with their bit layouts in the TAP instruction map (section Instructions).

Scan runs in 16 chains of 1,456 to 1,458 elements. A shift pattern goes as follows:

1. Load SCAN_CONFIG with test mode 1 and the bypass mask. Test mode opens every clock gate and holds the functional reset.
2. Shift with `scan_en` high and `clk` at 10 ns, driving and sampling the scan ports 4 ns after the rising edge.
3. Capture with `scan_en` low at the functional period.
4. Clear test mode. The `clk` logic is then reset and the memories are initialized as after `rst_n`.

A chain whose bypass bit is set shows a single flop between `scan_in[i]` and `scan_out[i]`. The scan flops have only an inverted output, so the bit inverts along a chain. The chain order file gives the polarity of every element, one line each, with tab-separated fields:

============  ======================================================================
Field         Contents
============  ======================================================================
chain         chain number, 0 to 15
index         position from `scan_in`, from 0
kind          flop, lockup (a DLLx1 latch between clock branches) or output (the last line, at `scan_out`)
cell          library cell in the final netlist, or - for the output
instance      flat instance name as in the netlist, or the `scan_out` bit
inverted      1 where the bit at this element is the complement of the bit shifted in
============  ======================================================================

Memory BIST runs March C- over all 11 macros at once:

1. Load MBIST_CONTROL with select 1 and run 0. The `clk` logic is held in reset.
2. Load MBIST_CONTROL with select 1 and run 1.
3. Read MBIST_STATUS until done is 1, about 2,600 `clk` cycles later. The register is 100 bits: done, a fail flag for each macro, then the first failing address of each.
4. Load MBIST_CONTROL with 0. The `clk` logic leaves reset and initializes as after `rst_n`.

Power
-----

The block has one supply pair, VDD and VSS, which the macros share. We read the chip's bumps as one array on a 50 um pitch, centred on the die, with VDD and VSS in a checkerboard: 7 columns by 3 rows, 11 VDD and 10 VSS. The M8 and M9 straps run in VDD and VSS pairs of 1.6 um on every bump line and halfway between, so each bump lands on a strap of its own net. The bump file gives each bump's net, centre and pad size, with three feed points on its M9 strap.

Static drop is analysed at SS for three loads at 1.25 times their power, against a limit of 3% (18.9 mV). The results are in Doorframe-CIM static IR drop (section Results).

Not signed off yet
------------------

- Static drop on the placed database exceeds the limit for the hashing load (10.4% on the worse rail) and the MBIST load (7.7%). Only scan shift passes (2.7%). The routed database has not been analysed.
- The SRAMs are the kit's stand-in macros. They have a typical view only, and the GDS holds them as empty cells with their LEF pins.
- There is a single RC corner, so the SPEF files carry no RC spread.
- The timing models cover the functional mode only, and time `scan_out` as noted above.
