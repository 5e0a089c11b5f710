r09: release run of commit b85d11d
==================================

A clean checkout of commit b85d11d with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release`: synthesis, the flow to GDS at 8 threads, the whole sign-off run with the release bars (`-j 4`) and the own checks on the final layout, in 73 minutes. CI (`.ci/run` on a clean checkout with an empty HOME) passed on the same commit, 8 steps in 11 minutes.

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cim_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run r07 to the last digit, since the layout is the same byte for byte, and the record check held them to runs/signoff.csv. signoff/pending is empty. The mutants check passed with two survivors: the bypass select of chain 14, whose chain tail the RTL ties low, and the unreachable compare of the report queue's count. The handshake-gate mutant of r07 is now killed by the bench.

Every own check passed again: the floorplan check on the final DEF, scan shift under four masks, capture-then-exit in 8 seeds (ready 271 cycles after the update), unknowns after reset, SLVT 1.77%, starting utilization 53.93%, port register skew 8.3 ps at SS, and IR at 1.25 times of 1.62% / 1.89% (hashing, estimate), 0.32% / 0.33% (shift) and 1.13% / 1.10% (MBIST, estimate) on VDD / VSS. The timing excerpt of r07 stands for this run.
