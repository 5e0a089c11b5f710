r26b: first whole sign-off of release 3.1, failed electrical
============================================================

The working copy of commit d258fca ran `make signoff SIGNOFF_FLAGS=--record` from 15:42 on 2026-12-25 on the layout of run r26a (final DEF sha256 0aa79a99). The 850 MHz configuration failed one item, and the run was stopped at 16:34, before its remaining checks (gatesim, mutants, drc, routing and later) had ended:

::

  PASS  slack        84 of 84 items passed, 1711 s   (func at SS +120.0 ps, hold at FF +17.8 ps)
  FAIL  electrical   24 of 25 items passed, 1695 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  PASS  ir           2 of 2 items passed, 2267 s
  PASS  macros       15 of 15 items passed, 2895 s

Lock, size, structure, design, placement, crossings, coverage, equiv, lvs, grid, rtl, bench, power, parasitics and corners passed as well.

Placement had put a buffer (`load_slew9056`) behind `rst_n`. The clock tree stage's timing repair removed it, as one of 1,263 buffers, because the path of `rst_n` is bounded only by a set_max_delay with about 970 ps to spare, and the final DEF connects the pin straight to the synchronizer's reset pins. The buffers that the asynchronous inputs drive are now dont_touch from placement on (commit 4868692).

Placement was then redone, but the clock tree stage kept the old layout because its content stamp hashed only the placed DEF, which holds no dont_touch mark. A second start (16:34 to 16:44, commit 7514313) was stopped as soon as its DEF hash showed the old layout. The stamp now also hashes the placed database (commit 63746c2), and run r26 rebuilt every stage from placement.
