r21: whole sign-off of release 2.1 in a clean clone, with --record
==================================================================

A clone of commit e30d213 beside the project's checkout (so that the lock check compares the specification's locked files), with build/ a link to an empty cache folder, ran `make signoff SIGNOFF_FLAGS=--record` from 08:45 to 10:08 on 2026-12-24 (83 minutes, beside the first runs of the fault entries): the rebuild of release 2.0's layout from commit eeaed9e with its own makefile, the metal-only ECO, synthesis of the present RTL, the whole sign-off run at `-j 4` and the own checks on the ECO's layout. The ECO's final DEF is byte for byte that of the working copy's build (run r20). The configuration had no [[fault]] entry yet; they were added after this run (run r20, and the release run).

Verdict
-------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  frozen       7 of 7 items passed, 238 s
  PASS  equiv        6 of 6 items passed, 286 s
  PASS  rtl          6 of 6 items passed, 1488 s
  PASS  power        4 of 4 items passed, 1110 s
  PASS  slack        84 of 84 items passed, 1774 s
  PASS  ir           2 of 2 items passed, 1842 s
  PASS  gatesim      24 of 24 items passed, 4280 s
  PASS  mutants      2 of 2 items passed, 4640 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cim_matcher: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other 19 checks passed as in run r19. The frozen check, with release 2.0's final DEF as its start, kept base layers, placement, ports, pins, pin order, outline and clock tree (0 changes each) and gave cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22. equiv proved the ECO netlist against the synthesized present RTL (132 outputs, 23,482 registers, 1,299 macro inputs) and rtl against the RTL (23,464 registers). The structure check reports no finding for the 11 cells left without a load, so none is listed.

Figures against release 2.0
---------------------------

=====================  ===============  ===============
Figure                 r17 (2.0)        r21 (2.1)
=====================  ===============  ===============
power_mw               51.410           51.409
setup_slack_ns         0.076832         0.076832
hold_slack_ns          0.018221         0.018221
cell_area_um2          16,115           16,115
wire_length_um         919,238          919,147
ir_drop_pct            0.761            0.761
synth_cells            72,891           72,994
lines / branches       99.6 / 98.8%     99.6 / 98.8%
mutants                93.3%            93.3%
=====================  ===============  ===============

synth_cells is the present RTL synthesized (sign-off's reference for the ECO netlist), 103 cells more than release 2.0's synthesis; the layout's 93,239 cells are release 2.0's. Power by part (`make power-units`) equals r17's to 0.01 mW: macros' Liberty 2.69, estimates 28.20, registers 7.92, clock tree 7.71, clock gates 0.86, other logic 4.04 mW. The sign-off workload is functional, where the gates' enables were already the chip enables, so no clock edge moved. runs/signoff.csv now holds r21's figures.

Own checks (`make own-final` on build/eco_metal) all passed with r19's figures: floorplan check (every pin at its frozen place, 16 chains of 1,456 to 1,457 flops, 2 lockups), scan shift under four masks, capture-then-exit in 8 seeds (ready after 271 cycles), no unknowns after reset, SLVT 2.07%, 58.32% routed, port skew 19.8 ps at SS and 11.8 ps at FF, IR 1.57 / 1.59% (hashing), 0.28 / 0.27% (shift), 1.15 / 1.34% (MBIST).

Changed paths
-------------

`make eco-paths ECO_RUN=<this run's folder>` (scripts/eco_paths.py) read sign-off's slack at the 22 pins of the touched nets, worst over the four modes, beside the layout tool's figure from the ECO stage:

===================================================  ==========  ==========
Pins                                                 Setup, SS   Hold, FF
===================================================  ==========  ==========
ENA of the 8 bank gates                              +426.4      +148.4
ENA of the 2 lane ring gates                         +174.0      +151.1
ENA of the context SRAM's gate                       +116.1      +198.5
ce_in of the 8 banks                                 +498.5      +39.2
ce_in of the 2 lane rings                            +255.4      +37.7
ce_in of the context SRAM                            +190.7      +87.4
===================================================  ==========  ==========

The layout tool's figures lie within 34 ps (lane ring 0's ce_in setup, 304.1 ps there) and mostly within 6 ps. On release 2.0's run r19 the same pins read, for the ce_in pins, 196.1 ps of setup at the worst and 35.7 ps of hold (lane ring 0): the ECO's extra load on those nets moved them by a few ps.
