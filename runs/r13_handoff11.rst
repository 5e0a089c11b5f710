r13: hand-off views of the release 1.1 layout
=============================================

`make handoff` ran on the final layout of run r11 (commit 495479e, documents aside), beside that sign-off run, at 4 threads: every view was written from the final database and read back against it, and the hand-off netlist was proved equal to the RTL with strict unknowns. `make check-views-bad` ran after it. Both passed.

=========================  ===========  ==================  ===========  ==================
View                       Check arcs   Worst check (ps)    Delay arcs   Worst delay (ps)
=========================  ===========  ==================  ===========  ==================
functional model, SS       1,204        0.01                540          0.67
functional model, TT       1,204        0.01                540          0.62
functional model, FF       1,204        0.01                540          0.54
shift model, SS            1,272        0.01                604          1.47 (1% rule)
shift model, FF            1,272        0.01                604          0.65
=========================  ===========  ==================  ===========  ==================

The abstract has 473 pins, and the netlist 121,747 instances, 471 ports and the 660 spare cells. The chain order holds 23,304 scan flops. Worst slack read through each SPEF: setup +39.42 ps and hold +46.74 ps at SS, setup +341.22 ps and hold +16.00 ps at FF (the layout tool's timer, which sign-off's r11 figures supersede). `make check-views-bad` moved pin `clk` of the abstract and delayed one setup arc in the functional SS model and in the shift SS model by 5 ps, and each check failed on that fault alone.

Not checked: no top has read the views, and capture and MBIST have no model. The delay arcs of the shift SS model pass only under the 1% rule on the late `scan_out` arcs (about 840 ps), where the model is pessimistic.
