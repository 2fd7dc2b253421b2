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

Flat timing of the routed top with the routed bank in all four places, each
with its own extracted parasitics (``make flat-timing``, run R1), shows that
every path across a bank boundary meets: setup +26.2 ps at the slow corner
and hold +36.6 ps at the fast corner, the same figures in both modes. Inside
the banks, setup is +35.6 ps and hold +11.2 ps (fast) in every copy, so the
placement of a copy costs nothing inside it. The clock reaches the top's
registers at each bank's pins within 17.9 ps of the bank's own registers at
those pins, taken as the mean over a pin group, and within 34.8 ps at the
worst pin (scan_out of u_bank1).

The budgets themselves do not hold. Measured from the bank's mean register
clock arrival, the delay outside the bank is:

========= ================= ================== ==========================
instance  ``cmd_*`` (slow)  ``ret_*`` (slow)   ``ret_*``, shortest (fast)
========= ================= ================== ==========================
u_bank0   454.5 ps          554.4 ps           -9.1 ps
u_bank1   389.5 ps          581.4 ps           +3.0 ps
u_bank2   364.8 ps          575.8 ps           +25.8 ps
u_bank3   407.0 ps          559.0 ps           +13.8 ps
budget    300 ps            400 ps             0 ps
========= ================= ================== ==========================

The crossings meet because the pins with the longest outside delay have short
paths inside the bank. A single budget over all command inputs and all
return outputs cannot express that: the routed bank timed alone with 450 and
570 ps, which would cover the figures above, misses setup by 93.7 ps at its
input side (``cmd_mask`` into ``u_ctrl.rmw_mask``) and by 76.8 ps at its
output side (``ret_data``). One set of budgets that holds for all four
placements therefore needs budgets by pin group (the mask and data bits
apart from the control bits), and is open. The scan ports use at most
439.7 ps of their 650 ps at every copy.
