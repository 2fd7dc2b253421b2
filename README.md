# Bolson-CLB

Bolson-CLB is the compressed line buffer of one GPU memory channel, in ASAP7 at
1.1 GHz. It sits between the L2 crossbar on its north edge and the DRAM
scheduler on its south edge, and keeps 2,048 frames of 256 bits in four
hardened bank partitions. Every 32-byte sector is stored with frequent-pattern
compression in one to eight 32-bit segments, so a frame holds up to four
sectors. Read hits spread over the banks are answered at one sector per cycle.
A 544-bit read-return bus of the neighbouring channel passes through the block
in exactly two cycles.

![Routed top level](doc/top_routed.png)

The picture shows release 1.4's routed top level after its fixes after
routing (run T15, drawn by `make top-eco-picture`): the L2 strip at the
north edge, bank row A, the central band with the eight tag SRAMs beside
their banks, bank row B and the scheduler strip, with the passing bus
straight down the middle. Over the banks the top routes on M7 alone.

The RTL was frozen at commit `71a335b`, with the outline: a die of 208.24 x
416.61 um (86,755 um2), twice as tall as wide, holding four bank partitions
of 96.12 x 115.02 um at 52% starting utilization. Later RTL changes need a
reason from a report, a review or a failing test. Two changes have been
made since, both in the top's RTL alone. Commit `076faea` gives the miss
table's hazard probe its own copy of the valid bits, for the top's placement
(design review, finding I1). Commit `c21b3b5` mends four faults that
directed cases found (design review, findings K1 to K4): one sector's
responses now leave in acceptance order behind a backed-up fill response
and behind an older hit waiting in its bank's response queue, `CTRL.FLUSH`
reads 1 for a flush absorbed by the flush of an enable clear, and the
AXI4-Lite port takes no transfer after the first `axil_clk` edge at or
after the first `clk` edge that samples `rst_n` low. The bench run
`+test=directed` fails on the RTL before that commit and passes after it.
The bank's RTL is unchanged.

Release 1.0 is commit `fad356c`: `make signoff` from a clean checkout of it
(run T8) gave SIGNOFF PASS from the sign-off command at `clb_bank` and at
`clb_top`, while the project's own flat timing and bank budget checks
failed. Release 1.1 (commit `b54df23`, run T9) closed the bank budgets by
ECO on the released databases and left one project check open, the clock
at the bank pins. Release 1.2 closes it, again by ECO: the bank's clock tree
is swapped to LVT, the threshold of the top's tree, a delay cell in front of
each bank clock pin makes up the bank's faster tree, and the top's early
registers at its ports and bank pins are delayed at their clock leaves,
timed at both corners.

**Release 1.4 is the current release.** It is commit `bc6097a`: release
1.3's RTL and bank, with the top laid out again from its clock tree on. The
early registers at the top's ports and bank pins are delayed at their
clock leaves before routing instead of after it, planned on estimates that
foretell the extraction, the clock plans respect the bank budgets, and the
fixes after routing swap and pad for them. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of that commit into an empty
build (run T15, runs/d1-clock-delays-before-routing.rst) rebuilt the bank byte for byte as run T14 (SIGNOFF PASS at `clb_bank`),
laid the top out and passed every project step: the abstract comparison,
floorplan, SLVT (0% and 9.3%), scan shift of both levels, the tree clock
check, flat timing in both modes at both corners with 10% derate on every
SRAM, the bank budget groups, the pin map (544 of 544), four-state and
every self-test. Its sign-off of `clb_top` failed only the record check:
the wire length, 1.5104e+06 um, lay 2.2% above the figure recorded for
release 1.3's layout. With the top's figures recorded anew (commit
`623e3a3`, which changes only runs/signoff.csv), the sign-off command on
T15's build under the release bars (run T15R) gave SIGNOFF PASS at `clb_top`, 31 checks. Release 1.4 is signed off at both
levels, and no project check misses.

Release 1.3 passed the sign-off command at both levels under the release
bars (run T14) and was not signed off, because the project's own flat
timing and tree clock check missed. It is commit `e88d45a`: the mended
RTL of commit `c21b3b5` laid out again, with the passing bus bit for bit.
Run T14 is `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
commit `71e72ff` under the workspace, into an empty build, brought to
commits `41c496f`, `91f050a` and `e88d45a` by commits that change only the
fixes after routing (their scripts, the patch list and the make include)
and the tools' notes,
so that make redid those stages and everything after them
(runs/e1-eco-route.rst). It rebuilt the bank as released, byte for byte as
run T13, and gave SIGNOFF PASS from the sign-off command under the release
bars at `clb_bank` and at `clb_top`. `make handoff` in that build wrote the
hand-off files. The figures below are release 1.3's (run T14) unless a row
names release 1.4 or another run.

Release 1.2 is commit `3301468` (run T11, SIGNOFF PASS at both levels and
every project check passed, flat timing then with 5% derate on the bank
SRAMs). It carries the four RTL faults of findings K1 to K4 and leaves the
passing bus's bits in another order on the north edge than on the south
edge. To build it, check out that commit and run `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff`.

## Targets and results

Each figure names the run that made it. Runs are described in
[runs/](runs/README.rst). Run T14 is `make signoff SIGNOFF_FLAGS=--release`
of release 1.3 (section above). Run T8 is `make signoff` from a clean
checkout of commit `fad356c` (layout R12, release 1.0). Runs B7 and R27 are
the ECOs of release 1.2 on it, and run T11 is `make signoff` of release 1.2
from a clean checkout, which rebuilt them byte for byte. The bank of release
1.3 is the bank of release 1.2, rebuilt byte for byte.

| target | specification | measured | run |
| --- | --- | --- | --- |
| hit throughput, hits spread over banks | 1,000 sectors per 1,000 cycles | 1,000 | bench `+test=workload`, sign-off of `clb_top` (run T14) |
| hit latency, request to response port register | at most 13 cycles | 12 | bench `+test=latency`, run T14 |
| passing-bus latency | exactly 2 cycles | 2 | bench `+test=passing`, run T14 |
| coverage of lines and branches | 90% | 99.1% and 97.9% of the top | sign-off `coverage`, run T14 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top), survivors listed in runs/; 30 of 30, 20 of 20 (bank) | sign-off `mutants`, run T14; `make function-bank` |
| bank clock, slow corner, signed-off parasitics | 909 ps, budgets by pin group | setup +36.5 ps, hold +13.5 ps (fast); every pin group met at both corners in both modes, setup by +30.1 ps and hold by +11.8 ps at the least | runs B7, T11, T14 (release 1.1: +23.9 ps, run T9) |
| bank static IR drop | 0.5% | 0.26% | runs B7, T11, T14 |
| bank DRC, LVS, routing | clean | clean | runs B7, T11, T14 |
| top clock, slow corner, extracted parasitics | 909 ps | setup +21.8 ps, hold +7.6 ps (fast) in sign-off | run T14 (release 1.2: +2.9 and +10.3 ps, run T11) |
| top hold, both corners | 0 | flat timing +7.8 ps (fast) | run T14 (release 1.2: +11.0 ps, run R27) |
| top static IR drop | 1.5% | 1.36% (VSS), 1.27% (VDD) | run T14 (release 1.2: 1.22%, run T11) |
| top slew, capacitance, fanout | within limits | within limits, clock pins at most 52.5 ps at the typical corner against 60; at commit `91f050a` three data pins at 331.0 to 345.8 ps against 320, mended by the patch list | run T14 |
| top DRC, LVS, routing | clean | clean (DRC on the 177 windows that the sign-off command draws) | run T14 |
| top clock tree | gates within about 60 ps of their registers | registers at 451.9 ps (slow, mean, sign-off), skew 59.4 ps; on release 1.0's layout gates at most 57.9 ps ahead at the tree stage (run R12) | run T14 |
| top hold cells | few on scan inputs | 4,107 after the route stage and 244 more after routing; release 1.0: 6,338 after global route (1,286 on scan inputs), against 24,317 on layout R1 | runs N32, T14, R12, R1 |
| flat timing, both levels, release 1.2 | 909 ps | every class met in both modes at both corners: inside banks +44.8 ps, across boundaries +28.2 ps, top +1.4 ps (slow setup), hold +11.0 ps (fast); port spreads 17.9 and 26.5 ps against 30; clock at the bank pins within 27.1 ps (slow) and 25.3 ps (fast) of the bank's mean against 30 | run R27, `make flat-timing` (release 1.1: 33.9 and 38.7 ps, run R23); these figures time the bank SRAMs at 5% derate, not 10%, and were not measured again |
| flat timing, release 1.3, 10% on every SRAM | 909 ps, 30 ps at ports and bank pins | every slack class met in both modes at both corners: inside banks +44.8 ps, across boundaries +48.8 ps, top +11.0 ps (slow setup), hold +13.4, +31.1 and +7.8 ps (fast); clock at the bank pins within 27.1 ps (slow) and 19.7 ps (fast) of the bank's mean; missed: passing port spread 33.4 ps, bank budgets (446.6 of 440 ps, 354.2 of 350 ps, -6.0 ps shortest outside delay) | run T14, signoff/pending |
| top sign-off, release 1.3 | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks: setup +21.8 ps (slow), hold +7.6 ps (fast), drop 1.36%, 319.94 mW, port skew 18.7 ps, 547 cells added (at most 1,000), none removed, 131 resized, 7 moved | run T14 (run T13: FAIL on `electrical`) |
| top sign-off, release 1.4 | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks (run T15R; run T15 failed only `record`):setup +17.1 ps (slow), hold +10.5 ps (fast), drop 1.39%, 318.87 mW, clock pin slew at most 46.9 ps, clock skew 62.9 ps, port skew 34.4 ps (sign-off's figure, no limit on it in the configuration), 408 cells added (at most 1,000), none removed, 586 resized and 19 moved | runs T15, T15R |
| flat timing, release 1.4, 10% on every SRAM | 909 ps, 30 ps at ports and bank pins | every check met in both modes at both corners: inside banks +44.8 ps, across boundaries +32.7 ps, top +5.1 ps (slow setup), hold +13.4, +30.1 and +11.4 ps (fast); clock at the bank pins within 27.0 ps (slow) and 17.9 ps (fast) of each bank's mean; port spreads 18.3 (L2), 26.0 (scheduler) and 26.6 ps (passing bus); late budgets 8.7 ps inside at the least, early side 6.2 ps at the least | run T15 (run D3: the same but the L2 spread, 18.2 ps) |
| tree clock check, release 1.4 | 30 ps at the bank pins, before routing | top registers within 28.9 ps (slow) and 16.1 ps (fast) of each bank's mean, both modes | run T15 |
| top cells, release 1.4 | about 121,000 in all as placed | the top's 71,760 placed (SLVT 9.3%, 6,680); 408 cells added by the fixes after routing (at most 1,000), 586 resized, 19 moved | run T15 |
| bank size | 26,000 cells (estimate) | 13,873 cells after synthesis | S1, B1 |
| top size | 17,000 cells (estimate) | 38,987 cells after synthesis, 17,441 of them registers; 72,606 placed with tree, hold and repair cells | run T14 |
| whole design | about 121,000 cells as placed | 147,198 placed after the fixes (four banks of 18,648 and the top's 72,606); 147,857 at release 1.2 | run T14 |
| bank utilization | 52% | 54.1% placed | P1, `make check-floorplan` |
| SLVT share | at most 35% | 0% of the ECO'd bank's cells, 2.4% (1,764) of the top's 72,606 | `make check-vt`, run T14 |
| scan chains | 8 a bank, 8 at the top | 40 chains, 28,549 flops, each shifted through, the top's ordered by clock leaf | run T14, its `make scan-shift-top` |
| outline | twice as tall as wide | 208.24 x 416.61 um | F1 |
| passing bus bit for bit | `pass_out[i]` at the x and layer of `pass_in[i]` | 544 of 544 on the final DEF; 0 of 544 on release 1.2 | run T14, `make pin-map-compare` |
| top placement, both bus orders (release 1.3) | within about 5% of the period, no gcell edge over capacity after the tree | +14.5 and +49.7 ps placed, no edge over; -83.1 and -109.8 ps after repair on the global routes; not routed clean | runs N26, N27 |

Figures that rest on the fakeram views, which are typical only, are estimates.

## Status

Closed: the specification, the interface, the design review table (with a
third review of the clock tree and power grid), the protocol models, the full
RTL of both levels (frozen), the testbench with mutants and coverage and a
monitor that measures every bus's latency, the constraints of both modes, and
the bank partition, which is signed off against its budgets by pin group
(`signoff run signoff/clb_bank_eco.toml` gave SIGNOFF PASS in runs B7 and
T11; the released bank passed its single budgets in runs B2 and T8).

The top has a designed clock tree (gate copies beside their registers, a
bank branch sharing its trunk with the register tree, scan chains ordered by
clock leaf), a power grid sized by calculation (an M7 strap pair on each bank
column's centre line, M8 at 10.8 um, an M6 pair along each edge of the
band), LVT clock gates and LVT registers on its late paths, and SLVT swaps on
the paths that still missed after routing (2.7% of its cells). Its layout
R12 routes with no router violation. `make signoff` from a clean checkout of
commit `fad356c` (run T8) rebuilt it and passed every check of the sign-off
command at both levels: at the top, setup +9.9 ps at the slow corner, hold
+6.4 ps at the fast corner, a static drop of 1.21% a rail, slew and
capacitance within their limits, and DRC, LVS and routing clean. The
project's floorplan, SLVT, scan shift and four-state checks passed in the
same run.

Release 1.2 changes both layouts by ECO (runs B7 and R27, rebuilt by run
T11). The bank's ECO swaps its 300 clock buffers and gates to LVT and 330
cells of its late paths to LVT, and buffers the encoder's share of 12
return data registers, keeping its abstract byte for byte and every cell in
place; its sign-off configuration holds the budgets by pin group and gave
SIGNOFF PASS. The top's ECO first puts an SLVT delay cell in front of each
bank clock pin's driver and routes it, then delays 698 early registers at
their clock leaves behind 159 buffers, each timed at both corners, mends
hold and slew, and swaps 166 cells of late paths to SLVT; its sign-off
configuration freezes pins, outline and logic and bounds the cells added
and removed. Under the release bars, the sign-off command gave SIGNOFF PASS
at both levels (run T11): at the bank setup +36.5 ps, hold +13.5 ps, a
static drop of 0.27%, 12 cells added, 630 resized and none moved; at the top
setup +2.9 ps at the slow corner, hold +10.3 ps at the fast corner, a static
drop of 1.22%, 319.2 mW, clock pin slew at most 52.7 ps, 802 cells added
(at most 1,000), none removed, 355 resized and one moved (the driver that
grew for slew). On the ECO'd layouts every class of the project's flat
timing passes in both modes at both corners, the clock at the bank pins
included: the top's registers lie within 27.1 ps (slow) and 25.3 ps (fast)
of the bank's mean, against 30 ps.

The stage-by-stage timing of the clock paths (`make clock-stages`, the
record of runs B7 to R27) showed where release 1.1's gap came from: the
bank's RVT clock cells sped up from the slow to the fast corner by a ratio
of 0.50, the top's LVT tree by 0.56 and its 30 ps of extra wire not at all,
so a top register drifted 17 to 46 ps later against the bank between the
corners.

The sign-off pending list (signoff/pending) is empty: release 1.4 passed
the project's flat timing and tree clock checks, which it held for release
1.3's layout.

Release 1.4 (runs D0 to D3 and T15, runs/d1-clock-delays-before-routing.rst)
changes the top's stages from the clock tree on:

- The tree stage writes its parasitics by the kit's extraction rules. On
  release 1.3's routed layout the old wire values put the registers' clocks
  55.8 ps (median) after the extraction and the bank pins 30 to 39 ps after
  it, where the rules' estimates lay within 1 ps (run C1): the tree clock
  check had judged a top 16 to 25 ps later against its banks than routing
  left it.
- A clock delay stage before routing reads a clock plan that flat timing of
  the tree writes at both corners, for the L2, scheduler and passing bus
  port groups and every bank pin group, delays a bank's clock where a top
  register lies after its window (none needed it), and delays 1,487 early
  registers behind 328 leaf buffers. It stops if its estimates differ from
  the plan's by more than 0.5 ps, and refused a plan made on the old wire
  values (74.3 ps apart). The route stage times its global routes by the
  same estimates, and added 29 hold cells where the old values had it pad
  1,625 paths and the detailed router fail to converge (run D3).
- The clock plans bound each register on a bank pin group's paths by what
  the group's budget leaves, where the clock windows leave room. The delay
  stage and the first ECO stage pad the paths from bank outputs whose
  capture registers use too little of the early side of the budget, and a
  flat session after the second ECO stage chooses threshold swaps on the
  top's side of every path within 5 ps of its late budget (357 cells),
  which a new stage makes in place.
- The fixes after routing then delayed 72 registers behind 7 buffers
  (release 1.3: 1,407 behind 303), the passing bus's port group among them,
  and the slew patch list names the two drivers that the sign-off command
  found over their limit on run D3's layout.

Release 1.3 lays the top out again on the released bank (B7's views, whose
abstract is the released one byte for byte), with these changes, recorded in
runs N1 to N31 (runs/n1-top-placement.rst):

- The passing bus's pins stand bit for bit: `pass_out[i]` at the x and on the
  layer of `pass_in[i]`. `make pin-map-compare` checks it on the final DEF
  and its self-test refuses a copy with one bit moved. On the placed DEF of
  run N26 it counts 544 of 544, and the stations' registers stand within
  3.8 um (south) and 5.75 um (north) of their bits' x, 1.25 um on average;
  no check holds the stations to that.
- The cause of the top's placement swing (finding I1): the tag stage's skid
  registers went half to the north strip, and the miss table's valid bits,
  read by the fill match in the south strip and by the hazard probe in the
  band, went to either side, so the probe's path to the stage's gate enables
  crossed one or both bank rows. The miss table now keeps a copy of the
  valid bits for the probe (RTL, bench, coverage and mutants passed), and the
  placement homes the tag stage and the probe side in the band and the fill
  side in the south strip. The anchors place the scheduler queue's entries
  by their bits, whose read mux overflowed the south strip at R14's place,
  and the L2 reset copy stands in the band.
- Both pin orders then placed with positive slack (+14.5 ps straight, +49.7
  ps in release 1.2's order) and left no gcell edge over capacity at global
  route after the tree (runs N26 and N27), against R12's -66.1 ps and PM1's
  -161.9 ps. The repair on the global routes ended at -83.1 and -109.8 ps
  (R12: -67.6 ps), with 7,560 and 8,312 hold cells (R12: 6,338).
- The tree stage trims each bank's clock with LVT buffers, without a holding
  cell, and `make tree-clock-check` times the tree flat before routing: on
  run N26 every bank pin group lay within 28.6 ps (slow) and 28.3 ps (fast),
  in the functional mode.

Release 1.3 passed the sign-off command (run T14, runs/e1-eco-route.rst)
and is not signed off. Its stages up
to the finish stage repeat run T13 byte for byte: placed at +8.9 ps, no
gcell edge over capacity, detailed route clean after 45 iterations, 4,107
hold cells. The fixes after routing then run in two stages:

- The first swaps the drivers of 34 pins within 10% of their 320 ps slew
  limit to SLVT in place, delays 1,407 early registers at the ports and
  bank pins behind 303 clock buffers (a kept pin that its leaf's new buffer
  leaves early moves onto the buffer), inserts 244 hold buffers, resizes
  drivers for slew, swaps 68 cells of late paths to SLVT, and routes the
  578 cells that changed: clean, with no violation left.
- The second reads that database afresh, would route round any violation
  with every net held to its length before the fixes, extracts, swaps what
  still misses, and applies the patch list: the three drivers whose pins
  the sign-off command found over 320 ps at commit `91f050a` (331.0 to
  345.8 ps, read 54 to 67 ps lower by the router's extraction) grow and
  their nets are routed again, at 155, 129 and 133 um instead of 241, 219
  and 223.

The sign-off command then gave SIGNOFF PASS at `clb_top` under the release
bars: setup +21.8 ps at the slow corner, hold +7.6 ps at the fast corner, a
static drop of 1.36%, 319.94 mW, clock pin slew at most 52.5 ps, port skew
18.7 ps, 547 cells added (at most 1,000), none removed, 131 resized and 7
moved, and DRC, LVS and routing clean. Flat timing, with 10% derate on
every SRAM, passed every slack class in both modes at both corners (top
setup +11.0 ps, hold +7.8 ps) and the clock at the bank pins (within 27.1
ps slow and 19.7 ps fast), and missed the passing bus's port register
spread (33.4 ps against 30) and three bank budgets (446.6 of 440 ps, 354.2
of 350 ps, -6.0 ps shortest outside delay); the tree clock check on the
tree before routing missed at the fast corner (up to 34.4 ps); signoff/pending
lists them. The scan shift, floorplan, SLVT, bank budget group, pin map
(544 of 544 bit for bit on the final DEF), four-state and SPEF self-test
checks passed. `make handoff` in T14's build wrote 21 files (857,874,840
bytes) with a manifest naming commit `e88d45a`; each top view was timed in
a session of its own against the bank's view of the same corner, with every
net of the final SPEF found in the final database. Finding G5 is closed by
this layout; finding I1's placement change is in it.

Run T13 (commit `97e6b87`, runs/t13-mended-top.rst) is the same layout with
the fixes after routing before these mends: it failed `electrical` on seven
bank command inputs that its reroute had taken round a knot at the passing
bus's north station.

Known weaknesses of the project's own scripts and flow:

- The top's hold margin in sign-off is +10.5 ps at the fast corner (run
  T15), and its setup margin +17.1 ps; flat timing's top setup is +5.1 ps.
- The router's extraction read two long nets under the sign-off command's
  slew limit where sign-off read 333.2 and 323.2 ps (run D3; three nets, 54
  to 67 ps lower, on release 1.3's layout, run T14). The fixes after
  routing keep a 10% margin under the slew limit, and the patch list grows
  those two drivers by name, from the sign-off command's report of run D3,
  whose layout run T15 rebuilt: on another layout it would name other
  cells, and no stage reads the sign-off command's own extraction.
- Routing again round a knot of violations took 17 to 29 of the nets
  round it in trials, despite the length hold (runs E4, E8, E9); the route
  of the changed nets left one violation in run D3, which the second stage
  routed round.
- Flat timing times its own extraction of the top, whose clock arrivals lie
  5 to 6 ps earlier than sign-off's, so its pick of the top's reference
  register can differ from sign-off's, which moved the passing bus's setup
  by up to 20 ps in a trial.
- The tree stage builds, balances and repairs its tree on the wire values
  of setRC.tcl, which put the registers' clocks 55.8 ps (median) after the
  routed extraction (run C1); only the parasitics it writes, the clock delay
  stage and the route stage's timing use the estimates that foretell
  extraction.
- The clock plans keep 3 ps of the 30 ps allowance for routing. Where a
  bank budget and a clock window cannot both hold, the window wins (197
  registers after routing in run D3), and the budget then rests on the
  padding and the swaps.
- The delay stage before routing reckons a capture register's use of the
  early side of its budget from its hold slack on the bank's views less
  flat timing's offset; after routing that reckoning read -44.4 ps where
  flat timing found -3.8 ps (run D3), so the stage pads more paths than
  need it (244). The first ECO stage reckons from the change of its own
  hold slack instead.
- The budget formulas of flat timing stand twice: in the check and in the
  fixes' procedures (flow/eco/budget_use.tcl); a change to one must be made
  in the other.
- A delay buffer's least delay (about 15 ps) leaves registers that need
  less without one.
- The clock limit at the bank pins covers registers, not clock gates, whose
  leads the budget check counts as data (design review, finding V4).
- The bank budget check times the bank's own extraction, not sign-off's,
  sets the budgets from the file without checking that the constraints set
  the same, leaves `scan_en` out by name, has two groups in the shift mode,
  shows only the worst path of each group, and has no self-test of an input
  hold budget. The budget reader accepts a negative greatest delay and does
  not check that the least is below the greatest.
- The slew repair after hold repair upsizes a driver only within its family
  and threshold.
- The drop split rests on its own solve of the strap grid, because the
  analysis writes no grid node voltages.
- `make bus-repeaters-selftest` cuts the load of a repeater that it names
  by the cells and net of layout R12 (`rebuffer1676` on `net1677`) in the
  final netlist and DEF. Release 1.4's layout has no such connection, so the
  cut changes nothing and the self-test stops with "the open cases no longer
  match the layout" (run on T15's build). `make signoff` does not run it.
  `make bus-repeaters` itself ran on that build.

## Using the repository

The test command is `make ci`. It checks the generated vectors, runs the unit
benches of the bank and the port units, the four-state check of the top, the
self-tests of the bench (the spent alloc credit, and the bus latency and reset
edge checks on 17 broken copies) and of the SLVT check, runs lock, design
rules, bench, coverage and mutants of both levels with the sign-off command,
takes the bank through synthesis, floorplan and placement, proves the placed
netlist equal to the RTL, runs the early sign-off checks of both levels, and
holds the placed bank to its floorplan and scan targets.

`make signoff` builds every level from a clean checkout to GDS: the bank as
released and its ECO, and the top laid out again on the ECO'd bank's views
with its fixes after routing (release 1.4, runs T15 and T15R, section Status). It then runs the sign-off command on signoff/clb_bank_eco.toml
and signoff/clb_top_eco.toml, and the project's own checks: the abstract left
as released, the floorplan and SLVT checks, the scan shift simulation through
every chain, the clock at the bank pins on the tree before routing
(`make tree-clock-check`), flat timing across both levels in both modes at
the slow and fast corners with 10% derate on every instance that has only a
typical view, the bank's slack against its budgets by pin group,
the passing bus bit for bit (`make pin-map-compare`), the four-state check
and the SPEF name check of the top's view session (`make
handoff-spef-selftest`),
each with its self-test. A self-test runs its check on a bad input and
passes only if the check refuses it for the expected reason; it then prints
one line that begins `selftest:` and quotes the refusal from the bad run's
log, so the check's own FAIL or Error lines of a bad run show only there.
`make signoff` runs every step, and ends by naming each step that failed and
whether signoff/pending lists it as a miss; it fails if any step failed.
`make signoff SIGNOFF_FLAGS=--release` holds both
levels to the sign-off command's release bars. A stage runs again only when
the content of its inputs changes, not their dates. Release 1.2 is built
from its own commit (see above). Other targets: `make bank-final`, `make
bank-views` and `make top-final` (the layouts before their fixes), `make
top-clock-delays` (the top's tree with its clock delays, before routing), `make
bank-eco-final` and `make top-eco-final` (after them), `make flat-timing`,
`make bank-budget-groups`, `make clock-stages` (the clock paths at every
bank pin group, stage by stage at both corners), `make top-paths` and `make
top-unit-map` (the placed top's worst paths by unit and its units drawn in
colour), `make ir-split` (the drop of the top's sign-off run split by layer,
with `make ir-split-selftest`), `make bus-repeaters` (the repeaters of each
bus from end to far end, with `make bus-repeaters-selftest`) and `make
model` (the protocol models, outside CI). The top's placement trials run
with `TOP_PIN_PLAN=placer` (release 1.2's bus order), `TOP_TAG_HOME=free`,
`TOP_MOUTH_ADJUST` or `TOP_MOUTH_BLOCK` in the environment, as the run record
names them.

`make handoff` collects the GDS, abstract LEF, Liberty at the slow, fast and
typical corners, netlist, SPEF, SDC of both modes and final database of each
level, all of the ECO'd layouts, under build/handoff/, and lists them in
build/handoff/MANIFEST.tsv with their sizes and the commit. It builds
whatever is missing first. The extraction rules hold one model, so each
level has one SPEF for all three corners. The bank's constraints come with
its budget file, which they read. `make handoff-selftest` shows that the
manifest refuses a missing or empty file.

Required tools: the sign-off command `signoff`, and the synthesis, place and
route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout,
ImageMagick (pictures), rumur (for the models) and Python 3. The ASAP7
platform of the OpenROAD flow scripts must be installed at
`$FLOW_HOME/platforms/asap7`.

## Documents

- doc/spec.rst: the specification (format, storage, operation, pipeline, floorplan, clocking, power)
- doc/interface.rst: every port and register, and the outcome where requests meet
- doc/design_review.rst: the review findings and the tests that cover them
- doc/protocol_model.rst: the protocol models and what they found
- doc/bus_plan.rst: every top-level bus, its registers, route, slack and latency
- doc/integration.rst: the integration notes: outline, pins, clocks, port budgets, power, scan, resets and hand-off
- doc/budgets.rst: the bank budgets by pin group, their derivation, the outside delays in all four placements, and what has checked them
- runs/: the table of runs and a record of each run that decided something
