P3 and G3: placement and global route of the re-pipelined top
=============================================================

After run P2 every hop between a strip and the band got a register: a
band-side copy of the eviction buffer's sectors, one fill register in the
band serving both the response and alloc, the write merge and write buffers
in the band, registered misses and inserts, a tag row register beside each
side's SRAMs, a response register in the corridor, a reset copy in each port
unit and retiming flops on the bank chains. The hit
latency grew from 10 to 12 edges. A second round took the tag stage's
reservation counts and locks from its edge 2 register, moved the reset pin
to the south end of its span with the south copy beside it, set the
passing-bus stations just inside the band's edges, ended the top's chains
at their ports, and added a setup repair at the end of placement.

========================= ============ ============= =============
figure                    P2           after round 1 P3 (round 2)
========================= ============ ============= =============
placed setup WNS          -604.0 ps    -164.8 ps     +0.3 ps
placed setup TNS          -144.4 ns    -5.6 ns       0
global-route setup WNS    -710.6 ps    -222.1 ps     -94.1 ps
global-route setup TNS    -301.4 ns    -23.4 ns      -0.6 ns
global-route overflow     14,412       0             192
registers (synthesis)     14,715       17,329        \-
========================= ============ ============= =============

Placement now meets the slow corner with scan flops, clock gates, 5% OCV
and 30 ps of uncertainty. Placements moved by tens of picoseconds between
runs on unrelated changes, and two runs without the final setup repair
placed at -443.5 and -1,128.6 ps with ``fill_merge`` paths worst, so the
repair is part of the flow.

Global route is not closed. The worst estimated paths after it are the
eviction table's load address (-94.1 ps), a bank chain's output register
(``scan_out[31]``, -74.4 ps), ``pass_out[197]`` (-69.1 ps) and the tag stage's
compare copy (-54.5 ps). The overflow sits in the north strip on M2, M4 and
M6 (117 tracks) and over bank row B on M7 (44). A repair stage after global
route with incremental rerouting is the next step; it was not run.
