B7, R24 to R27 and T11: the clock at the bank pins tracked from corner to corner
================================================================================

Release 1.1 (run T9) left one project check open: top registers at the bank
pins lay up to 33.9 ps (slow) and 38.7 ps (fast) from the bank's mean
register arrival, against the 30 ps on which the budgets by pin group rest.
These runs find where the difference between the corners comes from and
close it by ECO on the released databases.

Where the difference comes from
-------------------------------

``make clock-stages`` times the clock path to every top register at each
bank pin group and to every bank register, flat, at both corners, pin by
pin, and splits each path at the point where it leaves the bank's branch.
On T9's databases (bank B6, top R23), the top register worst off at both
corners together is the same return queue register for all four banks. For
``u_bank3`` it lies +21.0 ps from the bank's mean at the slow corner and
+38.7 ps at the fast one. Its path and the bank's split after
``bank_clock_centre`` (112.3 ps slow, 75.4 ps fast). From there, in ps, as
the mean over the four banks (the bank tree as the mean over all of a bank's
registers):

============================= ============ ===== ====== ===== ===== ======
stage                         master       Vt    slow   fast  ratio share
============================= ============ ===== ====== ===== ===== ======
top tree, 11 levels, cells    BUFx3-BUFx24 LVT   392.3  219.3 0.56  -25.5
top tree, wires                                   74.7   74.3 0.99  +27.6
top clock gate copy           ICGx2p67DC   LVT    21.1   10.5 0.50   -2.7
bank branch delay cells (4)   BUFx4        LVT   116.4   67.5 0.58   +5.1
bank branch buffers (2)       BUFx12f-16f  LVT    52.3   28.6 0.55   +4.1
bank branch wires                                 19.5   18.9 0.97   -6.8
bank tree, mean, cells        BUFx2-BUFx24 RVT   228.0  114.7 0.50  +27.6
bank clock gates, mean        ICGx1        RVT    29.2   14.1 0.48   +4.1
bank tree, mean, wires                            25.8   25.9 1.00   -9.8
============================= ============ ===== ====== ===== ===== ======

The share is each stage's fast delay less the top side's own ratio (0.624)
times its slow delay, counted positive where it moves the top register
later against the bank. The top side's shares therefore cancel, and the
bank's add up to the register's fast offset less 0.624 times its slow one
(+25.6 ps for ``u_bank3``, +23.1 to +25.4 ps for the others). The cells
shrink from slow to fast by a ratio of 0.46 to 0.62 and the wires not at
all. The top side carries 75 ps of wire against the bank's 45 ps, and its
cells are LVT at 0.56, while the bank's own tree is RVT at 0.50. The bank's
RVT tree and gates carry +31.7 ps of the swing, more than all of it. The
fix is on the bank side: the same threshold as the top's tree.

Across all 1,922 top registers at each bank's pins, the fast offset less
the slow one ran from +17.2 to +46.0 ps (mean +32.3 ps).

B7: the bank's clock tree in LVT
--------------------------------

The bank ECO now swaps every RVT cell that drives a clock net to its LVT
twin before its late-path swaps: 300 cells (15 ICGx1 and 285 buffers), same
footprint, no new wire. The bank's mean register arrival moved 63 ps earlier
at the slow corner and 22 ps at the fast one. The swap left the bank's
setup at -50.0 ps until the late-path swaps, which then took 330 cells to
LVT (405 in B6); 12 encoder buffers were added (38 in B6). By the router's
extraction, every pin group met its budget:

===================== ============ ========== ============ ==========
pin group             B6 setup     B6 hold    B7 setup     B7 hold
===================== ============ ========== ============ ==========
command control       22.9         11.3       31.4         15.3
command data and mask 60.0         11.1       68.6         15.7
return control        78.8         34.7       90.7         38.3
return data           19.7         54.0       30.1         59.5
credit                43.1         38.8       52.3         42.8
scan in               40.9         7.4        37.7         11.8
scan out              43.9         25.0       54.2         28.7
===================== ============ ========== ============ ==========

Setup is at the slow corner, hold at the fast one, in ps. The abstract is
unchanged byte for byte (``make bank-eco-lef-check``), and ``make
bank-budget-groups`` passes all 36 of its checks (setup and hold, both
corners, both modes). The whole sign-off of the bank's ECO configuration
gave ``SIGNOFF PASS clb_bank: 30 passed`` with setup +36.5 ps and hold
+13.5 ps (B6: +23.9 and +8.7 ps).

With B7's views under the released top, the same top registers lay +29.4 to
+84.4 ps from the bank's mean at the slow corner and +27.6 to +60.9 ps at the
fast one: the drift from slow to fast fell to between -23.9 and +4.9 ps, but
the bank now ran early at both corners.

R24: the bank clock delay
-------------------------

The released top's scan of bank clock delays (``clock_windows.py --scan``)
on B7 counted late registers up to 55 ps of delay and none from 60 ps up,
with 83 registers to delay at 60 ps and 347 at 68 ps. Timed in front of
each bank clock pin's driver on estimated wires, the HB4xp67 delay cells
added:

============ ============ ============ =====
master       slow, ps     fast, ps     ratio
============ ============ ============ =====
HB2xp67 LVT  54.4-55.4    28.2-28.8    0.52
HB3xp67 LVT  68.2-69.3    36.3-37.1    0.53
HB3xp67 SLVT 55.5-56.3    31.3-31.9    0.56
HB4xp67 SLVT 67.5-68.3    38.9-39.6    0.58
============ ============ ============ =====

HB4xp67 in SLVT gives the most delay at the fast corner for the slow
corner's 68 ps, so it was taken. R24 planned on that delay and put the cell
in during the top ECO. Flat timing met the fast corner in full but missed
the slow one in 9 groups, up to 38.1 ps at ``u_bank2``: once routed, the
weak delay cell's output wire added 4 to 6 ps at ``u_bank2``, which the plan
had not seen.

R25 and R26: the delays routed before the plan
----------------------------------------------

The bank clock delays became a stage of their own (``8_bank_clock.tcl``):
placed, routed and extracted on the released top, so that the clock plan
times them as they are. The clock pins then lay at 367.6 to 379.4 ps (slow)
and 228.5 to 237.5 ps (fast). The plan found a window at both corners for
every register, 673 of them to be delayed.

R25 fitted the leaf buffers as before, the fastest master that reaches the
window. Flat timing missed the slow corner in 4 groups, up to 36.4 ps, and
top setup by 6.7 ps: delayed registers landed up to 4.8 ps below their
windows and registers kept on a split leaf up to 9.9 ps early. The split
leaves had been timed on their extraction, whose wires still reached the
registers that had moved to the new buffer. Hold repair had also slowed the
driver of a command data bit into two banks past the banks' 319.8 ps slew
limit.

R26 times the split leaves on estimates, moves a kept register that the
split leaves early onto the new buffer (25 registers), gives each leaf
buffer the master that leaves its registers deepest inside their windows
at both corners, and upsizes a driver left over a slew limit (one INVx1 to
INVx2). A first try at the slew with ``repair_design`` resized 5,562 cells
and added 6,157 buffers across the whole top, and was stopped.

R26, from its stage logs: 159 leaf buffers for 698 registers, none outside
its windows, 2 leaves with kept registers up to 0.4 ps outside, 166 cells
swapped to SLVT, 1,159 cells added, resized or moved, 2,096 SLVT cells of
73,267 (2.86%), no router violation. The top alone on its extraction: setup
+9.3 ps (slow), hold +10.9 ps (fast).

Flat timing, ``make flat-timing``
---------------------------------

============================ ========== ========== ========== ==========
figure                       R23 (T9)   R24        R25        R26
============================ ========== ========== ========== ==========
clock at bank pins, slow     33.9       38.1       36.4       27.1
clock at bank pins, fast     38.7       met        met        25.3
groups failing, slow / fast  4 / 13     9 / 0      3 / 0      0 / 0
shift groups, slow / fast    3 / 7      4 / 0      3 / 0      0 / 0
top setup, slow              +7.7       met        -6.7       +0.7
L2 port spread, slow         19.2       \-         \-         17.9
scheduler port spread, slow  26.5       \-         \-         26.5
============================ ========== ========== ========== ==========

Clock figures are the largest distance in ps of a top register from the
bank's mean at that corner, against 30. A dash marks a figure whose report
was not kept. From R26 on, flat timing counts the
top's port budgets from the top's own registers, as the sign-off command
does. On R26 every class passes in both modes at both corners. Across each
bank's 1,922 top registers the offsets lie within -27.1 and +16.6 ps at the
slow corner and -9.6 and +25.3 ps at the fast one, and the fast offset less
the slow one runs from +5.0 to +30.4 ps (mean +19.8 ps).

The sign-off command's slack and electrical checks on R26, with B7's views
(``signoff run signoff/clb_top_eco.toml --only slack,electrical``), passed:
setup +2.9 ps at the slow corner, hold +10.3 ps at the fast corner, and no
pin over a slew, capacitance or fanout limit.

T10: make signoff from a clean checkout
---------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` at commit a324378, from an empty
build folder, rebuilt release 1.0's bank byte for byte as T9 in its final
DEF, and the ECO'd bank and top byte for byte as B7 and R26 in theirs. It
took 111 minutes. The bank's sign-off under the release bars gave
``SIGNOFF PASS clb_bank: 30 passed`` (setup +36.5 ps, hold +13.5 ps, drop
0.26%, 51.2 mW). Every project check passed: the abstract comparison,
floorplan, SLVT share (0% and 2.9%), scan shift of both levels, flat timing
in both modes at both corners, the bank budgets by group, the four-state
check and every self-test. The top's sign-off gave ``SIGNOFF FAIL clb_top:
28 passed; failed: frozen, clocks, goals``:

- frozen: the released top's final DEF, which the check compares with, was
  not built, because the top ECO no longer reads the released top's final
  netlist. The cell goals, which the frozen check measures, failed with it.
- clocks: five register clock pins at 63.47 ps of slew at the typical
  corner, against 60, all behind one leaf buffer, an HB1xp67 that the fit
  had chosen for five registers.

Everything else passed at the top: setup +2.9 ps, hold +10.3 ps, drop
1.215%, 319.2 mW, DRC, LVS, routing, equivalence and the rest.

R27: the leaf buffers held to a slew limit
------------------------------------------

The fit now leaves out a master that takes the slew at its pins over 80 ps
at the slow corner, where a slew is about 1.55 times the typical corner's,
and ``make signoff`` builds the released top's final DEF before the top's
sign-off. One leaf buffer changed master (an HB1xp67 to a BUFx2). Flat
timing passes in every class in both modes at both corners, with the clock
at the bank pins within 27.1 ps (slow) and 25.3 ps (fast) and top setup
+1.4 ps. The sign-off command's slack and electrical checks passed with the
same figures as R26.

T11: make signoff of release 1.2 from a clean checkout
------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` at commit 3301468, from an empty
build folder, took 99 minutes. It rebuilt release 1.0's bank and top byte
for byte as T9 in their final DEFs, and the ECO'd bank and top byte for byte
as B7 and R27. Under the release bars, the sign-off command gave:

============================ ============ ============
figure                       clb_bank     clb_top
============================ ============ ============
verdict                      PASS, 30     PASS, 31
setup, slow corner           +36.5 ps     +2.9 ps
hold, fast corner            +13.5 ps     +10.3 ps
static drop                  0.27%        1.22%
power                        51.2 mW      319.2 mW
clock pin slew, typical      \-           52.7 ps
cells added by the ECO       12           802
cells resized                630          355
cells moved or removed       0            1 moved
nets routed again            27           3,087
============================ ============ ============

The top's moved cell is the driver that grew from INVx1 to INVx2 for slew.
Both frozen checks and the top's ECO targets (at most 1,000 cells added,
none removed) passed. Every project step passed: the abstract comparison,
floorplan, SLVT share (0% and 2.9%), scan shift of both levels (8 and 40
chains), flat timing in both modes at both corners, the bank budgets by
group at both corners on both sides, the four-state check, and every
self-test, the new ones included (a 300 ps hold budget on the credit output
refused, a copy of the top's constraints without a reference pin refused).

Before (T9, release 1.1) and after (T11, release 1.2):

==================================== ================= =================
figure                               release 1.1       release 1.2
==================================== ================= =================
clock at bank pins, slow             33.9 ps, 4 groups 27.1 ps
clock at bank pins, fast             38.7 ps, 13       25.3 ps
clock at bank pins, shift slow/fast  3 / 7 groups      0 / 0
bank setup / hold, sign-off          +23.9 / +8.7 ps   +36.5 / +13.5 ps
top setup / hold, sign-off           +5.5 / +10.7 ps   +2.9 / +10.3 ps
top cells added by the ECO           541               802
top SLVT share                       2.85%             2.9%
==================================== ================= =================

After T11, in its build, ``make handoff`` wrote the 21 files of the ECO'd
layouts (852,888,444 bytes), with the manifest naming commit 3301468.
