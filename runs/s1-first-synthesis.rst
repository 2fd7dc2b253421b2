S1 and S2: first synthesis of both levels
=========================================

Both levels were synthesized at full size from the first complete RTL, with
the slow-corner libraries, LVT and RVT, and every register kept under its RTL
name.

======================== ============ ============
figure                   clb_bank     clb_top
======================== ============ ============
cells                    13,928       34,971
registers                2,777        14,714
clock gates              15           \-
cell area (um2)          1,870.7      17,331.3
estimated WNS (ps)       0            -37.8
======================== ============ ============

The bank was also synthesized with ``DECODE_WORDS`` = 4, which gave 12,965
cells. The specification's estimate is 26,000 cells a bank, so 8 words a cycle
is the setting nearest to it, and it stays the default. Nothing was added to
reach the estimate.

The top is far above its estimate of 17,000 cells. Its registers alone are
14,714 against the plan's 6,600 flops: the response queues hold 4,224 bits
(four slots of 264 bits in each of four banks), the grow registers 1,024, the
miss table about 2,030 and the tag pipeline about 1,870. Every one serves a
function of the specification, so the figure stands as it is and the top's
band is sized from it (finding R10 of the design review). The top's planned
size in the limits is 34,000 cells, and synthesis may hold 1.5 times that.

The top's estimate missed the clock by 51 ps on the path from the registered
reset to ``l2_rsp_valid``, because the masking gate sat behind the reset's whole
fanout tree. The ports now have a reset register of their own.
