r18: hand-off views of the release 2.0 layout
=============================================

`make handoff` in the project's folder, on the layout built from commit 04b3f0e's flow inputs at 6 threads, whose final DEF is byte for byte that of run r17's clean clone. The first check of the abstract failed: the view check read only the straps of the DEF's supply wires, while the abstract's VDD and VSS pins also hold the new M8/M9 ring (20 M8 and 39 M9 shapes a net against 18 and 37). Commit 47561dc lets the check read the ring, and `make check-views` then passed every view; `make check-views-bad` failed on each planted fault alone, and the hand-off netlist was proved equal to the RTL (`make equiv` on it, exit 0).

==========  ====================================================================
View        Read back
==========  ====================================================================
abstract    473 pins, 93,250 netlist instances, 96,388 nets, 471 ports, 23,304 chain flops
SS          1,204 check arcs within 0.01 ps, 540 delay arcs within 0.80 ps; SPEF setup +66.2 ps, hold +44.6 ps
TT          check arcs within 0.01 ps, delay arcs within 0.72 ps; SPEF setup +289.6 ps, hold +29.8 ps
FF          check arcs within 0.01 ps, delay arcs within 0.61 ps; SPEF setup +370.7 ps, hold +18.6 ps
shift SS    1,272 check arcs within 0.01 ps, 604 delay arcs within 1.51 ps
shift FF    check arcs within 0.01 ps, delay arcs within 0.70 ps
==========  ====================================================================

The integration notes (section Hand-off views) give the views and what they leave out.
