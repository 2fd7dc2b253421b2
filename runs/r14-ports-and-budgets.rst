T8, R14 and B3 to B4: a clean rebuild, port register clocks and bank budgets
============================================================================

These runs start from a new machine with an empty build folder. T8 rebuilt
both levels with ``make signoff`` from a clean checkout, and the trials
after it took up the open items of the pending file: the spread of the port
registers' clocks, the bank budgets by pin group, the clock at the bank
pins, and the passing bus's bit order.

T8: make signoff from a clean checkout
--------------------------------------

``make signoff`` at commit fad356c, the scripts of layout R12, rebuilt the
bank and the top from an empty build folder and ran the sign-off command on
both and the project's own checks. The top was laid out while the bank's
sign-off ran. Every stage of the top repeated R12: the tree stage reported
-127.2 ps after its repair as in R12a, the router left no violation, and the
final layout has 72,463 cells with 1,929 SLVT (2.66%), as R12.

The sign-off command gave SIGNOFF PASS at both levels, with the figures of
runs B2 and T7 to the last digit:

============================ ============ ============
figure                       clb_bank     clb_top
============================ ============ ============
checks passed                29           30
setup, slow corner           +27.1 ps     +9.9 ps
hold, fast corner            +9.1 ps      +6.4 ps
static drop                  0.26%        1.22%
power                        51.1 mW      318.9 mW
placed cells                 18,636       72,463
============================ ============ ============

Of the project's own checks, the floorplan, SLVT share (0% and 2.7%), scan
shift (8 and 40 chains) and four-state checks and their self-tests passed.
Flat timing failed as on R12: top setup -0.2 ps at one L2 request endpoint,
hold -9.1 ps at ``pass_in[26]`` (fast), port register spreads of 35.6 ps
(L2) and 32.2 ps (scheduler), top registers up to 45.1 ps from the bank's
at its pins, and the single bank budgets. The run took 113 minutes on 15
cores, of which the top's sign-off took about 70.

B3: budgets by pin group in the bank's constraints
--------------------------------------------------

The budgets derived from R12's flat timing (command control 300 ps, command
data and mask 400 ps, return control 530 ps, return data 520 ps, credit
610 ps, scan 650 ps) were written into the bank's functional constraints and
sign-off configuration. The bank met them: after routing, +24.1 ps of setup
at the slow corner and +7.0 ps of hold at the fast corner by the router's
extraction (B2's scripts gave +19.8 and +11.2 on the same machine). But the
new netlist (14,164 cells against 13,881) made the pin placer put the pins
elsewhere along the bank's south edge: no signal pin kept its place. The top,
placed on B3's views, read -626.4 ps after placement (R12's floorplan and
views: -66.1 ps) and 12 gcell edges over capacity at global route, with the
worst path inside the top (the miss table's hit compare).

B4 and R14: the bank's pins frozen
----------------------------------

B4 placed every bank pin where the pin placer had put it for B2 and R12 (a
list written from the bank floorplan's DEF), with B3's budgets. Its abstract
was the same as B2's, line for line, and the routed bank met the budgets
with +30.0 ps of setup and +6.2 ps of hold by the router's extraction.

R14 laid the top out again on B4's views, with every top script as in R12.
The placement changed with the new timing arcs and came out better
(-13.5 ps against -66.1 ps), but the tree took another shape (registers at
536 ps mean against 618 ps, 2,289 tree cells against 3,205), and after the
tree the global route left gcell edges over capacity in the south strip at
the corridor's west side, with passing-bus inputs among the nets that the
congestion report lists there:

=================================== ============ ============
figure                              R12 (T8)     R14
=================================== ============ ============
setup after placement               -66.1 ps     -13.5 ps
setup at global route (ideal clock) -32.9 ps     -58.4 ps
setup after the tree's repair       -127.2 ps    -138.4 ps
gcell edges over, after the tree    0            22
setup after repair on global routes -67.6 ps     -72.6 ps
hold cells after that repair        6,338        7,975
  on input ports                    96           488
violations after 5 router passes    384          3,979
=================================== ============ ============

The route stage stops when its first global route overflows. Run again
with that route allowed up to the stage's limit of 50 edges (22 here), it
gave the figures above, and the detailed router was stopped after five
iterations at ten times R12's violations. B4 therefore stays a trial. Its
budgets hold inside the bank, but a top laid out on its views did not
route, and R12 was laid out on B2's views, whose return data path misses the
520 ps budget by 33.1 ps.

R15: R12's routed top with B4's views
-------------------------------------

B4's pins and abstract are B2's, so R12's routed top stays valid with it. R15
ran the ECO and finish stages on R12's route with B4's views (setup +11.4 ps
and hold -6.9 ps by the router's extraction, as in R12) and timed it flat
with B4's netlist and parasitics against the budgets by pin group. The bank
met its own side, but the outside delays grew: return data took up to
554.3 ps of 520 (``u_bank2``; 515.7 ps on R12 with B2), return control
534.7 ps of 530 and the credit 613.1 ps of 610. The bank's mean register
arrival, from which the budgets count, came 6 ps later than B2's, and the
rest was not traced. R15 is not reproducible from the committed scripts
either, since a top laid out from scratch on B4's views is run R14.

Passing bus bit order
---------------------

A floorplan that puts each ``pass_out`` bit on the track and layer of the
same ``pass_in`` bit was tried on R12's netlist and views. The placement
then read -161.9 ps (R12: -66.1 ps), and -155.6 ps with B3's timing views
and B2's abstract. The worst paths were the tag stage's hazard compares, far
from the passing bus: the placement moves as a whole with any change of its
inputs. The trial went no further.

R14p and R14d: port register clocks balanced
--------------------------------------------

A trial step in the tree stage delayed the early registers of the L2 and
scheduler ports, after the SRAM leaves and before the scan chains are
ordered. A register whose late arrival lies more than 24 ps before the group's latest
gets a buffer in front of its clock pin, shared with the other early port
registers of its leaf. R14p used one BUFx2 for every leaf; on R12's
global route it gave spreads of 15.1 and 22.1 ps. On R14's placement the
same step took the scheduler group to 48.9 ps, because a BUFx2 on a leaf of
many registers overshot the latest register, which a second version
prevents by making the buffer stronger while it clocks its registers after
the group's latest (23.1 ps). R14d is R12's global route with the second
version.

=================================== ============ ============
figure                              R12 (T8)     R14d
=================================== ============ ============
L2 port registers, flat spread      35.6 ps      16.1 ps
scheduler port registers            32.2 ps      26.4 ps
delay buffers of the step           0            13
setup after the tree's repair       -127.2 ps    -125.0 ps
setup after repair on global routes -67.6 ps     -64.5 ps
violations after 4 router passes    972          534
setup after the ECO stage (router)  +1.8 ps      -105.2 ps
hold, fast corner (router)          -7.0 ps      +6.4 ps
=================================== ============ ============

Flat timing of R14d met both spreads at the slow corner (10.9 and 15.1 ps
at the fast) and no longer missed hold at
the passing bus's inputs. The top missed setup by 105.2 ps, on the path from
``u_ret_arb.out_data[164]`` to the L2 response register
``u_l2_port.u_response.head_data[164]``. After routing, this path had eight
LVT buffers and met. The ECO stage's last step, the threshold swap of
``repair_timing -setup -sequence vt_swap -match_cell_footprint``, resized
15,000 to 16,000 cells in R12 and in R14d, and here it turned five of the
path's BUFx2 buffers into ``HB2xp67_ASAP7_75t_SL`` delay cells, while its
neighbours went from LVT to RVT. The swap runs with the SLVT cells allowed,
and allowing them by their name pattern allows the SLVT delay cells as well.
The kit's Liberty names no footprints, and the delay cell has the BUFx2's
area and pins. The swap also
timed the estimated wires and not the extraction of the line above it: the
timer keeps the estimates until the parasitics are written and read back.

Two further ECO stages were run on R14d's route:

=================================== ============ ============ ============
figure                              R14d         R14e         R14f
=================================== ============ ============ ============
delay cells kept out of the swap    no           yes          yes
swap on the extracted wires         no           yes          no
SLVT cells                          1,924        46           859
setup, slow corner (router)         -105.2 ps    -1.4 ps      -15.6 ps
hold, fast corner (router)          +6.4 ps      +1.4 ps      +6.4 ps
=================================== ============ ============ ============

Sign-off slack and electrical on R14e (``--only slack,electrical``) gave
setup -18.5 ps at 15 endpoints, the worst from ``rst_n`` to
``u_l2_port.port_reset_n``, hold +9.2 ps, and slew over the limit at four
pins of the ``head_data[164]`` path (472 ps against 320 ps at
``rebuffer47664/A``), whose driver the swap had moved from LVT to RVT. The
first repair of the ECO stage was also run on the extraction read back: it
then found 949 slew faults and 2,934 long wires where sign-off had found
none, and inserted 6,287 buffers, so that run was stopped.

R14g to R14i: the swap limited to late paths
--------------------------------------------

The tool's threshold swap was replaced by a swap of the stage's own: on the
extraction read back, every logic cell and buffer (delay cells, registers,
gates and the tree excluded) whose output has less than the limit of setup
slack goes from RVT or LVT to SLVT, in up to four rounds, and then the
registers and gates on failing paths as before. Cells on paths that meet
keep their flavour.

=================================== ============ ============ ============
figure                              R14g         R14h         R14i
=================================== ============ ============ ============
swap limit                          20 ps        30 ps        30 ps
pins buffered for slew by name      6            10           10
buffer of a split piece             BUFx4        BUFx4        BUFx12f
SLVT cells                          1,096        1,692        1,666
setup, slow corner (router)         +6.9 ps      +6.9 ps      +7.0 ps
hold, fast corner (router)          +1.4 ps      +1.5 ps      +1.7 ps
sign-off setup (slack only)         -0.8 ps      +1.3 ps      -0.3 ps
sign-off hold                       +10.8 ps     +10.8 ps     +10.8 ps
sign-off slew                       4 pins over  3 pins over  3 pins over
=================================== ============ ============ ============

R14g's four slew faults lay on long nets of the L2 response, from the band
to the north strip across bank row A, which the estimates of the ECO
stage's repair do not show. R14h split them like the bank command pins, but
no cell can stand over a bank, so the buffer of the middle piece was
legalized to the band's edge and drove 115 um of wire (486 ps at its
load). R14i gives the pieces a BUFx12f.

R14i still left three pins over the slew limit (463 ps at
``slew_split56843/A`` at the slow corner) and one endpoint 0.3 ps short of setup, from ``scan_in[27]`` to the bank
chain's retiming flop ``bank_scan_in_q[19]``. Flat timing of R14h, whose
route is R14i's but for the pieces, met both port spreads (16.1 and 26.5 ps
at the slow corner) and left top setup at -2.1 ps at one endpoint, hold at
-0.9 ps at one passing-bus input and the clock at the bank pins up to 44 ps
from the bank's, as in R12.

No run of the series closed the top, and a whole ``make signoff`` of a new
flow takes two hours, so the flow stays as in commit fad356c and layout R12
is the released layout. The series leaves three things for the next
attempt: the port register step of the tree stage (R14p, R14d), the swap
limited to late paths on the extraction read back (R14g), and strong
repeaters for the L2 response nets that cross bank row A, placed at the
band's edge and in the north strip rather than along the straight line.
The ECO stage's threshold swap, which layout R12 still uses, is listed as a
weakness in the README.
