Bus plan
========

This plan lists every bus of the top level with its width, the registers that
close it, its layers and its latency. The top routes signals on M2 to M7, and
the banks leave M7 to the top over their whole area. Each hop between a strip
and the band, or between the band and a bank row, is closed in one cycle by a
register at each end, with no station in between, because the bank rows leave
no room for one.

The slack column gives the worst slack of the paths to and from each bus
from flat timing of the routed top with the routed bank in all four places,
each with its extracted parasitics (``make flat-timing`` on the final layout
of run R12, after its ECO stage): setup at the slow corner and hold at the
fast corner, in the functional mode. Run T8, ``make signoff`` from a clean
checkout of release 1.0, rebuilt the same layout and gave the same flat
timing figures. The
SRAM views are typical only, so paths through the SRAMs are estimates.

Top buses
---------

=========================== ======= ================================ ================================ ==========================
bus                         bits    registers                        route                            slack (setup / hold), R12
=========================== ======= ================================ ================================ ==========================
L2 request                  339     skid buffer in the north strip,  north edge outside the middle     -0.2 / +5.0 ps
                                    tag stage in the band            fifth, M7 across bank row A
L2 response                 266     response register in the         the same, M7 across row A         +43.3 / +19.6 ps
                                    corridor, skid buffer in the
                                    north strip
scheduler miss              43      miss register in the band,       south edge, M7 across row B       +114.1 / +18.3 ps
                                    skid buffer in the south strip
scheduler fill              299     skid buffer in the south strip,  south edge, M7 across row B       +78.9 / +14.6 ps
                                    fill register in the band
scheduler eviction          293     load bus register in the band,   south edge, M7 across row B       +81.0 / +20.5 ps
                                    entries and port register in
                                    the south strip
bank command, each bank     316     command control register facing  band to the bank's pin edge       +110.4 / +77.5 ps
                                    the bank, data and mask register  on M5
                                    for each bank row
bank return, each bank      273     bank return register, response   bank pin edge to the band         +33.3 / +55.6 ps
                                    queue in the band
passing bus                 544     station one just inside the      middle fifth, M7 over the banks,  +27.7 / -9.1 ps
                                    band's south edge, station two   M3 and M5 in the channel
                                    just inside its north edge
AXI4-Lite                   98      slave at the band's west edge    west edge                          +530.0 / +13.8 ps
scan chains 8 to 39         64      one retiming flop each way at    west edge to each bank's pin      shift mode: +9,124 / +55.6 ps
                                    the top                          edge
=========================== ======= ================================ ================================ ==========================

From release 1.3 the passing bus's pins stand bit for bit: ``pass_out[i]``
leaves the north edge at the x and on the layer of ``pass_in[i]`` on the south
edge, bits rising from west to east across 84.30 to 123.92 um, on the 544
slots that the pin placer chooses for ``pass_in`` (the specification,
section Passing bus pins). The stations' registers stand in column with their
bits. The tag stage of the L2 request bus and the miss table's probe stand in
the band and the miss table's fill side in the south strip, so that the
scheduler miss and fill buses keep one registered crossing of row B each
(section Tag pipeline placement). The slack figures above are release 1.2's.

Repeaters
---------

``make bus-repeaters`` counts the repeaters of each bus in the final netlist
and DEF of layout R12: the buffers, inverters and delay cells on a bit's wire
between the bus's end (a port or a bank pin) and the first cell that is not
a repeater, followed forward from a driving end and backward from a
receiving one. Hold delay cells count as repeaters. "Most" is the largest
number on one bit, and the spacing is the mean Manhattan distance between
consecutive cells of a chain, from the end to its last repeater.

================================ ===== ========= ==== ==========
bus                              ends  repeaters most spacing
================================ ===== ========= ==== ==========
L2 request                       338   1,367     6    12.7 um
L2 response                      265   974       6    9.7 um
scheduler miss                   42    118       3    13.8 um
scheduler fill                   298   1,255     4    16.9 um
scheduler eviction               292   643       4    16.1 um
bank command, four banks         1,268 1,457     6    78.6 um
bank return, four banks          1,092 2,928     9    72.7 um
passing bus, into station one    544   1,970     7    36.0 um
passing bus, between stations    544   1,471     4    27.2 um
passing bus, out of station two  544   2,658     8    32.1 um
AXI4-Lite                        98    101       2    1.1 um
scan chains 8 to 39, ports       64    253       7    20.7 um
================================ ===== ========= ==== ==========

The count stops at the first logic cell, so repeaters behind the bus's first
gate inside the top are not counted, and a repeater that serves bits of two
buses counts in both.

The command and return buses of the four banks come to about 589 bits a bank,
within the specification's estimate of 600. No bus needs a feedthrough or a
repeater slot in the bank master: the top crosses the banks on M7, which the
partitions leave free, and repeaters for the passing bus stand in the band and
the channel between the bank columns.

Latency
-------

==================================================== =========== ================================
path                                                 cycles      measured by
==================================================== =========== ================================
read hit, request to response                        12          bench ``+test=latency``
passing bus                                          2           bench ``+test=passing``
L2 request port register to bank command register    5           bench ``+test=latency``
bank return to response port register                3           bench ``+test=latency``
miss accepted to ``sch_miss``                        8           bench ``+test=latency``
fill at ``sch_fill`` to the bank write, alone        14          bench ``+test=latency``
eviction claimed to ``sch_evict``                    11          bench ``+test=latency``
==================================================== =========== ================================

The bench prints each as a FIGURE line (``l2_request_cycles``,
``l2_response_cycles``, ``sch_miss_cycles``, ``sch_fill_cycles`` and
``sch_evict_cycles``) from a bus monitor that its own file list binds into the
top, so the sign-off command's runs of the bench, which may not reach inside
the design, do not record them. The first two must equal the read-hit
pipeline of the specification (edges 0 to 5 and 9 to 12) in every sample of
the uncontended run, or the run fails. The miss row counts, like the hit
latency, from the edge that accepts the request on ``l2_req`` to the edge that
loads the ``sch_miss`` port register. The fill took 36 cycles in the same run
when it queued behind other fills. The figures are from ``tb/run.sh
verilator`` at commit ``34e078f``.

One L2 request endpoint misses setup by 0.2 ps at the slow corner, and one
passing-bus input (``pass_in[26]`` to station one) misses hold by 9.1 ps at
the fast corner, both on paths from a port. Sign-off of the top alone read
that input's hold at +7.3 ps on layout R12c (run T6). The bank buses'
figures are the worst of the four copies.

A read hit without contention takes 12 edges with ``DECODE_WORDS`` = 8, one
edge inside the specification's limit of 13. The passing bus keeps exactly two
cycles, so its two stations are the only registers on it.
