r03 Power grid for static IR drop
=================================

The own IR check failed every load on the two-lane block. We corrected the load model and widened the top of the grid, and all three loads then passed with a third of the limit to spare. The runs in the first table used one copy of the flow scripts with the floorplan twice as wide as deep, two lanes (120,281 cells after the clock tree) and 8 threads. The floorplan has since become 1.5 times as wide as deep, and there one group of clock buffers fails two loads.

Cause
-----

Most of the former figure was not load at all. On the placed database each clock port drives every clock pin through one unbuffered net, and the timer read a slew of about 25 ns there, against power tables that end at 320 ps:

::

    g_bank[0].u_bank.tag_q[38]$_DFFE_PP_/CLK ^ 21929.13:27245.32 v 21803.68:27261.44
    Group        Internal      Switching     Leakage       Total
    Sequential   2.102421e-01  3.600778e-03  1.333214e-04  2.139762e-01  76.7%   (hashing, placed)

The extrapolated tables put 10.7 fJ a cycle on each flop's clock pin, where the tree's slew of 30 to 45 ps gives 0.86. Three smaller faults added to it. Every input toggled at 0.25 in the hashing load, `scan_en` included, so the scan-enable tree and every scan mux switched. The lane clock gates followed their enable's probability and ran 56% of the cycles. The XOR and adder trees of the hashes reached 20 transitions a cycle.

With the load corrected, the grid still failed hashing (4.3% and 5.4%). M8 and M9 had 1.6 um pairs at 25 um, 6.4% of each layer per rail, and the kit gives them the sheet resistance of the layers below. Setting one layer's resistance to almost nothing showed M9, M8 and M7 as the largest parts of the average drop (12.9, 9.9 and 7.4 of 18.2 mV). The bump table also put each feed point 4 um off its strap, on the edge of the other net's strap. The solver joined those points to the nearest node of their own net, so this moved the hashing drop only from 3.88% to 4.13%.

Fix
---

- The analysis keeps a clock without a tree ideal, with the tree's 45 ps slew, and propagates it once the tree stands. The grid is judged after the tree.
- The hashing activity is stated by register group (0.5 for the hashes, CRC, banks and crossbar, 0.25 for the walker, lookup and front end, 0.1 for storage, 0 for configuration, TAP and MBIST). Only the stream ports switch, every clock gate is open, and no combinational net exceeds one transition a cycle.
- M8 and M9 carry 2.0 um pairs, six to a bump pitch (8.333 um), 46% and 45% of the layers. M5 to M7 are unchanged.
- The feed points are read from the built grid: four points 4 um apart on each of the two straps of the bump's net under its pad.

Results
-------

Power at 1.25 times the load, drop of VDD and VSS in percent of 0.63 V. The first column is the former model and grid on the placed database, the others are after the clock tree.

=========  ============================  ============================  ============================
Load       Former load and grid          New load, former grid         New load and grid
=========  ============================  ============================  ============================
hashing    278.8 mW, 18.15% / 24.88%     110.6 mW, 4.28% / 5.41%       110.3 mW, 1.90% / 2.01%
shift      67.7 mW, 3.98% / 5.12%        19.4 mW, 0.94% / 1.08%        19.4 mW, 0.37% / 0.34%
mbist      180.9 mW, 14.06% / 19.73%     71.0 mW, 2.99% / 2.84%        70.8 mW, 1.50% / 1.54%
=========  ============================  ============================  ============================

On the placed database the new grid reads 1.87%, 0.46% and 0.89% at worst. Floorplan and placement took 3 s and 24 s as before, the clock tree 50 s, global routing 31 s and each IR load 4 to 6 s. Global routing of one clock-tree database overflowed by 82 tracks with the former grid and 84 with the new one, the first route being the same on every layer. The check for joined supply nets and the floorplan check passed, and sign-off's early run passed taps on the new placement.

Present floorplan
-----------------

With the core at 280.7 x 192.2 um under 6 x 4 bumps, the new grid reads after the clock tree:

=========  ==========  ======================  ==================================
Load       Power (mW)  VDD / VSS drop          Worst place
=========  ==========  ======================  ==================================
hashing    111.3       4.39% / 4.40%, fails    clock buffers above lane ring 1
shift      19.6        0.55% / 0.56%
mbist      70.0        4.18% / 4.22%, fails    clock buffers above lane ring 1
=========  ==========  ======================  ==================================

::

    IR-FAIL hashing drop on VDD is 27.63 mV (4.39%), above 3.0% of 0.63 V
    clkbuf_leaf_248_clk,VDD,M1,171.0180,47.7900,0.603658

The tree put 15 BUFx16f leaf buffers (0.32 mW) within 12 x 6 um at the east end of rows that stop at the halo of bank 4, 5 um past the rails' last M2 to M5 via. Away from them the worst drop is 2.31%, and on the placed database, before the tree, 1.73%. Core M5 at 2.7 um gave 1.99% / 2.16% for hashing and 1.85% / 2.02% for MBIST, but raised the global routing overflow after repair from 9 to 35 tracks (M3 from 4 to 13, M5 from 1 to 16), so we kept 5.4 um. The cure belongs to the clock tree, by spreading those leaf buffers.

Not checked
-----------

- The routed database with extracted parasitics, since no layout with this grid has been routed yet.
- Sign-off's grid, ir and drc checks. Its configuration names no supply sources yet.
- Design rules of the grid beyond the platform's KLayout rules for M5 to M9 on a GDS of the floorplan, which showed no new rule broken.
- Current density, for which the kit gives no limits, and activity from a simulation of the workload.
