r17a: release attempts before run r17
=====================================

Three runs on the final grid of release 2.0 (VDD as the inner supply ring) that did not give a release verdict. They decided that r17 had to record the figures anew.

- Release run on commit 66fb458, in a clean clone beside the checkout with an empty build folder (`make signoff SIGNOFF_FLAGS=--release`, started 01:15): the flow built the layout to GDS in about 20 minutes, and `make signoff-run` then stopped before sign-off at the project's check that the supply sources in signoff/cim_matcher.power.toml are those of the floorplan's bump table. The ring swap of commit d7d7497 had moved the ends of the top straps and so the feed points, and the committed sources were still those of the VSS-inside grid. Commit 04b3f0e carries the new sources. No sign-off check ran.
- Partial sign-off on the same layout in the project folder (`--only size,placement,routing,slack,power`, run beside the release attempt): all five passed, with power 51.41 mW, wire 919,238 um, cell area 16,115 um2, setup +76.8 ps and hold +18.2 ps. Run r16's record holds +49.6 ps of setup, and the record allows 2% of the period (23.5 ps), so a release run on this layout would have failed its record check.
- `make signoff SIGNOFF_FLAGS="--release --record"` in the clone on 04b3f0e: the sign-off command refused the pair ("CI and releases compare figures with the record; write it in a run of your own") before any check. Run r17 then recorded the figures on that clone's layout, and the release run with `--release` is still to be made, on commit eeaed9e.
