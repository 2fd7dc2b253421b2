Runs
====

One row for every run of the flow that decided something. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs' typical-only
views and 30 ps of setup uncertainty, and rest on the fakeram views, so they
are estimates until sign-off. Slack and TNS are in ps, area in um2 of standard
cells. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - S1
     - clb_bank
     - synthesis
     - 0 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 13,928
     - 1,871
     - `s1-first-synthesis.rst`_
   * - S2
     - clb_top
     - synthesis
     - -37.8 (estimate)
     - -410.7
     - \-
     - \-
     - \-
     - 34,971
     - 17,331
     - `s1-first-synthesis.rst`_
   * - P1
     - clb_bank
     - placement
     - +30.4
     - 0
     - +20.4 (ideal clock)
     - \-
     - \-
     - 15,619
     - \-
     - `p1-bank-placement.rst`_
   * - P2
     - clb_top
     - placement
     - -604.0
     - -144,400
     - +22.5 (ideal clock)
     - \-
     - \-
     - \-
     - \-
     - `p2-top-placement.rst`_
   * - G2
     - clb_top
     - global route
     - -710.6
     - -301,400
     - +22.6 (ideal clock)
     - 14,412
     - \-
     - \-
     - \-
     - `p2-top-placement.rst`_
   * - P3
     - clb_top
     - placement
     - +0.3
     - 0
     - \-
     - \-
     - \-
     - \-
     - \-
     - `p3-top-repipelined.rst`_
   * - G3
     - clb_top
     - global route
     - -94.1
     - -597
     - +6.4 (ideal clock)
     - 192
     - \-
     - \-
     - \-
     - `p3-top-repipelined.rst`_
   * - B1
     - clb_bank
     - sign-off
     - +27.1
     - 0
     - +9.1 (fast)
     - \-
     - 0
     - 13,873
     - 2,626
     - `b1-bank-signoff.rst`_
   * - G4
     - clb_top
     - global route
     - -23.7
     - -71.4
     - \-
     - 0
     - \-
     - \-
     - \-
     - `g4-top-groute-clean.rst`_
   * - C1
     - clb_top
     - clock tree
     - -222.2
     - -2,085
     - -40.6 (fast)
     - \-
     - \-
     - \-
     - \-
     - `g4-top-groute-clean.rst`_
   * - X1
     - clb_top
     - placement (trial, reverted)
     - -363.8
     - \-
     - \-
     - 1,186 (global route)
     - \-
     - 39,092
     - \-
     - `r1-top-route.rst`_
   * - C2
     - clb_top
     - clock tree
     - -222.0
     - -2,084
     - +11.3 (fast)
     - 576 (route stage)
     - \-
     - \-
     - \-
     - `r1-top-route.rst`_
   * - F1
     - clb_top
     - clock tree
     - -279.2
     - -2,335
     - -87.1 (slow)
     - 0
     - \-
     - 38,800
     - \-
     - `r1-top-route.rst`_
   * - R1
     - clb_top
     - routing, ECO, GDS
     - -135.8
     - -4,124
     - +6.5 (fast)
     - 0
     - 0
     - 89,170 placed
     - 12,548
     - `r1-top-route.rst`_
   * - B2
     - clb_bank
     - sign-off (PASS)
     - +27.1
     - 0
     - +9.1 (fast)
     - \-
     - 0
     - 13,873
     - 2,626
     - `b1-bank-signoff.rst`_
   * - T1
     - clb_top
     - sign-off (FAIL)
     - -155.3
     - -2,240
     - met
     - \-
     - 0
     - 89,170 placed
     - 12,548
     - `t1-top-signoff.rst`_
   * - T2
     - clb_top
     - sign-off (FAIL)
     - -155.3
     - -2,206
     - +6.6 (fast)
     - \-
     - 0
     - 89,170 placed
     - 12,548
     - `t1-top-signoff.rst`_
   * - T3
     - clb_top
     - sign-off (FAIL: electrical; open: ir, slack)
     - -155.3
     - -2,244
     - +6.6 (fast)
     - \-
     - 0
     - 89,178 placed
     - 12,549
     - `t1-top-signoff.rst`_
   * - T4
     - clb_top
     - sign-off (OPEN: ir, slack)
     - -155.4
     - -2,178
     - +6.6 (fast)
     - \-
     - 0
     - 89,183 placed
     - 12,549
     - `t1-top-signoff.rst`_
   * - X4
     - clb_top
     - tree trials on F1 (register tree 380 to 841 ps)
     - -194.3 (tree, E)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R2
     - clb_top
     - detailed route, stopped at 203 violations
     - -169.9 (global route)
     - -19,024
     - +12.1 (fast)
     - 0
     - 203
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R3
     - clb_top
     - global route (spare entry on every push)
     - -274.9 (placed)
     - -8,635
     - \-
     - 166
     - \-
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R4
     - clb_top
     - global route (M5 at 2.16 um)
     - -115.1
     - -2,391
     - \-
     - 0
     - \-
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R5
     - clb_top
     - global route (M7 on the bank centres, M8 at 10.8 um)
     - -32.9
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R6
     - clb_top
     - detailed route, stopped at about 230 violations
     - -57.9 (global route)
     - -5,864
     - +0.8 (fast)
     - 0
     - 277
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R7
     - clb_top
     - tree (RVT buffers), stopped
     - -165.5 (tree)
     - -16,134
     - +0.8 (fast)
     - \-
     - \-
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R8
     - clb_top
     - detailed route, stopped at 239 violations
     - -106.2 (global route)
     - -59,454
     - -16.3 (fast)
     - 0
     - 239
     - \-
     - \-
     - `r2-clock-tree.rst`_
   * - R11
     - clb_top
     - final layout (new tree and grid)
     - -109.5
     - -13,611
     - -5.7 (fast)
     - 0
     - 0
     - 72,320 placed
     - \-
     - `r2-clock-tree.rst`_
   * - T5
     - clb_top
     - sign-off, slack, electrical and ir only (FAIL: all three)
     - -94.6
     - -9,823
     - +2.0
     - \-
     - \-
     - 72,320 placed
     - \-
     - `t1-top-signoff.rst`_
   * - R12a
     - clb_top
     - final layout (LVT gates and late registers, SLVT swaps, buffered test enables)
     - +6.6
     - \-
     - +8.8
     - 0
     - 0
     - 72,364 placed
     - \-
     - `r12-vt-and-straps.rst`_
   * - R13
     - clb_top
     - tree (band-edge M6 pairs in the floorplan), stopped
     - -210.1 (tree)
     - \-
     - +11.4 (fast)
     - \-
     - \-
     - \-
     - \-
     - `r12-vt-and-straps.rst`_
   * - R12c
     - clb_top
     - final layout (R12a's tree, band-edge M6 pairs)
     - +9.7
     - 0
     - -6.9 (fast)
     - 0
     - 0
     - 72,464 placed
     - \-
     - `r12-vt-and-straps.rst`_
   * - T6
     - clb_top
     - sign-off of R12c, slack, electrical and ir only (FAIL: electrical, 3 pins)
     - +9.5
     - 0
     - +7.3
     - \-
     - \-
     - 72,464 placed
     - \-
     - `r12-vt-and-straps.rst`_
   * - R12f
     - clb_top
     - ECO with SLVT swaps ahead of repair, stopped
     - \-
     - \-
     - -7.0 (fast)
     - \-
     - 0
     - \-
     - \-
     - `r12-vt-and-straps.rst`_
   * - R12
     - clb_top
     - final layout (R12c's route, ECO as committed)
     - +1.8
     - 0
     - -7.0 (fast)
     - 0
     - 0
     - 72,463 placed
     - \-
     - `r12-vt-and-straps.rst`_
   * - T7
     - clb_top
     - whole sign-off of R12 (PASS)
     - +9.9
     - 0
     - +6.4
     - \-
     - 0
     - 72,463 placed
     - 12,938
     - `r12-vt-and-straps.rst`_
   * - T8
     - both
     - make signoff from a clean checkout of fad356c (PASS at both levels)
     - +27.1 bank, +9.9 top
     - 0
     - +9.1, +6.4
     - \-
     - 0
     - 18,636 and 72,463 placed
     - 2,626 and 12,938
     - `r14-ports-and-budgets.rst`_
   * - B3
     - clb_bank
     - final layout, budgets by pin group, pins from the pin placer
     - +24.1
     - 0
     - +7.0 (fast)
     - \-
     - 0
     - \-
     - \-
     - `r14-ports-and-budgets.rst`_
   * - B4
     - clb_bank
     - final layout, budgets by pin group, pins frozen
     - +30.0
     - 0
     - +6.2 (fast)
     - \-
     - 0
     - \-
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14
     - clb_top
     - global route after the tree on B4's views (stopped)
     - -72.6
     - \-
     - \-
     - 16
     - 3,979 after 5 passes
     - \-
     - \-
     - `r14-ports-and-budgets.rst`_
   * - PM1
     - clb_top
     - placement, passing bus bit for bit
     - -161.9
     - -1,500
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r14-ports-and-budgets.rst`_
   * - PM2
     - clb_top
     - placement, passing bus bit for bit, B3's timing views
     - -155.6
     - -2,819
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14p
     - clb_top
     - tree, port registers balanced (first version)
     - -129.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14d
     - clb_top
     - final layout, port registers balanced
     - -105.2
     - \-
     - +6.4 (fast)
     - 0
     - 0
     - 72,352 placed
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14e
     - clb_top
     - R14d's route, ECO swap on the extraction; sign-off slack and electrical
     - -18.5 (sign-off)
     - \-
     - +9.2 (sign-off)
     - 0
     - 0
     - 72,352 placed
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14f
     - clb_top
     - R14d's route, ECO swap without delay cells
     - -15.6
     - \-
     - +6.4 (fast)
     - 0
     - 0
     - 72,352 placed
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14g
     - clb_top
     - R14d's route, swap of late cells only (20 ps); sign-off slack and electrical
     - -0.8 (sign-off)
     - \-
     - +10.8 (sign-off)
     - 0
     - 0
     - 72,352 placed
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14h
     - clb_top
     - as R14g, 30 ps, four more pins split for slew
     - +1.3 (sign-off)
     - \-
     - +10.8 (sign-off)
     - 0
     - 0
     - 72,363 placed
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R14i
     - clb_top
     - as R14h, split pieces on BUFx12f
     - -0.3 (sign-off)
     - \-
     - +10.8 (sign-off)
     - 0
     - 0
     - 72,363 placed
     - \-
     - `r14-ports-and-budgets.rst`_
   * - R15
     - clb_top
     - R12's route with B4's views, ECO and finish
     - +11.4
     - 0
     - -6.9 (fast)
     - 0
     - 0
     - 72,467 placed
     - \-
     - `r14-ports-and-budgets.rst`_
   * - B5
     - clb_bank
     - ECO to the first budget set, whole sign-off (PASS)
     - +39.5 (sign-off)
     - 0
     - +8.1 (sign-off)
     - \-
     - 0
     - 18,639 placed
     - \-
     - `r16-eco.rst`_
   * - B6
     - clb_bank
     - ECO to the second budget set
     - +19.7 (return data)
     - 0
     - +7.4 (fast)
     - \-
     - 0
     - 18,674 placed
     - \-
     - `r16-eco.rst`_
   * - R16
     - clb_top
     - ECO, clock windows at the slow corner
     - -1.0 (flat)
     - \-
     - +8.2 (flat, fast)
     - \-
     - 0
     - \-
     - \-
     - `r16-eco.rst`_
   * - R17
     - clb_top
     - ECO, clock windows at both corners
     - -2.9 (flat)
     - \-
     - +10.3 (flat, fast)
     - \-
     - 0
     - \-
     - \-
     - `r16-eco.rst`_
   * - R18
     - clb_top
     - ECO, buffers past their windows taken out
     - +7.5 (flat)
     - 0
     - +11.1 (flat, fast)
     - \-
     - 0
     - \-
     - \-
     - `r16-eco.rst`_
   * - R19
     - clb_top
     - R18 on B5's views
     - +6.9 (flat)
     - 0
     - +11.1 (flat, fast)
     - \-
     - 0
     - \-
     - \-
     - `r16-eco.rst`_
   * - R20
     - clb_top
     - ECO, bank clock pins 17 ps later
     - -16.1 (flat)
     - \-
     - +10.0 (flat, fast)
     - \-
     - 0
     - \-
     - \-
     - `r16-eco.rst`_
   * - R21
     - clb_top
     - as R20, buffers kept within 3 ps
     - -17.6 (flat)
     - \-
     - +10.0 (flat, fast)
     - \-
     - 0
     - \-
     - \-
     - `r16-eco.rst`_
   * - R22
     - clb_top
     - ECO, bank clock pins 29 ps later
     - -26.0 (flat)
     - \-
     - +9.5 (flat, fast)
     - \-
     - 0
     - \-
     - \-
     - `r16-eco.rst`_
   * - R23
     - clb_top
     - ECO of release 1.1 on B6's views
     - +7.7 (flat)
     - 0
     - +11.1 (flat, fast)
     - \-
     - 0
     - 73,004 placed
     - \-
     - `r16-eco.rst`_
   * - T9
     - both
     - make signoff from a clean checkout of b54df23, the ECOs of release 1.1 (PASS at both levels)
     - +23.9 bank, +5.5 top
     - 0
     - +8.7, +10.7
     - \-
     - 0
     - 18,674 and 73,004 placed
     - 2,629 and 12,969
     - `r16-eco.rst`_
   * - B7
     - clb_bank
     - ECO with the clock tree in LVT
     - +36.5 (sign-off)
     - 0
     - +13.5 (sign-off, fast)
     - \-
     - 0
     - 18,648 placed
     - \-
     - `r24-clock-tracking.rst`_
   * - R24
     - clb_top
     - ECO on B7's views, bank clock delay placed with the ECO
     - met (flat)
     - 0
     - \-
     - \-
     - 0
     - \-
     - \-
     - `r24-clock-tracking.rst`_
   * - R25
     - clb_top
     - bank clock delay routed before the clock plan
     - -6.7 (flat)
     - -6.7
     - \-
     - \-
     - 0
     - \-
     - \-
     - `r24-clock-tracking.rst`_
   * - R26
     - clb_top
     - leaf delays fitted at both corners, split leaves on estimates
     - +2.9 (sign-off slack), +0.7 (flat)
     - 0
     - +10.3 (sign-off, fast)
     - \-
     - 0
     - 73,267 placed
     - \-
     - `r24-clock-tracking.rst`_
   * - T10
     - both
     - make signoff with the release bars from a clean checkout of a324378
     - +36.5 bank, +2.9 top
     - 0
     - +13.5, +10.3
     - \-
     - 0
     - 18,648 and 73,267 placed
     - \-
     - `r24-clock-tracking.rst`_
   * - R27
     - clb_top
     - leaf delay buffers held to a slew limit
     - +2.9 (sign-off slack), +1.4 (flat)
     - 0
     - +10.3 (sign-off, fast)
     - \-
     - 0
     - 73,267 placed
     - \-
     - `r24-clock-tracking.rst`_
   * - T11
     - both
     - make signoff with the release bars from a clean checkout of 3301468 (PASS at both levels)
     - +36.5 bank, +2.9 top
     - 0
     - +13.5, +10.3
     - \-
     - 0
     - 18,648 and 73,265 placed
     - 2,627 and 12,986
     - `r24-clock-tracking.rst`_
   * - PM1r
     - clb_top
     - placement, PM1 again from the committed pin script
     - -244.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N2
     - clb_top
     - global route before the tree (stopped), straight bus on B7's views
     - -218.1 (placed)
     - -4,519
     - \-
     - 12
     - \-
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N13
     - clb_top
     - global route after the tree, tag stage and valid bits homed
     - -19.0
     - -322
     - \-
     - 0
     - \-
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N17
     - clb_top
     - placement, as N13 with the anchor and reset fixes
     - -365.0 (placed)
     - -39,144
     - \-
     - \-
     - \-
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N21
     - clb_top
     - global route after the tree, homed with their logic
     - -123.4
     - \-
     - +0.8 (fast)
     - 0
     - \-
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N26
     - clb_top
     - detailed route (stopped), probe copy, straight bus
     - -83.1 (global route)
     - \-
     - \-
     - 0
     - 515 after 15 iterations
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N27
     - clb_top
     - detailed route (stopped), as N26 with release 1.2's bus order
     - -109.8 (global route)
     - \-
     - \-
     - 0
     - 458 after 7 iterations
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N28
     - clb_top
     - global route after the tree, mouths at 75% of M2 to M4
     - \-
     - \-
     - \-
     - 199
     - \-
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N29
     - clb_top
     - detailed route (stopped), placer kept off the mouths' first rows
     - -172.7 (global route)
     - \-
     - \-
     - 0
     - 652 after 6 iterations
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N30
     - clb_top
     - global route after the tree, band homes only
     - -171.7
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - N31
     - clb_top
     - detailed route, as N26 without hold repair on the global routes
     - -55.9 (global route)
     - \-
     - -25.3 (global route, not repaired)
     - 0
     - none after 22 iterations
     - \-
     - \-
     - `n1-top-placement.rst`_
   * - T12
     - clb_top
     - ECO after routing (stopped), new flow from a clean clone of 0127501
     - -17.7 (router's extraction, finish stage)
     - -48.4
     - +1.6 (fast)
     - 0
     - 0
     - 70,157
     - \-
     - `n1-top-placement.rst`_

   * - D1
     - clb_top
     - ECO after routing (failed in extraction), RTL and flow of T12
     - -17.7 (router's extraction, finish stage)
     - -48.4
     - +1.6 (fast)
     - 0
     - 2 shorts
     - 70,157
     - \-
     - `t13-mended-top.rst`_
   * - N32
     - clb_top
     - ECO after routing, mended RTL (commit c21b3b5)
     - +11.5 (router's extraction, after the ECO)
     - 0
     - -0.4 (fast)
     - 0
     - 0
     - 72,606
     - \-
     - `t13-mended-top.rst`_
   * - T13
     - clb_top
     - sign-off (FAIL on electrical), mended RTL, commit 97e6b87
     - +23.6 (sign-off)
     - 0
     - +7.4 (fast, sign-off)
     - 0
     - 0
     - 72,606
     - 13,183
     - `t13-mended-top.rst`_
   * - E3
     - clb_top
     - ECO after routing on T13's routed top, reroute inside the stage
     - -0.8 (router's extraction, after swaps)
     - 0
     - \-
     - 0
     - 0
     - 72,606
     - \-
     - `e1-eco-route.rst`_
   * - E9
     - clb_top
     - E3's route closed in a session of its own, nets held to their length
     - \-
     - \-
     - \-
     - 0
     - 0
     - 72,606
     - \-
     - `e1-eco-route.rst`_
   * - E13
     - clb_top
     - ECO after routing, slew swaps before the routes (commit 91f050a)
     - +19.4 (router's extraction)
     - 0
     - +5.6 (fast)
     - 0
     - 0
     - 72,606
     - \-
     - `e1-eco-route.rst`_
   * - E15
     - clb_top
     - E13 with the three drivers of T14's slew misses grown and rerouted
     - \-
     - \-
     - \-
     - 0
     - 0
     - 72,606
     - \-
     - `e1-eco-route.rst`_
   * - T14
     - clb_top
     - sign-off (PASS at both levels, release bars), commit e88d45a
     - +21.8 (sign-off)
     - 0
     - +7.6 (fast, sign-off)
     - 0
     - 0
     - 72,606
     - 13,183
     - `e1-eco-route.rst`_
   * - D3
     - clb_top
     - fixes after routing, flat timing passed, clock delays before routing
     - +5.1 (flat)
     - 0
     - +11.4 (fast, flat)
     - 0
     - 0
     - \-
     - \-
     - `d1-clock-delays-before-routing.rst`_
   * - T15
     - clb_top
     - sign-off (bank PASS; top PASS in T15R at commit 623e3a3, release bars), commit bc6097a
     - +17.1 (sign-off)
     - 0
     - +10.5 (fast, sign-off)
     - 0
     - 0
     - 71,760
     - 12,735
     - `d1-clock-delays-before-routing.rst`_

.. _s1-first-synthesis.rst: s1-first-synthesis.rst
.. _p1-bank-placement.rst: p1-bank-placement.rst
.. _p2-top-placement.rst: p2-top-placement.rst
.. _p3-top-repipelined.rst: p3-top-repipelined.rst
.. _b1-bank-signoff.rst: b1-bank-signoff.rst
.. _g4-top-groute-clean.rst: g4-top-groute-clean.rst
.. _r1-top-route.rst: r1-top-route.rst
.. _t1-top-signoff.rst: t1-top-signoff.rst
.. _r2-clock-tree.rst: r2-clock-tree.rst
.. _r12-vt-and-straps.rst: r12-vt-and-straps.rst
.. _r14-ports-and-budgets.rst: r14-ports-and-budgets.rst
.. _r16-eco.rst: r16-eco.rst
.. _r24-clock-tracking.rst: r24-clock-tracking.rst
.. _n1-top-placement.rst: n1-top-placement.rst
.. _t13-mended-top.rst: t13-mended-top.rst
.. _e1-eco-route.rst: e1-eco-route.rst
.. _d1-clock-delays-before-routing.rst: d1-clock-delays-before-routing.rst

The mutant survivors and the known weaknesses of the benches are recorded in
`m1-mutants.rst`_.

.. _m1-mutants.rst: m1-mutants.rst
