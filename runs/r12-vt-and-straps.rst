R12 and R13: LVT and SLVT on the late paths, buffered test enables, band-edge straps
====================================================================================

Sign-off run T5 of layout R11 failed on three counts: setup at the slow
corner (-94.6 ps at 447 endpoints, on the tag stage's control and the enables
of its clock gates), slew at the SE pins of the gate copies (630 pins, up to
1.73 ns), and static drop at the band's top rows below the channel between
the bank columns (1.56% on VDD and 1.74% on VSS against 1.5%). These runs
fixed each at its cause. R12 starts from the global route of R11, whose
floorplan and placement it keeps.

The causes
----------

Setup. The worst paths of T5 (the router's report of failing paths by
register, on layout R11 with its extraction) ran from RVT registers (``SDFHx1_ASAP7_75t_R``, 125 to 130 ps
from clock to output) through the hazard compares to the enables of RVT
clock gates, whose enable setup is 111 to 122 ps at the slow corner. By the
kit's slow Liberty, the LVT gate asks 74 ps at the sharpest clock edge and the
SLVT one 60 ps (RVT 107 ps); the LVT register's clock to output is about 25%
shorter. Neither level used SLVT (0%).

Slew. Each gate's copies share its test enable net. The functional
constraints hold ``scan_en`` at 0, and the timer then reads no slew on its
nets (0 ps at ``u_ret_arb.g_result[3].u_gate.u_cell_copy28/SE`` with the
case analysis, 1,126 ps without), so repair passed over them; sign-off reads
the slew in both modes. The repair's own option for ports under case
analysis buffered only the net of the port itself, not those behind its
buffers.

Drop. ``make ir-split`` stopped on layout R11 (it found no V8 via under one
M8 to M9 piece in the south strip; a copy that takes a single cut there gave
the split below). The worst VDD cell node, ``load_slew43502`` at (107.7,
280.8) um, 10.91 mV:

======== ======== =======
level    drop     share
======== ======== =======
M1 to V4 1.9 mV   18%
M5       2.9 mV   28%
V5       0.9 mV   8%
M6       2.4 mV   23%
V6 to M7 0.8 mV   8%
M8       1.5 mV   14%
======== ======== =======

The regular M6 pairs (8.64 um pitch) left the last pair 4.6 um below the
band's top edge, so the top rows hung on 0.12 um M5 ends.

The changes
-----------

* The gates and their copies take ``ICGx2p67DC_ASAP7_75t_L``.
* After the tree, every register and gate with a path under 0 ps of setup
  slack at the slow corner is swapped from RVT to LVT (1,075 in R12).
* Repair after the gate copies and in the ECO stage runs with ``scan_en``
  free, then holds it at 0 again.
* At the end of the ECO stage, on the extracted routed layout, the timer's
  own threshold swaps (``repair_timing -setup -sequence vt_swap``) and a
  swap of late registers and gates move the cells of the failing paths to
  SLVT. The flavours share each cell's layout, so the swaps need no new
  wires; the GDS takes the SLVT cells' layouts.
* An M6 supply pair is added along the band's top and bottom rows, inside
  the banks' halo, before routing.
* Each tag SRAM's leaf buffer is delayed by a buffer at a time while it is
  clocked before the first register.

R13: the straps in the floorplan
--------------------------------

R13 added the band-edge pairs with the grid, in the floorplan. The placement
then came out otherwise (-31.1 ps placed, against -66.1 ps for R11), the new
tree clocked the registers at 608 ps (mean), and setup read -210.1 ps after
the tree's repair, against -127.2 ps for R12 on R11's placement. Its tree
also left one tag SRAM 12 ps before the first register with the best of its
twelve nearest leaves, which the tree stage's check refused; this gave the
delay above. A choice among 24 leaves did not help there, and on R11's
placement it picked other leaves for five SRAMs than R12's tree, so the
stage keeps twelve. R13 went no further, and the pairs are added in the
routing stage instead, with the same shapes and vias as the grid generator
made in R13's floorplan (19 V6 and 48 V5 vias on each strap; the generator
also put one V6 on each of two
narrow M7 pieces at the die's edge, which the routing stage leaves out).

R12a, R12c, R12f and the final layout R12
-----------------------------------------

R12a built the tree and routed without the band-edge pairs; R12c routed
R12a's tree again with them; R12f and R12 ran the ECO stage again on R12c's
route. The committed scripts rebuild R12a's tree bit for bit from R11's
global route (the same database checksum), so R12 is what the flow makes
from a clean checkout, up to the run-to-run repeatability of the router.

With the LVT gates and the test enables buffered (457 buffers on 98 nets
before the tree), the tree builder made a deeper tree on the same placement
than in R11: 13 levels against 12, 3,205 buffers against 2,738, and the
registers clocked at 618 ps (mean, slow corner; 593 to 644 ps by region)
against 541 ps. The cause was not found; a trial with ``-useful_skew 50`` gave
the same database bit for bit. The gates lead their registers by at most
57.9 ps (70.9 ps in R11), and the bank clock pins are reached at 324 to
335 ps. The swap after the tree moved 1,075 registers and gates to LVT, and
the tree's repair left -127.2 ps against -173.2 ps in R11.

============================== ============== ============== ==============
figure                         R11            R12a           R12c
============================== ============== ============== ==============
setup after the tree's repair  -173.2 ps      -127.2 ps      (R12a's tree)
setup, global route, repaired  -117.9 ps      -61.6 ps       -67.6 ps
hold cells after global route  7,049          6,211          6,338
  on scan inputs               2,063          1,272          1,286
router violations              0              0              0
setup, extracted, before SLVT  -109.5 ps      -85.3 ps       -108.7 ps
setup, extracted, after SLVT   \-             +6.6 ps        +7.7 ps
SLVT cells                     0              1,988 (2.75%)  1,929 (2.66%)
hold, fast, extracted          -5.7 ps        \-             -6.9 ps
============================== ============== ============== ==============

The timer's threshold swaps changed 15,810 cells in R12c (to SLVT on the
failing paths and between RVT and LVT elsewhere); the register swap at the
end found no register or gate still on a failing path. The figures are the
router's timer's, on its own extraction. The finish stage's fast hold miss of
-6.9 ps is at ``u_pass_south.bus_q[26]``, fed from ``pass_in[26]`` through
two buffers.

In R12c's ECO stage the route reported no violation, and the check of the
whole layout found 28 on one net (``net25697``) at the input of
``rebuffer42526``, which repair had resized from BUFx4f to BUFx5. The stage
now checks the whole layout after its swaps and routes such nets again; the
one net routed clean in the first round.

Sign-off of R12c (run T6, ``slack``, ``electrical`` and ``ir`` only) gave
setup +9.5 ps at the slow corner, hold +7.3 ps at the fast corner, static
drop 1.21% on VDD and 1.21% on VSS (8.46 and 8.50 mV; the worst cells are
now a north-edge port driver and a clock leaf in the band, no longer the
band's top rows), and slew over the limit at three pins only: ``cmd_data[60]``
of ``u_bank2`` and ``u_bank3`` (333 and 325 ps against the bank's 320 ps) and
their driver. The 630 test enable pins of run T5 are within the limit.

R12f put the SLVT swaps ahead of the ECO's repairs, so that hold repair would
see them. Repair then left the test enable nets of the gate copies unbuffered
(1,358 ps of slew at ``u_ret_arb.g_result[0].u_gate.u_cell_copy28/SE`` in the
finish stage's report), so the swaps went back after the route. R12 is R12c's
route with the ECO stage as committed: the net of ``cmd_data[60]`` gets a
BUFx6f behind its driver.

============================== ============== ==============
figure (router's timer)        R12c           R12
============================== ============== ==============
setup, slow                    +9.7 ps        +1.8 ps
hold, slow                     +6.1 ps        +6.0 ps
hold, fast                     -6.9 ps        -7.0 ps
cells, taps and fill left out  72,464         72,463
SLVT cells                     1,929          1,929
router violations              0              0
============================== ============== ==============

The fast hold miss in the router's timer is at ``u_pass_south.bus_q[26]``
from ``pass_in[26]``; sign-off read +7.3 ps there on R12c.

T7: whole sign-off of layout R12
--------------------------------

``signoff run signoff/clb_top.toml --record`` on layout R12, with the bank's
views and report of run B2, ended as below. Layout R12 was built with the
scripts of commit ``3e06840``, and the run read the pending list as committed
in ``694596e``::

    SIGNOFF PASS clb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== =========================== ===========================
figure                         T4 (layout R1)              T7 (layout R12)
============================== =========================== ===========================
setup, slow corner             -155.4 ps at 102 endpoints  +9.9 ps
hold, fast corner              +6.6 ps                     +6.4 ps
static drop, VDD / VSS         2.60% / 2.43%               1.21% / 1.21%
slew, capacitance              within limits               within limits
DRC, LVS, routing              clean                       clean
power (typical, sign-off's)    305.6 mW                    318.9 mW
cell area                      12,549 um2                  12,938 um2
wire length                    1.505 m                     1.477 m
============================== =========================== ===========================

The DRC check ran its deck on 177 of the die's 882 windows, as the command
draws them, and left 191,027 markers in 15 rules that stock blocks break too
unjudged. The LVS check traced the GDS's metal and vias to the cells' pins;
the kit has no LVS deck, so no device was extracted. The timing checks took
the bank as its Liberty views, not flat; flat timing of both levels is the
project's own check (``make flat-timing``), which still fails on layout R12
(the pending file). The run took 65 minutes, of which the constraint audit
of every port at the slow corner took the last 40. The figures were
recorded in runs/signoff.csv.
