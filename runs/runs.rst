Runs
====

One row for each run that decided something. Slack in ps at SS (setup) and FF (hold), area in um2 of standard cells.

=====  ==========  ============  =======  ========  ========  ==========  =====  ========  =====================================
Run    Date        Stage         WNS      TNS       Hold      Overflow    DRC    Area      Decision
=====  ==========  ============  =======  ========  ========  ==========  =====  ========  =====================================
r01    2026-12-22  placement     -45.7    -70.3     n/a       n/a         n/a    20,209    block 2.5 times the plan (three lanes)
r02    2026-12-22  placement     +24.0    0         n/a       n/a         n/a    16,216    `LANES` set to 2
=====  ==========  ============  =======  ========  ========  ==========  =====  ========  =====================================
