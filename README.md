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

The picture shows the routed top level (run R11): the L2 strip at the north
edge, bank row A, the central band with the eight tag SRAMs beside their
banks, bank row B and the scheduler strip. Over the banks the top routes on
M7 alone.

The RTL is frozen at commit `71a335b`, with the outline: a die of 208.24 x
416.61 um (86,755 um2), twice as tall as wide, holding four bank partitions
of 96.12 x 115.02 um at 52% starting utilization. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it. Runs are described in
[runs/](runs/README.rst); `signoff` runs name their configuration.

| target | specification | measured | run |
| --- | --- | --- | --- |
| hit throughput, hits spread over banks | 1,000 sectors per 1,000 cycles | 1,000 | bench `+test=workload`, sign-off of `clb_top` (run T4) |
| hit latency, request to response port register | at most 13 cycles | 12 | bench `+test=latency`, run T4 |
| passing-bus latency | exactly 2 cycles | 2 | bench `+test=passing`, run T4 |
| coverage of lines and branches | 90% | 99.6% and 98.4% of the top | `make function-top` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top), survivors listed in runs/; 30 of 30, 20 of 20 (bank) | `make function-top`, `make function-bank` |
| bank clock, slow corner, signed-off parasitics | 909 ps | setup +27.1 ps, hold +9.1 ps (fast) | run B2 |
| bank static IR drop | 0.5% | 0.26% | run B2 |
| bank DRC, LVS, routing | clean | clean | run B2 |
| top clock, slow corner, extracted parasitics | 909 ps | setup -94.6 ps at 447 endpoints (open) | run T5 (R11 layout); -155.4 ps on the R1 layout (run T4) |
| top hold, both corners | 0 | +2.0 ps in sign-off; flat timing -11.4 ps (fast) at one passing-bus endpoint (open) | run T5, `make flat-timing` |
| top static IR drop | 1.5% | 1.56% VDD, 1.74% VSS | run T5; 2.60% and 2.43% on the R1 grid (run T4) |
| top slew, capacitance, fanout | within limits | 630 pins over the slew limit, all on scan-enable pins of gate copies (open) | run T5 |
| top DRC, LVS, routing | clean | router: 0 violations (run R11); sign-off DRC and LVS clean on the R1 layout, not run on R11 | run R11, T4 |
| top clock tree | gates within about 60 ps of their registers | registers at 541 ps (slow, mean), gates at most 70.9 ps ahead, none over 100 ps | run R11 |
| top hold cells | few on scan inputs | 7,049 after global route (2,063 on scan inputs), against 24,317 | runs R11, R1 |
| flat timing, both levels | 909 ps | inside banks +35.6 ps, across boundaries +5.5 ps, top -109.5 ps (slow setup); top hold -11.4 ps (fast, one endpoint) | `make flat-timing`, run R11 |
| bank size | 26,000 cells (estimate) | 13,873 cells after synthesis | S1, B1 |
| top size | 17,000 cells (estimate) | 38,800 cells after synthesis, 17,409 of them registers; 72,320 placed with tree, hold and repair cells | F1, R11 |
| whole design | about 121,000 cells as placed | 146,864 placed (four banks of 18,636 and the top) | B2, R11 |
| bank utilization | 52% | 54.1% placed | P1, `make check-floorplan` |
| SLVT share | at most 35% | 0% of the routed bank's 18,636 and the routed top's 72,320 cells | `make check-vt`, runs B2, R11 |
| scan chains | 8 a bank, 8 at the top | 40 chains, 28,517 flops, each shifted through, the top's ordered by clock leaf | `make scan-shift-top`, run R11 |
| outline | twice as tall as wide | 208.24 x 416.61 um | F1 |

Figures that rest on the fakeram views, which are typical only, are estimates.

## Status

Closed: the specification, the interface, the design review table (with a
third review of the clock tree and power grid), the protocol models, the full
RTL of both levels (frozen), the testbench with mutants and coverage and a
monitor that measures every bus's latency, the constraints of both modes, and
the bank partition, which is signed off (`signoff run signoff/clb_bank.toml`
gave SIGNOFF PASS, run B2).

The top was rebuilt with a designed clock tree (gate copies beside their
registers, a bank branch sharing its trunk with the register tree, scan
chains ordered by clock leaf) and a power grid sized by calculation (an M7
strap pair on each bank column's centre line, M8 at 10.8 um). The new layout
(run R11) routes with no router violation and gives setup -94.6 ps at 447
endpoints at the slow corner in sign-off, against -155.4 ps for the old tree, a static drop of
1.56% (VDD) and 1.74% (VSS) against 2.60% and 2.43%, and 72,320 placed
cells against 89,183. Only `slack`, `electrical` and `ir` of the sign-off
command were run on it (run T5); a whole sign-off run of the new layout has
not been made yet.

Open, and listed in signoff/pending: setup at the slow corner, on the tag
stage's control and gate enables, which wait for the tag compares; slew on
the scan-enable pins of the gate copies, which hang on their gate's scan
enable net without buffers; the static drop at the mouth of the channel
between the bank columns, beside the passing bus's north station; the L2
request and response port paths and one passing-bus hold endpoint in flat
timing; and the bank budgets, which are not yet set by pin group. The passing
bus's bit order differs between its south and north edges
(doc/integration.rst), so abutting channels do not meet bit for bit. The top
level, and so the design, is not signed off.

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
its GDS), `make flat-timing` and `make model` (the protocol models, outside
CI).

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
- doc/budgets.rst: the one set of bank budgets and what has checked it
- runs/: the table of runs and a record of each run that decided something
