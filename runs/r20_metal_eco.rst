r20: the metal-only ECO of release 2.1, its partial sign-off runs, views and faults
===================================================================================

Runs on the working copy from 07:30 to 11:05 on 2026-12-24 (commits 0a9d2f1 to 4fbc89b), while run r19 and run r21 ran in clean clones. Each partial sign-off run had its own output folder.

Release 2.0 rebuilt
-------------------

`make base` extracted commit eeaed9e into build/base/src and ran its own `make gds` at 8 threads in 2 minutes 41 seconds. The final database and DEF are byte for byte those of release 2.0's run r17 and of run r19's clean clone (md5 2ca7a14c of 6_final.odb in all three).

The ECO
-------

flow/eco_metal.tcl on that database, at 8 threads, took 24 seconds. For each macro it traced the clock pin back to the gate and moved the gate's ENA onto the net of the macro's `ce_in` pin (build/eco_metal/reports/eco_connections.tsv):

=================  ========================  ====================================  ==========================
Macros             Gates' ENA left           ENA now on (macro's ce_in net)        Cells left without a load
=================  ========================  ====================================  ==========================
banks 0 to 7       an OR2's output (chip     the last hold buffer's output         8 OR2x2
                   enable or BIST bit)       (BUFx2) before the macro
lane ring 0        an OR3's output           an INVx1's output                     1 OR3x1
lane ring 1        a NAND2's output          a hold buffer's output                1 NAND2x1
context SRAM       a CKINVDCx16's output     a hold buffer's output                1 CKINVDCx16
=================  ========================  ====================================  ==========================

22 nets were touched: the 11 chip-enable nets lost their wires and were routed again (incremental global route, detailed route on M2 to M7, 0 violations, 0 antenna findings), and the 11 former enable nets kept their driver alone and no wire. scripts/eco_diff.py against release 2.0's DEF: cells added 0, removed 0, resized 0, moved 0; 22 nets reconnected and rewired, no neighbour rewired; die, rows, tracks, pins and special nets unchanged. `make eco-diff-bad` failed as it must, on a filler moved by one site and on a dropped supply segment. Sign-off's wire length went from 919,238 um (r17) to 919,147 um (r21), 91 um less: the former enable wires, less the new stubs to the gates.

Partial sign-off runs on the ECO's layout (build/signoff/p_frozen, p_equiv, p_func): frozen 7 of 7 (first with the start given as the database, which the sign-off command's reader refused as a newer schema, "incompatible database schema revision 0.139 > 0.129"; the start is now release 2.0's DEF), structure 7 of 7 with no finding for the 11 unloaded cells, equiv 6 of 6 and rtl 6 of 6, bench 16 of 16, coverage 3 of 3 (99.6% and 98.8%), gatesim 24 of 24 (the final netlist's mbist and mbist_fault runs among them), mutants 2 of 2 with the same two survivors as release 2.0. The own checks on build/eco_metal passed with release 2.0's figures.

Hand-off views
--------------

`make handoff` on the ECO's layout: every view check passed (abstract 473 pins; 1,204 check arcs and 540 delay arcs a functional model, within 0.01 and 0.81 ps; shift, capture and MBIST models at SS and FF; SPEF slacks +66.20 ps at SS and +18.62 ps of hold at FF), every session of the top-level read passed, and the hand-off netlist is equivalent to the present RTL (scan_en held at 0). `make views-diff` wrote release 2.0's views with the same scripts from build/base and compared: LEF, bumps and constraints the same files, chain order the same but for its comment, the netlist with the same instances and 11 ENA pins on other nets, new GDS and SPEF, and every model with the same arcs, 1,033 to 1,198 of 2,283 to 2,479 tables changed by at most 6.39 ps at SS (setup of `s_axis_tdata[225]`, whose input net's capacitance fell from 7.65 to 6.47 fF while its wires stayed) and 2.61 ps at FF. The top-level read gave release 2.0's views' figures within 0.03 ps. `make views-diff-bad` failed as it must on a model without one setup arc. The integration notes (section Release 2.1) give the table.

Faults
------

tests/faults/macro_gate_fault.py planted each fault in a copy of a final DEF. `closed` moves the gate's ENA onto the output net of the nearest TIELOx1 (a spare group's tie); `chip-enable`, on release 2.0's layout only, ties the cell inputs where the chip enable joins the BIST bit in the ENA logic, so that ENA follows the BIST bit alone (bank 3: pin B of OR2 `_095663_` low; lane ring 0: A and B of OR3 `_116272_` low; context SRAM: A2 of OA211 `_111366_` and B of OR2 `_096656_` high). On release 2.1 the script finds no BIST leg and stops.

The own record check (`make mbist-record`: March C- through the TAP on the netlist of the DEF in the simulator, MBIST_STATUS decoded; 5 to 7 seconds of simulation):

=============  =====================================  =====================================  =====================================
Macro          2.0, chip-enable leg held (escape)     2.0, gate closed                       2.1, gate closed
=============  =====================================  =====================================  =====================================
bank 3         clean                                  g_bank[3] bank 3                       g_bank[3] bank 3
lane ring 0    clean                                  g_lane[0] lane ring 0                  g_lane[0] lane ring 0
context SRAM   clean                                  u_reassembly context SRAM              u_reassembly context SRAM
=============  =====================================  =====================================  =====================================

The 2.1 column is the faults check of signoff/cim_matcher.toml, run with `--only faults` (build/signoff/p_faults, 27 s): 3 of 3 record entries passed, each command exiting 2 and printing its macro's line; the three gate-level entries are marked for the release bars. `make mbist-record-bad` and `make macro-gate-fault-bad` failed as they must.

Sign-off's gatesim check (`--only gatesim`, configurations under build/faults_dev) on release 2.0's netlist with the faults planted:

=============  =================================================================  ======================================================
Macro          2.0, chip-enable leg held                                          2.0, gate closed
=============  =================================================================  ======================================================
bank 3         final/test=mbist passes from all four starts; workload fails       mbist fails: March C- fail flags 00000001000
lane ring 0    final/test=mbist fails, on the traffic that the run sends around   mbist fails: traffic, then March C- fail flags
               March C- (missing reports); no March C- fail flag                  01000000000
context SRAM   final/test=mbist passes from all four starts; workload fails       mbist fails: March C- fail flags 00100000000
=============  =================================================================  ======================================================

That is the escape which release 2.1 closes: with the chip-enable leg of release 2.0's gate stuck, March C- passes at every one of the three macros, and the gate-level mbist run passes outright at a bank and at the context SRAM; only functional traffic shows it. Each gatesim run took 7.5 to 46 minutes at `-j 4`. On release 2.1's layout the faults check with the bank 3 entries alone (`--only faults --release`, build/faults_dev/faults21_bank3, 10:44 to 12:41 beside the other runs) passed 2 of 2: the record check printed 'MBIST fail record: g_bank[3] bank 3', and the gate-level entry was caught by gatesim:final/test=mbist, failing from all four starts with 'March C- fail flags 00000001000' (bank 3's bit). In the release run r22 (still running at 14:45) the gate-level runs of the bank 3 and context SRAM entries had failed March C- at their own macro, 'March C- fail flags 00000001000' and '00100000000' in the final netlist's mbist run (also after trst_n and after rst_n), read from the fault copies' logs before the faults check printed its verdict; lane ring 0's entry was still in its resets runs.
