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

Checks so far
-------------

The signed-off bank (run B1) meets these budgets with its own slack: setup
+27.1 ps at the slow corner and hold +9.1 ps at the fast corner, the hold
margin leaving the 4 to 6 ps that flat timing loses against the bank alone.
The placed top (run P3) meets every path into and out of the banks, timed by
the bank's slow view.

Flat timing across both levels, with each bank instance's extracted
parasitics in its own placement, has not been run yet, so the budgets are not
yet shown to hold for all four placements together.
