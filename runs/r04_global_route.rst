r04 Global route overflow at the macro row
==========================================

Global routing of the full block stopped at the gate before detailed routing, first at three lanes (77 tracks) and again at two (20 tracks). We now hold the logic of each macro in its pin channel, spread the crossbar band above the macro row, and make the core less wide. The two-lane block routes globally with no overflow and +27 to +31 ps of setup at SS. Every run below used the same netlist, 8 threads and the clock tree and global route stages of the flow, and each took about two minutes from placement.

Cause
-----

The first overflow lay at the bottom corners of the lane rings and banks, in the 4.32 um die margin under the macros. Its nets ran from a macro's read-data pins to cells in another channel:

::

    _024072_: DRV g_bank[3].u_bank.u_sram.u_macro/rd_out[64]  _133053_/A(115.2,17.6)  _133052_/A(115.5,5.4)  _132905_/B2(152.6,8.9)
    _024023_: DRV g_bank[3].u_bank.u_sram.u_macro/rd_out[15]  _132623_/D(112.0,4.6)  _132499_/B2(151.8,9.4)

The far loads belong to the BIST collars' read compare (128 XOR gates and their OR tree behind each bank), which the placer drew towards the MBIST controller. The read-data registers of bank 1 had moved two channels east for the same reason. The RTL names only the registers, so the compare is found by its connections: every cell whose inputs all come from the bank's registers or its macro.

With that logic held in its channel, the overflow moved into a band 10 to 20 um above the macro row (104 tracks at first). Its nets are east-west and mostly two-pin, between cells that all sit at the same height:

::

    _141810_ OA331x2: from g_bank[0,1,5,6,7].u_bank.word_q[99] ... to u_xbar.table_rsp[99]
    load_slew25510/Y(181.2,99.6)  ->  _155348_/C2(108.5,101.5)
    load_slew25517/Y(181.0,101.5) ->  _151368_/C2(110.5,103.1)

This is the crossbar band of the plan. It carries the 128-bit table read mux of all eight banks and the bank requests and lookup responses, and at the core's density its cells lined up along the row, with their wires on M4 and M6. The router stopped its extra rounds once every overflowing edge still had free tracks, so the overflow stayed. Two more faults showed once the band was spread:

- The placer keeps every cell that is not a member of a region out of it. Clock leaf buffers, hold buffers and the macros' clock buffers for a channel were legalized at its mouth or on the far side of the macro. Five hold buffers of bank 3's wd_in pins sat 18 um away beyond the macro, and their nets crossed it on M6, the only free horizontal layer over a macro. A leaf buffer of 48 registers in channel 0 sat 90 um away, and 1,313 clock pins reached 162 ps of slew at TT.
- The region's top edge was a wall for the cells outside it, and vertical M3 overflow of one or two tracks gathered there.

Fix
---

- place.tcl puts a placement region over each bank channel and over the ring channel. It holds each bank's input and read-data registers, the BIST collars and all logic that only they and the macro drive. The region reaches 10.8 um above the row.
- A partial blockage holds the 27 um above the macro row to 25% cell density during global placement, and is removed before legalization.
- The core is 1.5 times as wide as deep instead of twice. The spare width of the row had gone into channels whose lower halves stayed empty, and the band above the row gains 22 um of height.
- After each repair, a buffer or inverter whose loads all lie in one channel, or are its macros, joins that region and moves to the middle of its loads before legalization. This covers the clock tree, hold and repair buffers.

Results
-------

Overflow in tracks after the first route and after repair at global route, and setup slack at SS after repair. Aspect is core width over height.

==========================================================  =======  =====  =======  ========
Variant                                                     Aspect   First  Final    Setup ps
==========================================================  =======  =====  =======  ========
No region (as before)                                       2.0      23     20       +88.6
All bank logic in its channel                               2.0      116    104      +45.5
Read side only in its channel                               2.0      108    81       +41.7
Read side only, routability-driven placement                2.0      122    82       +76.4
Read side only, crossbar held above the rings               2.0      171    218      +30.5
Read side only                                              1.5      71     48       +34.6
Read side only                                              1.18     63     58       +25.9
Read side only, 50% utilization                             1.5      60     47       +23.3
All bank logic                                              1.5      92     59       +63.0
Read side only, band at 40%                                 1.5      20     16       +24.6
All bank logic, band at 40%                                 1.5      4      3        +33.0
All bank logic, band at 30%                                 1.5      3      1        +25.8
All bank logic, band at 25%                                 1.5      0      1        +26.7
As the last, region up to the row's top only                1.5      7      6        +69.8
As the last, region 10.8 um above the row                   1.5      2      0        +27.2
As the last, with buffers joining the channels              1.5      0      0        +30.9
==========================================================  =======  =====  =======  ========

The last rows ran on a later RTL (the TAP and MBIST changes), which moved the outcome by a track or two at most. The remaining overflow of the 25% band was the hold buffers beyond bank 3. Lowering the band density further did not help the over-macro edges, and a screen over the space above the rings cost 20 ps of setup.

Not checked
-----------

- How close the result is to the gate. The first route of the final variant has no overflow, but earlier variants moved by one or two tracks from small changes. A later RTL change can bring a track back.
- Whether the crossbar band would route with the plan's aspect of 2 once the buffers join their channels. We did not go back to it.

Aspect back towards the plan
----------------------------

The plan asks for a core about twice as wide as deep, which 1.5 is not. With the regions, the band at 25% and the channel buffers in place, we ran the same stages at 2.0 and at 1.8. They repeat from commit 502bec7 with `make grt`, `core_aspect` at 2.0 or at the committed 1.8 in flow/settings.tcl, and `-slew_margin 15` taken out of the repair in flow/grt.tcl, which these runs did not have.

=======  ==============  ==============  =========  =========  =============
Aspect   Core (um)       Final overflow  Setup SS   Hold FF    Hold FF shift
=======  ==============  ==============  =========  =========  =============
2.0      323.9 x 166.3   1               +25.0      +17.5      +17.5
1.8      308.8 x 175.0   0               +29.6      +17.9      +8.9
=======  ==============  ==============  =========  =========  =============

At 2.0 one gcell edge above the rings, at (133.4, 50.7) um, stayed one track over its adjusted capacity with free tracks left. At 1.8 (core 1.76 times as wide as deep) nothing overflows, and the run went on to detailed routing with no violations, setup +34.5 ps at SS, hold +19.0 ps at FF and +10.8 ps in shift. The flow now uses 1.8.
