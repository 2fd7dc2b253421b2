T1 and T2: the top's first whole sign-off runs
==============================================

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
  north edge (up to 15.1 mV). Open: the top's grid above M6 needs a study of
  where the drop builds up.
* ``record``: the top had no row in runs/signoff.csv yet. Run T2 records it.

Checks that passed include lvs, drc, routing, equiv, rtl, gatesim, bench,
coverage, mutants, grid, macros, power, corners, clocks, sdc, exceptions,
constrained, levels and goals. DRC ran on 177 of the die's 882 windows, as
the command draws them, and its 164,020 markers lie in the 15 rules that
stock blocks also break.
