Doorframe-CIM static IR drop
============================

The block takes its supply from a bump array above it. Each bump feeds the M9 straps of its own net that run under its pad, and those feed points are the only sources of the analysis. We solve each rail (VDD and VSS) with the power grid analysis of OpenROAD (`analyze_power_grid`) for three loads, each at 1.25 times its power, on the routed database with its extracted parasitics.

We analyse at SS, 0.63 V. It is the lowest supply among the signed-off corners, and the macro power is fixed in milliwatts, so the macros' drop as a share of the supply is largest there. The limit is 3% of 0.63 V, which is 18.9 mV on each rail.

Bump sources
------------

The floorplan writes the bump table (`bumps.csv` in the build folder), and the analysis reads it as it stands. Every bump has a 16 um pad. Under each pad run two M9 straps of the bump's net, 8.33 um apart, and the bump feeds each of them at points 4 um apart along the part of the strap that lies under the pad. Each point is a source at the full supply (VDD) or at 0 V (VSS).

Bumps and straps over the die of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The array is centred on the die and has as many rows and columns on the 50 um pitch as fit with their pads inside it. On 341.28 um that is 7 columns, which span 300 um plus a pad, at x = 20.64 + 50k um. On 170.64 um it is 4 rows at y = 10.32, 60.32, 110.32 and 160.32 um. That gives 28 bumps, 14 of each rail in a checkerboard, against 24 on the die of release 1.0, whose count rounded the edge length over the pitch (6 columns by 4 rows).

The M8 (east-west) and M9 (north-south) straps run in VDD/VSS pairs, 2 um wide, six pairs to the bump pitch (8.33 um), with one pair centred on every bump row and column. The offset of the pairs is taken from the first bump line, so the alignment follows the die. Over the new core each net has 19 straps on M8 and 39 (VDD) or 40 (VSS) on M9, where release 1.0 had 21 and 37. A VSS ring and a VDD ring, 1.4 um wide on M8 and M9 and 1 um apart, run round the core with the inner (VSS) ring 0.6 um inside its edge, and every M8 and M9 strap runs out to them. The M9 straps under the pads of the bottom and top bump rows, which reach 2.3 um and 168.3 um, therefore take all four feed points of the pad, and every bump feeds each of its two straps at 4 points. The table has 224 feed points, 112 a rail. The layout of run r11 had no ring: its M9 straps ended at the last M8 strap of their net (VDD at 11.4 and 163.4 um, VSS at 7.2 and 159.2 um), so an edge-row bump fed each strap at 2 or 3 points, 180 points in all.

The farthest point of the core from a bump of a rail is a core corner, 58.3 um from its nearest bump, against 69.0 um on the old die. Inside the array no point is more than 50 um from a bump of each rail. The bottom row now lies under the bank row and the top row under the north band, where release 1.0's top row was 16.8 um below the edge and its north-east corner lay outside the array.

Results
-------

Final layout of release 1.1 (run r11) with two lanes: 121,736 standard cells with 660 spare cells, 23,523 registers and 11 macros on the die of 341.28 x 170.64 um, with the flow's extracted SPEF, from `make own-ir OWN_STAGE=final` in that run. Power is the total at 1.25 times the load, macros included. The drop is the largest difference from the source voltage at any cell supply pin. Figures of the hashing and MBIST loads rest on the macros' estimated power (35.3 mW of it) and are estimates. Release 1.0's figures (run r07, die 317.4 x 183.6 um, 6 x 4 bumps) are given beside them.

=========  ==========  ================  ================  ======  ============  ===================
Load       Power (mW)  VDD drop          VSS drop          Result  Macro power   Release 1.0 VDD/VSS
=========  ==========  ================  ================  ======  ============  ===================
hashing    111.3       11.93 mV (1.89%)  10.39 mV (1.65%)  pass    estimate      1.62% / 1.89%
shift      19.6        1.95 mV (0.31%)   1.84 mV (0.29%)   pass    kit leakage   0.32% / 0.33%
mbist      70.7        8.88 mV (1.41%)   8.19 mV (1.30%)   pass    estimate      1.13% / 1.10%
=========  ==========  ================  ================  ======  ============  ===================

The worst pin of each rail, with its distance to the nearest feed point of the rail, as scripts/ir_map.py prints them:

=========  ====  ============  ===============================  =====================================================================
Load       Rail  Place (um)    Pin of                           Where
=========  ====  ============  ===============================  =====================================================================
hashing    VDD   309.1, 50.5   `clkbuf_5_25__f_clk`             east end column beside bank 7, a clock buffer of lane 1's hashing, 34.6 um
hashing    VSS   68.2, 64.3    `_137822_`                       channel of banks 0 and 1, a gate of the bank logic, 40.1 um
shift      VDD   138.4, 166.1  `PHY_EDGE_ROW_598_1_Right_25`    north edge beside the context SRAM, the end cap of a short row, 26.2 um
shift      VSS   146.9, 163.1  context SRAM                     its supply pin at the north edge, 20.5 um
mbist      VDD   29.4, 41.9    `clkbuf_5_0__f_clk`              west end column beside bank 0, a clock buffer, 26.4 um
mbist      VSS   29.4, 42.1    `clkbuf_5_0__f_clk`              the same buffer, 12.5 um
=========  ====  ============  ===============================  =====================================================================

The heaviest load is still hashing, now at 1.89% on VDD against 3%. Its worst pins have moved from the north-east corner to the end columns and the bank channels. The end columns hold the lanes' SHA compressors and walkers, which switch most, and the clock buffers there lead, 26 to 35 um from the nearest feed point. The north band, which release 1.0 left outside its top bump row, now has a bump row 10 um below its edge, and its drop fell. MBIST rose from 1.13% to 1.41%, since its load is mostly the clock tree, whose level-5 buffers in the west column lead it. The mean drop over all pins is 4.1 mV on VDD and 4.0 mV on VSS for hashing.

.. image:: images/ir_hashing.png
   :width: 636

The picture shows the hashing load of release 1.1, VDD above VSS, with the die's north edge at the top of each panel. The colour gives the worst drop among the pins in each square micron, on one scale from no drop (dark blue) to 11.93 mV (red), as the bar below shows. Grey squares hold no cell: the ten macros of the south row with their halos, and the context SRAM at the north edge. The black dots are the feed points of the rail, and the white ring marks its worst pin.

Commands: `make own-ir OWN_STAGE=final` runs the three loads (about 8 seconds each at 4 threads on the routed database). The picture is drawn from the pin voltages of the hashing load with::

  python3 scripts/ir_map.py build/own/final/ir/hashing --bumps build/cim_matcher/bumps.csv \
    --image doc/images/ir_hashing.png

It prints the worst pin of each rail and its distance to the nearest feed point for any load, and writes the picture only when given --image.

While the floorplan was 1.5 times as wide as deep (core 280.7 x 192.2 um), the clock tree put 15 leaf buffers within 12 x 6 um above lane ring 1, at the east end of rows that stop at the halo of bank 4, and hashing and MBIST read 4.4% and 4.2% there on the placed database. The floorplan of the flow does not have that spot. runs/r03_power_grid.rst has the grid's history.

Context SRAM supply
-------------------

In sign-off's IR check of release 1.1 (run r11) the worst pin of both rails was the supply pin of the context SRAM (`fakeram7_64x28`, 14.63 x 6 um, flush with the north edge of the core): 15.6 mV on VDD and 19.6 mV on VSS, 2.23% and 2.80% of 0.7 V. The banks, each of which draws 1.8 times its current, read 4.4 to 5.2 mV. We compare the macros by their drop per milliampere of their own current, which the two analyses set differently:

=================  ===========  =================================  ==================  ==================  ==================
Analysis           Supply       Macro power                        Bank                Lane ring           Context SRAM
=================  ===========  =================================  ==================  ==================  ==================
Sign-off           0.7 V (TT)   Liberty's power plus the estimate  5.42 mW, 7.74 mA    4.26 mW, 6.09 mA    3.02 mW, 4.31 mA
Own, hashing       0.63 V (SS)  the estimate times 1.25            3.75 mW, 5.95 mA    2.25 mW, 3.57 mA    0.75 mW, 1.19 mA
=================  ===========  =================================  ==================  ==================  ==================

Sign-off adds the estimate of its limits file to the power that the macro's Liberty view gives in the workload, 2.42 to 2.46 mW for each of the kit's memories, whose views share the same internal power tables. Our analysis replaces the Liberty power by the estimate (see Macro power). Sign-off's Liberty part follows the macro's activity, so clock gating of the SRAMs would lower it. We judge the connection at the currents of release 1.1 and by the drop per milliampere, which gating does not change.

Cause
~~~~~

Three things made the context SRAM's connection weak:

- The macro is 6 um high, and the core grid has its M6 straps on a 5.4 um pitch and its M7 straps on 10.8 um. One M6 pair and one M7 pair crossed it. Each net's six M5 straps over the macro reached M6 through 12 cuts, against 192 on a bank, which is 2.8 cuts per milliampere against 25 at sign-off's currents. The current then ran along one 0.288 um M6 strap to the M7 straps.
- No VSS strap on M8 crossed it. The M8 pair centred on the top bump row has VSS at 157.2 to 159.2 um, below the macro (160.3 to 166.3 um), so VSS left the macro through the one M7 strap.
- The M8 and M9 straps ended at the last strap of their net, so the top-row pads fed the VSS straps at 2 points and the VDD straps at 3.

The resistance that a macro's own current sees at its pins separates its connection from the load around it. We take it from our analysis as the drop at the macro's pin with the macro drawing its current, less the drop with the macro at zero, per milliampere. It was 3.1 ohm on VDD and 3.7 ohm on VSS for the context SRAM, against 0.25 to 0.37 ohm for a bank and 0.54 to 0.65 ohm for a lane ring. With M8 and M9 made ideal it stayed at 2.7 and 3.4 ohm, so most of it lay in M4 to M7 over the macro.

Fix
~~~

- A macro lower than two M6 pitches has a grid of its own, found by the height of its master: M5 straps at 1.35 um, M6 at 1.536 um and M7 at 2.7 um pitch, joined to M8 where M8 crosses it. Over the context SRAM that gives each net 11 M5, 4 M6 and 5 or 6 M7 straps, and 88 cuts from M5 to M6.
- The supply ring (Bump sources) ties the ends of all M8 and M9 straps. Its inner VSS ring lies over the top 0.6 um of the context SRAM, and the core's top VDD strap on M8 crosses it as before.

The fix was judged on release 1.1's netlist and floorplan (run r15). The grid change moved global placement there, and draw 2 then left one track of overflow at the mouth of bank 3 and lane ring 0 (x 140.8, y 59.3 um), so the figures below are of draw 3 of that layout, built at 4 threads before (the commit of release 1.1) and after the change, and rebuilt from the scripts in an empty folder to the same DEF. Release 2.0 keeps draw 2, which routes without overflow on its own floorplan with this grid (run r14).

Results
~~~~~~~

Worst drop at the pins, and the drop per milliampere of the macro's own current (mV/mA). The standard cell rows give the worst cell pin of the whole block. Sign-off's worst drop fell from 19.62 mV (2.80%) to 9.26 mV (1.32%), at 95.3 and 95.4 mW.

==============  ====  ======================  ======================  ======================  ======================
Pins            Rail  Sign-off, before        Sign-off, after         Own hashing, before     Own hashing, after
==============  ====  ======================  ======================  ======================  ======================
Context SRAM    VDD   15.61 mV, 3.62 /mA      6.89 mV, 1.60 /mA       6.72 mV, 5.65 /mA       3.44 mV, 2.89 /mA
Context SRAM    VSS   19.62 mV, 4.55 /mA      9.26 mV, 2.15 /mA       7.93 mV, 6.67 /mA       3.94 mV, 3.31 /mA
Banks           VDD   4.37 to 5.17 mV,        4.26 to 5.01 mV,        4.70 to 5.21 mV,        4.67 to 5.22 mV,
                      0.57 to 0.67 /mA        0.55 to 0.65 /mA        0.79 to 0.88 /mA        0.79 to 0.88 /mA
Banks           VSS   4.58 to 5.14 mV,        4.36 to 4.92 mV,        4.38 to 5.17 mV,        4.42 to 4.95 mV,
                      0.59 to 0.66 /mA        0.56 to 0.64 /mA        0.74 to 0.87 /mA        0.74 to 0.83 /mA
Lane rings      VDD   7.04 to 7.24 mV,        6.77 to 6.96 mV,        4.81 to 5.16 mV,        4.65 to 4.95 mV,
                      1.16 to 1.19 /mA        1.11 to 1.14 /mA        1.35 to 1.45 /mA        1.30 to 1.39 /mA
Lane rings      VSS   5.58 to 6.22 mV,        5.33 to 5.91 mV,        4.63 to 4.69 mV,        4.62 to 4.68 mV,
                      0.92 to 1.02 /mA        0.87 to 0.97 /mA        1.30 to 1.31 /mA        1.29 to 1.31 /mA
Standard cells  VDD   9.20 mV                 7.60 mV                 11.93 mV                10.52 mV
Standard cells  VSS   8.84 mV                 6.05 mV                 10.39 mV                9.52 mV
==============  ====  ======================  ======================  ======================  ======================

Resistance seen by the macro's own current in our analysis, in ohms:

================  ==============  ==============
Macro             Before          After
================  ==============  ==============
Context SRAM      3.10 / 3.70     0.79 / 1.20
Banks             0.25 to 0.37    0.26 to 0.34
Lane rings        0.54 to 0.65    0.53 to 0.62
================  ==============  ==============

The first figure is VDD and the second VSS. The ring also lowered the worst pins of the whole block in our three loads: hashing to 10.52 mV (1.67%) on VDD and 9.52 mV (1.51%) on VSS at 112.2 mW, shift to 1.67 and 1.62 mV, and MBIST to 7.25 mV (1.15%) and 6.32 mV (1.00%).

The context SRAM now sees less than half its former drop in both analyses, but still more per milliampere than a bank: 1.60 and 2.15 mV/mA at sign-off against 0.55 to 0.65, and 0.79 and 1.20 ohm of its own against 0.26 to 0.34. The grid cannot close that gap. With M8 and M9 made ideal its own resistance falls to 0.34 and 0.49 ohm, so the rest lies in the M8 and M9 straps, 2 um wide (the widest the kit allows), between the macro and the nearest pads of each rail, 11 um to the west (VSS) and 8.5 um to the east (VDD) of its edges. A bank spans two bump rows and ten M8 pairs, so its current enters the mesh over a footprint 16 times larger. The load around the context SRAM also gives its pins about 2.5 mV in our analysis, and about 3.5 mV (VDD) and 4 mV (VSS) at sign-off if our resistance is taken with sign-off's current, which is already more per milliampere of its current than a bank's whole drop. It remains the worst VSS pin at sign-off. On VDD a standard cell now leads.

Release 2.0
~~~~~~~~~~~

The die of release 2.0 (324.432 x 166.320 um) takes 7 x 4 bumps at x = 12.216 + 50k um and y = 8.16 + 50k um, with the same straps, the context SRAM's own grid and the supply ring. The M8 pair of its top bump row has its VSS strap across the context SRAM (y 156.0 to 162.0 um); the VDD strap of that pair, at 160.24 um, is one that the grid builder leaves out next to the inner ring, as it does the strap beside the ring on each layer, so the nearest M8 VDD strap below the macro is at 151.9 um. With VSS as the inner ring (run r16) no M8 VDD strap crossed the macro, and its VDD straps reached M8 through one M7 strap to the outer ring. The macro's own resistance on VDD rose to 5.94 ohm (0.76 on VSS, banks 0.24 to 0.32), and its VDD pins were the worst of the block in both analyses. VDD is now the inner ring, so its top side crosses the macro as the VSS ring did before.

The two analyses draw different macro power. Sign-off adds the estimate of its limits file to the power that the macro's Liberty view gives in its workload; with the macro clocks gated that Liberty part fell to 0.17 mW for a bank, 0.58 mW for a lane ring and 0.20 mW for the context SRAM, from about 2.4 mW each in release 1.1. Our analysis draws the estimate times 1.25 at 0.63 V, whatever the activity (see Macro power). We compare the macros by the drop per milliampere of their own current, which gating does not change.

Drop at the pins and per milliampere of the macro's own current on the final layout of release 2.0, with VSS inside (run r16) and VDD inside (run r17, the release layout). Sign-off draws its Liberty power plus the estimate at 0.7 V (context SRAM 0.80 mW, 1.14 mA; bank 3.17 mW, 4.53 mA; lane ring 2.38 mW, 3.40 mA); our hashing load draws the estimate times 1.25 at 0.63 V (0.75 mW, 1.19 mA; 3.75 mW, 5.95 mA; 2.25 mW, 3.57 mA). The figures come from each run's voltage files, read per macro supply pin.

==============  ====  ======================  ======================  ======================  ======================
Pins            Rail  Sign-off, r16           Sign-off, r17           Own hashing, r16        Own hashing, r17
==============  ====  ======================  ======================  ======================  ======================
Context SRAM    VDD   7.83 mV, 6.88 /mA       2.66 mV, 2.34 /mA       10.66 mV, 8.95 /mA      4.89 mV, 4.11 /mA
Context SRAM    VSS   2.29 mV, 2.02 /mA       2.44 mV, 2.15 /mA       4.41 mV, 3.71 /mA       4.56 mV, 3.83 /mA
Banks           VDD   2.36 to 2.91 mV,        2.34 to 2.90 mV,        4.73 to 5.23 mV,        4.72 to 5.22 mV,
                      0.52 to 0.64 /mA        0.52 to 0.64 /mA        0.80 to 0.88 /mA        0.79 to 0.88 /mA
Banks           VSS   2.29 to 3.16 mV,        2.34 to 3.17 mV,        4.54 to 5.37 mV,        5.01 to 5.96 mV,
                      0.51 to 0.70 /mA        0.52 to 0.70 /mA        0.76 to 0.90 /mA        0.84 to 1.00 /mA
Lane rings      VDD   3.68 to 3.80 mV         3.67 to 3.79 mV         4.83 to 4.87 mV         4.85 to 4.86 mV
Lane rings      VSS   3.48 to 3.80 mV         3.57 to 3.84 mV         5.29 to 5.45 mV         5.30 to 5.49 mV
Standard cells  VDD   5.02 mV                 4.82 mV                 10.10 mV                9.87 mV
Standard cells  VSS   5.73 mV                 5.32 mV                 10.52 mV                10.03 mV
==============  ====  ======================  ======================  ======================  ======================

With VDD inside, the context SRAM's VDD drop fell to a third in both analyses, and sign-off's worst pin of the block is now a clock buffer (5.32 mV, 0.76%), against 19.62 mV (2.80%) in release 1.1. The context SRAM still sees 3.4 to 4.5 times a bank's drop per milliampere at sign-off and 4 to 5 times in our analysis, for the reason given above: its current enters the mesh over a 14.6 x 6 um footprint between pads of each rail 8 to 11 um away, and the load around it already puts more on its pins than a bank's whole drop per milliampere. No requirement asks for a bank's drop per milliampere: the limit is 3% of the supply on each rail, and the context SRAM's pins read 2.66 mV (VDD) and 2.44 mV (VSS) at sign-off and 4.89 and 4.56 mV in our hashing load, 0.38% and 0.35%, and 0.78% and 0.72%, of their supplies. The drop per milliampere was this analysis's own yardstick for the connection, and a 14.6 x 6 um macro between pads 8 to 11 um away cannot match a bank that spans two bump rows. It is a property of the grid at that macro, kept here with its figures, and not an open item. Our three loads on the layout of r17: hashing 9.87 mV (1.57%) on VDD and 10.03 mV (1.59%) on VSS at 120.9 mW, shift 1.74 and 1.71 mV, MBIST 7.26 mV (1.15%) and 8.42 mV (1.34%).


Release 3.0 at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps release 2.0's die, bumps, straps and rings, and lays out the netlist anew against the 1 GHz grade. Each load runs at the grade's period: the functional period is 1.000 ns at 1 GHz, and the macro estimates scale with the access rate to 3.53, 2.12 and 0.71 mW (41.45 mW for the eleven macros, against 35.25 mW at 850 MHz); shift stays at 10 ns. Own checks on the final layout of run r23 (`make own-ir` with `OWN_GRADE` 1000 and 850; run r24 repeats them on the same layout):

=========  =======================================  =======================================
Load       1 GHz: power, VDD, VSS                   850 MHz: power, VDD, VSS
=========  =======================================  =======================================
hashing    143.9 mW, 12.51 mV (1.99%), 17.06 mV     122.4 mW, 10.65 mV (1.69%), 14.52 mV
           (2.71%)                                  (2.30%)
shift      19.9 mW, 1.90 mV (0.30%), 2.05 mV        the same
           (0.33%)
mbist      103.7 mW, 10.09 mV (1.60%), 13.93 mV     88.2 mW, 8.58 mV (1.36%), 11.86 mV
           (2.21%)                                  (1.88%)
=========  =======================================  =======================================

The hashing load at 1 GHz bounds 850 MHz, as the specification asks, and stays within 3% on both rails with 1.84 mV to spare on VSS. Its worst VSS pins are at the east end of a row segment beside a macro's halo, at about (186, 48) um, where a leaf clock buffer and repair buffers stand; release 2.1's worst VSS pin was at the same row end (10.03 mV), and the average drop is unchanged (4.75 mV against 4.68 mV at 850 MHz), so the new placement put more current at that end and not on the grid as a whole. All figures of the hashing and MBIST loads rest on the macros' estimated power.

Loads
-----

- Hashing: both lanes hash without a break, every bank is read in every cycle, and a beat arrives on the input stream in every cycle. Clocks run at 850 MHz with every clock gate open, and every macro draws its estimate. The activity of each group of registers is stated below.
- Scan shift: clocks at the 100 MHz shift rate with the clock gates open, and every register output and `scan_in` toggling in every cycle, which is the most that shifting can do. The functional reset holds the macro enables low, so the macros draw only their leakage from the kit's Liberty (1.8 mW at 1.25).
- MBIST: clocks at 850 MHz. The March C- controller and the eleven collars toggle at 0.5 per cycle, and every macro draws its estimate, since the controller sends each operation to all collars at once. All other registers are held in reset and stay still, while the clock still reaches them, because reset holds the lane clock gates open.

In none of the loads is the activity taken from a simulation. Each is stated from what the block can do at most in that mode.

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
Configuration, TAP, MBIST and reset               586        0         Still while hashing.
Others                                            87         0.25      Scan bypass and synchronizers.
================================================  =========  ========  =============================================================

The average over all registers is 0.28. The stream ports (`s_axis_*` and `m_axis_tready`) take 0.5, and the scan, TAP and reset inputs stay still. The timer propagates these activities through the logic.

Clocks and propagation
----------------------

The margin of 1.25 is applied as a clock period shortened by that factor, which scales all switching and internal power, clock nets included. Cell leakage is not scaled, and it is 0.4 mW.

Every clock gate is held open (enable duty 1) in all three loads. Left to the timer, a gated clock follows its enable's probability, which gave the lanes' clocks 56% of the cycles.

The timer adds up the activities at a gate's inputs, which in the adder and XOR trees of the hashes reached 20 transitions per cycle. A net switches at most once a cycle when glitches are not counted, as in sign-off's power check, so every combinational output above that is held to one transition per cycle. On the routed database that held 7,720 nets in the hashing load, 46,163 in shift and none in MBIST. The clock network is left alone.

The clocks are propagated through the routed tree. On a database from before the tree, a clock port drives all its clock pins through one net whose slew of about 25 ns lies far outside the flops' power tables. The analysis then keeps that clock ideal, with the 45 ps slew that the tree is built for, and says so in its log.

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

The eleven macros draw 35.25 mW at 1.25 in the hashing and MBIST loads, which is 32% and 50% of those loads.

Estimates
---------

- The macro powers are estimates, not figures of a characterized memory, and the SRAM models have a typical corner only. The hashing and MBIST figures rest on them.
- The activities are stated, not taken from a simulation of the workload.
- A flop's clock pin draws 0.86 fJ per cycle in the analysis, about the sum of the kit's VDD and VSS power tables (0.48 fJ each), so internal power is probably counted twice. We leave it, since it errs high.
