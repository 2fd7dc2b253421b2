# Bolson-CLB

Bolson-CLB is the compressed line buffer of one GPU memory channel, in ASAP7 at
1.1 GHz. It sits between the L2 crossbar on its north edge and the DRAM
scheduler on its south edge, and keeps 2,048 frames of 256 bits in four
hardened bank partitions. Every 32-byte sector is stored with frequent-pattern
compression in one to eight 32-bit segments, so a frame holds up to four
sectors. Read hits spread over the banks are answered at one sector per cycle.
A 544-bit read-return bus of the neighbouring channel passes through the block
in exactly two cycles.

![Placed top level](doc/top_placed.png)

The picture shows the placed top level (run P3): bank rows A and B, the
central band with the eight tag SRAMs beside their banks, and the two port
strips.

## Targets and results

Each figure names the run that made it. Runs are described in
[runs/](runs/README.rst); `signoff` runs name their configuration.

| target | specification | measured | run |
| --- | --- | --- | --- |
| hit throughput, hits spread over banks | 1,000 sectors per 1,000 cycles | 1,000 | bench `+test=workload`, sign-off of `clb_bank` (run B1) |
| hit latency, request to response port register | at most 13 cycles | 12 | bench `+test=latency`, run B1 |
| passing-bus latency | exactly 2 cycles | 2 | bench `+test=passing`, run B1 |
| coverage of lines and branches | 90% | 99.6% and 98.4% of the top | `make function-top` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top), survivors listed in runs/; 30 of 30, 20 of 20 (bank) | `make function-top`, `make function-bank` |
| bank clock, slow corner, signed-off parasitics | 909 ps | setup +27.1 ps, hold +9.1 ps (fast) | run B1 |
| bank static IR drop | 0.5% | 0.26% | run B1 |
| bank DRC, LVS, routing | clean | clean | run B1 |
| top clock, slow corner, placed | 909 ps, WNS at least -45 ps | WNS +0.3 ps, TNS 0 | P3 |
| top clock after global route | 909 ps | WNS -23.7 ps, no overflow | G4 |
| top clock after the clock tree | 909 ps | setup -222.2 ps (slow), hold -40.6 ps (fast) | C1 (open) |
| bank size | 26,000 cells (estimate) | 13,873 cells after synthesis | S1, B1 |
| top size | 17,000 cells (estimate) | 38,565 cells, 17,329 registers after synthesis | P3 |
| bank utilization | 52% | 54.1% placed | P1 |
| SLVT share | at most 35% | 0% of 18,636 routed bank cells and of 65,379 placed top cells | `make check-vt` on B1 and the placement of G4 |
| top static IR drop | 1.5% | not run | |

Figures that rest on the fakeram views, which are typical only, are estimates.

## Status

Closed: the specification, the interface, the design review table, the
protocol models, the full RTL of both levels, the testbench with mutants and
coverage, the constraints of both modes, the bank partition, which is signed
off (`signoff run signoff/clb_bank.toml` gave SIGNOFF PASS, run B1), and both
levels placed at full size within 5% of the period.

Open: the top's clock tree (built, but its clock gates are clocked too early
for their enables), routing, GDS and whole sign-off run, flat timing
across the hierarchy, the bus plan and the budgets document, and the project's
own scan-shift and four-state checks. The top level, and so the design, is not
signed off.

## Using the repository

The test command is `make ci`. It checks the generated vectors, runs the unit
benches of the bank and the port units, runs lock, design rules, bench,
coverage and mutants of both levels with the sign-off command, takes the bank
through synthesis, floorplan and placement, proves the placed netlist equal to
the RTL, runs the early sign-off checks of both levels, and holds the placed
bank to its floorplan and scan targets.

Other targets: `make bank-final` takes the bank to its final DEF, netlist and
GDS and `make bank-views` writes its abstract and timing views; `make top-place`
and `make top-groute` place and globally route the top; `make model` runs the
protocol models, outside CI.

Required tools: the sign-off command `signoff`, and the synthesis, place and
route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout, rumur
(for the models) and Python 3. The ASAP7 platform of the OpenROAD flow scripts
must be installed at `$FLOW_HOME/platforms/asap7`.

## Documents

- doc/spec.rst: the specification (format, storage, operation, pipeline, floorplan, clocking, power)
- doc/interface.rst: every port and register, and the outcome where requests meet
- doc/design_review.rst: the review findings and the tests that cover them
- doc/protocol_model.rst: the protocol models and what they found
- doc/bus_plan.rst: every top-level bus, its registers, route, slack and latency
- doc/budgets.rst: the one set of bank budgets and what has checked it
- runs/: the table of runs and a record of each run that decided something
