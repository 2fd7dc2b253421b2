Runs E1 to E12 and T14: the fixes after routing without detours
================================================================

Run T13 (commit ``97e6b87``) failed the top's ``electrical`` check on seven
bank command inputs over their 320 ps slew limit, and its flat timing on
top registers up to 35.5 ps from a bank's mean register arrival. Trials E1
to E12 ran the fixes after routing, or parts of them, on T13's routed top
(the database after the top's own ECO stage, ``6_eco.odb``), each in a
folder of its own. Slews are the router's, at the slow corner, on its own
extraction.

What T13 did
------------

The probes read T13's databases before the fixes, after the route of the
changed nets (``8_eco_routed.odb``) and at the end of the stage.

* The bank command nets were at their length after the route of the
  changed nets (``net11915``, into ``u_bank0/cmd_data[127]`` and
  ``u_bank1/cmd_data[127]``: 49.6 um before, 48.0 um after, 127 ps of
  slew). The reroute around the route's 36 violations took them round the
  knot: 289.2 um at the end, 533 ps before the SLVT swap.
* That reroute took every net of each cell within 2 um of a violation, and
  the banks counted as cells: their outlines reach down to the knot, so all
  the nets of ``u_bank0`` and ``u_bank1`` went with it, 2,074 nets in all.
  Without the banks, 1,098 nets, routed clean in one round, and the six
  command nets probed came back at 49.9 to 154.2 um, their lengths before
  (run E0, on T13's ``8_eco_routed.odb`` in a session of its own).
* The flat timing misses at ``u_bank1`` and ``u_bank3`` were 14 pins kept
  on clock leaves whose other pins moved onto a new delay buffer. Once the
  buffer had its master, the leaf's driver had lost loads, and the kept
  pins came 7 to 9 ps before their windows (the stage reported four such
  leaves, up to 9.9 ps outside). They lay 0.6 ps inside before the fixes
  and 472.4 to 475.7 ps after, against windows from 480.9 ps.
* The passing bus's spread, 37.9 ps, was 33.4 ps before the fixes: the
  clock plan did not hold that group. The latest registers after the fixes
  (``u_pass_north.bus_q[267]`` to ``[278]``) had come 6 to 7 ps later.

Trials
------

All from T13's ``6_eco.odb`` with T13's clock windows unless the row says
otherwise.

===== ============================================== ============================================
run   change                                         result
===== ============================================== ============================================
E1    banks out of the reroute's neighbours; kept    12 kept pins moved after fitting, no leaf
      pins refitted; the passing bus in the clock    outside; route of the changed nets stopped
      plan (7 more registers delayed)                at 970 violations (DRT-9984), mostly in the
                                                     two stations' knots; reroute of 5,228 nets
                                                     stalled near 650, stopped
E2    E1, with nets into the banks held to their     route of the changed nets 792, reroute of
      length (a tenth and 5 um over)                 4,218 nets stalled, stopped
E3    E2 without the passing bus in the plan         route of the changed nets 42 in 287 s;
                                                     reroute of 934 nets clean; slow setup
                                                     -27.7 ps on the extraction, -0.8 ps after
                                                     the swaps; 7 pins over 320 ps, worst
                                                     477.3 ps (``net4131``, 148.6 um before,
                                                     254.9 um after, driver already SLVT)
E4    E3's routed database, reroute in a session of  0 violations; ``net4131`` 148.8 um; 17 nets
      its own, every net routed again held to its    missed their limits (DRT-9860); 8 pins
      length before the round                        over 320 ps before the slew swaps, worst
                                                     378.3 ps (``net11847``, 55.0 um before,
                                                     123.8 um after)
E5    E4, with nets over 30 um and nets into the     reroute of 565 nets stalled at 1,081,
      banks kept out of the neighbours               stopped
E6    E3, every net of the route of the changed      route of the changed nets 14 after 1,393 s;
      nets held to its length                        stopped in the reroute
E7    E4's database, drivers of the 31 pins over     route 1,185, reroute of the neighbours
      288 ps upsized and their nets routed again     52,156, stopped
E8    E4, with the 380 ripped nets that reach a      0 violations; ``net11847`` 55.4 um, but
      bank or are over 40 um routed first            ``net32563`` 65.0 um before, 303.9 um after,
                                                     675 ps at ``u_bank0/cmd_data[91]``
E9    E4, with the timing loaded (estimates) and     0 violations; worst 361.0 ps before the
      each net held to the shorter of its length     slew swaps, 325.3 ps
      before the round and at the start              (``u_bank0/cmd_data[206]``) after SLVT swaps
                                                     of the drivers of the 32 pins over 288 ps
E10   E3's routed database, the router called        35 violations after the first call (252 s),
      again on the same wires                        stopped
E12   E9 after the 32 swaps, drivers of the 5 pins   route 31, reroute of 1,595 nets clean;
      still over 288 ps upsized and their nets       ``u_bank1/cmd_mask[22]`` then at 695.1 ps
      routed again                                   and ``u_bank1/cmd_data[48]`` at 581.0 ps,
                                                     slow setup -45.7 ps
E13   the stages of commit ``41c496f``, with the     34 drivers swapped; 578 cells routed (587
      drivers of every pin over 288 ps swapped to    before); route of the changed nets closed
      SLVT in place before any route                 with no violation, nothing to reroute; no
                                                     pin over 320 ps, worst 306.2 ps
                                                     (``rebuffer50950/A``, 344.1 ps before the
                                                     fixes), slow setup +19.4 ps, fast hold
                                                     +5.6 ps
E14   T14's closing stage at commit ``91f050a``,     route clean; the router's slew at
      then the three drivers of sign-off's slew      ``load_slew70601/A`` unchanged (278.6 ps),
      misses swapped to SLVT, the one already SLVT   ``rebuffer33905/A`` 275.0 to 262.2 ps,
      grown                                          the grown driver's net 219.2 to 128.9 um
E15   E14 with all three drivers grown and their     route clean; nets 154.9, 128.8 and
      nets routed again                              133.3 um (240.8, 219.2 and 223.1 before),
                                                     their pins at 141.1, 107.4 and 51.8 ps;
                                                     no pin over 320 ps
===== ============================================== ============================================

E0 and E10 are probes of the reroute and of the router alone, not of the
whole stage.

The route of the changed nets is chaotic: the seven registers that E1 adds
to the plan stand in the north station's knot, and their two delay buffers
took the route from 42 to 970 violations. Holding every net of that route
to its length (E6) closed it further but took 23 minutes. The reroute is
the lottery: every trial routed clean, and each left other nets round the
knot. Holding the nets to their lengths kept most of them (E4, E9), the
limit is not binding for the router, and routing some nets first (E8) or
keeping long nets out (E5) did worse. The same reroute of the same
database gave other wires inside the stage than in a session of its own:
T14 at commit ``71e72ff`` repeated E3 to the figure, where E9 left one pin
over.

So the stage is split (commit ``41c496f``): ``8_eco.tcl`` ends with the
route of the changed nets, and ``8_eco_close.tcl`` reads its database
afresh, routes round what that route left with every net held to its
length, makes the timing swaps, and swaps the drivers of pins over 288 ps
to SLVT, a 10% margin under the limit. E9 left one pin over with these
stages, on nets that were near the limit before the fixes, so the first
stage now makes the same slew swaps before any route (commit ``91f050a``,
E13). Fewer drivers then need resizing, and the route of the changed nets
closed outright; that it closes is not assured on another layout, where
the closing stage's reroute would again be the one whose detours decide.

Run T14: release 1.3 to sign-off
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``71e72ff`` under the workspace, where the sign-off command finds the
locked limits, into an empty build folder. It was stopped in the top's
sign-off at commits ``71e72ff`` and ``41c496f``, its top sign-off failed at
``91f050a``, and each time the clone was brought to the next of commits
``41c496f``, ``91f050a`` and ``e88d45a``, which
change only ``flow/clb_top/8_eco.tcl``, ``flow/clb_top/8_eco_close.tcl``,
``flow/clb_top/slew_patch.txt``, ``flow/eco/reroute.tcl``,
``flow/top_eco.mk`` and ``tools/``; make redid the fixes after routing and
everything after them. The bank's final DEF and views and the top's DEF
before its fixes came out byte for byte as run T13's.

* At ``71e72ff`` the fixes after routing repeated E3 to the figure.
* At ``41c496f`` the first stage repeated E3's route and the closing stage
  E9 to the figure (``u_bank0/cmd_data[206]`` at 325.3 ps by the router
  after the slew swaps).
* At ``91f050a`` (E13's stages): SIGNOFF PASS clb_bank, 30 passed (lock
  included), setup +36.5 ps, hold +13.5 ps; SIGNOFF FAIL clb_top, 30
  passed, failed ``electrical``:

  ::

    fail slew/func/SS: 3 pins over; worst load_slew70601/A 0.3458 ns (at most 0.32), load_slew48712/A 0.3331 ns (at most 0.32)
    fail slew/shift/SS: 3 pins over; worst load_slew70601/A 0.3458 ns (at most 0.32), load_slew48712/A 0.3331 ns (at most 0.32)

  The third was ``rebuffer33905/A`` at 331.0 ps. The router's extraction
  read the three at 278.6, 279.0 and 275.0 ps; read into the router with
  the sign-off command's SPEF, two of them came out as sign-off's (333.2
  and 331.1 ps) and one did not (277.2 ps). The three nets were unchanged
  by the fixes and ran about twice the distance between their pins. Their
  drivers went into the patch list (commit ``e88d45a``, trials E14, E15).
* At ``e88d45a``:

  ::

    SIGNOFF PASS clb_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  electrical   13 of 13 items passed, 494 s
    PASS  slack        36 of 36 items passed, 499 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1073 s
    SIGNOFF PASS clb_top: 31 passed; not applicable: antenna, rebuilt, faults

  Top figures: setup +21.8 ps (slow), hold +7.6 ps (fast), drop 1.36%
  (VSS; VDD 1.27%), 319.94 mW, clock latency 507 ps, clock skew 59.4 ps,
  clock pin slew 52.5 ps, port skew 18.7 ps, 72,606 placed cells, 547
  added (at most 1,000), 0 removed, 131 resized, 7 moved, 3,038 nets
  routed again, 0 router violations. The finish stage's own extraction
  read +19.4 ps slow setup and +5.7 ps fast hold.
* Project checks: the abstract as released, floorplan, SLVT (0% of the
  bank, 2.4% of the top), scan shift (8 chains of the bank, 40 chains and
  28,549 flops in all), bank budget groups, pin map (544 of 544 bit for bit
  on the final DEF), four-state and the hand-off SPEF self-test passed,
  each self-test refusing its bad input. Flat timing, whose derate check
  read ``32 fakeram_256x64, 8 fakeram_256x128 at 10% late and early``:

  ======================= ============== ============== ==============
  class                   slow setup     fast hold      result
  ======================= ============== ============== ==============
  inside banks            +44.8 ps       +13.4 ps       met
  across boundaries       +48.8 ps       +31.1 ps       met
  top                     +11.0 ps       +7.8 ps        met
  clock at bank pins      27.1 ps        19.7 ps        met (30)
  passing port spread     33.4 ps        15.9 ps        over 30 (slow)
  bank budgets            446.6 of 440,  -6.0 ps        missed
                          354.2 of 350   shortest out
  ======================= ============== ============== ==============

  The tree clock check, on the tree before routing, failed at the fast
  corner as in T13 (up to 34.4 ps at ``u_bank1``).
* ``make handoff`` in the same build: 21 files, 857,874,840 bytes, manifest
  naming commit ``e88d45a``. Each top view was written in a session of its
  own against the bank's view of the same corner, from the final database
  and SPEF (``check: all 76091 nets of build/clb_top/eco/final/clb_top.spef
  found in the design``).

Release 1.2's layout (run T11) was not timed again with the 10% on the bank
SRAMs.
