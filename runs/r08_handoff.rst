r08: hand-off views of the final layout
=======================================

`make handoff` at commit d756dc9 wrote the views from the final layout of run r07 into build/handoff/, each timing corner in a layout-tool session of its own, and read each view back against the final database. The netlist was then proved equal to the RTL (`make equiv EQUIV_NETLIST=build/handoff/cim_matcher.v`, which `make handoff` now runs). The views are built, not committed.

A first run on the same layout failed the model check on the hold arcs of `m_axis_tready`: 77.89 ps in the SS model against 76.80 ps in the block's own timing (rise), and 103.40 against 101.35 ps (fall), with the same kind of gap at TT and FF. The cause was one AO332 gate in front of `u_report.m_axis_tdata[39]` with two inputs on one buffered `m_axis_tready` net. The layout tool times such inputs as switching together by default, faster than any arc of the cell, and its model writer counts that speed-up in its own way. Sign-off's timer takes each input on its own. With that reading set in tools/ for both the model writer and the check, the models and the block agree:

====================================  ===================================================================
View                                  Read against the final database
====================================  ===================================================================
cim_matcher.lef                       317.412 x 183.600 um as the DEF, 473 signal pins on their layers and
                                      places, VDD and VSS on 21 M8 and 37 M9 straps each, obstructions M1 to M7
cim_matcher.v                         471 ports, 120,633 instances with their cells and 124,225 nets as the
                                      database (fill and taps left out), and equal to the RTL with strict unknowns
lib/cim_matcher_{SS,TT,FF}.lib        1,204 check arcs within 0.01 ps of the block at each corner, 540 delay
                                      arcs within 0.76 ps (SS), 0.64 ps (TT) and 0.46 ps (FF)
spef/cim_matcher_{SS,TT,FF}.spef      every driver annotated but the unconnected full-adder carry outputs,
                                      worst slacks as the flow's extraction (setup +33.07 ps at SS)
constraints/\*.sdc                    every mode read with no query that matches nothing
cim_matcher.scan_chains.tsv           16 chains, 23,304 flops and 2 lockup latches, element by element as
                                      the netlist, with clock net, branch and polarity
====================================  ===================================================================

`make check-views-bad` moved pin `clk` of the abstract by 0.864 um and delayed the setup arc of `s_axis_tvalid` in the SS model by 5 ps, and the check failed on each of them alone. The GDS and the bump table are copied into the hand-off without a check of their own. The GDS is the one that sign-off's DRC and LVS passed in run r07.
