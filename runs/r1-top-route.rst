R1: the top's clock tree, routing and GDS
=========================================

This pass took the top from its global route (run G4) through the clock
tree, routing, extraction and the GDS merge. Four trials came first.

X1: gates opened on registered terms
------------------------------------

Run C1 left every worst setup path on a clock gate's enable, because each
gate is clocked about 300 ps ahead of its registers. A trial moved the late
``out_ready`` of each skid buffer, and ``pass`` of the tag stage, from the
gates' enables to a select on the data side, so that the gates opened on
registered terms alone. The tag stage's head then loads through a 367-bit
multiplexer whose select is ``pass``, a full cycle of compares after the
head's own registers:

=========================== ============== ==============
figure                      G4             X1
=========================== ============== ==============
cells after synthesis       38,800         39,092
placed WNS                  +4.8 ps        -363.8 ps
global-route overflow       0              1,186 tracks
=========================== ============== ==============

The RTL went back unchanged.

C2: hold cells from the kit's delay cells
-----------------------------------------

The tree stage of C1 now frees the delay cells HB1xp67 to HB4xp67 for hold
repair alone. Hold closed at both corners (+16.5 ps slow, +11.3 ps fast,
against -40.6 ps fast in C1), and setup stayed at -222.0 ps, but hold repair
still inserted 13,683 cells. About three quarters of them pad scan-in pins,
whose neighbours on a chain hang on different branches of the tree. The
route stage's global route then overflowed: 576 crowded tracks on 271 gcell
edges, all of them in the 11.88 um L2 strip north of the channel between
the bank columns, where the strip held about 2,300 hold cells besides the
port registers.

X2 and X3: the tree's own depth
-------------------------------

Two trials on the placement of C2 looked for the cause of the 300 ps:

* ``clock_tree_synthesis -clone_clock_gates``, with the clock gates allowed,
  made 336 copies of gates. Setup after repair improved from -222.0 to
  -178.4 ps, but the tree's latency rose from 293 to 597 ps to 348 to
  649 ps, and the gates were still clocked 230 ps before the last register.
  It is not in the flow yet.
* With the banks' clock pins taken off the tree, the tree builder still gave
  the registers 552 to 575 ps. The latency is the tree's own, not the banks'
  282 ps: the clock passes 14 buffers of 40 to 87 ps each, and each gated
  branch of a few hundred registers adds five levels (234 ps) below its gate.

F1: strips resized
------------------

The L2 strip grew to 17.82 um and the scheduler strip shrank to 24.03 um, so
the outline stays 208.24 by 416.61 um. At placement the strips held 35.9%
and 41.2% of their rows. Global route had no overflow (the corridor used
63.0% of its tracks). The tree gave the registers a mean latency of 782.0 ps
and the bank pins 473.5 to 483.6 ps. After repair, setup missed by 279.2 ps
and hold by 87.1 ps at the slow corner, on five ``l2_req_data`` bits into the
request skid buffer's spare entry.

R1: routing
-----------

The route stage repairs hold alone on the global routes. A first run also
repaired setup there: it removed 5,882 buffers, hold cells among them, took
the worst slack from -189.6 to -328.0 ps and then inserted 10,210 hold cells.
Without setup repair, 9,510 hold cells closed hold, the global route had no
overflow, and detailed routing took 7 minutes on 8 threads with no
violation.

======================= ============== ============== ==============
figure                  tree (F1)      global route   extracted
======================= ============== ============== ==============
setup, slow             -279.2 ps      -189.6 ps      -135.8 ps
TNS, slow               -2,335 ps      -14,221 ps     -4,123 ps
hold, slow              -87.1 ps       +17.1 ps       +10.4 ps
hold, fast              -39.7 ps       +9.4 ps        +6.5 ps
router violations       \-             \-             0
======================= ============== ============== ==============

The standard cells cover 68,270 um2, 79% of the core with the banks and
SRAMs counted. The SLVT share is 0% of 89,170 cells (``make check-vt``).

ECO
---

Sign-off (run T1) found slew over the limit at five pins, which the
estimates had not shown. The ECO stage extracts the routed wires, repairs
slew and capacitance (7 cells resized, 5 buffers inserted), and then buffers
the pins that sign-off listed, because the router's own timer reads 109 ps at
``rebuffer1635/A``, 136 um from its driver on a scan enable branch, where
sign-off reads 351 ps. Far loads are cut into pieces of at most 40 um (one
buffer half way left 323 ps, run T3), and the command data net of banks 0 and
1 is driven through a BUFx6f. The nets of the 63 cells that changed or moved
are routed afresh, with no router violation. Setup stayed at -135.8 ps.

Flat timing
-----------

``make flat-timing`` timed the final layout with the routed bank in all four
places, each with its own parasitics:

========================= =============== =============== ===============
group                     setup, slow     hold, slow      hold, fast
========================= =============== =============== ===============
inside the banks          +35.6 ps        +33.9 ps        +11.2 ps
across bank boundaries    +26.2 ps        +90.9 ps        +36.6 ps
top only                  -135.8 ps       -3.0 ps         -3.6 ps
========================= =============== =============== ===============

The top-only hold miss is one endpoint, which the top's own timing against
the bank views does not show, because flat timing takes the mean clock
arrival of all registers, the banks' included, as the ports' reference. The
spread of clock arrival over the port registers is 31.2 ps for the scheduler
ports and 36.2 ps for the passing bus, over the check's limit of 30 ps. The
bank budgets do not hold: see the budgets document. ``make scan-shift-top``
shifted through all 40 chains (28,517 flops) of the final netlist, and the
SLVT share is 0% of its 89,183 cells.

``make signoff`` from a clean checkout of commit 002d1c6 rebuilt both levels
in 45 minutes and gave a top DEF and netlist identical, byte for byte, to
those of this run at the same commit. The bank's sign-off passed there too.
Its top sign-off stopped at once on a row of signoff/pending that named no
check, which commit 54d0766 mended.

Not run in this pass: equivalence of the routed top by the project's own
recipe (the sign-off run proves it), and a scan reorder that would remove
most hold cells on scan-in pins.
