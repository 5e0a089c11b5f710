r22: release bars on release 2.1 (no verdict)
=============================================

A clone of commit 572f358 beside the project's checkout, with build/ a link to an empty cache folder, started `make signoff SIGNOFF_FLAGS="--release -j 8"` at 11:06 on 2026-12-24 (the second `-j` takes the place of the makefile's 4). The rebuild of release 2.0, the ECO and the flow ran, and by 14:50 the sign-off run had passed every check through goals: lock, size, structure, design, bench, coverage, placement, frozen, equiv, crossings, lvs, rtl, grid, power, parasitics, electrical, slack, corners, gatesim, macros, ir, drc, mutants, routing, exceptions, constrained, clocks, sdc and goals, 29 checks in all.

Its faults check was still running. The three record entries run in seconds (they passed in run r20's faults-only run). Each of the three gate-level entries runs sign-off's whole gate-level simulation of the final netlist with one gate closed. In the fault copies' logs, the final netlist's mbist run had failed March C- at bank 3 ('March C- fail flags 00000001000') and at the context SRAM ('00100000000'). Lane ring 0's copy was still in its resets runs, whose bench waits out its time limits with a lane that never clocks.

The session that ran it ended during the faults check and stopped the run, so it gave no verdict, and its record check and the own checks after it never ran. It is not run again: release 3.0's release run carries every gate-level fault entry. Lane ring 0's gate-level fault entry was never seen to fail on release 2.1. Release 2.1's sign-off rests on run r21 (SIGNOFF PASS, 29 checks, --record) and on the fault results of run r20.
