Runs
====

One row for each run that decided something. Slack in ps at SS (setup) and FF (hold), area in um2 of standard cells (taps, fill and decap left out).

=====  ==========  ============  =======  ========  ========  ==========  =====  ========  ============================================================
Run    Date        Stage         WNS      TNS       Hold      Overflow    DRC    Area      Decision
=====  ==========  ============  =======  ========  ========  ==========  =====  ========  ============================================================
r01    2026-12-22  placement     -45.7    -70.3     n/a       n/a         n/a    20,209    block 2.5 times the plan (three lanes)
r02    2026-12-22  placement     +24.0    0         n/a       n/a         n/a    16,216    `LANES` set to 2
r03    2026-12-23  clock tree    n/a      n/a       n/a       n/a         n/a    n/a       M8/M9 at 2 um, six pairs a bump pitch, load model corrected
r04    2026-12-23  global route  +29.6    0         +17.9     0           n/a    16,185    channel regions, crossbar band at 25%, aspect 1.8
r04b   2026-12-23  GDS           +28.4    0         +17.7     0           0      17,860    aspect 1.5 to GDS: one net at 357 ps slew, so a 15% slew margin at global route
r05    2026-12-23  GDS           +34.5    0         +19.0     0           0      n/a       first whole sign-off run
r06    2026-12-23  GDS           +43.0    0         +18.2     0           0      n/a       handshakes gated in test, repair after the channel join
r07    2026-12-23  sign-off      +39.3    0         +18.5     0           0      17,843    SIGNOFF PASS, figures recorded
r08    2026-12-23  hand-off      n/a      n/a       n/a       n/a         n/a    n/a       views read back against the final layout
r09    2026-12-23  release       +39.3    0         +18.5     0           0      17,843    SIGNOFF PASS with the release bars, release 1.0
r10    2026-12-23  global route  +37.5    0         +15.0     0           n/a    n/a       aspect 2.0: 21.6 um channels, end columns, spares, draw 2
r11    2026-12-23  sign-off      +49.0    0         +15.0     0           0      18,037    SIGNOFF PASS at aspect 2.0, figures recorded
r12    2026-12-23  release       +49.0    0         +15.0     0           0      18,037    SIGNOFF PASS with the release bars, release 1.1
r13    2026-12-23  hand-off      n/a      n/a       n/a       n/a         n/a    n/a       views of the release 1.1 layout read back, shift models added
r14    2026-12-23  global route  +35.3    0         +16.9     0           n/a    n/a       clock gating 8 to 16 bits, die 324.4 x 166.3, routability placement, draws 1 to 3 clean
r15    2026-12-23  IR            n/a      n/a       n/a       0           n/a    n/a       release 1.1: context SRAM's own straps and a supply ring, IR 2.80% to 1.32%
r16    2026-12-24  sign-off      +49.6    0         +18.9     0           0      16,026    SIGNOFF PASS, 51.4 mW; own X check failed on the RTL assertion, then fixed
r17a   2026-12-24  release       n/a      n/a       n/a       0           n/a    n/a       stopped before sign-off: stale supply sources; partial run +76.8 ps, off r16's record
r17    2026-12-24  sign-off      +76.8    0         +18.2     0           0      16,115    SIGNOFF PASS in a clean clone of 04b3f0e, figures recorded; release 2.0 (eeaed9e)
r18    2026-12-24  hand-off      n/a      n/a       n/a       n/a         n/a    n/a       views of the release 2.0 layout read back
r19    2026-12-24  release       +76.8    0         +18.2     0           0      16,115    SIGNOFF PASS with the release bars on release 2.0 (eeaed9e), clean clone
r20    2026-12-24  ECO           n/a      n/a       n/a       n/a         0      n/a       metal-only ECO: 0 cells changed, 22 nets; partial sign-off, views, faults
r21    2026-12-24  sign-off      +76.8    0         +18.2     0           0      16,115    SIGNOFF PASS of release 2.1 in a clean clone of e30d213, figures recorded
r22    2026-12-24  release       n/a      n/a       n/a       0           0      n/a       release bars on 572f358: every check through goals passed; stopped in faults, no verdict
r23    2026-12-24  sign-off      +42.3    0         +14.9     0           0      n/a       first layout at 1 GHz (6ecf82f): slack 84 of 84 at 1 GHz, every class met, no RTL change
r24    2026-12-24  sign-off      +42.3    0         +14.9     0           0      16,101    SIGNOFF PASS at 850 MHz (+165.8) and at 1 GHz in a clean clone of 452608c, both recorded
r25    2026-12-25  release       +42.3    0         +14.9     0           0      16,101    SIGNOFF PASS of both grades with the release bars (faults 6 of 6) in a clean clone of 3f4839f
r26a   2026-12-25  global route  +5.1     0         n/a       1           n/a    n/a       one M4 track over at the lane bus: routability target 0.85 kept, density 0.60 not
r26b   2026-12-25  sign-off      +120.0   0         +17.8     0           n/a    n/a       850 MHz only, failed electrical (rst_n without a buffer): reset buffers dont_touch
r26    2026-12-25  sign-off      +42.4    0         +17.4     0           0      16,102    release 3.1 (63746c2): SIGNOFF PASS at 850 MHz (+148.4) and at 1 GHz, both recorded
=====  ==========  ============  =======  ========  ========  ==========  =====  ========  ============================================================

The WNS and hold of r05 are the flow's own at the final stage. Sign-off's own timing on that layout reads +43.3 ps of setup at SS and +8.9 ps of hold (shift mode at FF), and no mode or corner has negative slack. Its sign-off verdict was FAIL (gatesim, electrical, record), with every slack item passing; the r05 record has the classes and the timing figures. r04b is the routed run at aspect 1.5 whose slew finding led to the margin at global route; its area counts all cells without taps and fill.

From r07 on, WNS and hold are sign-off's own (setup at SS, hold at FF, worst over the four modes) and area is sign-off's cell area. From r23 on, WNS is that of the 1 GHz grade where both grades ran; the 850 MHz figure stands in the decision. runs/signoff.csv holds the main figures of r07 as `signoff run --record` wrote them, and every later whole run is held to them within 2%.
