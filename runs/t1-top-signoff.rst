T1 to T4: the top's first whole sign-off runs
============================================

Run T1 was ``signoff run signoff/clb_top.toml`` on the routed top of run R1
before its ECO stage, with the bank's views and the bank's own passing run
(B2). It ended::

    SIGNOFF FAIL clb_top (not signed off): 24 passed; failed: structure,
    crossings, ir, slack, electrical, record

The failures and what followed:

* ``structure``: the AXI4-Lite responses are constant (always OKAY), and 42
  inputs are unread (the byte offset of an L2 address, the low address bits
  and upper write strobes and data bits of the register port). Each group is
  now listed under ``[[allow]]`` with its reason.
* ``crossings``: 148 paths between ``clk`` and ``axil_clk`` had no entry.
  The two clocks come from one source, ``axil_clk`` at half the rate, so the
  configuration now relates them and they are timed as synchronous paths.
* ``electrical``: slew over the limit at five pins, the worst
  ``rebuffer1635/A`` at 0.351 ns (limit 0.32) and the bank pin
  ``u_bank1/cmd_data[123]`` at 0.326 ns (limit 0.320). The global-route
  estimates of the route stage had not shown them. The ECO stage added in
  run R1 repairs slew on the extracted wires (7 cells resized, 5 buffers) and
  reroutes what changed, with no router violation.
* ``slack``: ``fail setup/func/SS: -0.15529 ns (at least 0),
  u_tag_pipe.u_stage.ready_q$_SDFF_PP0_/QN to
  u_tag_pipe.u_stage.u_spare_gate.u_cell/ENA; 106 of 37244 endpoints miss,
  by 2.24 ns in all``, and ``fail output_setup/func/SS: -0.028789 ns,
  u_pass_north.bus_q[521]$_DFF_P_/QN to pass_out[521]``. Both come from the
  clock tree (see run R1): the gates are clocked about 300 ps before their
  registers, and the passing bus's north station 123 ps after the mean
  arrival that the output budget counts from. Open.
* ``ir``: ``fail drop/VDD: 2.6031 % (at most 1.5), 18.2 mV at u_bank1
  (158.172, 341.584)``, and 2.43% on VSS. The supplies enter over the ten M9
  straps of each net, the full height of the die. The worst points are the
  banks' supply nodes at their centres (17.6 to 18.2 mV, where each bank's
  51 mW from its own run is drawn) and the L2 strip's port drivers at the
  north edge (up to 15.1 mV). The top draws 305.6 mW on 0.087 mm2
  (3.5 W/mm2). The kit's M7 has about 0.4 ohm a square (12.5 ohm/um at its
  32 nm width in the platform's RC table), so an M7 strap of 0.544 um has
  about 0.74 ohm/um, and each bank's 73 mA reaches its M6 pins over nine
  such straps and up to 10.8 um of each. Wider and denser straps on M7 to M9
  are the likely cure, traded against M7's signal tracks over the banks.
  Open.
* ``record``: the top had no row in runs/signoff.csv yet. Run T2 records it.

Checks that passed include lvs, drc, routing, equiv, rtl, gatesim, bench,
coverage, mutants, grid, macros, power, corners, clocks, sdc, exceptions,
constrained, levels and goals. DRC ran on 177 of the die's 882 windows, as
the command draws them, and its 164,020 markers lie in the 15 rules that
stock blocks also break.

Run T2, with ``--record``, checked the layout after the ECO stage's first
version with the ports and clocks listed::

    SIGNOFF FAIL clb_top (not signed off): 26 passed; failed: ir, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

``structure`` and ``crossings`` passed. ``slack`` kept its setup miss
(-155.3 ps, 98 endpoints, 2.206 ns in all) and the output miss (-30.9 ps at
``pass_out[521]``); hold held at +6.6 ps (fast). ``electrical`` still failed
on the same five pins: the ECO's repair used the router's own timer, which
reads 109 ps at ``rebuffer1635/A`` on the same parasitics where sign-off
reads 351 ps, because that pin hangs 128 um from its driver on a scan enable
branch. The ECO stage now buffers the pins that sign-off listed: it splits
the two far loads half way and drives the command data net of banks 0 and 1
through a BUFx6f. ``ir`` was unchanged (2.60% and 2.43%).

Run T3, with ``--record``, checked the layout after that change::

    SIGNOFF FAIL clb_top (not signed off): 26 passed; failed: electrical;
    open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows now cover setup (-155.3 ps, 106 endpoints, 2.244 ns in
all), the output miss (-28.0 ps) and the drop. One pin was still over the
slew limit: ``fail slew/func/SS: 1 pins over; worst slew_split76122/A
0.3229 ns (at most 0.32)``, the new buffer half way along the 136 um branch.
The ECO stage now cuts far loads into pieces of at most 40 um, and
``signoff run --only slack,electrical`` on the new layout passed all 13
electrical items with setup unchanged (-155.4 ps, 102 endpoints).

Run T4, with ``--record``, checked the final layout::

    SIGNOFF OPEN clb_top (not signed off): 27 passed; open: ir, slack; not
    applicable: frozen, antenna, rebuilt, faults, record

Every check but the two open ones passed, electrical included. Setup misses
by 155.4 ps at 102 endpoints (2.178 ns in all), ``pass_out[521]`` by
29.0 ps, and the drop is 2.60% on VDD and 2.43% on VSS. runs/signoff.csv
holds this run's figures.

T5: slack, electrical and IR of the new layout
----------------------------------------------

``signoff run signoff/clb_top.toml --only slack,electrical,ir`` on the final
layout of run R11 (new clock tree and grid). A first try stopped in the
gate-level simulation that feeds power, because the bank branch's buffers
named their output nets after themselves (``bank_clock_centre``), which a
Verilog reader refuses; the finish stage now renames such nets, and the run
was repeated on its output.

=============================== ===================== =====================
figure                          T4 (layout R1)        T5 (layout R11)
=============================== ===================== =====================
setup, slow                     -155.4 ps, 102 ends   -94.6 ps, 447 ends
output setup (``pass_out``)     -29.0 ps              met
hold                            +6.6 ps               +2.0 ps
static drop, VDD                2.60%                 1.56%
static drop, VSS                2.43%                 1.74%
bank supply nodes, VDD          18.2 mV               4.6 mV
slew                            met                   630 pins over (SS)
=============================== ===================== =====================

The setup misses lie on the tag stage's control and its gates' enables,
which wait for a cycle of tag compares. The slew misses are all on the SE
pins of gate copies, which hang on their gate's scan enable net without
buffers, at up to 1.73 ns. The worst supply node is a row of repeaters at
the mouth of the channel between the bank columns, beside the passing bus's
north station. DRC, LVS and the other checks were not run on this layout.
