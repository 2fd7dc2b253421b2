B1: first whole sign-off of the bank
====================================

The bank was taken from its placement (run P1) through the clock tree,
routing, fill, final extraction and the GDS merge, and ``signoff run
signoff/clb_bank.toml`` was run whole three times. The third run passed every
check but ``record``, which needs the figures recorded once in
runs/signoff.csv. A fourth run, with ``--record``, wrote them and gave
``SIGNOFF PASS clb_bank: 27 passed``.

=================================== ============== ==============
figure                              run 1          run 3
=================================== ============== ==============
setup slack, slow corner            \-             +27.1 ps
hold slack, fast corner             \-             +9.1 ps
hold slack, slow corner             \-             +22.5 ps
mean clock latency (slow)           \-             282 ps
clock skew                          \-             20.8 ps
clock-pin slew, typical             \-             28.5 ps
static IR drop, VDD                 0.60%          0.26%
router violations                   0              0
power on the workload               \-             51.1 mW
=================================== ============== ==============

Run 1 failed ``ir``:

::

    fail drop/VDD: 0.60043 % (at most 0.5), 4.2 mV at clkbuf_0_clk (20.034, 37.8)
    fail drop/VSS: 0.57543 % (at most 0.5), 4.03 mV at clkbuf_0_clk (20.034, 38.07)

The root clock buffer sat at a row end in an SRAM channel, 2.6 to 3.3 um from
the nearest M5 strap, and its current had to travel along the M1 and M2 rails.
The clock tree stage now moves every clock buffer over the nearest M5 strap in
its row, and the drop fell to 0.26%.

With the stacked SRAMs flush, detailed routing always left 8 violations and
extraction stopped on 2 shorts: the upper SRAM's ``rd_out[0]`` pin lies 48 nm
above the lower SRAM's M4 obstruction, which needs 72 nm of clearance. The
SRAMs of each column now stand 0.096 um apart.

Excerpt of run 3:

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN clb_bank (not signed off): 27 passed; open: record

``drc`` set aside 19,368 markers in rules that the kit's stock blocks also
break. The fakeram macros have no layout in the kit, so they are black boxes
in the GDS. Hold repair added 2,174 buffers after the clock tree and 524
after global route.

Run B2 repeated the whole run after the top's bench, which the bank's
bench shares, gained case S9. The bank's RTL and layout were unchanged, and
the run gave ``SIGNOFF PASS clb_bank: 28 passed`` with the same figures
(setup +27.1 ps, hold +9.1 ps, IR 0.26%). The top's sign-off reads this
run's report for its levels check.
