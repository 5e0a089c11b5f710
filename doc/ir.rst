Doorframe-CIM static IR drop
============================

The block takes its supply from a bump array on a 50 um pitch, with VDD and VSS in a checkerboard. Each bump feeds its rail at three points on its own M9 strap under the pad, as the floorplan writes them into its bump table, and those points are the only sources of the analysis. We solve each rail (VDD and VSS) with the power grid analysis of OpenROAD (`analyze_power_grid`) for three loads, each at 1.25 times its power.

We analyse at SS, 0.63 V. It is the lowest supply among the signed-off corners, and the macro power is fixed in milliwatts, so the macros' drop as a share of the supply is largest there. The limit is 3% of 0.63 V, which is 18.9 mV on each rail.

Results
-------

Placed database (`3_3_place_dp`) of `cim_matcher`, 136,224 standard cells and 28,775 registers, before the clock tree is built. Power is the total at 1.25 times the load, macros included.

=========  ==========  ===========  ==========  ===========  ==========  ==================================
Load       Power (mW)  VDD drop mV  VDD drop %  VSS drop mV  VSS drop %  Run
=========  ==========  ===========  ==========  ===========  ==========  ==================================
hashing    295.3       64.9         10.31       65.8         10.44       `own-ir-hashing`, placed, fails
shift      76.8        16.9         2.69        17.3         2.74        `own-ir-shift`, placed, passes
mbist      181.3       48.3         7.67        47.5         7.55        `own-ir-mbist`, placed, fails
=========  ==========  ===========  ==========  ===========  ==========  ==================================

Each run is `make -f scripts/own.mk own-ir-LOAD`, which reads the placed database by default and the routed one with `OWN_STAGE=final`. The runs use the layout tool, which takes OpenROAD's commands and took about 5 seconds for each load. OpenROAD itself, on the DEF of the same placement, gave 74.4 mW and drops of 15.6 mV (VDD) and 15.4 mV (VSS) for the shift load, 3% less power and 8 to 11% less drop, in 9 minutes. The average drop of the hashing load is 38 mV on each rail, more than half of the worst drop, so the resistance of the grid and bumps as a whole sets most of it, not a local hot spot.

Loads
-----

- Hashing: every lane hashing and the banks at their full lookup rate. Clocks run at 850 MHz with every clock gate open. We state an activity of 0.25 transitions per cycle at every register output and input port, and the timer propagates it through the logic. Every macro draws its estimate.
- Scan shift: clocks at the 100 MHz shift rate with the clock gates open, and every register output and `scan_in` toggling in every cycle. The functional reset holds the macro enables low, so the macros draw only their leakage from the kit's Liberty.
- MBIST: clocks at 850 MHz. The functional registers are held in reset and stay still, while the clock still reaches them, because reset holds the lane clock gates open. The March C- controller and the twelve collars toggle at 0.5 per cycle, and every macro draws its estimate.

The margin of 1.25 is applied as a clock period shortened by that factor, which scales all switching and internal power, clock nets included. Cell leakage is not scaled, and it is 0.5 mW, under 1% of every load.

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

Estimates
---------

- The macro powers are estimates, not figures of a characterized memory, and the SRAM models have a typical corner only.
- The activities of the hashing and MBIST loads are stated, not taken from a simulation of the workload.
- Before the clock tree is built, the clock network has no buffers, so the clock power of the placed figures is too low. The routed database must be run again.
