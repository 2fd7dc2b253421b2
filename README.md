# Bolson-CLB

Bolson-CLB is the compressed line buffer of one GPU memory channel, in ASAP7 at
1.1 GHz. It sits between the L2 crossbar on its north edge and the DRAM
scheduler on its south edge, and keeps 2,048 frames of 256 bits in four
hardened bank partitions. Every 32-byte sector is stored with frequent-pattern
compression in one to eight 32-bit segments, so a frame holds up to four
sectors. Read hits spread over the banks are answered at one sector per cycle.
A 544-bit read-return bus of the neighbouring channel passes through the block
in exactly two cycles.

![Placed bank partition](doc/bank_placed.png)

The picture shows the placed bank master (run P1): eight data SRAMs in mirrored
pairs at the far edge, the logic and every pin toward the central band.

## Targets and results

Each figure names the run that made it. Runs are described in [runs/](runs/README.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| hit throughput, hits spread over banks | 1,000 sectors per 1,000 cycles | 1,000 | bench `+test=workload` on the RTL, sign-off bench check |
| hit latency, request to response port register | at most 13 cycles | 10 | bench `+test=latency` |
| passing-bus latency | exactly 2 cycles | 2 | bench `+test=passing` |
| bench runs | all pass | 10 of 10 | `make function-top` |
| line and branch coverage | 90% | passed | sign-off coverage check on the top |
| mutants caught | 26 of 30, 14 of 20 in control | passed, 4 survivors listed | sign-off mutant check on the top |
| bank clock, slow corner, placed | 909 ps | WNS +30.4 ps, TNS 0 (ideal clock) | P1 |
| top clock, slow corner, placed | 909 ps, WNS at least -45 ps | open | see runs/ |
| bank size | 26,000 cells (estimate) | 13,928 cells after synthesis | S1 |
| top size | 17,000 cells (estimate) | 34,971 cells after synthesis | S2 |
| bank utilization | 52% | 54.1% placed | P1 |
| SLVT share | at most 35% | 0% in the bank | P1 |
| static IR drop | 0.5% bank, 1.5% top | not run | |

Figures that rest on the fakeram views (typical only) are estimates.

## Status

Closed: the specification, the interface, the design review table, the full
RTL of both levels, the testbench with mutants and coverage, the constraints of
both modes, and the bank flow through placement with its checks in CI.

Open: the top's placement timing, clock trees, routing, GDS and the whole
sign-off run of each level, the bus plan and the budgets document. Nothing is
signed off yet. Open sign-off items stand in `signoff/pending`.

## Using the repository

The test command is `make ci`. It checks the generated vectors, runs the unit
benches of the bank and the port units, runs lock, design rules, bench,
coverage and mutants of both levels with the sign-off command, takes the bank
through synthesis, floorplan and placement, proves the placed netlist equal to
the RTL, runs the early sign-off checks of both levels, and holds the placed
bank to its floorplan and scan targets.

`make model` runs the protocol models, outside CI.

Required tools: the sign-off command `signoff`, synthesis, place and route,
simulation and equivalence tools as listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and Python 3. The ASAP7 platform of the OpenROAD flow
scripts must be installed at `$FLOW_HOME/platforms/asap7`.

## Documents

- doc/spec.rst: the specification (format, storage, operation, pipeline, floorplan, clocking)
- doc/interface.rst: every port and register, and the outcome where requests meet
- doc/design_review.rst: the review findings and the tests that cover them
- doc/protocol_model.rst: the protocol models and what they found
- runs/: the table of runs and a record of each run that decided something
