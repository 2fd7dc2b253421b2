R2 to R7: the top's clock tree and power grid
=============================================

Run R1 left the top 135.8 ps short of setup at the slow corner, because its
clock tree reached the clock gates about 300 ps before their registers, and
2.60% of static drop against the top's share of 1.5%. These runs rebuilt the
tree and the upper power grid. The tree trials (X4) started from the global
route of run F1, and each took about two minutes to the built tree.

X4: trials of the tree
----------------------

=============================================== ============== ============== ============
trial                                           register tree  gate lead      setup, tree
=============================================== ============== ============== ============
R1's tree (``-max_skew 25``, banks on the tree) 600 to 780 ps  230 to 300 ps  -279.2 ps
A: gate copies, banks on the tree               354 to 661 ps  85 ps          \-
B: gate copies, no tree below them              483 to 597 ps  114 ps, 183 ps slew \-
C: gate copies, banks off the tree              380 to 399 ps  76 ps          \-
E: C with a bank branch of its own              615 ps (mean)  73 ps          -194.3 ps
F: E with clusters of 60 um                     841 ps         \-             \-
=============================================== ============== ============== ============

The register tree figures of A to C are the tree builder's own; the others
are the timer's with wires estimated on M5. Three things followed:

* Copies of each gate, one for each cluster of at most 24 registers within
  30 um, take the gate's lead on its registers from 230 to 300 ps down to one
  gate and one leaf buffer. 94 gates became about 2,060.
* With the bank clock pins on the tree (A), the tree builder tapped them early
  by the bank's insertion delay and padded every register branch with delay
  cells, from 354 to 661 ps. Off the tree (C) the registers sat at 380 to
  399 ps.
* The banks then need their own branch. From the west-edge port to the far
  bank pins is about 270 um of wire, which gives 275 to 325 ps at the pins,
  and the bank's view adds 284 ps. The branch therefore sets the insertion
  delay at about 590 to 615 ps, and the register tree is delayed to meet it.

Wider clusters (F) gave fewer copies but a deeper tree below them, and the
balance loop ran out of delay cells.

R2: the new tree on R1's placement
----------------------------------

R2 took the placement of F1 through the tree of trial E (register copies,
bank branch, SRAM leaves, scan chains ordered by clock leaf) and the route
stage of R1. After the tree, hold repair inserted 3,469 cells (scan 874,
functional 2,485) against 13,683 in run C2, and setup missed by 194.3 ps, all
of it on gate enables of the tag stage's skid buffer. At global route setup
read -169.9 ps, on the core reset into the L2 strip's copy (a chain of nine
buffers across 270 um) and the fill merge's data select. Detailed routing
did not converge: after 18 iterations and 32 minutes, 203 violations were
left, 182 of them M2 spacing. The run was stopped.

R3: the spare entry loaded on every push
----------------------------------------

A skid buffer's spare entry was loaded on every push instead of only when the
head is held, which takes ``out_ready`` (the tag compares) off the spare
gate's enable. The RTL passed the unit benches and all ten bench runs, but the
new netlist placed at -274.9 ps (miss table fill paths) with 166 tracks over
capacity at global route, against -45.1 ps and none for the frozen RTL. The
RTL went back to the frozen version.

R4 and R5: the power grid
-------------------------

The calculation in the specification's power section asked for an M7 strap
pair on each bank column's centre line, M8 at 10.8 um instead of 21.6 um, and
M5 at 2.16 um instead of 4.32 um.

=============================== ============ ============ ============
figure                          F1           R4           R5
=============================== ============ ============ ============
M5 pitch                        4.32 um      2.16 um      4.32 um
M7 offset, M8 pitch             2.0, 21.6    6.064, 10.8  6.064, 10.8
placed WNS                      -45.1 ps     -151.9 ps    -66.1 ps
global route WNS (ideal clock)  -56.1 ps     -115.1 ps    -32.9 ps
global route overflow           0            0            0
=============================== ============ ============ ============

R5's grid was kept. The denser M5 moved the placement and lost 60 ps.

R6: shared trunk, detailed route stalled again
----------------------------------------------

On R5's placement the register tree was fed from the bank branch's centre
buffer, so that the port, the first buffer and the trunk to the centre are
common to both sides of every crossing, and the gate copies kept the gate's
own ICGx1. The balance loop first alternated between the two sides (a BUFx4
step of 33 ps against a 10 ps window) and now delays only the early side,
until it is within half a step.

=================== ============ ============ ============
figure              tree         repaired     global route
=================== ============ ============ ============
setup, slow         -644.2 ps    -124.1 ps    -57.9 ps
hold, slow          -81.6 ps     +20.7 ps     +30.1 ps
hold, fast          -59.1 ps     +12.0 ps     +0.8 ps
hold cells          \-           3,046        5,417
=================== ============ ============ ============

The registers were clocked at 594 ps (mean, slow corner) and the banks' at
569 ps, the gates led their registers by 72.7 ps at most, and the tree held
2,463 buffers. Detailed routing again kept about 230 M2 spacing violations.
Of the 232 M2 markers of its eighth iteration, 200 lay on ICGx1 cells,
between the SE (scan enable) and ENA nets of gate copies that stood side by
side. The run was stopped.

R7 and R8: padding around the gates, and the tree's buffers
-----------------------------------------------------------

R7 kept one free site on each side of every ICGx1 in every stage that
legalizes. Left to pick its cells, the tree builder now took the RVT family
(R6 had taken the LVT one), and the registers were clocked at 817 ps instead
of 594 ps; setup after the tree's repair read -165.5 ps. The run was stopped,
and the tree now gets an explicit list of LVT buffers, as do the bank branch
and the delay cells (R8).

=================== ============ ============
figure              R6           R8
=================== ============ ============
registers (mean)    594 ps       637 ps
banks' registers    569 ps       646 ps
gate lead, worst    72.7 ps      72.5 ps
tree cells          2,463        2,171
setup after tree    -124.1 ps    -139.6 ps
global route setup  -57.9 ps     -106.2 ps
global route hold   +0.8 ps      -16.3 ps (fast)
hold cells          5,417        7,891
=================== ============ ============

R8's worst setup paths at global route were L2 request inputs into the skid
buffer, each padded for hold with up to four delay cells (HB4xp67 adds
121 ps at the slow corner). Its detailed route kept 239 violations after six
iterations, 201 of them M2 spacing, and 174 of the 218 M2 markers again lay
on ICGx1 cells: 119 at one spot between the ENA and SE pins in mirrored rows,
15 at the same spot in unmirrored ones. The padding kept the gates apart but
did not change that. The ICGx1 has ENA and SE on M1, 36 nm apart; every plain
ICG of the kit has the same pair. ICGx2p67DC brings both pins up to M2.

R9: gates with their enable pins on M2
--------------------------------------

The gates and their copies now take ICGx2p67DC, whose ENA and SE pins reach
M2 (0.70 um2 against 0.26 um2 for ICGx1, about 900 um2 more for the 2,097
gates). The registers were clocked at 541 ps and the banks' at 549 ps (mean,
slow corner), the gates led their registers by 70.9 ps at most, and setup
read -173.2 ps after the tree's repair and -124.0 ps after repair on the
global routes, all on the tag stage's control (the skid buffer's gate enables,
``spare_valid`` and ``ready_q``), which waits for the tag compares. Hold met at
both corners (+33.2 ps slow, +12.1 ps fast) with 7,317 hold cells (scan 2,061,
functional 5,050, input ports 191).

The M2 spacing violations fell from about 200 to 28. One short stayed through
all 24 iterations and a second routing of the nets in violations: two nets
from the scheduler strip to the band, each with both ends near x = 8 um, had
been given one gcell column (0.57 um) beside an M7 strap pair over bank 2 for
117 um, and the detailed router kept them on one track (226 markers). The
global router counts the tracks beside the 0.544 um straps as free, but
wide-metal spacing takes some of them.

R10 and R11: M7 capacity kept back
----------------------------------

R10 kept 15% of M7 back in global routing, so that no column beside a strap
is filled to its count. M7 as a whole was 33% used, but over the banks, where
M7 is the only layer, 137 gcell edges were over capacity after global routing
and 67 after repair, more than the stage's limit of 50, and it stopped. R11
keeps 10% back, and routes the nets of any violation left after 24
iterations again with 8 more.

R11 routed to 0 violations after one second routing of 31 nets. The ECO
stage added or resized 13 cells and the final extraction gave:

======================= ============== ============== ============== ==============
figure                  tree           global route   extracted      R1, extracted
======================= ============== ============== ============== ==============
setup, slow             -173.2 ps      -117.9 ps      -109.5 ps      -135.8 ps
TNS, slow               -15,361 ps     -15,437 ps     -13,611 ps     -4,123 ps
hold, slow              +22.8 ps       +27.3 ps       -0.4 ps        +10.4 ps
hold, fast              +12.0 ps       +10.4 ps       -5.7 ps        +6.5 ps
hold cells              3,826          7,049          \-             24,317
router violations       \-             \-             0              0
======================= ============== ============== ============== ==============

The registers are clocked at 541 ps (mean, slow corner; 525 to 555 ps by
region) and 299 to 325 ps at the fast corner, the bank clock pins at 248 to
266 ps, and no gate leads its registers by more than 70.9 ps. The tree holds
2,738 buffers. The top places 72,320 cells (taps and fill left out), 0% of
them SLVT. The worst setup paths stay on the tag stage's control, which waits
for the tag compares. The hold misses after extraction are left to the ECO
stage's repair, which used the router's own extraction and did not close
them.
