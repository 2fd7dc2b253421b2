Bank budgets
============

One set of port budgets serves all four bank instances. Every copy faces the
central band with its pin edge (``u_bank0`` at R0, ``u_bank1`` as MY,
``u_bank2`` as MX and ``u_bank3`` as R180), so every bank pin lies within about
150 um of the band's registers that drive or take it. Two kinds of top
register meet more than one bank: a command data register drives the same
bit of both banks of a column, whose pins lie up to 204 um apart, and the
eviction data registers of the return queues take all four banks. A budget is the largest
delay that the top may use outside the bank, counted from the mean clock
arrival at the bank's registers. The bank has the rest of the 909 ps period,
less the 30 ps setup uncertainty. The smallest delay outside is 0 in every
group and both modes.

The budgets are written once, in ``constraints/clb_bank_budgets.toml``, in the
form of the sign-off configuration's port entries. The bank's ECO constraints
of both modes read that file through ``constraints/port_budgets.tcl``, the
bank's ECO sign-off configuration includes it, and the flat timing and bank
budget checks take each group's budget from it. A pin takes the last entry
whose name matches it, so a group entry overrides the entry for every port.

Budgets by pin group
--------------------

==================== ========================================== ========= ======
group                pins                                       direction budget
==================== ========================================== ========= ======
command control      ``cmd_valid``, ``cmd_op``, ``cmd_tag``,    input     350 ps
                     ``cmd_frame``, ``cmd_start``, ``cmd_len``,
                     ``rst_n``, ``scan_en``
command data         ``cmd_data``, ``cmd_mask``                 input     440 ps
return control       ``ret_valid``, ``ret_kind``, ``ret_tag``,  output    570 ps
                     ``ret_len``
return data          ``ret_data``                               output    550 ps
credit               ``cmd_credit``                             output    630 ps
scan                 ``scan_in``, ``scan_out``                  both      650 ps
every pin, shift     all data pins in the shift mode            both      3,000 ps
==================== ========================================== ========= ======

Each budget holds two parts: the longest data path outside the bank, and a
skew allowance of 30 ps by which the top's register may be clocked away from
the mean arrival at the bank's registers, before or after it. The data path
of an input runs from the clock pin of the top's launching register to the
first cell inside the bank; that of an output from the last cell inside the
bank to the top's capturing register or clock gate, with its setup. Both
are taken from flat timing of the four placements at the slow corner, with
the top clock's offset from the bank's mean taken out (the ``data`` column of
``make flat-timing``, run R19), and the sum is rounded up to 10 ps. The flat
timing check holds every top register at a bank pin within the 30 ps, so a
group whose data path fits stays inside its budget wherever its registers
are clocked.

================ ================================================================ ======== ======
group            longest data path outside (run R19, slow corner)                  data     budget
================ ================================================================ ======== ======
command control  tag stage command register, clock to output 80 ps, four           315.0    350
                 repeaters and a hold delay cell across the band 230 ps
command data     one register drives the same bit of both banks of a column,       403.7    440
                 up to 204 um apart: clock to output 120 ps, inverter with
                 18 fF of wire and two pins 90 ps, wire and hold buffers into
                 the far bank 190 ps
return control   repeaters across the band 150 ps, the return queue's slot         536.3    570
                 select 240 ps to a slot's clock gate enable, whose setup
                 takes 60 ps
return data      two repeaters across the band 180 ps, the eviction and slot       511.5    550
                 data multiplexer 70 ps, wire into the far slots 220 ps, setup
                 40 ps
credit           repeaters across the band 210 ps, the tag stage's credit count    590.3    630
                 adder and compare 290 ps, setup 30 ps
================ ================================================================ ======== ======

The scan ports keep the release's 650 ps, the top's own 500 ps port budget
for chains 8 to 39 plus 150 ps of wire across the band. Their longest data
paths are 574.0 ps in and 425.9 ps out. In the shift mode every pin has
3,000 ps of a 10 ns period.

The data paths vary by placement (return data reads 439.3 ps outside
``u_bank1`` and 511.5 ps outside ``u_bank2``) and by bit, so no group is split
further. A split by bank is not possible with one bank netlist, and a split
by pin would fit the budgets to this layout.

The bank meets every group with its own margin after its ECO (run B7), and
the top stays inside every group in all four placements. Both are checked:

======================= ============================================= ==================================
check                   what it judges                                result
======================= ============================================= ==================================
bank sign-off           the bank's setup and hold against the set,    run B7
                        both modes and all corners
``make                  the worst setup and hold path of each group   all 36 checks met, setup by
bank-budget-groups``    of the ECO'd bank, both modes and corners     +30.1 ps (return data) and hold
                                                                      by +11.8 ps (scan in) at the
                                                                      least (run B7)
``make flat-timing``    the delay outside each group in all four      every group inside its budget
                        placements, both modes and corners            (run R26)
======================= ============================================= ==================================

Largest delays outside
----------------------

Measured from the bank's mean register clock arrival, with the top clock's
offset from it included (run R19, functional mode), the largest late delay
outside any of the four banks, and the least early one at the fast corner,
are:

===================== ======= ======= ======= ================
pin group             slow    fast    budget  least early, fast
===================== ======= ======= ======= ================
command control       293.0   177.4   350     74.4
command data and mask 397.5   250.3   440     72.5
return control        522.4   273.1   570     46.8
return data           515.7   244.2   550     7.0
credit                600.0   266.0   630     53.7
scan in               548.1   284.4   650     62.1
scan out              441.1   187.4   650     70.4
===================== ======= ======= ======= ================

In the shift mode, where every pin has 3,000 ps, the largest outside delay
is 600.0 ps (slow) and the least early one 7.0 ps (fast).

History
-------

Release 1.0 held single budgets (300 ps in, 400 ps out) in the bank's
constraints, which the top's outside delays exceeded in every group. A first
set by pin group (300, 400, 530, 520, 610 and 650 ps) was each group's
largest outside delay in layout R12, rounded up. Laid out again to it, the
bank moved its pins and then the top's placement (runs B3, B4 and R14), so
the set entered the bank by ECO on the released bank (run B5). That set
held the clock offsets of R12's layout rather than the skew allowance: its
command control budget was 15 ps short of the data path plus 30 ps. The set
above replaced it, and the bank's ECO was run again to it (run B6).
