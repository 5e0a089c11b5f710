r19: release bars on release 2.0
================================

A clone of commit eeaed9e (release 2.0) beside the project's checkout, so that the lock check compares the specification's locked files, with build/ a link to an empty cache folder, ran `make signoff SIGNOFF_FLAGS=--release`: the flow to GDS at 8 threads and the whole sign-off run with the release bars at `-j 4`, then the own checks on the final layout. It took 79 minutes in all (07:27 to 08:46 on 2026-12-24), beside other runs of the working copy. The final DEF is byte for byte that of run r17 and of release 2.0's rebuild in build/base/src (run r20).

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        84 of 84 items passed, 1425 s
  PASS  gatesim      24 of 24 items passed, 4109 s
  PASS  mutants      2 of 2 items passed, 4494 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cim_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 23 checks passed as in run r17. signoff/pending was empty, so nothing was open. The record check held the run to runs/signoff.csv of r17, and every figure equals r17's: power 51.41 mW, setup +76.8 ps at SS and hold +18.2 ps at FF, cell area 16,115 um2, wire 919,238 um, sign-off IR 0.76%, die 53,960 um2.

Own checks on the final layout (`make own-final`) all passed with r17's figures: floorplan check, scan shift through 16 chains under four masks, capture-then-exit in 8 seeds (ready 271 cycles after the update), no unknowns after reset in the RTL and the synthesized netlist, SLVT 2.07%, utilization 58.32% routed, port register skew 19.8 ps at SS and 11.8 ps at FF, IR at 1.25 times 1.57 / 1.59% (hashing), 0.28 / 0.27% (shift) and 1.15 / 1.34% (MBIST).

This closes release 2.0's last open item: its release bars pass on its own commit in a clean clone.
