Runs D1, N32 and T13: the mended RTL laid out, and the fixes after routing
==========================================================================

Commit ``c21b3b5`` mends four faults of the top's RTL (design review,
findings K1 to K4): the fill job now waits for its read's response, the
fill response waits for the read hits in flight to its bank at the match,
``alloc`` records a flush requested during any flush, and the AXI4-Lite
readies are gated by the ``rst_n`` port. The bank's RTL is unchanged, so the
released bank and its ECO were rebuilt byte for byte. The top was laid out
again with the flow of commit ``0127501`` (hold left to the ECO stage after
routing), which had never got past its fixes after routing.

Run D1: the old RTL, the old fixes after routing
-------------------------------------------------

``make top-eco-final`` in a clone of commit ``5e22001`` (RTL and flow as
run T12). It repeated T12 to the finish stage figure for figure: placed
+14.5 ps, detailed route clean after 22 iterations, finish stage -17.7 ps
slow setup and +1.6 ps fast hold. The fixes after routing then stopped in
the extraction after their route (RCX-0577, two shorts). Their log showed
why so many cells had gone to the router:

* 116 clock buffers for 481 registers, then a hold repair with a 4 ps
  margin that found 17 endpoints below it, the worst at +0.6 ps, and
  inserted 1,438 buffers, reaching +8.7 ps. A probe from the same state
  gave 1,218 buffers at a 2 ps margin, and 158 (worst +6.1 ps) with
  ``-max_buffer_percent 0.2``.
* 830 threshold swaps in place counted as resized cells, so their nets
  were ripped up and routed again. 2,434 cells in all.
* The route of the changed nets fell to 1 violation and then moved between
  1 and 41 for 50 iterations, and the stage extracted before checking.

Run N32: the mended RTL
-----------------------

``make top-eco-final`` in a clone of commit ``c21b3b5``, the same flow on
the mended RTL.

========================================= =============== ===============
figure                                    D1 (old RTL)    N32 (mended)
========================================= =============== ===============
placed, slow setup                        +14.5 ps        +8.9 ps
global route after the tree, overflow     0               0
after the tree, slow setup                -36.8 ps        -16.1 ps
repaired on global routes, slow setup     \-              -12.9 ps
hold cells after the route stage          3,680 (T12)     4,107
detailed route                            0 after 22 it.  0 after 45 it.
hold cells after the ECO stage            3,819 (T12)     4,158
finish stage, slow setup / fast hold      -17.7 / +1.6    -10.9 / +1.3
registers the clock plan delays           468             1,338
========================================= =============== ===============

The paths from ``rst_n`` to the AXI4-Lite readies had +164.0 and +165.9 ps
at the finish stage (finding K5). The worst setup path ran from the
eviction table's load register to a scheduler queue entry.

The fixes after routing with the old stage placed 303 clock buffers for
1,407 registers and 1,083 hold buffers, and its route stopped early at 810
violations (DRT-9984, "the count falls too slowly"). With the hold repair
bounded at 0.3% of the cells and threshold swaps keeping their wires
(commit ``9c85457``), it inserted 244 hold buffers (worst hold +8.7 ps with
the new wires estimated), swapped 68 cells to SLVT (+20.7 ps setup) and
sent 586 cells to the router, 68 swaps staying in place. The route fell to
21 to 36 violations and stopped there, all in one knot at the passing bus's
north station (about x 89 to 93 um, y 278 to 283 um), where 55 station
registers and about 200 buffers stand in 9 x 8 um. No cell of the ECO
stands in the knot; the nets through it were ripped up with their cells.

Routing the knot again, from the database after that route:

=========================================================== ==============
trial                                                       violations
=========================================================== ==============
the nets of the violations again, after an incremental      36, 844, 1,165
global route (the stage as in commit ``9c85457``)           (stopped)
three further calls of the router on the same wires         25, 20, 17
every net of the cells within 2 um of a violation (2,074),  0
database read afresh, 6 threads
the same inside the stage, after an incremental global      58, then 1,120
route, 8 threads
=========================================================== ==============

The global router's new routes for the ripped-up nets were the difference,
so the stage now keeps their global routes and destroys their wires only
(commit ``d8c7652``).

With the knot closed (0 violations after one round of the neighbours' rip-up
inside the stage), the stage ended with no violation, +19.8 ps of setup
and +4.7 ps of hold by the router's extraction, and the finish stage after
it read +11.5 ps slow setup and -0.4 ps fast hold. The sign-off command's
``slack`` check passed it (36 of 36 items) and its ``electrical`` check did
not: 12 bank command inputs over their 320 ps slew limit at the slow corner,
the worst ``u_bank1/cmd_data[127]`` at 558 ps. Their nets had come back
from the first global route of the stage with long detours around the knot
(``net11915``: 289 um of wire from y 282 um up to y 402 um, for pins 38 um
apart).

=========================================================== =================
mend of the slew misses, from N32's ECO'd database           result
=========================================================== =================
upsize the 9 drivers, incremental global route, route        18 nets open
the same without the global route, then the neighbours'      1 to 29
rip-up                                                       violations
swap the 9 drivers to SLVT in place (timer only)             4 pins over,
                                                             worst 444.1 ps
=========================================================== =================

The stage now swaps slew-limited drivers to SLVT in place (commit
``97e6b87``), which changes no wire.

Run T13: the mended top to sign-off
-----------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``d8c7652`` under the workspace, where the sign-off command finds the
locked limits, into an empty build folder. The run was stopped in the fixes
after routing twice, and the clone brought to commits ``f4fc1a2`` and then
``97e6b87``, which change only ``flow/clb_top/8_eco.tcl`` and
``flow/eco/``; make redid the ECO stage and everything after it from the
same placed, routed and finished top. Stages up to the finish stage
repeated N32 figure for figure.

* Bank: SIGNOFF PASS clb_bank, 30 passed (lock included), setup +36.5 ps,
  hold +13.5 ps, as release 1.2.
* Fixes after routing: 303 clock buffers for 1,407 registers; 244 hold
  buffers; 68 SLVT swaps; 586 cells routed; 36 violations in one knot,
  closed by one round of rerouting 2,074 nets; +19.8 ps setup and +4.7 ps
  hold by the router's extraction; 9 slew-limited drivers swapped to SLVT,
  leaving 4 pins over by the router's timer (worst 444.1 ps).
* Finish stage: slow setup +11.5 ps, fast hold -0.4 ps by the router's
  extraction; 8 nets renamed; every net of the SPEF found in the database.
* Top sign-off: SIGNOFF FAIL clb_top, 30 passed, failed ``electrical``:

  ::

    fail slew/func/SS: 7 pins over; worst u_bank1/cmd_data[127] 0.4571 ns (at most 0.3198), u_bank0/cmd_data[156] 0.4128 ns (at most 0.3197)
    fail slew/func/FF: 3 pins over; worst u_bank0/cmd_data[156] 0.3757 ns (at most 0.3196), u_bank1/cmd_data[127] 0.3674 ns (at most 0.3198)

  Figures: setup +23.6 ps (slow), hold +7.4 ps (fast), drop 1.36%, 320.05
  mW (release 1.2: 319.2), clock latency 507 ps, clock pin slew 55.1 ps,
  port skew 18.8 ps, 72,606 placed cells, 547 added, 0 removed, 115
  resized, 9 moved.
* Project checks: scan shift of both levels, floorplan, SLVT, bank budget
  groups, pin map (544 of 544 bit for bit on the final DEF), four-state and
  the hand-off SPEF self-test passed, each self-test refusing its bad input.
  The tree clock check failed at the fast corner (up to 34.4 ps from
  ``u_bank1``'s mean, against 30). Flat timing, whose derate check read
  ``32 fakeram_256x64, 8 fakeram_256x128 at 10% late and early``:

  ======================= ============== ============== ==============
  class                   slow setup     fast hold      result
  ======================= ============== ============== ==============
  inside banks            +44.8 ps       +13.4 ps       met
  across boundaries       +46.7 ps       +31.1 ps       met
  top                     +13.1 ps       +7.0 ps        met
  clock at bank pins      35.5 ps        \-             over 30
  passing port spread     37.9 ps        \-             over 30
  bank budgets            457.3 of 440,  -6.4 ps        missed
                          354.1 of 350   shortest out
  ======================= ============== ============== ==============

Not done: a further ECO of the slew misses, the clock at the bank pins and
the port spread, release 1.2's bus order on this flow, the hand-off of
release 1.3, and flat timing of release 1.2's layout with 10% on the bank
SRAMs. Release 1.2 stays the signed-off release.
