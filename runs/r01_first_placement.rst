r01: first synthesis and placement of the whole block
=====================================================

The first complete RTL (three lanes) went through synthesis, floorplan, scan swap, placement and stitching with the flow's default settings. The RTL was the units as committed up to 53cec6f with the lane files of the working tree, which were committed later in daa2747. To repeat the run, check out daa2747, set `LANES` to 3 in rtl/cim_matcher.sv and run `make place`. The settings are those of flow/settings.tcl at 624677f, the commit that added this record (`core_utilization` 0.54, `core_aspect` 2.0, `place_density` 0.62, 16 scan chains, 8 threads). The lane files may have changed between the run and their commit, so a repeat is not certain to give the same figures.

Figures
-------

==========================  ==============
Figure                      Value
==========================  ==============
Logic cells (synthesis)     126,777
Flops                       28,772
Cell area after scan swap   20,209 um2
Macros                      12, 13,430 um2
Core                        351.1 x 179.3 um
Placed instances            144,001
Utilization                 54.8%
Worst setup at SS (func)    -45.7 ps
Total negative slack        -70.3 ps
SLVT share                  4.0%
==========================  ==============

The ten worst paths all lie inside the lanes' SHA-256 message schedule (`w[9]` to `w[15]`, and `w[0]` to the registered K+W+h+d word)::

  -45.7  g_lane[1].u_lane.u_sha256.w[9][1]$_DFFE_PP_/QN -> g_lane[1].u_lane.u_sha256.w[15][31]$_DFFE_PP_/D
   -0.3  g_lane[2].u_lane.u_sha256.w[0][1]$_DFFE_PP_/QN -> g_lane[2].u_lane.u_sha256.kwhd[30]$_DFFE_PP_/D

Placed timing was inside the 59 ps bar, but the block was 2.5 times the planned 50,000 cells. Flops by unit: report queue 4,252, reassembly 3,562, each lane about 5,260 (SHA-256 1,134, staging 892, SHA-1 881, walker 797, lookup 770, reader 575), banks 8 x 408, crossbar 855. The record r02 sets the lane count from these figures.
