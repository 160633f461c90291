Runs
====

Every run of the physical flow that decided something, failed ones too. Slack
is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of
uncertainty unless a column says otherwise. Placement runs use ideal clocks
and placement parasitics. Area is the standard-cell area from synthesis with
scan flops counted at their scan size, beside 6,129.6 um2 of macros in each
partition.

The pictures here are generated: ``bcc_channel_place.png`` by
``scripts/flow/layout_image.py`` and ``bcc_top_place.png`` by
``flow/top/detail_place.tcl``, rewritten by each placement run. The
partition's was last rewritten by the clean build of 2c08e22 (run r8, where
it came out the same as r7's) and the top's by run t18.
``bcc_channel_layout.png`` (run r8) and ``bcc_top_layout.png`` (run t18) are
drawn by ``flow/backend/picture.py`` with
``scripts/flow/unit_map.py``, which colours the cells by unit; and
``bcc_channel_clock_tree.png`` (run r8's tree stage) by
``scripts/flow/clock_picture.py``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
     - record
   * - p0
     - bcc_channel
     - placement
     - -210.5
     - -23.61
     - not timed
     - not routed
     - not routed
     - 5,234
     - channel_placement.rst
   * - p1 to p5
     - bcc_channel
     - placement
     - -209.6 to -54.4
     - -41.27 to -3.46
     - not timed
     - not routed
     - not routed
     - 5,344 to 5,626
     - channel_placement.rst
   * - p6
     - bcc_channel
     - placement
     - -50.5
     - -3.15
     - not timed
     - not routed
     - not routed
     - 5,622
     - channel_placement.rst
   * - r0
     - bcc_channel (RTL of p0)
     - first detailed-route pass
     - -282 (global route)
     - -37.4
     - +13 slow, +5 fast
     - 0
     - 9,246 after the first pass, stopped
     - 5,234
     - channel_route.rst
   * - r1
     - bcc_channel (RTL of p6)
     - routed, filled, extracted, GDS and views
     - -10.9
     - -0.048
     - +5.1 slow, -14.6 fast
     - 0
     - 0 router violations
     - 5,622
     - channel_route.rst
   * - t1
     - bcc_top
     - placement
     - -1,483.5 on the placed partition views
     - not read
     - -1,624.4 on the same views
     - not routed
     - not routed
     - die 268.1 x 464.4 um
     - top_placement.rst
   * - t2
     - bcc_top
     - placement, on the routed partition's views (r1)
     - +64.3 in func (-206.8 with ``scan_en`` free)
     - 0 in func
     - +14.1
     - not routed
     - not routed
     - die 268.1 x 464.4 um
     - top_placement.rst
   * - s1
     - bcc_channel (layout of r1)
     - whole sign-off run
     - +9.3 (all modes and corners)
     - 0
     - -14.6 at FF
     - 0
     - 100 markers of M6.W.3 at the pins
     - cell area 7,128.8 after routing
     - channel_signoff.rst
   * - r2
     - bcc_channel (RTL of p6)
     - routed, ECO, GDS and views
     - -19.1
     - -0.038
     - +19.9 slow, +2.3 fast
     - 0
     - 0 router violations
     - cell area 7,138 after routing
     - channel_route.rst
   * - s2
     - bcc_channel (layout of r2)
     - whole sign-off run, ``--record``
     - +7.1 (all modes and corners)
     - 0
     - -0.4 at FF, 1 endpoint
     - 0
     - 0 markers in judged rules
     - die 24,074 um2
     - channel_signoff.rst
   * - e1 to e9
     - bcc_top (placement of t3)
     - clock tree trials, no repair
     - -868 to -241 before repair
     - not read
     - skew 358 to 455 ps (stock builder)
     - not routed
     - not routed
     - die 271.6 x 468.7 um
     - top_route.rst
   * - t3, t3a, t3b
     - bcc_top (views of r1)
     - pin access trials; t3a routed
     - +1.0 at global route (t3a)
     - 0
     - +18.0 slow, +10.1 fast (t3a, global route)
     - 0
     - t3a 0 router violations; DRT-0073 in the others
     - die 271.6 x 468.7 um
     - top_route.rst
   * - t4
     - bcc_top (views of r2)
     - routed, ECO, GDS, flat GDS
     - +13.9
     - 0
     - +6.2 slow, -8.9 fast
     - 0
     - 0 router violations
     - die 127,288 um2
     - top_route.rst
   * - s3
     - bcc_top (layout of t4)
     - whole sign-off run, ``--record``, and the own checks
     - +30.5 (all modes and corners)
     - 0
     - -7.7 at SS, -8.9 at FF
     - 0
     - 145 markers of M4.AUX.3
     - cell area 1,324 (top's own cells)
     - top_signoff.rst
   * - x1
     - bcc_top (views of r2)
     - routed, ECO, extracted; tree trial
     - +23.9
     - 0
     - +18.2 slow, +6.7 fast; sign-off met
     - 0
     - 0 router violations
     - die 127,288 um2
     - top_t6.rst
   * - r3
     - bcc_channel (RTL of the freeze)
     - routed, ECO, GDS and views
     - +10.8
     - 0
     - +13.0 slow, -2.6 fast
     - 0
     - 0 router violations
     - cell area 7,152 after routing
     - channel_r3.rst
   * - s4
     - bcc_channel (layout of r3)
     - whole sign-off run, ``--record``
     - -3.3 at SS, 10 endpoints
     - -0.013
     - -0.5 at FF, 1 endpoint
     - 0
     - 0 markers in judged rules
     - die 24,074 um2
     - channel_r3.rst
   * - t5
     - bcc_top (views of r3 before its ECO)
     - stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - not routed
     - die 127,288 um2
     - top_t6.rst
   * - t6
     - bcc_top (views of r3)
     - routed, ECO, GDS, flat GDS
     - +26.5
     - 0
     - -2.6 slow, -17.2 fast
     - 0
     - 0 router violations
     - die 127,288 um2
     - top_t6.rst
   * - s5
     - bcc_top (layout of t6)
     - whole sign-off run, ``--record``, and the own checks
     - met (all modes and corners)
     - 0
     - -2.6 at SS, -17.2 at FF, 1 endpoint
     - 0
     - 0 markers in judged rules (264 of 1,316 windows)
     - cell area 1,475 (top's own cells)
     - top_t6.rst
   * - c1 to c3
     - bcc_channel (placement of r3)
     - tree stage only; builder options and branch-balance trials
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - die 24,074 um2
     - channel_r4.rst
   * - r4
     - bcc_channel (RTL of the freeze)
     - routed, ECO, GDS and views; hold-buffer reroute stopped (DRT-1231), routes kept
     - +10.5
     - 0
     - +20.5 slow, -2.5 fast
     - 0
     - 0 router violations
     - cell area 6,959 after routing
     - channel_r4.rst
   * - s6, s6b
     - bcc_channel (layout of r4)
     - whole sign-off runs, ``--record``
     - +10.5
     - 0
     - -2.5 at FF, 1 endpoint
     - 0
     - 0 markers in judged rules
     - die 24,074 um2
     - channel_r4.rst
   * - y
     - bcc_top (views of r3)
     - trial of the new tree, scan trees and hold stage: routed, ECO, hold buffer, final
     - +28.5
     - 0
     - +57.1 slow, +17.4 fast
     - 0
     - 0 router violations
     - die 127,288 um2
     - top_t7.rst
   * - t7
     - bcc_top (views of r4)
     - routed, ECO, GDS, flat GDS
     - +25.2
     - 0
     - +17.4 slow, +8.8 fast
     - 0
     - 0 router violations
     - die 127,288 um2
     - top_t7.rst
   * - s7
     - bcc_top (layout of t7)
     - whole sign-off run, ``--record``, and the own checks
     - +25.2 (all modes and corners)
     - 0
     - met, +8.8 at FF
     - 0
     - 0 markers in judged rules (264 of 1,316 windows)
     - cell area 1,337 (top's own cells)
     - top_t7.rst
   * - s7b
     - bcc_top (layout of t7)
     - whole sign-off run, ``--record``, after s6b
     - +25.2 (all modes and corners)
     - 0
     - met, +8.8 at FF
     - 0
     - 0 markers in judged rules (264 of 1,316 windows)
     - IR VDD 0.96%, VSS 1.77%
     - top_t7.rst
   * - release
     - both levels (r4, t7)
     - ``signoff run --release`` at each level
     - as s6b and s7b
     - 0
     - as s6b and s7b
     - 0
     - as s6b and s7b
     - partition FAIL (slack), top FAIL (levels)
     - release.rst
   * - c4, c5
     - bcc_channel (placement of r4)
     - tree only, r4's tree and an LVT tree
     - not repaired
     - not read
     - skew 131.9 and 119.4 ps at SS
     - not routed
     - not routed
     - insertion 606.2 and 492.6 ps at SS
     - channel_r5.rst
   * - r5a
     - bcc_channel (layout of r4)
     - post-route hold buffers, stopped in the reroute
     - +10.5
     - 0
     - 7 buffers at endpoints within 5 ps
     - 0
     - 1,877 router violations after two passes, DRT-1231
     - as r4
     - channel_r5.rst
   * - r5
     - bcc_channel (placement and tree of r4)
     - routed, ECO, GDS and views, hold margin 15 ps at global route
     - +10.6
     - 0
     - +18.9 slow, +4.1 fast
     - 0
     - 0 router violations
     - cell area 7,038.6 after routing
     - channel_r5.rst
   * - s8
     - bcc_channel (r5, built from a clean checkout)
     - whole sign-off run, ``--record``, from ``make signoff``
     - +15.3 (all modes and corners)
     - 0
     - +1.6 at FF
     - 0
     - 0 markers in judged rules
     - SIGNOFF PASS
     - channel_r5.rst
   * - t8
     - bcc_top (views of r5)
     - placement and tree; stopped in global-route hold repair
     - -45.4 before repair
     - -0.18
     - -33.9 slow, -22.1 fast before repair
     - not read
     - not routed
     - die 271.6 x 468.7 um
     - top_t8.rst
   * - release r5
     - bcc_channel (r5)
     - ``signoff run --release``
     - as s8
     - 0
     - as s8
     - 0
     - as s8
     - SIGNOFF PASS
     - channel_r5.rst, release.rst
   * - t9a
     - bcc_top (placement of t8)
     - tree with crossing buffers on port inputs; stopped in global-route hold repair
     - -8.6 at the tree stage
     - -0.02
     - -1.9 fast at global route, 634 endpoints under 25 ps
     - not read
     - not routed
     - 1,047 crossing buffers
     - top_t9.rst
   * - t9
     - bcc_top (placement of t8)
     - routed, ECO, GDS; crossing buffers 12 um into the spine (trial t9b)
     - +28.1
     - 0
     - +8.7 fast
     - 0
     - 0 router violations; 14 pins over the slew limit
     - 805 crossing buffers
     - top_t9.rst
   * - so_t9
     - bcc_top (t9, views of r5)
     - whole sign-off run without ``--record``, as a preview
     - met (slack PASS)
     - 0
     - met
     - 0
     - DRC and LVS pass
     - FAIL: electrical (14 slew pins); levels OPEN with no partition run in that build
     - top_t9.rst
   * - t9c, t10
     - bcc_top (placement of t8)
     - t9 with no wire over 100 um at the tree stage; t9c a trial at four threads, t10 the make build at eight, identical
     - +27.9
     - 0
     - +18.4 fast
     - 0
     - 0 router violations, 0 electrical misses after the ECO
     - 485 repeaters on 428 long nets
     - top_t9.rst
   * - s9
     - bcc_channel (r5, clean checkout of 20b43ab)
     - whole sign-off run, ``--record``, from ``make signoff``
     - +15.3
     - 0
     - +1.6 at FF
     - 0
     - 0 judged markers
     - SIGNOFF PASS; the build was lost with its machine
     - signoff_clean.rst
   * - s10
     - bcc_top (t10 of the same build)
     - whole sign-off run, ``--record``; stopped by a machine stop before it reported
     - not reported
     - not reported
     - not reported
     - not reported
     - not reported
     - none
     - signoff_clean.rst
   * - s11
     - bcc_channel (r5, clean checkout of 82be2b8)
     - whole sign-off run, ``--record``, from ``make signoff``
     - +15.3
     - 0
     - +1.6 at FF
     - 0
     - 0 judged markers in 53 of 264 windows
     - SIGNOFF PASS
     - signoff_clean.rst
   * - s12
     - bcc_top (t10 of the same build, on r5's views)
     - whole sign-off run, ``--record``, from ``make signoff``
     - +27.9
     - 0
     - +18.4 at FF
     - 0
     - 0 judged markers in 264 of 1,316 windows
     - SIGNOFF PASS, levels passed on s11
     - signoff_clean.rst
   * - release r5, clean
     - bcc_channel (r5 of the s11 build)
     - ``signoff run --release``
     - as s11
     - 0
     - as s11
     - 0
     - as s11
     - SIGNOFF PASS
     - signoff_clean.rst, release.rst
   * - release t10
     - bcc_top (t10 of the s12 build)
     - ``signoff run --release``
     - as s12
     - 0
     - as s12
     - 0
     - as s12
     - SIGNOFF PASS, levels passed
     - signoff_clean.rst, release.rst
   * - w0 to w3, wc
     - bcc_channel (placement of r5 from the clean build)
     - tree only; tree edits for idle power, split repair session in w1, w2 and wc
     - -2.0, -57.9, -68.8, 0.0, -38.7
     - -0.003, -7.10, -5.64, 0, -2.67
     - +19.5, -59.5, -35.8, +18.9, -33.3
     - not routed
     - not routed
     - flyback 22.7%, 23.6%, 21.7%, 21.8% and not measured (estimates)
     - idle_power_tree.rst
   * - w3, routed
     - bcc_channel (w3's tree)
     - routed, post-route ECO and GDS with the flow of 82be2b8; not signed off
     - +2.8
     - 0
     - -0.2 at FF on one endpoint
     - 0
     - 0 router violations; 17 scan_en slew misses after the ECO
     - clock skew 121.7 ps at SS, flyback 22.0%
     - idle_power_tree.rst
   * - v0 to v3
     - bcc_channel (gated RTL of the idle-power trial, its own placement)
     - tree only; the same tree edits, split repair session in v1 to v3
     - -11.8, -40.0, -63.7, -71.1
     - -0.23, -1.75, -1.22, -2.81
     - +13.9, -77.7, -76.9, -35.8
     - not routed
     - not routed
     - flyback 19.8%, 20.4%, 19.5%, 18.8% (estimates)
     - idle_power_tree.rst
   * - a0
     - bcc_channel (RTL of release 1.1, 62abfbc)
     - placement
     - -3.4
     - -0.013
     - not timed
     - not routed
     - not routed
     - 6,031.3
     - warp_row_ahead.rst
   * - a1
     - bcc_channel (warp row built ahead, 879eeaa)
     - placement
     - -127.9
     - -12.0
     - not timed
     - not routed
     - not routed
     - 6,034.9
     - warp_row_ahead.rst
   * - f0, f1
     - bcc_channel (placement of r5 from the clean build)
     - tree only; the fixed-depth tree of ``flow/backend/clock_tree.tcl``, f0 its first version
     - -0.3, -0.6
     - -0.0003, -0.0012
     - +34.3, +27.0
     - not routed
     - not routed
     - clock skew 56.0 and 41.7 ps at SS, flyback 24.5% and 23.4% (estimates)
     - channel_tree.rst
   * - a2
     - bcc_channel (every cell's slope formed ahead of the pick, 514b800)
     - placement on the fixed outline; taken back
     - -137.5
     - -10.6
     - not timed
     - not routed
     - not routed
     - 6,356.6 (53.2% starting utilization); slope_d*_s2 at -34.3
     - channel_r6.rst
   * - r6
     - bcc_channel (row built ahead, write data to the written line, gates near the root; tree f0)
     - routed, ECO with clock swaps, GDS and views; sign-off run without record
     - +13.4 (placement -61.3, tree stage -0.3)
     - 0
     - +6.2 at FF
     - 0
     - 0 router violations
     - 6,076.7 (52.0%); clock skew 46.5 ps, insertion 283.0 ps at SS; flyback 14.9%, blank 9.9%
     - channel_r6.rst
   * - t11a
     - bcc_top (r6's views)
     - tree stage; the AXI gate right behind the port buffer
     - -126.0 on the AXI gate's enable
     - -0.13
     - +9.9 at FF
     - not routed
     - not routed
     - AXI registers 312 ps before pads
     - top_t11.rst
   * - t11b
     - bcc_top (r6's views)
     - routed and ECO; stopped
     - -3.7 before the ECO
     - -0.004
     - +6.6 at FF
     - 0
     - 42 slew misses up to 352 ps against 320 ps on a feed station's skid select
     - skew 49.3 ps at the tree stage
     - top_t11.rst
   * - t11c, t11d, t11e
     - bcc_top (r6's views)
     - routed; t11c and t11d stopped in the hold stage, t11e in detailed routing
     - t11d -26.7 before the ECO, -14.3 after it
     - -0.027, -0.014
     - +5.8 at FF before the hold stage (t11d)
     - 0
     - t11c 50 slew misses up to 379 ps; t11d none, 304 router violations after four hold buffers
     - t11e +2.3 after the global route's repair with a 40 ps margin
     - top_t11.rst
   * - t11f
     - bcc_top (r6's views; nets to 32 loads, wires to 60 um, hold buffers only for misses)
     - routed, ECO, GDS and flat GDS; sign-off run without record
     - +3.6
     - 0
     - +0.5 at FF
     - 0
     - 0 router violations, no electrical miss after the ECO
     - clk insertion 690.3 ps, clk_axi 687.4 ps, skew 67.0 ps at SS; 154.2 ps edge at the AXI gate
     - top_t11.rst
   * - t11g
     - bcc_top (r6's views; t11f with the AXI gate fed by a chain)
     - routed; stopped in the hold stage's reroute
     - +25.1
     - 0
     - -3.8 at FF on one endpoint before its hold buffer
     - 0
     - the hold buffer's reroute stopped on DRT-1231 and was retried
     - AXI registers padded to 659.3 ps against the clk registers' 669.5 ps at the tree stage
     - top_t11.rst
   * - r7, s13
     - bcc_channel (clean build of 83bb016)
     - routed, ECO, GDS and views; whole sign-off with record, SIGNOFF FAIL on clocks
     - +16.5
     - 0
     - +7.8 at FF
     - 0
     - 0 router violations; clock slew 73.8 ps at TT on two registers against 60 ps
     - 6,788.4 at sign-off; skew 44.7 ps, insertion 286.1 ps; flyback 14.9%, blank 9.9%
     - signoff_c1.rst
   * - t12
     - bcc_top (clean build of 83bb016, r7's views)
     - routed, ECO, GDS and flat GDS; sign-off not run
     - +25.8 (flat +24.0)
     - 0
     - +3.0 at FF (flat +3.0)
     - 0
     - 0 router violations, no electrical miss
     - clk insertion 662.8 ps, skew 66.1 ps; 118.7 ps edge at the AXI gate
     - signoff_c1.rst
   * - r8, s14, s15
     - bcc_channel (clean build of 2c08e22, leaf clusters within 60 um)
     - routed, ECO, GDS and views; s14 SIGNOFF FAIL only on the pending row it met, s15 (at fb20c3a) SIGNOFF PASS
     - +3.9
     - 0
     - +5.5 at FF
     - 0
     - 0 router violations; clock slew 32.6 ps at TT
     - 6,798.5 at sign-off; skew 47.9 ps, insertion 283.6 ps; flyback 15.0% (14.97%), blank 9.9%
     - signoff_c2.rst
   * - t13, s16
     - bcc_top (clean build of 2c08e22, r8's views; AXI gate chain routed)
     - routed, ECO, GDS and flat GDS; s16 SIGNOFF PASS
     - +30.8 (flat +24.0)
     - 0
     - +9.3 at FF (flat +5.5)
     - 0
     - 0 router violations, no electrical miss
     - clk insertion 663.4 ps, skew 51.6 ps; clk_axi 652.5 ps; 9.4 ps edge at the AXI gate
     - signoff_c2.rst
   * - s17, s18
     - both levels (r8 and t13)
     - ``signoff run --release``
     - as s15 and s16
     -
     -
     -
     - partition SIGNOFF PASS; top SIGNOFF PASS
     - release 1.2
     - signoff_c2.rst
   * - r9, s19 (r10, s21 equal)
     - bcc_channel (clean builds B and C of 96ee9a1, address randomization off)
     - routed, ECO, GDS and views; SIGNOFF PASS in both builds
     - +6.0
     - 0
     - +5.4 at FF
     - 0
     - 0 router violations; every stage database equal in B and C
     - 6,798.5 at sign-off; skew 48.2 ps, insertion 283.1 ps; flyback 14.96%, blank 9.9%
     - signoff_c3.rst
   * - t14, s20 (t15, s22 equal)
     - bcc_top (clean builds B and C of 96ee9a1, r9's and r10's views, 40 ps hold margin at global route)
     - routed, ECO, GDS and flat GDS; SIGNOFF PASS in both builds
     - +29.1 (flat +20.2)
     - 0
     - +24.3 at FF (flat +5.4)
     - 0
     - 0 router violations; every stage database equal but 5_1_global.odb
     - 1,635.7 at sign-off, 12,673 cells; clk insertion 677.7 ps, skew 57.1 ps
     - signoff_c3.rst
   * - h1, h2
     - both levels, hold stage on copies of r9's and t14's 5_3_eco.odb with the buffer margin at 12 and 30 ps
     - hold buffers routed (20 and 12)
     -
     -
     - not timed after the route
     -
     - 0 router violations; the top's first attempt stopped on DRT-1231 and the second in a fresh session routed clean
     -
     - signoff_c3.rst
   * - s23, s24
     - both levels (r9 and t14)
     - ``signoff run --release``, lock compared
     - as s19 and s20
     -
     -
     -
     - partition SIGNOFF PASS; top SIGNOFF PASS
     - release 1.2.1
     - signoff_c3.rst
   * - r13
     - bcc_channel, clean ``make signoff`` of f56ea7d from /work/r13 under ``env -i``
     - final, then stopped at the start check
     - +17.3 (flow, SS)
     - 0
     - +5.3 (flow, FF)
     - 0
     - 0 router violations; 4_cts.odb and every later stage differ from release 1.2.1
     -
     - eco_signoff_1.3.rst
   * - s25
     - bcc_channel_eco on build B and run b1, whole run, not recorded
     - sign-off
     - +6.0
     - 0
     - +5.4
     - 0
     - drc passes; 29 passed, ``record`` failed for want of a row
     -
     - eco_signoff_1.3.rst
   * - s26, s27
     - bcc_top_eco on build B's top and run b1's views, ``--only``
     - sign-off, partial
     - slack passes
     -
     - slack passes
     -
     - 23 checks pass; drc, levels and the rest not run
     -
     - eco_signoff_1.3.rst
   * - d1 to d4
     - bcc_channel, the tree stage alone from build B's placed database, at two path lengths and two environments
     - 4_cts.odb
     - as r9
     -
     - as r9
     -
     - only d1 (a path of build B's length with the shell's environment) writes build B's database
     -
     - eco_signoff_1.3.rst
   * - r14 (t16, b2)
     - both levels, clean ``make -j4 signoff`` of d7a62e4 from /work/bcc-release-13, release 1.3's release run
     - release 1.2.1 rebuilt, start checks, the ECO at both levels, sign-off and own checks
     - +6.0 (b2 +5.986)
     - 0
     - +5.4 at FF
     - 0
     - start checks pass (17 and 16 stage files equal release 1.2.1's); b2 equals b1, 0 router violations
     - 6,803.5 after the ECO, 52,219 cells
     - release.rst
   * - s28, s29
     - bcc_channel_eco and bcc_top_eco in r14, ``--record``
     - sign-off
     - +5.986; top +29.084
     - 0
     - +5.438; top +24.332
     - 0
     - both SIGNOFF PASS, 30 passed; frozen and the ECO goals pass at both levels
     -
     - release.rst
   * - s30, s31
     - bcc_channel and bcc_top (release 1.2.1's configurations) on r14 and t16, not recorded
     - sign-off
     - +6.022; top +29.084
     - 0
     - +5.438; top +24.332
     - 0
     - both SIGNOFF PASS, ``record`` holds every main figure to release 1.2.1's
     -
     - release.rst
   * - s32, s33
     - ``signoff run --release`` of bcc_channel_eco and bcc_top_eco on r14's build
     - sign-off
     - as s28, s29
     -
     -
     -
     - s32 SIGNOFF PASS, 31 passed; s33 stopped with 19 checks passed when the machine was shut down
     - release 1.3
     - release.rst
   * - r15 (t17, b3)
     - both levels, d7a62e4 built again from /work/bcc-release-13 on a new machine, to the ECO's top and s34
     - release 1.2.1 rebuilt, start checks, the ECO at both levels
     - as r14
     - 0
     - as r14
     - 0
     - start checks pass (17 and 16 stage files equal release 1.2.1's); the ECO prints b2's lines
     - as r14
     - eco_signoff_1.3.rst
   * - s34
     - bcc_channel_eco on r15, ``--record`` by make, rows not committed
     - sign-off
     - +5.986
     - 0
     - +5.438
     - 0
     - SIGNOFF PASS, 30 passed; the 22 figures equal s28's
     -
     - eco_signoff_1.3.rst
   * - s35, s36
     - ``signoff run --release`` of bcc_top_eco and bcc_channel_eco on r15's build
     - sign-off
     - as s29, s28
     -
     -
     -
     - s35 SIGNOFF PASS, 31 passed, ``record`` 25 of 25; s36 SIGNOFF PASS, 31 passed, ``record`` 24 of 24
     - release 1.3
     - release.rst
   * - r16 (b4)
     - bcc_channel, release 1.2.1 rebuilt from /work/bcc-release-14 and the BLANK ECO on it, for release 1.4
     - views
     - +6.0 (as r14)
     - 0
     - +5.4 (as r14)
     - 0
     - 0
     - as r14
     - release_1.4.rst
   * - t18
     - bcc_top, a new run of the top's flow on the patched sources (sweep y) and b4's views
     - GDS
     - +29.9 (flow, SS)
     - 0
     - +9.8 (flow, FF)
     - 0
     - 0 router violations
     - 816.2 at synthesis
     - release_1.4.rst
   * - s37
     - bcc_channel_eco on b4, ``--record``
     - sign-off
     - +5.986
     - 0
     - +5.438
     - 0
     - SIGNOFF PASS, 30 passed
     - rows unchanged
     - release_1.4.rst
   * - s38
     - bcc_top_eco on t18 with b4, ``--record``
     - sign-off
     - +29.869
     - 0
     - +14.594
     - 0
     - SIGNOFF PASS, 29 passed, setup +29.869 ps at SS, hold +14.594 ps at FF; frozen N/A, since the top is a new run
     - rows renewed
     - release_1.4.rst
   * - s39
     - bcc_channel_eco on b4, ``--release``, own folder
     - sign-off
     - as s37
     -
     -
     -
     - SIGNOFF PASS, 31 passed
     - release 1.4
     - release.rst
