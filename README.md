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

The picture shows the routed top level (layout R12, rebuilt by run T8): the
L2 strip at the north edge, bank row A, the central band with the eight tag
SRAMs beside their banks, bank row B and the scheduler strip. Over the banks
the top routes on M7 alone.

The RTL is frozen at commit `71a335b`, with the outline: a die of 208.24 x
416.61 um (86,755 um2), twice as tall as wide, holding four bank partitions
of 96.12 x 115.02 um at 52% starting utilization. Later RTL changes need a
reason from a report, a review or a failing test.

Release 1.0 is commit `fad356c`. `make signoff` from a clean checkout of it
(run T8) rebuilt both levels and gave SIGNOFF PASS from the sign-off command
at `clb_bank` and at `clb_top`. One of the project's own checks, flat timing
across both levels, fails, and two items stay open in signoff/pending, so
the design is not signed off. See Status below. `make handoff` from a clean
checkout of the same commit built the 20 hand-off files of both levels, and
laid out the same top, byte for byte in its DEF and netlist.

## Targets and results

Each figure names the run that made it. Runs are described in
[runs/](runs/README.rst). Run T8 is `make signoff` from a clean checkout of
commit `fad356c`. It rebuilt layout R12, which was first built stage by stage
with the same scripts (commit `3e06840`) and signed off in run T7, and
repeated T7's figures to the last digit.

| target | specification | measured | run |
| --- | --- | --- | --- |
| hit throughput, hits spread over banks | 1,000 sectors per 1,000 cycles | 1,000 | bench `+test=workload`, sign-off of `clb_top` (run T8) |
| hit latency, request to response port register | at most 13 cycles | 12 | bench `+test=latency`, run T8 |
| passing-bus latency | exactly 2 cycles | 2 | bench `+test=passing`, run T8 |
| coverage of lines and branches | 90% | 99.6% and 98.4% of the top | `make function-top` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top), survivors listed in runs/; 30 of 30, 20 of 20 (bank) | `make function-top`, `make function-bank` |
| bank clock, slow corner, signed-off parasitics | 909 ps | setup +27.1 ps, hold +9.1 ps (fast) | runs B2, T8 |
| bank static IR drop | 0.5% | 0.26% | runs B2, T8 |
| bank DRC, LVS, routing | clean | clean | runs B2, T8 |
| top clock, slow corner, extracted parasitics | 909 ps | setup +9.9 ps; -94.6 ps on layout R11 (run T5) | runs T7, T8 (layout R12) |
| top hold, both corners | 0 | +6.4 ps (fast) in sign-off; flat timing -9.1 ps (fast) at one passing-bus input (open) | run T8, its `make flat-timing` |
| top static IR drop | 1.5% | 1.21% VDD, 1.21% VSS; 1.56% and 1.74% on layout R11 (run T5) | runs T7, T8 |
| top slew, capacitance, fanout | within limits | within limits; 630 test enable pins over the slew limit on layout R11 (run T5) | runs T7, T8 |
| top DRC, LVS, routing | clean | clean (DRC on the 177 windows that the sign-off command draws) | runs T7, T8 |
| top clock tree | gates within about 60 ps of their registers | registers at 539 ps (slow, mean, sign-off's extraction; 515 to 563 ps), gates at most 57.9 ps ahead at the tree stage | runs R12, T7 |
| top hold cells | few on scan inputs | 6,338 after global route (1,286 on scan inputs), against 24,317 on layout R1 | runs R12, R1 |
| flat timing, both levels | 909 ps | inside banks +35.6 ps, across boundaries +33.3 ps, top -0.2 ps at one L2 request endpoint (slow setup); top hold -9.1 ps (fast, one endpoint) | run T8, its `make flat-timing` |
| bank size | 26,000 cells (estimate) | 13,873 cells after synthesis | S1, B1 |
| top size | 17,000 cells (estimate) | 38,800 cells after synthesis, 17,409 of them registers; 72,463 placed with tree, hold and repair cells | F1, R12 |
| whole design | about 121,000 cells as placed | 147,007 placed (four banks of 18,636 and the top) | B2, R12 |
| bank utilization | 52% | 54.1% placed | P1, `make check-floorplan` |
| SLVT share | at most 35% | 0% of the routed bank's 18,636 cells, 2.7% (1,929) of the routed top's 72,463 | `make check-vt`, runs B2, R12 |
| scan chains | 8 a bank, 8 at the top | 40 chains, 28,517 flops, each shifted through, the top's ordered by clock leaf | run T8, its `make scan-shift-top` |
| outline | twice as tall as wide | 208.24 x 416.61 um | F1 |

Figures that rest on the fakeram views, which are typical only, are estimates.

## Status

Closed: the specification, the interface, the design review table (with a
third review of the clock tree and power grid), the protocol models, the full
RTL of both levels (frozen), the testbench with mutants and coverage and a
monitor that measures every bus's latency, the constraints of both modes, and
the bank partition, which is signed off (`signoff run signoff/clb_bank.toml`
gave SIGNOFF PASS in run B2 and again in run T8).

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

Open, and listed in signoff/pending with the attempts made on each:

| item | best figure | cause |
| --- | --- | --- |
| flat timing across both levels | top setup -0.2 ps at one L2 request endpoint, hold -9.1 ps at `pass_in[26]` (fast), L2 and scheduler port registers spread 35.6 and 32.2 ps against 30, top registers up to 45.1 ps from a bank's at its pins against 30 (run T8) | the tree's skew within the band and the strips (about 50 ps), and the passing bus's south station clocked 61 ps after the register that its input budget counts from (fast corner); balancing the port registers met the spreads (R14d) but no ECO stage after it closed the top (R14d to R14i) |
| bank budgets by pin group | the bank's constraints hold single budgets, which the top exceeds in every group; budgets by pin group hold everywhere but return data, which R12's bank misses by 33.1 ps | a bank laid out to the new budgets moves the top's placement, which then did not route (B3, B4, R14); on R12's routed top the new bank's views left the outside delays over the new budgets in four pin groups of the banks (R15) |

The passing bus's bit order differs between its south and north edges
(doc/integration.rst), so abutting channels do not meet bit for bit; a
floorplan that orders them bit for bit placed at -161.9 ps (trial PM1) and
was not taken further. The design is not signed off while the project's own
checks fail, and `signoff run --release` was not run.

Known weaknesses of the project's own scripts and flow: `make ir-split`
fails on run T7, whose worst VSS bank node its single path sums to 13.2%
under the voltage file (the cell nodes split within 5%); `make
bank-budget-groups` reports each group's slack and judges nothing, and was
not run on a bad input; `make bus-repeaters` counts repeaters only up to a
bus's first logic cell. The ECO stage's last threshold swap times the
estimated wires, not the extraction it makes (the timer keeps estimates
until parasitics are read back), and may turn BUFx2 buffers into SLVT delay
cells of the same area; layout R12 passed sign-off with it, but on another
route it left a path at -105.2 ps (run R14d). In run T8 the bank was
synthesized and placed a second time, after the sign-off runs, because file
dates in the checkout had changed while it ran; a clean clone of the same
commit gave the same placed DEF, byte for byte.

## Using the repository

The test command is `make ci`. It checks the generated vectors, runs the unit
benches of the bank and the port units, the four-state check of the top, the
self-tests of the bench (the spent alloc credit, and the bus latency and reset
edge checks on 17 broken copies) and of the SLVT check, runs lock, design
rules, bench, coverage and mutants of both levels with the sign-off command,
takes the bank through synthesis, floorplan and placement, proves the placed
netlist equal to the RTL, runs the early sign-off checks of both levels, and
holds the placed bank to its floorplan and scan targets.

`make signoff` builds every level from a clean checkout to GDS, runs the
sign-off command on the bank and then the top, and runs the project's own
checks: the floorplan and SLVT checks, the scan shift simulation through
every chain, flat timing across both levels in both modes at the slow and
fast corners, and the four-state check, each with its self-test. Other
targets: `make bank-final`, `make bank-views`, `make top-final` (the top to
its GDS), `make flat-timing`, `make ir-split` (the drop of a sign-off run
split by layer), `make bank-budget-groups` (the routed bank's slack against
budgets by pin group), `make bus-repeaters` (the repeaters of each bus in
the final layout) and `make model` (the protocol models, outside CI).

`make handoff` collects the GDS, abstract LEF, Liberty at the slow, fast and
typical corners, netlist, SPEF, SDC of both modes and final database of each
level under build/handoff/, and lists them in build/handoff/MANIFEST.tsv with
their sizes and the commit. It builds whatever is missing first. The
extraction rules hold one model, so each level has one SPEF for all three
corners. If your checkout is newer than the layouts, `make handoff-reuse`
takes them as they stand instead of laying both levels out again. `make
handoff-selftest` shows that the manifest refuses a missing or empty file.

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
- doc/budgets.rst: the bank budgets, the outside delays by pin group in all four placements, and what has checked them
- runs/: the table of runs and a record of each run that decided something
