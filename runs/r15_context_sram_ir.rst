r15: supply connection of the context SRAM
==========================================

In sign-off's IR check of release 1.1 (run r11) both rails had their worst pin at the context SRAM, 15.6 mV on VDD and 19.6 mV on VSS (2.80%), while every bank read 4.4 to 5.2 mV at 1.8 times the current. This run finds the cause in the supply grid and changes the grid scripts. The IR notes (Context SRAM supply) give the cause, the fix and the figures in full.

Both layouts were built with `make gds` at 4 threads: before on commit 0e8e260 (release 1.1, placement draw 2) from an empty build folder, after with the grid scripts that commit 29b8ff0 brought into the main line, on the same netlist and floorplan, at placement draw 3. The after layout was built a second time from the committed scripts in another, empty folder, and gave the same DEF, SPEF and bump table. Sign-off ran `--only power,ir -j 2` on each, and `--only grid,routing,drc -j 2` on the after layout. The own analysis ran `make own-ir OWN_STAGE=final` on the after layout and the hashing load on the before layout.

Cause
-----

The context SRAM is 6 um high, and the core grid's M6 (5.4 um pitch) and M7 (10.8 um) gave it one pair each, so each net reached M6 through 12 cuts against a bank's 192. No VSS strap on M8 crossed it, because the M8 pair of the top bump row has its VSS strap below the macro, and the M8 and M9 straps ended at the last strap of their net, so the top-row pads fed their straps at 2 or 3 points. In our analysis the resistance that the macro's own current sees was 3.1 ohm (VDD) and 3.7 ohm (VSS), against 0.25 to 0.37 ohm for a bank, and 2.7 and 3.4 ohm of it remained with M8 and M9 made ideal.

Fix
---

Macros lower than two M6 pitches, found by the height of their master, get their own M5, M6 and M7 straps, joined to M8. A VSS ring and a VDD ring on M8 and M9 run round the core, 0.6 um inside its edge, and all M8 and M9 straps run out to them, so every bump feeds its straps at 4 points (224 sources, from 180) and the inner ring crosses the top of the context SRAM. With the new grid, draw 2 of global placement overflowed by one track::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  FLOW-FAIL global route leaves an overflow of 1 tracks

at the mouth of bank 3 and lane ring 0 (x 140.8, y 59.3 um), far from the context SRAM. Draw 3 routed with no overflow and no router violations, with the flow's own slack at +42.0 ps (setup, SS) and +17.9 ps (hold, FF) at the final stage.

Before and after
----------------

=============================  ====================  ====================
Figure                         Before                After
=============================  ====================  ====================
Sign-off IR, worst             19.62 mV (2.80%)      9.26 mV (1.32%)
Sign-off, context SRAM         15.61 / 19.62 mV      6.89 / 9.26 mV
Sign-off, per mA of its own    3.62 / 4.55 mV/mA     1.60 / 2.15 mV/mA
Sign-off, banks per mA         0.57 to 0.67          0.55 to 0.65
Own hashing, context SRAM      6.72 / 7.93 mV        3.44 / 3.94 mV
Own hashing, worst             11.93 / 10.39 mV      10.52 / 9.52 mV
Own, resistance of the SRAM    3.10 / 3.70 ohm       0.79 / 1.20 ohm
Own, resistance of a bank      0.25 to 0.37 ohm      0.26 to 0.34 ohm
Sign-off power                 95.26 mW              95.42 mW
=============================  ====================  ====================

Pairs are VDD / VSS. Sign-off's current per macro is 4.31 mA for the context SRAM and 7.74 mA for a bank (Liberty's power in the workload plus the estimate, at 0.7 V), and ours is 1.19 and 5.95 mA (the estimate times 1.25, at 0.63 V).

Checks on the after layout
--------------------------

Sign-off's grid check (7 of 7 items) and routing check (6 of 6 items, the router's checker with the supply wires included, and the trace for opens and shorts) passed. Its DRC check was stopped after 22 of its 126 windows, since it shared the machine with another sign-off run and needed about another hour and a half, so it has no verdict. The windows that ended hold no item of a V6, V7 or V8 spacing rule. They hold items of the via rules V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2 spread over the whole core, which were not compared with the layout of release 1.1. The flow's floorplan check on the placed and the final DEF, `make check-floorplan-bad`, `make check-flow-bad` and the equivalence of the placed netlist with the RTL passed. The own IR loads passed: hashing 10.52 mV (1.67%) and 9.52 mV (1.51%), shift 1.67 and 1.62 mV, MBIST 7.25 mV (1.15%) and 6.32 mV (1.00%).

Open
----

- The context SRAM still sees 2.5 to 4.5 times a bank's drop per milliampere, by either analysis. The rest lies in the M8 and M9 straps between the macro and the nearest pads, and in the load around it, which the grid scripts cannot change.
- On release 1.1's layout the new grid had no whole sign-off run, and its DRC there has no verdict. Timing, sign-off's equivalence of the final netlist, LVS and the rest were not rerun on draw 3. The grid went into release 2.0, whose whole sign-off run (r16) judges it on that layout.
- The own checks other than the IR loads and the floorplan checks were not rerun.
