r26a: first layout of release 3.1's RTL, global route overflow
==============================================================

The working copy of commit 0ce8116 (release 3.1's RTL, flow settings of release 3.0) ran `make gds` on 2026-12-25 at 15:31. Global route stopped the flow:

::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (66.1, 133.4) (68.4, 135.7) um: 107% of what detailed routing can fill
  max_slack_slow         5.1 ps, total 0.0 ps
  FLOW-FAIL global route leaves an overflow of 1 tracks

The cells in that area are reassembly's lane bus registers (`lane_out`, 65 of them) and lane 0's staging logic (119), where the 16-byte lane bus leaves reassembly on M4. None of the new registers of release 3.1 lies there. Two placements of the same netlist were then run side by side, each in a worktree of its own:

=====================================  ========  =======================  ====================
Placement                              Overflow  Flow setup at SS         Result
=====================================  ========  =======================  ====================
Routability target 0.9 (release 3.0)   1         +5.1 ps (global route)   stopped
Routability target 0.85                0         +12.5 ps (final)         routed, 0 violations
Placement density 0.60 (was 0.62)      1         -47.6 ps                 stopped
=====================================  ========  =======================  ====================

Routability-driven placement from 0.85 of capacity swells the cells of that area before the peak forms, and it was kept (commit d258fca). Its layout went on to run r26b.
