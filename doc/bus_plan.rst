Bus plan
========

This plan lists every bus of the top level with its width, the registers that
close it, its layers and its latency. The top routes signals on M2 to M7, and
the banks leave M7 to the top over their whole area. Each hop between a strip
and the band, or between the band and a bank row, is closed in one cycle by a
register at each end, with no station in between, because the bank rows leave
no room for one.

Worst slack from flat timing with extracted parasitics is not available yet:
the top is placed and globally routed but not routed, and flat timing across
the hierarchy has not been run. The slack column gives the placed estimate of
run P3 (slow corner, ideal clock, the bank by its timing view), which is an
estimate.

Top buses
---------

=========================== ======= ================================ ================================ =======================
bus                         bits    registers                        route                            placed slack (run P3)
=========================== ======= ================================ ================================ =======================
L2 request                  339     skid buffer in the north strip,  north edge outside the middle     ``l2_req_valid`` +100.8 ps
                                    tag stage in the band            fifth, M7 across bank row A
L2 response                 266     response register in the         the same, M7 across row A         ``l2_rsp_valid`` +166.4 ps
                                    corridor, skid buffer in the
                                    north strip
scheduler miss              43      miss register in the band,       south edge, M7 across row B       met
                                    skid buffer in the south strip
scheduler fill              299     skid buffer in the south strip,  south edge, M7 across row B       met
                                    fill register in the band
scheduler eviction          293     load bus register in the band,   south edge, M7 across row B       ``sch_evict_valid`` +294.5 ps
                                    entries and port register in
                                    the south strip
bank command, each bank     316     command control register facing  band to the bank's pin edge       met
                                    the bank, data and mask register  on M5
                                    for each bank row
bank return, each bank      273     bank return register, response   bank pin edge to the band         met
                                    queue in the band
passing bus                 544     station one just inside the      middle fifth, M7 over the banks,  worst ``pass_out`` +74.0 ps
                                    band's south edge, station two   M3 and M5 in the channel
                                    just inside its north edge
AXI4-Lite                   98      slave at the band's west edge    west edge                          met
scan chains 8 to 39         64      one retiming flop each way at    west edge to each bank's pin      worst ``scan_out`` +0.3 ps
                                    the top                          edge
=========================== ======= ================================ ================================ =======================

The command and return buses of the four banks come to about 589 bits a bank,
within the specification's estimate of 600. No bus needs a feedthrough or a
repeater slot in the bank master: the top crosses the banks on M7, which the
partitions leave free, and repeaters for the passing bus stand in the band and
the channel between the bank columns.

Latency
-------

============================== =========== ================================
path                           cycles      measured by
============================== =========== ================================
read hit, request to response  12          bench ``+test=latency``
passing bus                    2           bench ``+test=passing``
============================== =========== ================================

A read hit without contention takes 12 edges with ``DECODE_WORDS`` = 8, one
edge inside the specification's limit of 13. The passing bus keeps exactly two
cycles, so its two stations are the only registers on it.
