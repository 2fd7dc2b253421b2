G4 and C1: the top's clean global route and its first clock tree
=================================================================

Run G3 counted 192 tracks over capacity by region, but the router's own
report held 10,175 overflowing gcell edges, most of them in a strip about
26 um wide on either side of the channel between the bank columns, in both
bank rows. Placement repair had put about 1,900 repeaters into each 12 um
channel, whose rows were only softly blocked. Over the banks the top has only
M7, which runs north to south, so the router reached those repeaters' pins
sideways on M2, M4 and M6 over the banks, where those layers have no tracks.
The channels now have no rows and a hard placement blockage, so they carry
wires only, as the floorplan intends. The global route stage now stops on the
router's own count of overflowing edges.

========================= ============== ==============
figure                    G3             G4
========================= ============== ==============
overflow, region tally    192            0
overflow, router's edges  10,175         0
placed WNS, slow          +0.3 ps        +4.8 ps
global-route WNS, slow    -94.1 ps       -23.7 ps
global-route TNS, slow    -596.7 ps      -71.4 ps
wire length               1,699,785 um   1,596,101 um
========================= ============== ==============

Repair after global route, inside incremental routing, made timing worse in
every trial (-82.5, -48.6 and -56.5 ps), because before the clock tree it
times the clock gates' enables against latency that the tree will add. It
is not in the flow.

Run C1 built the top's clock tree: the tag SRAMs on the register tree, each
beside a BUFx12f fed like its best-timed neighbouring leaf, the banks as sinks
whose 282 ps of internal latency the tree builder takes from their views, and
``axil_clk`` balanced to ``clk`` at the crossing registers (615.5 against
612.3 ps). Timing did not close:

=================== ============ ============ ============ ============
stage               slow setup   slow hold    fast setup   fast hold
=================== ============ ============ ============ ============
tree built          -346.4 ps    -103.5 ps    +135.4 ps    -52.8 ps
after repair        -222.2 ps    -12.2 ps     +103.6 ps    -40.6 ps
=================== ============ ============ ============ ============

Every worst setup path ends on a clock gate's enable. The clock reaches the
gates about 264 ps before the last register, so each gate is clocked about
300 ps before the registers that feed its enable, and hold repair added
14,475 buffers. Cloning gates, useful skew and a looser skew bound did not
help. The next step is to place the clock gates late in the tree, or to give
each gate's enable path a budget.

Not run: detailed routing, equivalence after the tree, and IR drop of the
new clock buffers.
