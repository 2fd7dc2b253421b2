P1: first placement of the bank
===============================

The bank master was floorplanned at 96.12 x 115.02 um with its eight data SRAMs
in two groups of two mirrored columns at the north edge and every signal pin
on the south edge. After the scan swap, global placement, chain stitching and
repair, the slow-corner timing with an ideal clock was:

================================ ==========
figure                           value
================================ ==========
setup WNS                        +30.4 ps
setup TNS                        0
hold WNS (ideal clock)           +20.4 ps
standard cells                   15,619
taps and end caps                1,646
utilization over the rows        54.1%
LVT / RVT / SLVT cells           1,695 / 15,570 / 0
chains                           8 of 347 or 348 flops
================================ ==========

The worst path runs from the encoder's length register to an SRAM write-data
pin (+30.4 ps), and the next from the encoder's prefix register to its length
(+36.3 ps). Before synthesis was given a late derate 5% above the layout's,
the decoder's prefix sum missed by 24.1 ps. These two adder chains are the
paths to watch.

Not run: clock tree, hold repair, routing, the fast corner and power.
