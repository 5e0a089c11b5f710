r25: release bars on release 3.0 (commit 3f4839f)
==================================================

A clone of commit 3f4839f beside the project's checkout, with build/ a link to an empty cache folder on a new machine (15 cores, 47 GB), started `make signoff SIGNOFF_FLAGS=--release` at 00:43 on 2026-12-25. Synthesis and the flow to GDS ran at the 1 GHz grade in 7 minutes; the final DEF is byte for byte that of runs r23 and r24 (sha256 014f8486...). The whole sign-off of `cim_matcher` (850 MHz, `-j 4`, with the release bars and every gate-level fault entry) started at 00:50.

Verdicts
--------

::

  PASS  gatesim      24 of 24 items passed, 5238 s
  PASS  faults       6 of 6 items passed, 12640 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=51.539 period_ns=1.176 setup_slack_ns=0.16579 hold_slack_ns=0.01486 ...
  SIGNOFF PASS cim_matcher: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  gatesim      24 of 24 items passed, 6085 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=60.362 period_ns=1 setup_slack_ns=0.042331 hold_slack_ns=0.01486 ...
  SIGNOFF PASS cim_matcher_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  SDC-BOUNDS PASS
  SDC-BOUNDS PASS

Both configurations pass with the release bars, each record check 16 of 16 against runs/signoff.csv (run r24): setup at SS +165.8 ps (850 MHz) and +42.3 ps (1 GHz) in func, capture and mbist, hold at FF +14.9 ps, slack 84 of 84 items at each grade, power 51.54 and 60.36 mW, cell area 16,101 um2, wire 933,470 um; the same figures as r24. `cim_matcher` ended at 05:56 (5 h 6 min), `cim_matcher_1ghz` at 06:18 (121 minutes at `-j 3`).

How the run went
----------------

`cim_matcher` passed every check through goals by 02:22 (96 minutes): lock 3 of 3, size, structure, design, grid, bench 16 of 16, coverage, crossings 17 of 17, lvs, equiv, placement, rtl, power, parasitics, electrical 25 of 25, corners, slack 84 of 84, ir, macros, routing, gatesim 24 of 24 (5,238 s), exceptions, constrained, clocks, sdc, drc, mutants (the same two survivors as r24) and goals 3 of 3. Not applicable: rebuilt, frozen, antenna, levels.

Its faults check then planted each of the six entries in a copy of the project. The three record entries ran in seconds: the own MBIST record check printed 'MBIST fail record: g_bank[3] bank 3', '... g_lane[0] lane ring 0' and '... u_reassembly context SRAM'. Each gate-level entry runs sign-off's whole gate-level check, 48 bench runs on each of the two netlists, and with `-j 4` each of the three copies got one core (`--only =gatesim -j 1 --items=final/test=mbist`), so the copies ran their 96 runs one at a time:

- Bank 3 (02:22 to 04:35): gatesim fails; final/test=mbist fails from all four starts with 'March C- fail flags 00000001000' (bank 3), also after `trst_n` and after `rst_n`; mbist_fault names bank 3's first failing address 0; workload, backpressure, table and resets fail too.
- Context SRAM (02:22 to 04:31): gatesim fails; final/test=mbist fails from all four starts with 'March C- fail flags 00100000000' (the context SRAM); contexts, lanes, timeout and resets fail too.
- Lane ring 0 (02:22 to 05:52): gatesim fails; final/test=mbist fails from all four starts: the traffic that the run sends first misses its reports, then 'March C- fail flags 01000000000' (lane ring 0), also after `trst_n` and after `rst_n`; mbist_fault names lane ring 0's first failing address 0; every other final-netlist run fails on missing reports.

The copy with lane ring 0's gate closed is slow: with one lane that never clocks, each run that sends traffic waits out the bench's time limits, 5 to 12 minutes a run on the final netlist against 1 to 3 for the other copies.

The 1 GHz configuration
-----------------------

The makefile runs the two configurations one after the other. At 04:16 the 850 MHz run was in its faults check with three single-core copies, 13 of 47 GB in use and 12 of 15 cores idle; at the pace of the hour before, its lane ring 0 copy looked set to end near 07:00 (it ended at 05:52), and the 1 GHz configuration after it, about 95 minutes, would have ended past the time by which the session's work had to land. The make processes were stopped (the 850 MHz sign-off run went on by itself), and the 1 GHz configuration was started by hand in the same clone at 04:17, with the same flags and a lower core count so that both runs fit in memory:

::

  signoff run signoff/cim_matcher_1ghz.toml -j 3 --release --out build/signoff/cim_matcher_1ghz

Two whole sign-off runs thus overlapped for about 100 minutes (04:17 to 05:56); the peak memory in use on the machine was 32,357 MiB (sampled every 20 s). The own checks (`make own-final`) ran from 04:52 to 04:55 and the bounds check (`make sdc-bounds`) at 06:19 (SDC-BOUNDS PASS at each grade: clk to tck, tck to clk and rst_n equal to the period in every mode), by hand, as `make signoff` would have run them after the two configurations.

Own checks
----------

At 1 GHz (build/own/final): floorplan check pass (die 324.432 x 166.320 um, starting utilization 54.1%); scan shift pass, 16 chains x 4 bypass masks, 23,304 flops; unknowns after reset none (RTL and netlist); exit from test 8 seeds, `s_axis_tready` 271 cycles after the update, 152 reports; targets pass (SLVT 4.42% of 92,280, aspect 1.951, port register skew 17.8 ps at SS and 11.2 ps at FF against 50 ps); IR at 1.25 times hashing 1.99% / 2.71%, shift 0.30% / 0.33%, MBIST 1.60% / 2.21% (VDD / VSS). At 850 MHz (build/own/final_850): targets pass against 58.8 ps; IR hashing 1.69% / 2.30%. Every figure equals run r24's.

Decision
--------

Release 3.0 (commit 3f4839f) passes sign-off with the release bars at both grades, with every gate-level fault entry caught, and no item open. What departs from the plan: the two configurations overlapped and the bounds and own checks were run by hand; nothing in the layout, the constraints or the configurations differed from a run of `make signoff`. For a later release run, the gate-level fault copies need more than one core each to fit a session: the 850 MHz configuration with `-j 4` took 5 hours 6 minutes, 3.5 of them in the faults check.
