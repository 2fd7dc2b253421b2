Runs D0 to D3, C1 and T15: the clock delays before routing
==========================================================

``make signoff`` of commit ``877c0a4`` (release 1.3's layout) failed on two
project checks that signoff/pending listed: the tree clock check and flat
timing. These runs found why the tree clock check failed where the routed
layout met its limit, moved the clock delays of the top's early registers
from the fixes after routing to a stage before routing, and added fixes for
the bank budgets.

Runs
----

D0
  ``make -j2 bank-eco-final top-eco-final``, then ``make tree-clock-check
  flat-timing bank-budget-groups``, from an empty build of commit
  ``877c0a4``. Both failed as in run T14, to the figure: the tree clock
  check up to 34.4 ps (``u_bank1``, fast corner); flat timing on the
  passing bus's port register spread (33.4 ps, slow), ``u_bank0`` command
  data (446.6 of 440 ps), ``u_bank3`` command input (354.2 of 350 ps) and
  ``u_bank1`` return data's shortest outside delay (-6.0 ps, fast). The bank
  budget groups passed.

C1
  A probe on D0's routed top (``5_route.odb``): the clock arrival at every
  twentieth register and at two bank clock pins, estimated from the
  placement and then from the extraction (the kit's rules). With the wire
  values of ``setRC.tcl`` (clock wires priced on M4, M5 or M6 alike) the
  estimates lay 55.8 ps (median; 44.4 to 69.6) after the extraction at the
  slow corner and 51.4 ps at the fast one, and the bank pins 30 to 39 ps
  after it. With the router's extraction rules loaded, the placement
  estimates lay 0.9 ps (median; -3.3 to +5.6) from it at the slow corner,
  and the bank pins within 1.1 ps. So on the tree stage's estimates the
  top's registers lay 16 to 25 ps (median, by bank) later against the banks
  than after routing, and the fast corner's check failed on a lateness that
  routing takes away.

D1
  The delay stage's first form, on D0's tree with the old estimates: each
  bank's clock delayed by 16 ps (slow) for the latest top registers at its
  pins, 131 leaf buffers for 473 registers. The tree clock check then passed
  (27.1 ps slow, 25.1 ps fast), but after routing the banks would have been
  later still against the top, and the fixes after routing would have had
  to delay more registers. Not taken further.

D2
  The stage on estimates that foretell extraction (no bank delay needed;
  338 leaf buffers for 1,487 registers), its repairs on the old wire values,
  and the route stage on the old values. The route stage read hold at
  -22.3 ps on its global routes and its setup repair padded 1,243 paths;
  the detailed router rose from 799 to 1,058 violations. Stopped.

D3
  The stages of commit ``3886af4``, in a build of its own, from D0's bank
  and its top up to the tree stage. The tree stage ran again with its new
  SPEF; the delay stage planned on it with the budgets, and each stage after
  it ran on the new layout. Where the record says so, a later stage ran
  again on the same layout as the scripts changed. The tree plan and the
  delay stage ran in their form of commit ``a4a494b``, which ``3886af4``
  changes only by a third column in the plan's file of hold offsets.

  * Delay stage: 333 leaf buffers for 1,487 registers, 5 taken out; 78 of
    9,296 planned registers outside their windows after legalization, by
    up to 6.9 ps; 244 capture registers padded for the early side of the
    budget; slow setup -11.2 ps, fast hold +12.0 ps on its estimates, 5,874
    hold cells in all. The stage refused a plan made on the old wire values,
    whose arrivals lay 74.3 ps from its own.
  * Tree clock check: passed in both modes at both corners, top registers
    within 28.9 ps (slow) and 16.1 ps (fast) of each bank's mean.
  * Route stage on the old wire values: hold -30.4 ps on the global routes,
    1,625 paths padded by the setup repair, the detailed router at 438 to
    775 violations round the band's middle (x 80 to 120 um, y 260 to
    300 um). Stopped. On estimates that foretell extraction: hold -4.8 ps,
    29 paths padded, setup -7.3 ps after repair (D0: -12.9 ps), detailed
    route clean.
  * Fixes after routing, first form: 37 registers delayed. The close
    stage stopped on the slew patch list, whose three cells the new layout
    does not hold; the list was cleared. Flat timing then missed
    ``u_bank1`` return data's early side by 3.8 ps and one setup path by
    0.3 ps.
  * Second form (padding for the early side measured against flat
    timing's use, swaps within 10 ps): the padding inserted 401 hold
    buffers; the budget swaps took 357 cells faster. Flat timing missed
    only the passing bus's spread, 30.0 ps.
  * Third form (the passing bus in the plan after routing): 72 registers
    delayed behind 7 buffers, one violation after the route of the changed
    nets, routed round in the second stage. Flat timing passed every
    check in both modes at both corners:

    ======================= ============== ============== ==============
    class                   slow setup     fast hold      result
    ======================= ============== ============== ==============
    inside banks            +44.8 ps       +13.4 ps       met
    across boundaries       +32.7 ps       +30.1 ps       met
    top                     +5.1 ps        +11.4 ps       met
    clock at bank pins      27.0 ps        17.9 ps        within 30
    port spreads            26.6 ps        \-             within 30
                            (passing bus)
    bank budgets            8.7 ps left    6.2 ps         met
                            (u_bank0 cmd   (u_bank1 ret
                            data)          data)
    ======================= ============== ============== ==============

T15
  ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
  ``bc6097a`` (``3886af4`` with the slew patch list of the two drivers that
  a sign-off command run of D3's top, ``--only slack,electrical``, found at
  333.2 and 323.2 ps) into an empty build, 110 minutes to the last step.

  * The bank rebuilt byte for byte as run T14: SIGNOFF PASS, 30 checks.
  * The top's stages repeated D3's to the stage logs' lines, save the two
    patched drivers. Delay stage and tree clock check as D3; flat timing
    as D3 but the L2 port spread, 18.3 ps.
  * Sign-off of ``clb_top``: every check passed but ``record``, whose
    wire length, 1.5104e+06 um, lay 2.2% above release 1.3's recorded
    1.4773e+06. Setup +17.1 ps (slow), hold +10.5 ps (fast), drop 1.39%,
    318.87 mW, clock pin slew at most 46.9 ps, 408 cells added by the fixes
    after routing, none removed, 586 resized, 19 moved, DRC, LVS and
    routing clean.
  * Every project step passed: abstract comparison, floorplan, SLVT (0% of
    the bank, 9.3% of the top's 71,760 cells), scan shift of both levels,
    tree clock check, flat timing, bank budget groups, pin map (544 of 544),
    four-state, and each self-test, which quoted its refusal. ``make
    signoff`` ended ``failed: signoff-top``, not on the pending list.

T15R
  The sign-off command on T15's build under the release bars, in a clone of
  commit ``623e3a3``, which records the top's figures of T15 in
  runs/signoff.csv and changes nothing else: SIGNOFF PASS at ``clb_top``, 31 checks, with
  the figures of T15.

Counts on T15's build
  ``make bus-repeaters`` in a clone of commit ``93ec44d`` with T15's build:
  every bus followed to its far ends, the figures in the bus plan, section
  Repeaters. ``make bus-repeaters-selftest`` in the same clone refused the
  DEF without placement and then stopped with "the open cases no longer
  match the layout": its cut names cells and a net of layout R12. ``make
  handoff`` was not run on T15's build.
