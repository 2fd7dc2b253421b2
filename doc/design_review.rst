Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had
only the requirements and the plan. Every finding came with a failing case.
The table gives each case, its severity, the fix now in the specification, and
the bench case or layout run that covers it. Bench cases are named as
``run/case``, for example ``ordering/R1`` is case R1 of the run ``+test=ordering``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read and a write to one sector are accepted on consecutive cycles. The
       write passes the tag stage before the read's miss entry exists, so the
       sector is fetched and installed twice.
     - high
     - The tag stage also compares against the lookups at edges 2 and 3.
     - ``ordering/R1``, pipeline model
   * - R2
     - A dirty victim waits for ``sch_evict_ready``, a read of it misses, and
       its miss reaches DRAM before the eviction.
     - high
     - Eviction buffer of four entries, held sector at the tag stage until the
       ``sch_evict`` handshake, and the scheduler's ordering duty.
     - ``ordering/R2``, message model
   * - R3
     - A merge grow result waits at the head of a return queue for ``alloc``,
       which waits for a return slot of the same bank.
     - high
     - Return queues pop every cycle into their destinations, grow results into
       a grow register, and one command credit per bank is kept for ``alloc``.
     - ``ordering/R3``, pipeline model
   * - R4
     - A raw sector shrinks in place and the lock ends at *merge done*, so a
       waiting read sees the old length.
     - high
     - The tag row write is the last step of every locked change.
     - ``ordering/R4``
   * - R5
     - Clearing the enable strands dirty data, and a request waiting on an
       enabled-mode miss can wait forever.
     - high
     - Clearing runs a flush first, setting drains first, ``l2_req_ready`` is
       low meanwhile.
     - ``ordering/R5``, ``modes``
   * - R6
     - A fill from before a reset of ``rst_n`` installs stale data.
     - high
     - Generation in the miss tag, and fills that match no entry are dropped.
     - ``ordering/R6``, ``resets``, message model
   * - R7
     - A flush ends while a write miss is outstanding, and its fill later
       installs a dirty sector.
     - high
     - Flush drains the pipeline and the miss table before its walk.
     - ``ordering/R7``
   * - R8
     - No unit merges write data into a fill.
     - medium
     - ``fill_merge`` in the south strip.
     - ``ordering/R8``, ``modes``
   * - R9
     - The central band is too shallow for the bank-facing registers and the
       horizontal routing across the tag SRAMs.
     - high
     - A band sized from the top's first synthesis (144.72 um), the top's M6
       straps counted in the band's routing budget, and, after the first global
       route overflowed in the south strip, ``fill_merge`` and the write buffers
       moved into the band.
     - global route of ``clb_top``: runs P2 and G2 (band without overflow),
       the re-pipelined top without overflow anywhere (G4), and the routed top
       with no router violation, the band at 52 to 63% of its tracks (run R1)
   * - R10
     - The top's estimate of 17,000 cells is below its own registers.
     - medium
     - The first synthesis measures the top and the band is sized from it.
     - first synthesis of ``clb_top``, recorded in runs/
   * - R11
     - ``l2_rsp_ready`` cannot close across bank row A in one cycle.
     - medium
     - Two-entry skid buffers at every port register, and a reset copy in
       each port unit for the masking of its handshakes.
     - placed timing of the port handshakes: ``l2_rsp_ready`` +177 ps at
       global route (run G2). Routed (run R1): ``l2_rsp_ready`` meets at the
       response skid buffer's ready register (+36.9 ps) but misses by 12.6 ps
       at its clock gates' enables, which the tree clocks early; open
   * - R12
     - The top's grid never reaches the tag SRAMs' supply pins.
     - medium
     - M5 and M6 straps over the top's rows and SRAMs, joined to M7 to M9.
     - grid, macros and ir of the top's sign-off runs T1 to T3: grid and
       macros pass; the static drop of 2.6% is over the top's share of 1.5%
       and open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A read hit that waits after its lookup can read a slot that a fill has
       meanwhile evicted and reused.
     - high
     - A request reserves its bank credit, response slot and miss entry at the
       tag stage, so edges 2 to 4 never stall.
     - ``ordering/S1``, pipeline model
   * - S2
     - Several growing writes in one bank block the evict data that ``alloc``
       needs.
     - high
     - One merge outstanding per bank.
     - ``ordering/S2``, pipeline model
   * - S3
     - A fill waiting for a set lock occupies ``alloc`` while the lock's owner
       needs ``alloc``.
     - high
     - ``alloc`` starts a fill only when it can take the lock in the same cycle,
       and serves merge results first.
     - ``ordering/S3``, pipeline model
   * - S4
     - Four short resets bring the generation back, so an old fill matches a
       new miss.
     - high
     - The generation advances when a walk completes, and a fill must also
       match the entry's sector address.
     - ``ordering/S4``, ``resets``, message model
   * - S5
     - Setting the enable never takes effect under steady traffic.
     - medium
     - ``l2_req_ready`` is low from the register write until the drain ends.
     - ``ordering/S5``, message model

Clock tree and power grid
-------------------------

The clock tree and the top's power grid were redesigned after the first
routed top (run R1) missed setup and static IR drop. One reader who had only
the requirements and the specification reviewed the redesign. Runs R2 to R11
are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The port budgets do not fit a tree of about 560 ps: with the capture
       clock derated by 5% over its whole depth, an L2 output keeps less than
       379 ps for the tree, clock to output and wire.
     - high
     - The top's port budgets count from the mean register arrival, as the
       bank's do (stated under Budgets), so the depth itself is not spent.
       The derate on the unshared depth is, about 5% of it on each side, so
       the aim stays a shallower tree. Minimum input and output delays are 0.
     - sign-off ``slack`` (port groups), flat timing port groups
   * - K2
     - The bank branch and the register tree part at the clock port, so all
       of both is open to on-chip variation at every crossing, about 56 ps.
     - high
     - The register tree is fed from the bank branch's centre buffer, so the
       port, the first buffer and the trunk to the centre are shared, and the
       delay buffers that the register tree needed are gone.
     - flat timing, crossings (run R11)
   * - K3
     - The bank's share of 0.5% is not supported by a figure.
     - high
     - The bank's own sign-off gives 0.26% (run B2), stated under Power.
     - bank sign-off ``ir`` (run B2)
   * - K4
     - It is not stated whether a bank's 51.14 mW includes the data SRAMs'
       full-load estimate.
     - medium
     - It does: the bank's sign-off adds 3 mW to each of its eight SRAMs
       (macro power 48.8 mW). Stated under Power.
     - bank sign-off ``power`` (run B2)
   * - K5
     - The corner of the 10 ps balance is not given, and scan crossings into
       and out of the banks have no minimum delay.
     - medium
     - The balance is made at the slow corner. Flat timing times every
       crossing in both modes at both corners, the retiming flops of the bank
       chains included.
     - flat timing, shift mode at the fast corner
   * - K6
     - Gate copies move the loss to the enable, which must now reach copies
       spread over the band.
     - medium
     - Partly so. The worst remaining setup endpoints are gate enables of
       the tag stage's skid buffer, whose copies span the north half of the
       die. Its enable waits for the tag compares; loading the spare on every
       push was tried and taken back (run R3).
     - runs R2, R11 setup reports
   * - K7
     - A tag SRAM hung on a leaf can be clocked late.
     - medium
     - The tree stage stops unless every SRAM is clocked within the
       registers' window widened by 10 ps.
     - ``check_macro_clocks`` in the tree stage
   * - K8
     - The ``axil_clk`` crossing has no stated tolerance.
     - medium
     - ``axil_clk`` is delayed until its registers are within 10 ps of the
       mean of ``clk``'s, and sign-off times the crossings as synchronous
       paths with OCV. Hold met in sign-off at both corners (run T5).
     - sign-off ``slack`` and ``crossings``
   * - K9
     - M5 straps at 2.16 um double the M5 tracks that the grid takes, where
       strips overflowed before.
     - medium
     - Tried: the placement moved and its global route fell to -115 ps (run
       R4). The grid keeps M5 at 4.32 um.
     - run R4, R5
   * - K10
     - The north strip's current density is given without its unit.
     - low
     - Stated as 2.8 mA per 1,000 um2.
     - \-

Bank budgets by pin group and the ECO's clock changes
-----------------------------------------------------

The budgets by pin group and the clock changes of the ECO change the bank's
contract with the top. One reader who had only the requirements and the
specification (with the bank budgets document and the budget file) reviewed
them. Runs B5, B6 and R16 to R23 are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Each budget was the largest outside delay of one layout rounded up,
       which already held that layout's clock offsets. Command data used
       397.5 ps of 400 with its register clocked at the bank's mean; clocked
       30 ps later, as the skew allowance permits, it would use 427.5 ps.
       The derivation rows did not add up to the budgets.
     - high
     - Fixed. Each budget is now the group's longest data path outside the
       bank, with the top clock's offset from the bank's mean taken out, plus
       the 30 ps allowance, rounded up: 350, 440, 570, 550 and 630 ps, scan
       650 ps. The bank's ECO was run again to the new set.
     - ``make flat-timing`` (the data column and the budget check),
       ``make bank-budget-groups``, bank sign-off, runs B6 and R23
   * - V2
     - A top register that meets two banks, or whose clock tracks the
       bank's differently from slow to fast, cannot be held within 30 ps of
       the bank at both corners when its slow and fast offsets differ by more
       than the two windows allow.
     - high
     - Fixed by the threshold of the bank's clock tree. Timed stage by stage
       (run R24), the bank's RVT clock buffers and gates speed up from slow to
       fast by a ratio of 0.50, the top's LVT tree by 0.56, and its long wires
       not at all, so a top register drifted 17 to 46 ps later against the
       bank from slow to fast. The bank ECO swaps its 300 clock cells to LVT,
       which takes the drift to between -24 and +5 ps, and the top ECO delays
       each bank clock pin by an SLVT delay cell to hold the slow corner as
       released. The clock plan then finds a window at both corners for every
       register.
     - flat timing, clock arrival across the bank pins; ``make
       clock-stages``; runs B7, R24 to R27
   * - V3
     - The specification gave 199 return queue registers with no window at
       both corners, which contradicts its own 20 to 50 ps, and did not give
       their offsets.
     - high
     - Measured against the mean of all the bank's registers (V5), every
       register had a window at some bank clock delay, but 2,028 lay more
       than 27 ps late at the fast corner with the banks' clocks as
       released. Delaying the bank clock pins alone met the fast corner and
       broke the slow one (runs R20 to R22). With the bank's clock tree in LVT
       (V2) the scan of bank clock delays finds none late from 60 ps up.
     - ``clock_windows.py --scan``, runs R20 to R27
   * - V4
     - The deepest return control end is a clock gate's enable. The 30 ps
       clock limit and the ECO's windows cover registers only, so a gate
       leading its registers by 57.9 ps can take a return control path over
       its budget.
     - medium
     - Partly. The data column of flat timing counts from the gate's own
       clock pin, so the budget holds the gate's lead as data. The clock
       limit still covers registers only. Flat timing and sign-off time the
       gating checks themselves (setup met).
     - flat timing, ``crossing`` group and budget check
   * - V5
     - The ECO's windows and the flat check compared a top register with
       the mean of the bank's registers at the pins it meets, while the
       budgets count from the mean of all the bank's registers; the two
       differ by about 10 ps between return control and return data.
     - medium
     - Fixed. The clock plan and the flat check compare with the mean of
       all the bank's registers.
     - flat timing, clock arrival across the bank pins
   * - V6
     - The documents gave the skew allowance on one side only.
     - low
     - Fixed in the text: before or after the bank's mean. The check was
       already symmetric.
     - flat timing
   * - V7
     - A port group's window is anchored on its latest register, not on
       the top's mean arrival from which the top's port budgets count.
     - low
     - Not changed. The top's port paths are timed against the mean by the
       sign-off command's port budgets; the spread limit is the project's
       own rule for the groups.
     - top sign-off, ``timing``
   * - V8
     - Credit (600.0 ps measured) and scan (548.1 ps) broke the stated
       rounding to 10 ps.
     - low
     - The new derivation rounds data plus allowance up to the next 10 ps
       (credit 620.3 to 630 ps); the scan budget is the top's 500 ps port
       budget plus 150 ps of wire, and the text says so.
     - bank budgets document
   * - V9
     - ``rst_n`` sits in command control though its driver is the reset
       copy register, and ``scan_en`` appeared in one table only.
     - low
     - Both tables name ``scan_en``. ``rst_n`` stays in command control:
       its paths are among those measured for the group, whose longest is a
       command register's.
     - flat timing, command control group
   * - V10
     - The premise that every pin lies within 150 um of its register fails
       for the command data registers (204 um between the two banks of a
       column) and the eviction data registers (all four banks).
     - low
     - The text names both; the budgets come from measured paths, which
       include those distances.
     - bank budgets document

Clock tracking at the bank pins
-------------------------------

Release 1.1 left the clock at the bank pins open. The findings below concern
it and the project's checks around it. Runs B7 and R24 to R27 are recorded
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H2
     - The clock plan turned the fast corner's window into slow-corner
       picoseconds by one ratio of a leaf buffer's delay (0.58), so a buffer
       of another master or load could leave its registers outside the fast
       window while the plan counted them inside.
     - medium
     - Fixed. The plan writes both corners' windows, and the ECO times every
       leaf buffer at both corners and gives it the master that leaves its
       registers deepest inside both. The bank clock delays are placed,
       routed and extracted before the plan, so the plan times them as they
       are.
     - ``flow/eco/clock_delays.tcl``, flat timing, runs R26 and R27
   * - H3
     - The bank budget check timed setup at the slow corner only, so a hold
       budget that the bank cannot meet would pass it.
     - medium
     - Fixed. ``make bank-budget-groups`` judges every group at both corners,
       in both modes, on both sides, and its self-test sees a 300 ps hold
       requirement on the credit output refused.
     - ``make bank-budget-groups-selftest``
   * - H4
     - Flat timing counted the top's port budgets from the mean over every
       register of the flat design, the banks' included, while the sign-off
       command counts them from the mean over the top's own registers.
     - low
     - Fixed. Flat timing picks the reference from the top's registers alone,
       reports it beside the all-register mean, and fails when a port delay
       counts from another. It still times its own extraction of the top,
       whose clock arrivals lie 5 to 6 ps earlier than sign-off's, so its
       pick can differ from sign-off's.
     - ``make flat-timing-selftest``
   * - G5
     - ``pass_out[i]`` leaves the north edge at another x than ``pass_in[i]``
       enters the south edge, so abutting channels do not meet bit for bit.
     - low
     - Fixed in release 1.3: a script gives bit i the i-th of the pin
       placer's ``pass_in`` slots on both edges (section below), 544 of 544
       on the final DEF of run T14, which the sign-off command passed.
     - ``make pin-map-compare`` and its self-test

Release 1.3: the top laid out again
-----------------------------------

The top was laid out again so that it closes from its own stages with the
passing bus straight. Runs N1 to N31 are recorded in ``runs/``. Findings I1
and I2 come from those runs; J1 to J8 from a reading of the plan in the
specification against the requirements, the specification and the bus plan
alone, working the cases named in each row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The top's placement moved whole register groups across the bank rows
       with any change of its inputs. The tag stage's skid registers went
       half to the north strip and the miss table's valid bits, which the
       fill match in the south strip and the hazard probe in the band both
       read, to either side, so the probe's path to the stage's gate enables
       crossed one or both bank rows (R12 -66.1 ps, PM1 -161.9 ps, N2
       -218.1 ps after placement).
     - high
     - Fixed up to global route. The miss table keeps a copy of the valid
       bits for the probe (RTL), and the placement stage homes the tag stage
       and the probe side in the band and the fill side in the south strip,
       with the logic computed from them alone. Both pin orders placed with
       positive slack (N26 +14.5 ps, N27 +49.7 ps) and left no gcell edge
       over capacity after the tree. The detailed router then left 430 to
       670 violations at the channel's mouths and did not converge (N26, N27,
       N29) while hold was repaired on the global routes; without that repair
       it reached none in 22 iterations (N31), and the flow now leaves hold
       to the ECO stage after routing. Run T14 took the flow through the
       fixes after routing and sign-off with the mended RTL, and the
       sign-off command passed it at both levels (release 1.3).
     - runs N26, N27, N31 and T14, ``make top-paths``, the bench
   * - I2
     - The tree balanced the banks against all the top's registers at the
       slow corner, one delay on both columns, and release 1.2 then needed
       a weak SLVT holding cell in front of each bank clock pin. The east
       column's pins came 12 to 32 ps before the west's.
     - medium
     - Fixed. The tree stage trims each bank with LVT buffers towards the
       middle of the top registers at its pins at both corners, and
       ``make tree-clock-check`` times the tree flat before routing.
     - ``make tree-clock-check`` and its self-test
   * - J1
     - Over bank row A the corridor holds about 791 to 835 free vertical
       tracks (M7 over the banks, M5 and M7 in the channel). The passing bus
       takes 544, and the L2 response bus would take 266 more if it crossed
       the row in the corridor, beside its response register.
     - medium
     - The L2 request pins lie west of the corridor and the response pins
       east of it. The global router left no gcell edge over capacity after
       the tree (N26, N27) and the router's result is the check; no route
       guide keeps the L2 buses out of the corridor.
     - global route overflow, routing and DRC at sign-off
   * - J2
     - At least 143 passing-bus pins are on M5 over a bank, where only M7 is
       open, and bits cross 115 um of bank without a repeater.
     - low
     - As in release 1.2: the pin's net goes up to M7 in the strip, and the
       station register in the band is the first cell. The input and output
       budgets of 410 ps hold that wire.
     - slack and electrical at sign-off
   * - J3
     - Nothing places the stations' registers within a distance of their
       bits' x, and the pin map compares pins only.
     - low
     - Open. The anchors lay each station's registers out in columns ordered
       by the x of their pins. On the placed top of run N26 they stood within
       3.8 um (south) and 5.75 um (north) of their bits' x, 1.25 um on
       average, measured once; no check holds them to it.
     - not covered
   * - J4
     - Delay added on the bank side scales from the slow to the fast corner
       less than the top's tree, so the top registers at a bank's pins move
       later against the bank at the fast corner.
     - medium
     - Measured on the tree of run N26: the top registers lay 6 to 9 ps
       before the bank mean at the slow corner and 10 to 15 ps after it at
       the fast one, with every group within 30 ps (worst 28.6 ps slow,
       28.3 ps fast). The margin is small; the clock plan after routing
       delays early top registers at both corners.
     - ``make tree-clock-check``, flat timing
   * - J5
     - The plan did not say whether the 30 ps applies to each register, at
       which corner the column balance is made, or how the trim is
       measured.
     - low
     - Fixed in the specification: every top register on a path through a
       bank's pins against that bank's mean, the column balance at the slow
       corner, the trim by the larger distance of the two corners.
     - specification, section Clock tracking at the bank pins
   * - J6
     - ``probe_valid`` in the band and ``entry_valid`` in the south strip
       change in the same cycle, so one update path crosses row B, and
       nothing checks that the copies stay equal.
     - medium
     - The crossing ends at registers and is timed like any path. The two
       copies share their next-state logic in the RTL, which the equivalence
       check proves against the netlist; no assertion compares them (the
       bench is locked).
     - slack at sign-off, equivalence
   * - J7
     - The L2 port's reset copy now stands in the band, so the mask of
       ``l2_req_ready`` and ``l2_rsp_valid`` crosses row A to the outputs.
     - medium
     - No register is added: the copy is the same register placed elsewhere,
       and the ports close at the same edge. The mask's path is timed in the
       outputs' budget and was the worst placed endpoint of N26 (+14.5 ps).
     - slack at sign-off, the bench's reset runs
   * - J8
     - The bus plan's slack, repeater and latency figures are release 1.2's.
     - low
     - The bus plan gives release 1.4's slack (flat timing of run T15) and
       repeaters (``make bus-repeaters`` on run T15's build). Its latency
       figures stay release 1.2's, measured on that RTL, which the bus plan
       says; of them, the sign-off command's bench runs on release 1.4 give
       only the read hit (12 cycles) and the passing bus (2). The scan ports'
       slack was not measured on release 1.4.
     - bus plan


Response order, the absorbed flush and the register port at reset
-----------------------------------------------------------------

Directed cases found four faults of the top's RTL after release 1.2: K1 to
K4. Their mends change the response path and the ordering rules, so they
were read against the requirements and the specification, working the cases
named in each row (K5 to K9). The bench's new run ``directed`` fails on the
RTL before the mends and passes after them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Four fill responses back up behind a low ``l2_rsp_ready``. A read of
       S misses, a write and a second read of S follow. The fill job's tag
       row write retires the miss entry while the first read's response
       still waits in ``fill_merge``, the second read hits, and its data
       reaches the response register first.
     - high
     - Fixed. A read's fill job starts only once its response is in the
       fill response register.
     - ``directed/order_fill`` (S in each bank)
   * - K2
     - A read hit of S waits in its bank's response queue, S leaves the
       buffer (an eviction, a flush or an enable clear), and a later read
       of S misses. Its fill response goes ahead of every queue.
     - high
     - Fixed. ``tag_pipe`` counts each bank's read hits in flight, from the
       bank command to the queue pop. The fill response waits until the
       hits in flight to the sector's bank at the fill's match have left.
       The count and its flag are registers, so nothing is added when no
       hit is in flight.
     - ``directed/order_hit`` (three ways out)
   * - K3
     - A flush requested during the flush of an enable clear is absorbed,
       but ``CTRL.FLUSH`` reads 0 while dirty sectors still leave.
     - medium
     - Fixed. ``alloc`` records the request in the drain, walk and end of a
       flush.
     - ``directed/flush_absorbed``
   * - K4
     - The AXI4-Lite readies follow ``rst_n`` through the core reset
       register and the walk flag, so a write is taken two edges after
       ``rst_n`` is sampled low, answered OKAY and lost.
     - medium
     - Fixed. The readies' loads are also gated by the ``rst_n`` port and
       the core reset register. One ``axil_clk`` edge remains, whose write
       is dropped and whose read returns 0 (interface, section Resets in
       mid-traffic).
     - ``directed/register_reset``
   * - K5
     - The ``rst_n`` port now reaches the AXI4-Lite ready registers, 116 to
       143 um from the reset pin, and through ``write_apply`` the clk
       domain's control registers. A path of this kind was the worst setup
       endpoint of run R14e.
     - medium
     - None in the RTL. On run N32's finish stage the paths from ``rst_n``
       to the two readies had +164.0 and +165.9 ps of slack.
     - slack at sign-off
   * - K6
     - The pipeline model keeps the response queues as a count and has no
       fill response register, so it cannot show K1 or K2, nor the new
       wait's freedom from deadlock.
     - medium
     - Open. Listed in the protocol models' document, section What the
       models leave out.
     - not covered
   * - K7
     - The random and ordering runs pass on the RTL before the mends, so
       only the directed cases catch K1 and K2.
     - low
     - Open. A random mix that holds ``l2_rsp_ready`` low in bursts would
       catch both; one such mix, run outside the repository's bench,
       failed 8 of 8 seeds before the mends and passed 72 of 72 after.
     - not covered
   * - K8
     - ``fill_job_valid`` now passes through the response push, whose terms
       come from the return arbiter in the corridor, into ``alloc``'s job
       start.
     - low
     - None needed if the layout meets timing. Failing that, the job can be
       offered from the pushed response alone, one cycle later, with the
       response latency unchanged.
     - slack at sign-off
   * - K9
     - The interface says that a read taken at the last ``axil_clk`` edge
       after ``rst_n`` returns 0, but the bench accepts 0 or the value
       before the reset, and reads with the buffer disabled and the
       counters at 0.
     - low
     - Open. A case with the buffer enabled and the counters above 0
       returned 0 at both alignments, outside the repository's bench.
     - not covered

Cases worked that found no fault: two misses of one sector in both modes, a
write miss followed by a read, dropped fills, ``rst_n`` between a hit and a
fill, hits of other sectors in the same bank (the fill waits longer, and
the wait ends), the count's width against the four response credits of a
bank, a queue pop in the cycle of the match, a flush requested in the last
cycle of a flush, twice during a walk and during the drain of a set enable,
and the port's reopening at the first ``axil_clk`` edge at or after R+259.
