Doorframe-CIM static IR drop
============================

The block takes its supply from a bump array on a 50 um pitch, with VDD and VSS in a checkerboard. Each bump feeds every M9 strap of its own net that runs under its 16 um pad, at four points 4 um apart along each strap, as the floorplan writes them into its bump table. Those points are the only sources of the analysis. We solve each rail (VDD and VSS) with the power grid analysis of OpenROAD (`analyze_power_grid`) for three loads, each at 1.25 times its power.

We analyse at SS, 0.63 V. It is the lowest supply among the signed-off corners, and the macro power is fixed in milliwatts, so the macros' drop as a share of the supply is largest there. The limit is 3% of 0.63 V, which is 18.9 mV on each rail.

Results
-------

Routed database (`6_final`) of `cim_matcher` with two lanes, 121,563 standard cells, 23,468 registers and 11 macros, on the floorplan of the flow (core 308.8 x 175.0 um) under 6 x 3 bumps, with the extracted parasitics of the flow. Power is the total at 1.25 times the load, macros included. Run: `make own-ir OWN_STAGE=final` on the layout of commit 502bec7 (flow settings as committed there).

=========  ==========  ===========  ===========  ======
Load       Power (mW)  VDD drop     VSS drop     Result
=========  ==========  ===========  ===========  ======
hashing    110.7       10.2 mV      10.3 mV      pass
                       (1.61%)      (1.64%)
shift      19.5        2.2 mV       2.0 mV       pass
                       (0.34%)      (0.32%)
mbist      70.3        7.3 mV       7.4 mV       pass
                       (1.15%)      (1.17%)
=========  ==========  ===========  ===========  ======

The heaviest load is hashing, at 1.64% on VSS against 3%. A load takes 4 to 6 seconds in the layout tool at 4 threads.

While the floorplan was 1.5 times as wide as deep (core 280.7 x 192.2 um), the clock tree put 15 leaf buffers within 12 x 6 um above lane ring 1, at the east end of rows that stop at the halo of bank 4, and hashing and MBIST read 4.4% and 4.2% there. The floorplan of the flow does not have that spot. runs/r03_power_grid.rst has the grid's history.

Loads
-----

- Hashing: both lanes hash without a break, every bank is read in every cycle, and a beat arrives on the input stream in every cycle. Clocks run at 850 MHz with every clock gate open, and every macro draws its estimate.
- Scan shift: clocks at the 100 MHz shift rate with the clock gates open, and every register output and `scan_in` toggling in every cycle. The functional reset holds the macro enables low, so the macros draw only their leakage from the kit's Liberty.
- MBIST: clocks at 850 MHz. The March C- controller and the eleven collars toggle at 0.5 per cycle, and every macro draws its estimate, since the controller sends each operation to all collars at once. All other registers are held in reset and stay still, while the clock still reaches them, because reset holds the lane clock gates open.

Activity of the hashing load
----------------------------

We state the activity of each group of registers, in transitions per cycle, from the most that the block can do in that group while both lanes hash. A register whose new value is unrelated to its old one toggles with a probability of one half, so 0.5 is the figure for a register loaded with fresh data in every cycle.

================================================  =========  ========  =============================================================
Registers                                         Count      Activity  Reason
================================================  =========  ========  =============================================================
SHA-1 and SHA-256 of each lane                    4,030      0.5       Each round replaces the working variables and shifts the message schedule. SHA-256 is idle for 16 of every 80 cycles, which we ignore.
CRC-64 of each lane                               128        0.5       One certificate byte a cycle.
Banks and crossbar                                4,032      0.5       Each bank read in every cycle, the most that the round robin grants. Two lanes and the configuration port can reach at most three of the eight banks in one cycle, so this bounds the real rate.
Lane lookup and DER walker                        3,134      0.25      At most one key or one byte a cycle. Counters, the stack of end positions and queued keys change more slowly.
Ingress and reassembly, context cache included    4,156      0.25      At most one beat a cycle. Flow and tracker state changes once per beat or less.
Staging, block reader, lane report, report queue  7,317      0.1       Storage written once per byte, per ring word, per block or per certificate. A lane takes 64 bytes every 80 cycles, and the reader loads its 512-bit prefetch register 64 bits at a time in 8 of those cycles.
Configuration, TAP, MBIST and reset               585        0         Still while hashing.
Others                                            87         0.25      Scan bypass and synchronizers.
================================================  =========  ========  =============================================================

The average over all registers is 0.28. The stream ports (`s_axis_*` and `m_axis_tready`) take 0.5, and the scan, TAP and reset inputs stay still. The timer propagates these activities through the logic.

Clocks and propagation
----------------------

The margin of 1.25 is applied as a clock period shortened by that factor, which scales all switching and internal power, clock nets included. Cell leakage is not scaled, and it is 0.4 mW.

Every clock gate is held open (enable duty 1) in all three loads. Left to the timer, a gated clock follows its enable's probability, which gave the lanes' clocks 56% of the cycles.

The timer adds up the activities at a gate's inputs, which in the adder and XOR trees of the hashes reached 20 transitions per cycle. A net switches at most once a cycle when glitches are not counted, as in sign-off's power check, so every combinational output above that is held to one transition per cycle. On the first floorplan that held 7,813 nets in the hashing load, 46,582 in shift and 2 in MBIST. The clock network is left alone.

After the tree is built the clocks are propagated. Before it, each clock port drives all its clock pins through one net, and the slew of about 25 ns on that net lies far outside the flops' power tables, which the timer then extrapolates. With the clocks propagated there, a placed database read 279 mW for the hashing load under the earlier uniform activity, 214 mW of it in the flops. The analysis keeps such a clock ideal, with the 45 ps slew that the tree is built for, and says so in its log. The clock tree, its wires and the hold buffers are then missing from the placed figures, which read 3 to 21 mW less than after the tree. The grid is sized on the figures after the tree.

Macro power
-----------

The kit's macro views have typical timing and power only. We impose the estimates through a copy of each macro's Liberty, made in the build folder for each run, in which the internal power tables are removed and the cell leakage is set to the macro's whole power. The macro then draws exactly that current from its own supply pins, whatever the activity at its pins.

==================  ==================  ==========================
Macro               Estimate (mW)       At 1.25 (mW)
==================  ==================  ==========================
`fakeram_256x128`   3.0                 3.75
`fakeram_256x64`    1.8                 2.25
`fakeram7_64x28`    0.6                 0.75
==================  ==================  ==========================

The eleven macros draw 35.3 mW at 1.25 in the hashing and MBIST loads.

Estimates
---------

- The macro powers are estimates, not figures of a characterized memory, and the SRAM models have a typical corner only.
- The activities are stated, not taken from a simulation of the workload.
- A flop's clock pin draws 0.86 fJ per cycle in the analysis, about the sum of the kit's VDD and VSS power tables (0.48 fJ each), so internal power is probably counted twice. We leave it, since it errs high.
- Wire loads are estimated from the placement. The routed database with its extracted parasitics must be run again.
