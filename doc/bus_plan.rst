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
each with its extracted parasitics and with 10% derate on every SRAM: setup
at the slow corner and hold at the fast corner, in the functional mode. The
figures are release 1.4's, from ``make flat-timing`` in run T15, ``make
signoff`` from a clean checkout of release 1.4. The SRAM views are typical
only, so paths through the SRAMs are estimates.

Top buses
---------

=========================== ======= ================================ ================================ ==========================
bus                         bits    registers                        route                            slack (setup / hold), T15
=========================== ======= ================================ ================================ ==========================
L2 request                  339     skid buffer in the north strip,  north edge outside the middle     +5.1 / +22.5 ps
                                    tag stage in the band            fifth, M7 across bank row A
L2 response                 266     response register in the         the same, M7 across row A         +43.4 / +24.8 ps
                                    corridor, skid buffer in the
                                    north strip
scheduler miss              43      miss register in the band,       south edge, M7 across row B       +121.6 / +37.7 ps
                                    skid buffer in the south strip
scheduler fill              299     skid buffer in the south strip,  south edge, M7 across row B       +104.8 / +20.7 ps
                                    fill register in the band
scheduler eviction          293     load bus register in the band,   south edge, M7 across row B       +53.7 / +24.0 ps
                                    entries and port register in
                                    the south strip
bank command, each bank     316     command control register facing  band to the bank's pin edge       +76.5 / +54.8 ps
                                    the bank, data and mask register  on M5
                                    for each bank row
bank return, each bank      273     bank return register, response   bank pin edge to the band         +32.7 / +37.1 ps
                                    queue in the band
passing bus                 544     station one just inside the      middle fifth, M7 over the banks,  +29.9 / +19.2 ps
                                    band's south edge, station two   M3 and M5 in the channel
                                    just inside its north edge
AXI4-Lite                   98      slave at the band's west edge    west edge                          +525.1 / +16.8 ps
scan chains 8 to 39         64      one retiming flop each way at    west edge to each bank's pin      not measured on release 1.4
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
(section Tag pipeline placement). Flat timing reports no group for the scan
ports, so their row has no figure for release 1.4.

Repeaters
---------

``make bus-repeaters`` counts the repeaters of each bus in the final netlist
and DEF. It follows every bit from the bus's end (a port, a bank pin, or a
register of station one for the bits between the stations) to its far ends
(registers, bank pins, SRAM pins, ports and tie cells), forward from a
driving end and backward from a receiving one, through buffers, inverters
and delay cells, which it counts as repeaters, hold delay cells among them,
and through logic cells, which it counts apart. "Most" is the largest number
of repeaters on one segment between logic cells and on one bit from its end
to a far end, and the wire is the routed length of every net that the bits
pass, in um. The figures are release 1.4's: ``make bus-repeaters`` on the
build of run T15, with the script of commit ``93ec44d``.

================================ ===== ========= ===== ======= ======= =======
bus                              ends  repeaters logic most on most on wire
                                                 cells segment bit     (um)
================================ ===== ========= ===== ======= ======= =======
L2 request                       338   2,133     670   7       7       15,347
L2 response                      265   550       1     3       4       11,030
scheduler miss                   42    89        1     3       3       2,313
scheduler fill                   298   1,452     600   4       6       19,127
scheduler eviction               292   625       1     3       3       12,542
bank command, four banks         1,268 1,533     0     8       8       84,850
bank return, four banks          1,092 3,166     674   9       12      199,303
passing bus, into station one    544   1,778     0     7       7       102,797
passing bus, between stations    544   1,437     0     6       6       77,717
passing bus, out of station two  544   2,965     0     7       7       105,338
AXI4-Lite                        98    121       16    5       5       752
scan chains 8 to 39, ports       64    180       0     5       5       3,805
================================ ===== ========= ===== ======= ======= =======

Ends that the design leaves unconnected are counted as far ends of their
own: five bits of ``l2_req_addr``, four bank outputs and 37 AXI4-Lite bits.
A repeater or a net that serves bits of two buses counts in both.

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
verilator`` at commit ``34e078f``, on release 1.2's RTL, and were not measured
again on the RTL of releases 1.3 and 1.4. On release 1.4 the sign-off
command's runs of the bench give the read hit as 12 cycles and the passing
bus as 2 (run T15R).

No path of a bus misses in release 1.4's flat timing. The least margins are
+5.1 ps of setup on the L2 request bus and +16.8 ps of hold on the AXI4-Lite
bus. The bank buses' figures are the worst of the four copies.

A read hit without contention takes 12 edges with ``DECODE_WORDS`` = 8, one
edge inside the specification's limit of 13. The passing bus keeps exactly two
cycles, so its two stations are the only registers on it.
