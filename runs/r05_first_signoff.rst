r05: first whole sign-off run on the routed block
=================================================

The flow of commit 502bec7 (aspect 1.8, channel regions, crossbar band), without the slew margin at global route that grt.tcl gained in that commit, took the frozen RTL (commit 1ffe4a5) through clock tree, global and detailed routing, fill and GDS in about five minutes at 8 threads (scratch folder /var/cache/cim/aspect2, stage times: placement 46 s, clock tree 71 s, global route 26 s, detailed route 23 s, finish 14 s, GDS 19 s). The whole sign-off ran on that layout from a clean clone of commit 2a46bda's configuration with `-j 4` (folder /var/cache/cim/so_run).

Flow figures at the final stage
-------------------------------

==============================  ==============
Figure                          Value
==============================  ==============
Instances                       128,299
Standard cells                  121,563
Buffers                         13,494
Utilization                     57.0%
Setup at SS                     +34.5 ps
Hold at FF (func)               +19.0 ps
Hold at FF (shift)              +10.8 ps
Clock pin slew at TT            52.4 ps
Router violations               0
SLVT share                      2.97%
==============================  ==============

Sign-off by class
-----------------

Verdict: SIGNOFF FAIL, 26 checks passed, 3 failed, in 75 minutes::

  SIGNOFF FAIL cim_matcher (not signed off): 26 passed; failed: gatesim, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, structure, design, bench, coverage, crossings, equiv, rtl, placement, lvs, grid, power, macros, parasitics, slack (84 of 84 items: setup, hold, recovery, removal and pulse width in four modes at SS and FF), corners, ir, drc (3 of 3), mutants, exceptions, constrained (33 of 33), clocks (32 of 32), sdc (39 of 39), routing (6 of 6), goals (bench_block_cycles = 80). Not applicable: antenna (the kit has no rules), rebuilt, frozen.

Failed:

- gatesim, 1 of 20 items: the mbist run on the final netlist, from all four starts, 110 errors::

    fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL: 110 errors, first: m_axis_tlast on the
    first beat of a record: 7bd5fffddfc7dfeb7ff7e73f3ddfca7f

  The stages before it (TAP only, MBIST then traffic) pass. The errors start in the stage that pulses `trst_n` in mid-March, after which the report stream sends words that no source wrote. The same run passes on the synthesized netlist and on the RTL, so the difference lies in what the layout added (clock tree, hold buffers, stitched chains with `scan_en` held at 0). Not diagnosed in this session.
- electrical, 4 of 25 items: 9 pins over Liberty's 320 ps slew at SS in every mode, worst `load_slew25273/A` at 351 ps. They are inputs of load buffers that repair added after the clock tree, so the next flow run should repair slew once more after routing.

- record: the run was not made with `--record`, so runs/signoff.csv does not exist yet.

Own checks on the same layout: scan shift passes for 16 chains under four bypass masks, no control output is unknown after reset (RTL and netlist), the targets pass (SLVT 2.97%, port register skew 14.3 ps at SS and 11.5 ps at FF on `clk`), and IR passes for the three loads (1.64%, 0.34% and 1.17% at worst, doc/ir.rst).
