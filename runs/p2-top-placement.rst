P2 and G2: first placement and global route of the top
======================================================

The top was floorplanned at 208.24 x 416.61 um from the placed bank master:
two banks of 96.12 um and a channel of 11.976 um set the width, and the height
is twice the width. The band came out 144.72 um tall and the south strip
29.97 um. The strip was first 15.12 um (75% full) and then 20.25 um (50,198
overflow at global route) before it reached this height. The bank was read
as its abstract and a slow-corner timing view of the placed bank, and the tag
SRAMs by their typical-only views, so every slack here is an estimate.

=========================== ============= ============
figure                      placement     global route
=========================== ============= ============
setup WNS                   -604.0 ps     -710.6 ps
setup TNS                   -144.4 ns     -301.4 ns
hold WNS (ideal clock)      +22.5 ps      +22.6 ps
overflow                    \-            14,412
buffers added               29,296        \-
=========================== ============= ============

Use of the routing tracks by region at global route:

=================== ====== ========
region              used   overflow
=================== ====== ========
band, west          52.1%  0
corridor            61.2%  0
band, east          53.4%  0
north strip         32.8%  0
over bank row A     32.8%  0
over bank row B     57.1%  3,070
south strip         59.6%  11,342
=================== ====== ========

The band routes, so the fix of finding R9 holds there. The congestion moved
to the south strip and to row B, which 2,950 nets cross against 1,184 across
row A. The worst paths all cross between a strip and the band in one cycle:

======================================================== =======
path                                                     slack
======================================================== =======
tag stage head to the credit and lock registers, through the eviction buffer's addresses in the south strip   -604 ps
fill merge state to the eviction buffer entries          -377 ps
miss table send order to the miss port register          -350 ps
miss table entry addresses to the fill match             -320 ps
response queues to the response port register            -266 ps
tag SRAM read data to the lookup result                  -236 ps
port reset register to the port valids and readies       -193 ps
======================================================== =======

The handshake paths of finding R11 meet on the input side (``l2_rsp_ready``
+177 ps at global route) except ``sch_fill_valid`` (-192 ps), and miss on the
output side through the single port reset register. The chains of the east
banks cross about 325 um between the west-edge scan ports and the banks and
miss their functional budgets (bank 1's ``scan_out`` -217 ps).

The fix is in the RTL: registers on each hop between a strip and the band,
a band-side copy of the eviction buffer's sectors, one port reset register
in each strip, and retiming flops on the bank chains at the top.

Not run: clock tree, hold repair, detailed routing, DRC, IR drop, and
equivalence of the placed top.
