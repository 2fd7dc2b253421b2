B5, B6 and R16 to R23: ECOs on the released layouts
===================================================

These runs close release 1.0's open items by ECO on its databases (run T8,
layout R12): the bank budgets by pin group, the port register spreads, the
passing bus's hold, the L2 request setup and the clock at the bank pins.
Both ECOs start from the released routed databases, which ``make`` rebuilds
from the 1.0 scripts, and change them in place. The flat timing figures
below are ``make flat-timing`` on the ECO'd layouts.

Bank: B5 and B6
---------------

The bank ECO swaps the RVT cells of every path under 30 ps of setup to LVT,
where the hold of the cell's pins and of the whole bank stays, and gives the
encoder's loads on each late return data register their own buffer beside
the register's inverter. Only the new buffers' nets are routed again. SLVT
was tried and left out: the bank's abstract blocks each implant layer that
the bank uses, so one SLVT cell adds SLVT layers to the LEF. B5 ran to the
first set by pin group (300, 400, 530, 520, 610 and 650 ps), B6 to the set
derived again after the review (350, 440, 570, 550, 630 and 650 ps, see the
design review, finding V1).

Setup at the slow corner by pin group, router's extraction, in ps:

===================== ============== ======== ============== ========
pin group             release, set 1 B5       release, set 2 B6
===================== ============== ======== ============== ========
command control       63.8           63.8     13.8           22.9
command data and mask 100.1          100.1    60.1           60.0
return control        118.8          118.8    78.8           78.8
return data           -33.1          30.1     -63.1          19.7
credit                63.1           63.1     43.1           43.1
scan in               27.3           40.6     27.3           40.9
scan out              17.4           43.9     17.4           43.9
===================== ============== ======== ============== ========

B6's whole sign-off gave ``SIGNOFF PASS clb_bank: 30 passed``, with setup
+23.9 ps at the slow corner and hold +8.7 ps at the fast corner, against
the second set. B5 swapped 206 cells and added 3 buffers; the sign-off command gave
``SIGNOFF PASS clb_bank: 30 passed`` with setup +39.5 ps, hold +8.1 ps
(fast), IR drop 0.26% and the frozen check clean (logic, pins, outline and
placement). B6 swapped 405 cells (7 taken back for hold) and added 38
buffers, all placed with every other cell locked; no cell moved. The ECO'd
abstract equals the released one byte for byte (``make
bank-eco-lef-check``). Its hold at the scan inputs fell from 7.6 to 7.4 ps
by the router's extraction: the input budgets count from the register
nearest the mean arrival, whose early arrival moves with the new nets' clock
loads. ``make bank-budget-groups`` on B6 passes every group, return data by
the least (+19.7 ps), and refuses a return data budget of 700 ps
(-130.3 ps).

Top: R16 to R23
---------------

A clock plan times the released top flat with the ECO'd bank at both
corners, and gives every register of the L2 and scheduler port groups and
every top register at a bank pin a window: within 27 ps below its port
group's latest register, and within 27 ps of the bank's mean register
arrival. The ECO puts one buffer on each leaf in front of the planned
registers, near them, and steps it from BUFx4f to HB1xp67 until the
registers arrive in their windows; it then mends hold at the fast corner,
swaps the cells of late paths to SLVT, legalises the new cells with every
other cell locked, and routes only the nets that changed.

The runs differ in the windows:

- R16: windows at the slow corner only. 268 buffers for 1,145 registers.
- R17: windows at both corners, the fast one scaled by the buffers' delay
  ratio (0.58, measured on R16). 105 buffers, 63 of them past their windows
  with even the fastest master.
- R18: as R17, with those 63 taken out and the late-path swaps at 20 ps.
- R19: R18 on B5's views.
- R20: every bank clock pin 17 ps later (a BUFx12f in front of it) and
  windows around the mean of all the bank's registers, from which the
  budgets count (design review, finding V5). 304 buffers for 2,271
  registers.
- R21: as R20, a buffer kept where it overshoots by 3 ps or less. 368
  buffers.
- R22: every bank clock pin 29 ps later. 774 buffers for 5,840 registers.
- R23: the bank clocks as released, windows around the bank's mean, B6's
  views and the second budget set. 31 buffers for 168 registers.

Flat timing, functional mode (T8 under the first set and the local mean):

============================ ========== ======== ======== ========== ========== ==========
figure                       T8         R16      R18      R21        R22        R23
============================ ========== ======== ======== ========== ========== ==========
top setup, slow              -0.2       -1.0     +7.5     -17.6      -26.0      +7.7
top hold, fast               -9.1       +8.2     +11.1    +10.0      +9.5       +11.1
L2 port spread, slow         35.6       19.4     19.2     19.2       19.3       19.2
scheduler port spread, slow  32.2       30.6     26.5     26.5       26.5       26.5
clock at bank pins, slow     44.1       32.2     40.4     43.1       61.4       33.9
clock at bank pins, fast     45.1       45.1     45.1     met        met        38.7
groups failing, slow / fast  27 / 20    21 / 26  6 / 18   28 / 0     33 / 0     4 / 13
============================ ========== ======== ======== ========== ========== ==========

The clock at the bank pins is the check that stays open. The bank's clock
path (four BUFx4 delay cells in the bank branch, then the bank's gated tree
of small RVT buffers) scales from the slow to the fast corner more than the
top's (eleven levels of large LVT buffers on long wires), so a top register
at a bank pin is 20 to 50 ps later against the bank's mean at the fast
corner than at the slow one (mean 35.8 ps over 8,208 registers). Against
the mean of the registers at each pin group (R16 to R19), 194 return queue
registers had no window at both corners at all. Against the bank's own
mean, every register has one for some delay of the bank clock pins
(``clock_windows.py --scan``), but with the banks' clocks as released 2,026
registers are more than 27 ps late at the fast corner and only a delay can
be added. Delaying every bank's clock met the fast corner in full (R20 to
R22) and left the slow one further out, with the early registers that the
windows needed to delay either past the window of a single buffer or
beyond its reach, and with setup lost at the scan input ports of the bank
chains, whose retiming flops the plan delayed and hold repair then padded.
R23, with the banks' clocks as released, is kept: every other class of flat
timing passes there. Closing this check needs the top's tree to track the
bank's from corner to corner, which is a layout change rather than an ECO.

R23 in numbers, from its stage logs: 31 clock buffers (12 taken out, 8
outside their windows), 156 cells swapped to SLVT, 870 cells added, resized
or moved, 2,083 SLVT cells of 73,004 (2.85%), no router violation. Timed in
the top alone on its extraction: setup +20.1 ps (slow), hold +11.1 ps
(fast). In flat timing, the delays outside the banks fit the second budget
set in every group at both corners and in both modes. What failed: the clock
at the bank pins in 4 groups at the slow corner (up to 33.9 ps) and 13 at
the fast one (up to 38.7 ps), and 3 and 7 in the shift mode.

The sign-off command's slack and electrical checks on R23, with B6's views
(``signoff run signoff/clb_top_eco.toml --only slack,electrical``), passed:
setup +5.5 ps at the slow corner, hold +10.7 ps at the fast corner, and no
pin over a slew, capacitance or fanout limit. The whole sign-off of both
ECO configurations ran in ``make signoff`` (run T9).

T9: make signoff from a clean checkout
--------------------------------------

``make signoff`` at commit b54df23 rebuilt release 1.0 from an empty build
folder, with the content stamps in place of file dates, ran both ECOs and
the sign-off command on the ECO configurations, and then the project's
checks. Release 1.0's top came out byte for byte as T8's in its final DEF,
and the ECO'd bank and top byte for byte as B6 and R23 in theirs. The
sign-off command gave:

============================ ============ ============
figure                       clb_bank     clb_top
============================ ============ ============
verdict                      PASS, 30     PASS, 31
setup, slow corner           +23.9 ps     +5.5 ps
hold, fast corner            +8.7 ps      +10.7 ps
static drop                  0.26%        1.22%
power                        51.2 mW      319.0 mW
cells added by the ECO       38           541
cells resized                405          329
cells moved or removed       0            0
nets routed again            86           1,814
============================ ============ ============

Both frozen checks and the top's ECO targets (at most 1,000 cells added,
none removed) passed. Of the project's checks, the abstract comparison,
floorplan, SLVT share (0% and 2.85%), scan shift, bank budgets by pin group
and four-state checks and every self-test passed. Flat timing failed on the
clock at the bank pins alone, with R23's figures: 4, 13, 3 and 7 pin groups
over 30 ps in the functional mode at the slow and fast corners and the
shift mode at both.

After T9, in its build: ``make handoff`` wrote the 21 files of the ECO'd
layouts (852,764,841 bytes, the manifest naming b54df23), and ``make
ir-split`` split the top's drop at its worst nodes within the voltage file
(VDD bank node +6.9%, VSS bank node -3.4%, the cell nodes -3.2% and -2.0%),
where release 1.0's single path had read the VSS bank node 13.2% low; its
self-tests refused the missing files, the cut current file and the current
file without the bank node's pieces. ``make bus-repeaters`` on R23's layout
followed every bus bit to its far end (bank return, four banks: 3,423
repeaters and 681 logic cells over 1,092 bits), and its self-tests passed.
