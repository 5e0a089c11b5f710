r12: release run of commit 064af71
==================================

A clean checkout of commit 064af71 with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release`: synthesis, the flow to GDS at 8 threads, the whole sign-off run with the release bars (`-j 4`) and the own checks on the final layout, in 93 minutes. CI (`.ci/run` on a clean checkout with an empty HOME) passed on the commit of the release notes' draft, 9 steps in 16 minutes.

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cim_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF is the same byte for byte as that of run r11, and the figures equal r11's to the last digit, held to runs/signoff.csv by the record check. signoff/pending is empty. The checkout lay outside the folder that holds the specification's locked limits, so the lock check had nothing to compare and was not applicable. In the project's folder the same configuration passes it (2 of 2 in r11, and `signoff run --only lock` after this run).

Every own check passed again: the floorplan check on the final DEF (die aspect 2.000, pins at their places and in the freeze's order), scan shift under four masks, capture-then-exit in 8 seeds (ready 271 cycles after the update), unknowns after reset, SLVT 1.57%, starting utilization 54.20%, port register skew 21.4 ps at SS, and IR at 1.25 times of 1.89% / 1.65% (hashing, estimate), 0.31% / 0.29% (shift) and 1.41% / 1.30% (MBIST, estimate) on VDD / VSS. The timing tables and worst paths of r11 stand for this run.
