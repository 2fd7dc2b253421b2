Bank budgets
============

One set of port budgets serves all four bank instances. Every copy faces the
central band with its pin edge (``u_bank0`` at R0, ``u_bank1`` as MY,
``u_bank2`` as MX and ``u_bank3`` as R180), so every bank pin lies within about
150 um of the band's registers that drive or take it. The budgets count from
the mean clock arrival at the bank's registers and are written in the bank's
constraints and its sign-off configuration.

========================== ========= ================================================================
ports                      budget    outside the bank
========================== ========= ================================================================
``cmd_*``, ``rst_n``       input     command register clock to output about 125 ps, 150 um of wire
                           300 ps    with a repeater about 100 ps, 30 ps of skew, 5% derate
``ret_*``, ``cmd_credit``  output    150 um of wire about 100 ps, destination select and enable about
                           400 ps    120 ps, setup 45 ps, 30 ps of skew
``scan_in``, ``scan_out``  650 ps    from and to the top's retiming flops of the bank chains
``scan_en``                static    held at 0 by case analysis in the functional mode
========================== ========= ================================================================

Checks
------

The signed-off bank (run B2) meets these budgets with its own slack: setup
+27.1 ps at the slow corner and hold +9.1 ps at the fast corner.

Flat timing of the routed top (layout R12, rebuilt in run T8) with the routed bank in all four
places, each with its own extracted parasitics (``make flat-timing``), shows
that every path across a bank boundary meets: setup +33.3 ps at the slow
corner and hold +55.6 ps at the fast corner in the functional mode. Inside
the banks, setup is +35.6 ps and hold +11.2 ps (fast) in every copy, so the
placement of a copy costs nothing inside it. The clock reaches the top's
registers at a bank's pins up to 45.1 ps away from the bank's own registers
at those pins, against the check's limit of 30 ps, because the top's tree
of layout R12 clocks its registers at 618 ps (mean, slow corner).

The budgets themselves do not hold. Measured from the bank's mean register
clock arrival, the late delay outside the bank at the slow corner is (layout
R12, functional mode):

======================== ======== ======== ======== ======== ======= =========
pin group                u_bank0  u_bank1  u_bank2  u_bank3  largest budget
======================== ======== ======== ======== ======== ======= =========
command control          293.1    277.4    262.1    236.2    293.1   300 in
command data and mask    397.4    383.7    380.8    338.5    397.4   300 in
return control           502.8    518.9    499.1    522.4    522.4   400 out
return data              480.3    426.0    515.7    470.3    515.7   400 out
credit                   452.4    600.0    436.5    411.3    600.0   400 out
scan in                  138.4    548.1    172.3    445.0    548.1   650 in
scan out                 402.4    441.1    438.8    410.1    441.1   650 out
======================== ======== ======== ======== ======== ======= =========

At the fast corner and in the shift mode every group stays well inside its
budget. The largest late delay outside any of the four banks and the least
early one are (run T8):

======================== ============== ============== ========== ==========
pin group                fast, func     budget         least      least
                         largest                       early,     early,
                                                       fast func  slow func
======================== ============== ============== ========== ==========
command control          177.4          300            74.4       106.2
command data and mask    250.3          300            72.5       101.5
return control           273.0          400            46.8       138.1
return data              244.2          400            7.1        70.0
credit                   266.0          400            53.7       162.6
scan in                  284.4          650            62.1       84.3
scan out                 187.4          650            70.9       203.0
======================== ============== ============== ========== ==========

In the shift mode, where every pin has 3,000 ps, the largest outside delay
is 600.0 ps (slow) and the least early one 7.1 ps (fast).

Command control is the valid, operation, tag, frame, start and length pins
with ``rst_n``; return control the valid, kind, tag and length pins. The
shortest outside delay of every group is above 0 at the fast corner (7.1 ps
at the least, on ``ret_data`` of ``u_bank1``). The crossings meet because the
pins with the longest outside delay have short paths inside the bank.

Budgets by pin group
--------------------

Rounding each group's largest outside delay up to 10 ps gives one set that
covers all four placements: command control 300 ps, command data and mask
400 ps, return control 530 ps, return data 520 ps, credit 610 ps, and the
scan ports 650 ps as now. The routed bank of run B2, timed alone at the slow
corner with these budgets and its own extracted parasitics, gives
(``make bank-budget-groups``, which sets each group's delay from the mean
register arrival on the extracted wires):

===================== ========= ================================================
pin group             slack     worst end
===================== ========= ================================================
command control       +63.8 ps  ``u_ctrl.rmw_mask[4]``
command data and mask +100.1 ps ``u_ctrl.rmw_data[228]``
return control        +118.8 ps ``ret_kind[1]``
return data           -33.1 ps  ``ret_data[30]``
credit                +63.1 ps  ``cmd_credit``
===================== ========= ================================================

So the set holds except for return data: the top takes up to 515.7 ps
outside ``u_bank2``, and the bank needs 33.1 ps more than the 359 ps that a
520 ps budget leaves it (909 ps less 30 ps of uncertainty), on its
``ret_data`` output paths. The two worst pins are not the same pin, which is
why flat timing meets.

Writing the set into the bank's constraints
-------------------------------------------

The bank meets the set once it is laid out against it: with the budgets by
pin group in its constraints, the routed bank had +24.1 ps of setup at the
slow corner and +7.0 ps of hold at the fast corner by the router's
extraction (run B3). The change of budgets changes the bank's netlist,
however, and the pin placer then put every one of its 608 signal pins
elsewhere along the south edge. A top placed on those views read -626.4 ps.
With the pins held where they were (run B4), the bank met the set by
+30.0 ps and kept its abstract, but the top laid out again on the new timing
views came out with another placement and tree, 22 gcell edges over
capacity after the tree and ten times the router violations of R12 (run
R14), and was not finished. The record of runs T8, B3, B4 and R14 gives the
figures.

The released bank (run B2, rebuilt in run T8) therefore keeps the single
budgets of the table above in its constraints, which the top's outside
delays exceed in every group. The set by pin group is the one to use, and
the item stays open in the pending list of the sign-off configuration.
