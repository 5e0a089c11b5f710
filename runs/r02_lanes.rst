r02: lane count
===============

The plan allows two to four lanes and asks for the count that comes nearest 50,000 placed instances. We synthesized the same RTL with `LANES` at 3 and at 2 and placed both with the same flow.

==========================  ===========  ===========
Figure                      LANES = 3    LANES = 2
==========================  ===========  ===========
Logic cells (synthesis)     126,777      99,966
Flops                       28,772       23,467
Macros                      12           11
Core                        351 x 179    324 x 166
Placed instances            144,001      114,698
Utilization                 54.8%        55.2%
Worst setup at SS           -45.7 ps     +24.0 ps
Scan chain length           1,787-1,788  1,456-1,457
==========================  ===========  ===========

Each lane costs about 26,800 logic cells. Two lanes come nearest the plan, so `LANES` is 2. The block is still more than twice the planned size, and we say so rather than cut its function: the plan's estimate counted registers and left out the SHA cores' compressor trees, the walker and the byte shifts of the staging buffer and the parser. Two lanes hash 2 x 64 bytes every 80 cycles, 10.9 Gb/s of certificate bytes at 850 MHz, against 16 Gb/s at three. The block then has 11 macros, not 12.

Two lanes also leave room for the whole sign-off run on this machine, which took 36 GB at 90,000 cells and ran out of memory at 150,000 according to the machine's notes.

Not checked here: routing of either count. Both runs repeat from commit daa2747 with `make place` and the settings of r01, the three-lane one with `LANES` set to 3 in rtl/cim_matcher.sv.
