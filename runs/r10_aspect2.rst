r10 Floorplan at aspect 2.0
===========================

Release 1.1 lays the frozen netlist out on a die of 341.28 x 170.64 um (aspect 2.00, 58,236 um2) instead of 317.412 x 183.600 um. The floorplan section of the specification derives the outline, the macro row, the channels and the band. This record holds the global-route runs that chose among the floorplans. Every run used the synthesized netlist of commit 0642ef2's RTL (unchanged since the freeze), 8 threads, and the floorplan, placement, clock tree and global route stages of the flow, about two and a half minutes each.

Runs
----

Channel is the width of each of the five pin channels, and the row sits in the middle of the core unless the channels take the whole width. First overflow is that of the router's first routes, before its extra rounds. Final overflow is the gate before detailed routing, after the repairs and the last incremental route. Setup is the worst at SS and hold the worst at FF (func and shift), both after repair on global routes.

=====  =======  ======  ===========================================  ===============  =====  =====  =====  =========
Run    Channel  Spares  Other                                         First overflow   Final  Setup  Hold   Wire (um)
=====  =======  ======  ===========================================  ===============  =====  =====  =====  =========
A      32.2     no      release 1.0's floorplan stretched, no columns  10,396 tracks    0      +63.5  +17.7  1,267,390
B      21.6     no      end columns, band over the row                 8,252 tracks     0      +39.8  +17.9  1,229,957
C      21.6     yes     as B, placement draw 1                         11,900 tracks    5      +56.7  +18.3  1,289,383
D      23.76    yes     as C                                           10,353 tracks    2      +14.2  +16.7  1,299,700
E      23.76    yes     as D, placement density 0.60                   10,017 tracks    8      +42.7  +18.1  1,235,905
F      21.6     yes     spare flops with their clock tied low          stopped at placement (55 unclocked registers)
G      27.0     yes     as C                                           7,987 tracks     2      +17.4  +18.5  1,318,963
H      27.0     yes     band leaves the ring column out                9,143 tracks     7      +22.5  +15.3  1,265,136
I      24.84    yes     as H                                           7,239 tracks     20     +24.3  +17.0  1,302,698
S21b   21.6     yes     as C, placement draw 2                         9,148 tracks     0      +37.5  +15.0  1,227,926
S21c   21.6     yes     as C, placement draw 3                         7,525 tracks     0      +29.4  +15.5  1,267,532
=====  =======  ======  ===========================================  ===============  =====  =====  =====  =========

Cause and choice
----------------

Run A repeats the 2.0 run of r04 with the flow as it is now (channel regions, channel buffers, the second repair after the join). It no longer overflows, so the flow fixes of release 1.0 cured what r04 saw. Its global-route picture shows the cost of stretching: the channels are 32 um wide and their lower halves hold no cell, while the north band is packed.

Run B narrows the channels to 21.6 um and puts the 53 um so freed into two full-height columns at the core's ends. The wire length falls by 3% and nothing overflows. The tightest gcell lies at a channel mouth (98% of what the detailed router can fill), next to the top corner of the macro whose pins face the channel, where only M5 to M7 cross the macro.

With the spare cells (run C) the same floorplan ended with 5 tracks over, three of them at the mouths of channels 0 and 1:

::

    Horizontal congestion, capacity:26 usage:26, (68.97, 88.92) - (69.54, 89.49)
    Vertical congestion,   capacity:26 usage:27, (67.26, 87.21) - (67.83, 87.78)
    Horizontal congestion, capacity:24 usage:24, (124.26, 90.06) - (124.83, 90.63)

Wider channels (D, G) moved the last tracks to the top edge of the crossbar band over the ring column, where the lanes sit, and cost setup (+14 and +17 ps), because the lanes' logic was pushed north. Leaving the ring column out of the band (H, I) made it worse: the crossbar cells then crowded into the column above the rings, with 20 tracks over at x 150 to 172 um, y 88 to 111 um. A lower placement density (E) moved the overflow back to a mouth. Every one of these runs left fewer than 21 tracks, all on gcell edges that still had free tracks, which is within what one placement draw changes.

The layout tool's notes say that a draw of global placement moves results by 1 to 2% of the period and that settings should be compared over several draws. Floorplan B with spare cells passed in two of three draws (S21b, S21c) and failed by 5 tracks in one (C). We keep B's floorplan, 21.6 um channels with the end columns, and pin the draw that gave the lowest wire length and the best setup of the two, draw 2 (`place_seed` in flow/settings.tcl). Run F showed that a spare flop must take the clock: with its clock tied low, the flow's own constraint check stops on 55 unclocked registers, and sign-off's constrained check would too.

Not checked
-----------

- The draws were compared at global route only. Draw 3 was not routed in detail.
- How far the chosen layout lies from the gate: a later change that moves placement can bring a few tracks back at the mouths. The flow stops at the gate if it does.

Commands: each run is `make grt` in a work tree of its own with flow/settings.tcl set as the table says. The chosen one is the committed flow.
