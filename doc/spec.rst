Bolson-CLB specification
========================

Bolson-CLB is the compressed line buffer of one GPU memory channel. It sits
between the L2 crossbar on its north edge and the DRAM scheduler on its south
edge and holds 2,048 frames of 256 bits in four bank partitions. Every 32-byte
sector is stored with frequent-pattern compression, so a frame of eight 32-bit
segments can hold up to four sectors. The block runs at 1.1 GHz (``clk``,
909 ps) in ASAP7 and answers one hit per cycle when hits are spread across the
banks. A register port on AXI4-Lite (``axil_clk``, 550 MHz) controls it.

The port-level behaviour that a user or a testbench sees is specified in the
Bolson-CLB interface document. This document describes how the block works
inside, so that you can read the RTL, the constraints and the layout against it.

Sector format
-------------

A sector is eight 32-bit words (word ``i`` is ``data[32i+31:32i]``). Every word
gets a 3-bit prefix. When several patterns fit a word, the lowest prefix wins.

====== ========================================================= ====== ==========================
prefix pattern                                                    field  field contents
====== ========================================================= ====== ==========================
000    zero word                                                  0      none
001    4-bit value, sign-extended                                 4      ``w[3:0]``
010    byte, sign-extended                                        8      ``w[7:0]``
011    halfword, sign-extended                                    16     ``w[15:0]``
100    halfword padded with a zero low halfword                   16     ``w[31:16]``
101    two halfwords, each a sign-extended byte                   16     ``{w[23:16], w[7:0]}``
110    one byte repeated four times                               8      ``w[7:0]``
111    uncompressed word                                          32     ``w``
====== ========================================================= ====== ==========================

A run of zero words is a run of ``000`` prefixes, because the header holds one
prefix per word. The compressed sector is a bit string. Bits 23 to 0 are the
header, with the prefix of word ``i`` in bits ``3i+2`` to ``3i``. The fields of
words 0 to 7 follow from bit 24 upward, each least significant bit first. The
string has ``T = 24 + sum of field widths`` bits and takes
``L = ceil(T / 32)`` segments. Unused bits of the last segment are zero.

A sector with ``T`` above 224 bits is stored raw in eight segments, with word
``j`` in segment ``j`` and no header. Length 8 therefore means raw, and no other
flag exists. A sector of exactly 224 bits is still compressed, in seven
segments. Every field and the header are whole multiples of four bits, so the
next possible size, 228 bits, is stored raw.

The rules follow the frequent-pattern schemes of the cited papers (Effective
Memory Compression Scheme for Embedded Systems; On-Chip Cache and Main Memory
Compression System; Scratch-Pad Memory Compression for Low-Power Embedded
Systems), with the one-eighth segment granularity and the multi-slot frame
taken from them.

Address map and storage
-----------------------

======================= =================== ========================================
field                   bits                use
======================= =================== ========================================
sector address          ``A[39:5]``         ``sch_*_addr``, hazard compares
bank                    ``A[6:5]``          consecutive sectors in consecutive banks
frame (set) in the bank ``A[15:7]``         512 frames a bank
tag                     ``A[39:16]``        24 bits, stored in the slot
tag SRAM                ``{A[6:5], A[15]}`` two SRAMs a bank
tag SRAM row            ``A[14:7]``         256 rows
======================= =================== ========================================

Address bits 4 to 0 are ignored. A set is one frame of one bank, and the tag
row of the set holds four 32-bit slots. Slot ``s`` is row bits ``32s+31`` to
``32s``:

======== ================ ==========================================
bits     field            meaning
======== ================ ==========================================
23:0     tag              ``A[39:16]`` of the sector
26:24    start            first segment of the sector in the frame
29:27    length - 1       7 means raw
30       valid
31       dirty            the sector differs from DRAM
======== ================ ==========================================

A sector occupies segments ``start`` to ``start + length - 1`` of its frame and
never wraps. Segment ``s`` of a frame is frame bits ``32s+31`` to ``32s``. In a
bank, frame ``f`` lives in data SRAM group ``f[8]`` at row ``f[7:0]``, and macro
``k`` of a group holds segments ``2k`` (bits 31 to 0) and ``2k+1`` (bits 63 to
32). The SRAMs have no bit mask, so every frame write rewrites the four macros
of its group.

Operation
---------

Read hit
~~~~~~~~

A read enters the L2 request port register and waits in the tag stage until it
can pass every hazard check and has reserved what it may need later (see
Ordering). Its tag row is read from one of the eight tag SRAMs. On a hit the
tag pipeline sends a read command with the slot's start and length to the bank.
The bank reads the frame, rotates the sector down to segment 0, decodes it and
returns 256 bits. The return arbiter writes the result into the bank's response
queue, and the response leaves on ``l2_rsp`` with the request's id. Read hits
take no lock and write no tag, so they flow at one per cycle.

Write hit
~~~~~~~~~

A write takes the lock of its set when it leaves the tag stage. On a hit the
bank receives a merge command with the new bytes and the byte mask. The bank
reads and decodes the old sector, merges the new bytes and encodes the result.

* If the new length is not longer than the old one, the bank rewrites the
  sector in place and returns *merge done* with the new length. ``alloc`` then
  writes the tag row with the new length and the dirty bit set, and the lock
  ends.
* Otherwise the frame is left unchanged and the bank returns *merge grow* with
  the merged sector. The sector waits in the bank's grow register. ``alloc``
  frees the old slot and places the sector again like a dirty fill, under the
  lock that the write already holds, and the lock ends at that tag row write.

Writes are posted and get no response. A bank has at most one merge
outstanding, from its write's tag stage until the tag row write that ends it.

Miss and fill
~~~~~~~~~~~~~

A miss takes an entry of the miss table (16 entries) and, for a write, one of
four write-data buffers. The miss leaves on ``sch_miss`` with the tag
``{generation[1:0], entry[3:0]}`` and the sector address. Misses leave in the
order in which their entries were taken.

A fill is matched when its entry has sent its miss and waits, its generation
is the entry's and ``sch_fill_addr`` is the entry's sector. Any other fill is
accepted and dropped. The address check stops a fill of another sector, and the
generation stops a fill of the same sector from before a reset. The generation
is two bits wide, so it works only while the scheduler holds no fill across
four resets of ``rst_n``, which the interface requires. For a read, the fill data answers L2 through the fill response
register, which has priority over the banks at the response port. It is pushed
there as soon as the read hits that were in flight to the sector's bank at the
match have left that bank's response queue (see Ordering). For a write,
``fill_merge`` merges the write data into the fill by byte mask. With the buffer
enabled, the (merged) sector then becomes a fill job for ``alloc``, dirty if it
came from a write, and the miss entry retires at the job's tag row write. A
read's fill job starts only once its response is in the fill response register.
With the buffer disabled nothing is allocated. A read's entry retires when its
response is queued, and a write's merged sector goes to the eviction buffer and
leaves on ``sch_evict``. The entry retires when the eviction buffer takes it.

Allocation and eviction
~~~~~~~~~~~~~~~~~~~~~~~

``alloc`` is the only writer of tag rows, apart from the reset walk. It serves
one job at a time, in this order of priority:

1. the result of a merge (the tag update after *merge done*, or the placement
   of a grown sector), under the lock that its write holds,
2. a flush step,
3. a fill, started only in a cycle in which it can take the lock of its set.

A placement job classifies the sector with the size classifier, which uses the
same rules as the bank's encoder, and reads the tag row. It then searches the
frame for the lowest-numbered free slot and the free run of ``L`` segments with
the lowest start. If there is none, it evicts the first valid slot at or after
the bank's round-robin pointer, moves the pointer past it, and searches again.
Every bank's pointer is 0 after ``rst_n``. A clean victim is only
invalidated. A dirty victim is first read back through the bank into a reserved
eviction buffer entry (``alloc`` waits for a free one). The bank write command
then places the sector, and the tag row write ends the job. The bank executes
its commands in order, so an evict read that is sent before the write always
reads the victim's old data.

``alloc`` reaches the tag SRAMs and the banks through the tag pipeline. Its
operation takes the slot of edge 2, and the tag stage holds its request for
that cycle.

Ordering
~~~~~~~~

Requests to one sector complete in the order in which ``l2_req`` accepted them.
The tag stage is the only place where a request waits. It holds a request
while any of these is true:

* its sector matches a lookup in flight at edge 2, 3 or 4,
* its sector matches a valid miss entry,
* its sector matches a valid eviction buffer entry, until one cycle after that
  entry's ``sch_evict`` handshake,
* its set is locked,
* it is a write and its bank has a merge outstanding,
* it cannot reserve a bank command credit (two must be free, because one per
  bank is kept for ``alloc``), a response slot of its bank (reads), a miss
  entry, and a write-data buffer (writes),
* ``alloc`` takes the pipeline slot in this cycle.

The reservations are returned at edge 5 when they are not needed: a hit returns
the miss entry and the write buffer, a miss returns the bank credit and the
response slot, and a write miss also releases its lock. Edges 2 to 5 never
stall, so a request never waits between its lookup and its bank command.
The reservation counts and the lock registers take a request's reservations
one cycle after it passes, from its edge 2 register. Until then the tag stage
counts the request at edge 2 as holding them, so the checks stay exact.

The eviction buffer's data lives in the south strip, but the band keeps its
own copy of every entry's valid bit and sector (``evict_table``), so that the
hazard check never reaches into the strip. The copy is set at the reservation
or direct push and cleared one cycle after the registered handshake comes
back from the strip. A disabled-mode write's miss entry retires one cycle
after the copy holds its sector, so no cycle leaves the sector unguarded.

Every change of a set's tags or frame holds the set's lock from its tag read
until its tag row write, and that write is the last step of every change. A
victim is cleared only in ``alloc``'s own copy of the row and reaches the tag
SRAM with the job's final row write. A fill job takes its lock in the cycle of
its tag read. A write miss ends its bank's outstanding merge at edge 5,
together with its lock. An eviction buffer entry guards its sector from its
reservation, before its data arrives. A
miss entry retires only after its tag row write. A victim's address and data
stay in the eviction buffer (four entries) from its evict read until the
``sch_evict`` handshake, and the tag stage holds that sector until then. The
scheduler must therefore serve a miss after any eviction of the same sector
that it accepted earlier.

The tag stage holds no request against an older read of its sector whose data
still waits in a response queue, so the response path keeps the order of one
sector's responses. The read hits of one bank leave its response queue in
order. ``tag_pipe`` counts the read hits in flight to each bank, from the bank
command to the pop of the response queue. When ``fill_merge`` matches a read's
fill, it copies the count of the sector's bank, counts the copy down at that
bank's pops and pushes the fill response only when the copy is zero. Every
older read of the sector issued its bank command before the miss left, and the
miss entry holds later requests to the sector at the tag stage, so the copy
covers every older read of the sector. Hits issued after the match are not
counted, so the wait ends. The copy and its zero flag are registers, so the
wait adds no cycle when no hit is in flight. A read's fill job starts only once
its response is in the fill response register, because the job's tag row write
retires the miss entry, after which a later read of the sector can hit.

Queues and credits
~~~~~~~~~~~~~~~~~~

Each bank has a command queue of four entries. The tag pipeline counts the free
entries of each bank and sends no command without a credit. The bank pulses
``cmd_credit`` when a command leaves its queue. Every command gives exactly one
result, and results are never held back. The return arbiter writes every result
into its destination in the cycle in which it arrives:

============== =================================================
result         destination
============== =================================================
read data      the bank's response queue (four slots, reserved at the tag stage)
evict data     the eviction buffer entry that ``alloc`` reserved
merge done     the bank's merge result register
merge grow     the bank's grow register
write done     dropped
============== =================================================

The response arbiter serves the fill response register first and the four
response queues round-robin. Every port handshake is closed by a two-entry skid
buffer at its port register, so no ready signal crosses between a strip and the
central band in one cycle.

Bank commands
~~~~~~~~~~~~~

Each bank has its own command control register facing it (valid, operation,
tag, frame, start and length). The 256-bit data and the byte mask of a command
come from one register for each bank row, because at most one command is
issued per cycle and a single shared register could not reach both rows. The command tag tells the return arbiter
where a result goes:

======================= =============================
command                 ``cmd_tag``
======================= =============================
read hit                ``{2'b00, l2_id}``
evict read              ``{2'b01, 6'b0, entry}``
merge                   slot in bits 1 to 0
write                   0
======================= =============================

``alloc`` keeps evict reads in flight for one bank at a time, so the return
arbiter needs only one 256-bit eviction data register.

Jobs of alloc
~~~~~~~~~~~~~

A job needs one cycle to be chosen and then these steps. Every operation that
touches a tag SRAM or a bank passes through edge 2 of the tag pipeline.

=============================== =========================================== ========
job                             steps                                       cycles
=============================== =========================================== ========
merge done                      read, fetch, capture, edit, final           5
fill or grow, nothing evicted   read, fetch, capture, edit, search, fit,    7
                                final
each clean victim               victim, search, fit                         +3
each dirty victim               victim, evict, search, fit                  +4
flush step, empty row           read, fetch, capture, edit, scan            5
flush step with valid slots     as above, then final, +2 a dirty slot       6 and up
=============================== =========================================== ========

The final operation carries the bank write command and the tag row write
together, and it is issued only when the bank has a command credit. A grown
sector keeps the length that the bank reported, which equals the classifier's
by the format's rules. Merge results go before fills, but a fill that waits
gets the turn after each merge job, so that steady write hits cannot starve it.
A full flush of an empty buffer takes about 12,350 cycles.

Flush and enable
~~~~~~~~~~~~~~~~

A flush holds ``l2_req_ready`` low and waits until the port register, the tag
pipeline, the outstanding merges, ``alloc`` and the miss table are empty. Fills
are still installed meanwhile. ``alloc`` then walks all 2,048 sets. Each step
reads a tag row, sends an evict read for every dirty valid slot and writes the
row with every slot invalid. The flush ends at the last ``sch_evict``
handshake, and ``l2_req_ready`` returns.

The state machine of flush and mode changes lives in ``alloc``. From normal
operation it drains, walks and waits for the eviction buffer to empty for a
flush or a cleared enable, and drains and waits for the eviction buffer for a
set enable. A flush requested during a flush, the flush of a cleared enable
included, is absorbed. One requested during the drain of a set enable runs
afterwards. ``CTRL.FLUSH`` reads 1 only for a flush that software requested,
from the request until the end of the flush that runs or absorbs it.

Clearing the enable runs a flush and then switches to disabled mode. Setting
the enable holds ``l2_req_ready`` low from the register write until accepted
requests, misses and evictions have drained, and then switches. A mode change
therefore ends after a bounded drain, however much traffic waits. In disabled
mode every request is a miss without allocation.

Reset
~~~~~

``rst_n`` and ``axil_rst_n`` are synchronous and active low. ``rst_n`` alone
drops the miss table, the locks, ``alloc``'s job, the queues and all work in
flight in the top and the banks, so dirty data is lost. It clears the enable,
the flush and the counters. Every ready and valid of the L2 and scheduler
ports stays low while ``rst_n`` is low and during the walk that follows it,
which writes zeros to the 256 rows of all eight tag SRAMs in parallel. A new
``rst_n`` during the walk restarts it.
When the walk completes, the 2-bit generation advances and the ports open. The
generation has no reset of its own, so its value after power-up is arbitrary.
A four-state simulation therefore starts it unknown, and misses cannot be
matched until it is given a value. Run such simulations from a random two-state
start of the design, or give the register a start value in the simulator.

The reset port drives one register at the top, whose copy resets every unit
and the banks, and one register in each port unit, which masks that unit's
readies and valids, so the ports close at the first edge that samples
``rst_n`` low. The AXI4-Lite readies are ``axil_clk`` registers. Their loads
are gated by the reset port itself, by the top's reset register and by the
walk flag, so they take no transfer after the first ``axil_clk`` edge at or
after that edge until the walk ends (the outcome of an access taken at that
``axil_clk`` edge is in the interface document, section Resets in
mid-traffic). The reset pin sits at the south end of its span on the west
edge, and the south strip's copy stands beside it, because the pin's 500 ps
budget leaves too little for the wire to the strip.

``axil_rst_n`` alone resets only the AXI4-Lite protocol state. The registers
belong to the ``clk`` domain. The passing bus is never reset.

Read-hit pipeline
-----------------

Edges are counted from the edge that loads the L2 request port register.

==== ========================================= ==========================
edge register                                  place
==== ========================================= ==========================
0    L2 request port register (skid buffer)    north strip
1    tag stage, hazard check, reservations     central band
2    tag SRAM address                          central band
3    tag row register beside each side's SRAMs central band
4    lookup result (slot, start, length)       central band
5    bank command register                     central band, facing the bank row
6    data SRAM address                         bank
7    rotated sector                            bank
8    decoder stage 1 (prefix sum)              bank
9    decoder stage 2, bank return register     bank
10   response queue                            central band
11   response register                         corridor
12   L2 response port register                 north strip
==== ========================================= ==========================

A read hit without contention takes 12 edges, against the specification's
limit of 13. With ``DECODE_WORDS`` below 8 the decoder takes one more edge and
the hit takes 13, exactly the limit. The tag row register and the response
register were added after the first placement (run P2), because the SRAM read
data and the response arbiter could not reach the next register across the
band in one cycle.

Bank pipeline
-------------

A command that reaches an idle bank with an empty queue goes straight to the
data SRAM address pins and is read at edge 6. Otherwise it waits in the
four-entry command queue. For every command, ``cmd_credit`` is 1 for the one
cycle after the edge at which the data SRAMs read the command's frame. Reads
start one per cycle with ``DECODE_WORDS`` = 8, and every second cycle at 4. A
merge or a write is a read-modify-write that keeps the bank busy for 8 cycles
(10 below 8 words a cycle):

==== ========================================================
edge step of a merge or write
==== ========================================================
6    data SRAMs read the frame
7    sector rotated down to segment 0
8    decoder stage 1 (prefix sum)
9    decoder stage 2 and byte merge
10   classification of the merged words
11   prefix sum of the field widths
12   repacking
13   rotation up to the start segment, splice into the frame, SRAM write and result
==== ========================================================

Below 8 words a cycle, the result leaves two edges later, at edge 15.

A write is executed as a merge in which every byte is new, so the bank always
writes its own encoding over ``cmd_len + 1`` segments. The top's size
classifier must therefore give the same length as the bank's encoder. The
result register holds the merged or written sector for every kind of result,
and ``ret_len`` is 0 for reads and writes.

Units
-----

===== ================== ==================================================
level unit               job
===== ================== ==================================================
top   ``l2_port``        request and response port registers, north strip
top   ``tag_pipe``       tag stage, hazard checks, reservations, lookup, bank commands
top   ``tag_array``      eight 256x128 SRAMs behind ``clb_sram_256x128``, reset walk
top   ``alloc``          free-run search, victims, eviction sequence, flush and mode changes
top   ``miss_table``     outstanding misses with tags and generation, write data
top   ``fill_merge``     fill register, byte merge of write data, size classifier
top   ``evict_table``    band copy of the eviction buffer's sectors for the hazard check
top   ``ret_arb``        response queues, merge and grow registers, response arbiter
top   ``sch_port``       miss, fill and eviction port registers, eviction buffer data, south strip
top   ``axil_regs``      AXI4-Lite slave, control state and counters
top   ``pass_station``   one 544-bit station of the passing bus, two instances
bank  ``bank_ctrl``      command queue, credits, frame read-modify-write
bank  ``data_array``     eight 256x64 SRAMs behind ``clb_sram_256x64``
bank  ``seg_rotator``    rotation by the start segment, both directions
bank  ``fpc_decoder``    prefix sum of field widths, word select, expansion
bank  ``byte_merge``     merge by byte mask
bank  ``fpc_encoder``    classification, prefix sum, repacking
both  ``clb_clock_gate`` wrapper of the kit's clock gate, test enable on ``scan_en``
===== ================== ==================================================

Floorplan
---------

The RTL was frozen at commit ``71a335b``, and the outline with it: a die of
208.24 x 416.61 um (86,755 um2), twice as tall as wide, with bank partitions
of 96.12 x 115.02 um at 52% starting utilization. A later change to the RTL
needs a reason from a report, a review or a failing test. The one change
since, at commit ``076faea``, gives the miss table's hazard probe its own copy
of the valid bits (finding I1 of the design review, runs N1 to N27); the bank's
RTL is unchanged.

The die is a rectangle twice as tall as wide. From north to south it holds a
strip for the L2 port registers, bank row A (``u_bank0`` west at R0,
``u_bank1`` east as MY), the central band, bank row B (``u_bank2`` west as MX,
``u_bank3`` east as R180) and a strip for the scheduler port registers and the
eviction buffer's data. The two bank columns
stand at most 12 um apart, and that channel carries wires. Every bank copy
faces the band with its pin edge, so one set of bank budgets serves all four.

Size
~~~~

The requirements estimate 26,000 cells for a bank, 17,000 for the top and
about 121,000 for the whole design as placed. The measured sizes follow. The
bank is built with ``DECODE_WORDS`` = 8, the planned width of the decoder.

============================== ============== ================== =================================
level                          estimate       after synthesis    placed and routed
============================== ============== ================== =================================
bank                           26,000         13,873 (run S1)    18,636 (run B2)
top                            17,000         38,800 (run F1)    72,463 (run R12)
whole design, four banks       about 121,000  94,292             147,007 (runs B2 and R12)
============================== ============== ================== =================================

Placed and routed counts include clock tree, repair and hold cells, and leave
out taps and fill. Nothing was padded or cut to meet the estimates. The top
holds 17,409 registers against the 6,600 of the first plan (finding R10 of
the design review). On the clock tree of run R1, 24,317 of its 89,183 placed
cells were hold cells; on that of run R12 about 6,300 of 72,463 are.

Bank master
~~~~~~~~~~~

The eight data SRAMs (16.72 x 42.0 um, pins on the west edge on M4) stand in
two groups of four against the edge away from the pins. Group ``g`` takes half
the width and holds two columns of two macros. The west column of a group is
mirrored, so the pins of both columns face a 14 um logic channel between them.

============================== ========= =============================================
figure                         value     derivation
============================== ========= =============================================
SRAM columns                   66.88 um  four columns of 16.72 um
logic channels                 2 x 14 um 10 um of rows after 2 um halos, for the address fan-out and hold buffers
width                          96.12 um  columns, channels and margins, snapped so that the pins of every copy fall on the M5 tracks
SRAM stack                     84.096 um two rows of 42.0 um, 0.096 um apart so that a pin keeps its clearance to the neighbour's obstruction
cell area after scan and taps  2,234 um2 first synthesis (run S1) with scan flops, taps and end caps
height                         115.02 um a core of 424 rows (114.48 um), which puts the cells at 52% of the rows left by the SRAMs and halos
============================== ========= =============================================

The rotator, decoder and encoder lie between the SRAMs and the south edge,
which carries all 608 signal pins on M5. The bank's grid has M1 and M2 rails
and M5 and M6 straps at a pitch of 4.32 um, and its supply pins are the M6
straps. Nothing in the bank is above M6, so the top crosses it on M7.

Top
~~~

The width follows from the banks: two masters of 96.12 um, the 12 um channel
and the edge rows. The height is twice the width, and the central band takes
what the two bank rows and the strips leave. The first synthesis of the top
(run S2) gave 14,714 registers against the plan's 6,600, so the band is far
taller than the first estimate of 112 um. The tag SRAM pair of each bank stands
beside its bank, banks 0 and 2 on the west and banks 1 and 3 on the east, each
pair mirrored with its pins toward a logic channel. The middle fifth of the
width is a corridor with the two passing-bus stations, the request router and
the return arbiter. The AXI4-Lite slave stands at the west edge of the band.

============================== ============ ===============================================
figure                         value        derivation
============================== ============ ===============================================
width                          208.24 um    two banks of 96.12 um, a channel of 11.976 um (half an M5 pitch under 12 um, so both columns stay on track) and about 2 um a side
height                         416.61 um    twice the width, 1,543 rows
north strip                    17.82 um     the L2 port registers, skid buffers and their hold cells: at 11.88 um the strip overflowed at global route once the clock tree's hold repair had filled it (run C2)
south strip                    24.03 um     the scheduler port: at 15.12 um it was 75% full and at 20.25 um it overflowed (run P2, with ``fill_merge`` still in the strip); 24.03 um gives the north strip its 5.94 um and keeps the outline
central band                   144.72 um    what the bank rows and the strips leave
corridor                       41.65 um     the middle fifth of the width
tag SRAM pairs                 2 x 16.72 um around a 7.92 um channel, centred in the band with 30.4 um of rows above and below
============================== ============ ===============================================

The first placement (run P2) kept ``fill_merge`` and the miss table's write
buffers in the south strip, as the first plan had them, and the strip and bank
row B then carried three 256-bit buses and overflowed. They now live in the
band, which has room, and a single registered 256-bit bus crosses row B in
each direction.

Release 1.3 lays the top out again with the changes below; the record of runs
N1 to N27 gives the trials behind each.

Passing bus pins
^^^^^^^^^^^^^^^^

``pass_out[i]`` leaves the north edge at the x and on the layer of
``pass_in[i]`` on the south edge, so that channels stacked north to south
meet bit for bit. The pin placer first places ``pass_in`` in the corridor's
span of the south edge (84.30 to 123.92 um, pins two tracks apart on M5 at a
0.048 um pitch and M7 at 0.064 um), clear of the supply straps; a script then
takes those 544 slots, sorts them by x and gives bit i the i-th slot on both
edges. The straps run the die's full height, so each slot is free on the north
edge too. Bits rise from west to east, so the bus runs straight up the
corridor, and the stations, whose registers the anchors order by the pins
that they reach, stand in column with their bits. Every other bus keeps its
edge and span. ``make pin-map-compare`` checks all 544 bits on the final DEF.

Over the bank rows the corridor (83.30 to 124.94 um) holds 29.66 um of bank,
where only M7 is open to the top, and the 11.976 um channel between the bank
columns, open from M2 to M7. Both rows carry the passing bus; row A also
carries the L2 buses between the north strip and the band, whose request bits
enter west of the corridor and whose response bits leave east of it.

Tag pipeline placement
^^^^^^^^^^^^^^^^^^^^^^

After the first global placement, the tag stage's registers (``u_tag_pipe``)
and the miss table's insert registers and probe copy of the valid bits are
moved into the band, and the miss table's valid, filled and send-order bits
into the south strip beside its addresses, the fill match and the miss port.
The combinational cells whose inputs come only from those registers, or from
cells already taken, go with them. They stay fixed until the anchors are
released, and the step that moves cells to the side of most of their pins
leaves them alone. Left free, the tag stage's skid registers went half to the
north strip and the valid bits to either side of bank row B, so that the
hazard probe's path to the stage's clock gate enables crossed one or both
bank rows in its cycle. The L2 port's reset copy stands at the band's
north-west corner, 140 um from the reset pin, and its fanout crosses row A in
a cycle of its own.

The miss table keeps a copy of the valid bits for the hazard probe
(``probe_valid``), updated as ``entry_valid`` is, beside the probe's sector
copies. One set of bits read on both sides of row B left one side's path
crossing the row wherever it stood (RTL change of release 1.3; the cycle
behaviour and the hit latency of 12 cycles are unchanged).

Registers of a strip's anchor box that reach no pin within three levels take
their place from the registers that they reach within five. The scheduler
port's queue entries 0 and 1 reach their output register only through four
levels, and were laid out about the box's middle, where their read mux
overflowed the strip's horizontal tracks at the corridor's west side.

Budgets
~~~~~~~

The bank's ports are timed from the mean clock arrival at its registers. One
set of budgets by pin group holds for every copy, because the mirroring keeps
every pin within about 150 um of the band's registers that face it. Each
budget is the delay that the top may use outside the bank: the group's
longest data path outside, and 30 ps by which a top register may be clocked
before or after the mean arrival at the bank's registers.

===================== ============================================== ========= =======
group                 pins                                           direction budget
===================== ============================================== ========= =======
command control       ``cmd_valid``, ``cmd_op``, ``cmd_tag``,        input     350 ps
                      ``cmd_frame``, ``cmd_start``, ``cmd_len``,
                      ``rst_n``, ``scan_en``
command data          ``cmd_data``, ``cmd_mask``                     input     440 ps
return control        ``ret_valid``, ``ret_kind``, ``ret_tag``,      output    570 ps
                      ``ret_len``
return data           ``ret_data``                                   output    550 ps
credit                ``cmd_credit``                                 output    630 ps
scan                  ``scan_in``, ``scan_out``                      both      650 ps
===================== ============================================== ========= =======

The bank budgets document derives each figure and gives the delays measured
in all four placements. Release 1.0 held 300 ps on every input and 400 ps on
every output in the bank's own constraints; the set above enters the bank by
its ECO.

``scan_en`` is static in functional operation and is held at 0 there by case
analysis. It rises only for scan shift, which the ``shift`` mode times at
10 ns.

Power
-----

The static IR-drop limit of 2% a rail is shared as 0.5% inside a bank and
1.5% at the top, because the drops add. The estimates at full load are 3 mW
for every 256x64 SRAM and 5 mW for every 256x128 SRAM. The top's grid has M1
and M2 rails on its rows, M5 and M6 straps over its rows and SRAMs (the SRAM
supply pins are M4 straps, joined by the M5 straps), and M7, M8 and M9 over the
whole die. The M7 straps join M8 to the banks' M6 supply pins and to the top's
M6 straps.

The top draws 305.6 mW at 0.7 V (run T4), so each rail carries 437 mA. The
grid is sized for 1.2% (8.4 mV), which leaves margin under the top's share. Sign-off feeds each rail from its M9 supply pins, the full height of the
die, and attaches the whole current of a bank at the middle of each of its M6
supply pins. The grid is sized against that model.

Currents
~~~~~~~~

The power of each instance is the one that sign-off reads (run T4): the
cells' from the power check of the top, each bank's 51.14 mW from the bank's
own sign-off (run B2, which adds 3 mW to each of its eight data SRAMs for
full load, 48.8 mW of macro power in all), and 5 mW added to every tag SRAM.
The bank's own drop is 0.26% (run B2), inside its share of 0.5%.

=============================== ======== ========
load                            power    current
=============================== ======== ========
each bank                       51.14 mW 73.1 mA
each tag SRAM                   8.1 mW   11.6 mA
cells of the central band       25.6 mW  36.5 mA
cells of the north strip        7.2 mW   10.3 mA
cells of the south strip        3.4 mW   4.8 mA
=============================== ======== ========

The north strip carries about 2.8 mA per 1,000 um2 of rows, because the L2
port drivers sit along its edge.

Resistances
~~~~~~~~~~~

These are the kit values that sign-off sets, per square on a metal and per cut
on a via. The bank's M6 pins are 0.288 um wide, at a pitch of 4.32 um.

======= ========= ======== ========= ==================================================
layer   ohm/sq    width    ohm/um    via to the layer above, per crossing
======= ========= ======== ========= ==================================================
M1, M2  1.268,    0.018 um 70.4,     V1 17.2 ohm a cut, one cut every 36 nm of rail
        0.832              46.2
M5      0.463     0.12 um  3.86      V5 11.8 ohm a cut, 8 cuts: 1.48 ohm
M6      0.38      0.288 um 1.32      V6 8.2 ohm a cut, 4 x 7 cuts: 0.29 ohm
M7      0.401     0.544 um 0.737     V7 8.2 ohm a cut, 21 x 7 cuts: 0.056 ohm
M8      0.401     1.6 um   0.251     V8 6.3 ohm a cut, 14 x 14 cuts: 0.032 ohm
M9      0.401     1.6 um   0.251     supply pins
======= ========= ======== ========= ==================================================

The technology LEF allows M7 only in the widths 0.032, 0.16, 0.288, 0.416 and
0.544 um, so M7 cannot be made wider than it is. M8 may be up to 2.0 um wide,
and straps of 1.0 um or more need 1.0 um of spacing. Straps of 1.805 um or
more need two cuts at every via, so 1.6 um stays under that rule.

Drop by layer
~~~~~~~~~~~~~

``make ir-split`` splits the drop of the worst bank node and the worst cell
node of each rail along the path that their current takes, from the files of
the sign-off run. Each path sums to within 7% of the drop that sign-off
reports for its node (the path sum below the node's figure).

======== ============== ============== ============== ==============
level    VDD bank, T4   VSS bank, T4   VDD cell, T4   VSS cell, T4
======== ============== ============== ============== ==============
M1 to M2 --             --             4.9 mV         10.2 mV
V2 to V5 --             --             0.8 mV         0.3 mV
M5, M6   5.6 mV         6.8 mV         0.9 mV         1.1 mV
V6       0.2 mV         0.2 mV         0.1 mV         0.2 mV
M7       7.2 mV         7.3 mV         3.6 mV         1.9 mV
V7       0.1 mV         0.1 mV         0.1 mV         <0.1 mV
M8       4.0 mV         1.8 mV         3.6 mV         0.3 mV
V8       0.1 mV         0.1 mV         <0.1 mV        0.1 mV
path sum 17.2 mV        16.3 mV        14.1 mV        14.1 mV
node     18.2 mV, 2.60% 17.0 mV, 2.43% 15.1 mV, 2.16% 14.8 mV, 2.11%
======== ============== ============== ============== ==============

The worst bank node is ``u_bank1`` on both rails. The worst cells are the
port drivers at the north edge above the corridor on VDD (``output34635``)
and the repeaters in the band's top row beside bank 1 on VSS
(``load_slew43090``).

On layout R12 (run T7) the worst cell nodes split as follows; the split of
the worst VSS bank node sums to 5.50 of its 6.34 mV (-13.2%), outside the
script's tolerance, so ``make ir-split`` fails on that run and no bank
figures of it are given. The M5 straps carry the largest share at both cell
nodes.

======== ========================= =========================
level    VDD cell, T7              VSS cell, T7
======== ========================= =========================
M1 to V4 0.9 mV                    1.6 mV
M5       3.4 mV                    1.8 mV
V5       0.6 mV                    0.7 mV
M6       2.4 mV                    1.0 mV
V6 to M7 0.7 mV                    1.7 mV
V7 to V8 0.1 mV                    1.3 mV
path sum 8.1 mV                    8.2 mV
node     8.46 mV, 1.21%            8.51 mV, 1.22%
======== ========================= =========================

The VDD node is an L2 port driver in the north strip's top row
(``output34845``), the VSS node a clock leaf in the band (``clkbuf_leaf_1730_clk``).

Three things set the drop of a bank. The M7 strap nearest the bank's centre
line was 3.8 um (VDD) and 4.4 um (VSS) from it, so the M6 pins carried most of 73 mA over that
distance. That strap then collected the current of all 27 pins and took it
over 21.6 um between M8 straps. Vias take under 3% of the drop, so more cuts
between M7 and the banks' M6 pins would not help.

Grid
~~~~

==================== ============== ============== ==================================================
item                 T4             new            effect
==================== ============== ============== ==================================================
M7 straps            0.544 @ 10.8,  0.544 @ 10.8,  a VSS and VDD pair astride each bank column's
                     offset 2.0     offset 6.064   centre line, with no more M7 tracks taken
M8 straps            1.6 @ 21.6     1.6 @ 10.8     half the M7 run over the banks, and a VDD strap
                                                   in the north strip
M9 straps            1.6 @ 21.6     1.6 @ 21.6     unchanged
M5 straps            0.12 @ 4.32    0.12 @ 2.16    half the rail run to the nearest via stack
==================== ============== ============== ==================================================

A model of one bank column (its 27 M6 pins, the M7, M8 and M9 straps above
it, and the bank's current at its pin centres) gives 19.1 mV on the T4 grid
against 18.2 mV in run T4. Scaled to run T4, it gives these figures for the
bank node.

================================================= ============ ========
grid                                              bank node    share
================================================= ============ ========
T4                                                18.2 mV      2.60%
M7 at 5.4 um                                      11.3 mV      1.61%
M7 at 5.4 um, M8 at 10.8 um                       7.8 mV       1.12%
M7 at 10.8 um astride the centre, M8 at 10.8 um   5.9 mV       0.84%
M7 at 5.4 um astride the centre, M8 at 10.8 um    5.2 mV       0.74%
================================================= ============ ========

The chosen grid keeps the M7 pitch. Over each bank the straps take about 190
of the 1,502 M7 tracks, and the routed top uses 242 to 380 M7 tracks over a
bank (a count of the vertical M7 wires in the routed DEF), so a denser M7
would have fitted, but it is not needed.

The regular M6 pairs (8.64 um pitch) left the last pair 4.6 um below the
band's top edge, and on that grid the band's top rows under the channel
between the bank columns had the worst drop of the top (run T5: 10.9 mV on
VDD and 12.2 mV on VSS, of which 2.9 and 3.4 mV on M5 and 2.4 and 3.3 mV on
M6). The routing stage therefore adds one M6 pair along each of the band's
top and bottom rows, inside the banks' halo, with a V5 via to every M5 strap
and a V6 via to every M7 strap of its net. With those pairs the top's drop
is 1.21% on VDD (8.46 mV, at a port driver on the north edge) and 1.21% on
VSS (8.50 mV, at a clock leaf in the band) (run T6, layout R12c).

For the cell nodes the calculation is rougher. The VDD node in the north
strip should lose most of its M7 share (3.6 mV) to the new M8 strap in the
strip and about half of its M8 share to the denser M8, and the VSS node in
the band most of its 10.2 mV on the rails to the denser M5. Both are
estimated at 6 to 8 mV (0.9 to 1.1%) and must be confirmed by analysis.

Status
~~~~~~

The figures of run T4 are measured on the old grid. The new grid was built
and routed in layouts R11 and R12: sign-off read 1.56% (VDD) and 1.74% (VSS)
on R11 (run T5), and 1.21% on each rail on R12 with the band-edge M6 pairs
(runs T6 and T7), against the calculation's aim of 1.2%. As an experiment,
the power-grid analysis of the layout tool on the unchanged T4 grid gave
2.28% on VDD and 2.23% on VSS. It spreads a bank's current along its pins, where sign-off lumps it, so
its bank nodes read 6.6 to 6.9 mV against 17.0 to 18.2 mV. It is therefore
no check of the bank figures above.

Clocking
--------

``clk`` enters on the west edge beside the central band. The top's tree drives
the four bank clock pins, the tag SRAMs, the band and both strips, and is
balanced against the bank's own insertion delay. ``axil_clk`` comes from the
same source at half the rate, with rising edges aligned, and drives only the
AXI4-Lite slave. The two clocks are
timed together, so the register crossing needs no synchronizer (see the
AXI4-Lite section of the interface document). Wide registers with a load enable
use ``clb_clock_gate``. In scan shift (mode ``shift``) both clocks run at
100 MHz with ``scan_en`` high, which also opens every clock gate.

The tree is built in four parts, in this order:

1. Every clock gate is copied once for each cluster of its registers, of at
   most 24 registers within a half perimeter of 30 um, and each copy is placed
   at its cluster's centre. The copies share the gate's clock, enable and test
   enable nets, which repair then buffers (``scan_en`` is held free of its
   case analysis for that repair, or the timer reads no slew on its nets).
   Gate and copies take ICGx2p67DC in LVT: its enable and test enable pins
   reach M2, where the ICGx1's two M1 pins 36 nm apart left spacing
   violations, and its enable setup at the slow corner is about 30 ps shorter
   than the RVT cell's. A gate of a few hundred
   registers spread over the band otherwise gets a tree of five levels below
   it and is clocked 230 to 300 ps before its registers, which its enable path
   loses (run C1). With the copies every gate drives one leaf, so it leads its
   registers by one cell and one leaf buffer.
2. The tree builder builds the register tree of ``clk`` from the port, with
   the tag SRAMs and the four bank clock pins taken off it, with at most 24
   sinks a leaf and a skew limit of 25 ps. Its wires are priced on M5.
3. The bank clock pins get a branch of their own: a BUFx16f beside the port,
   one at the centre of the four pins, one between the two pins of each bank
   column and a BUFx12f beside each pin. The register tree is then fed from
   the centre buffer too, so that the port, the first buffer and the trunk to
   the centre (about 170 ps at the slow corner) are common to the banks'
   registers and the top's, and on-chip variation does not apply to them at
   a crossing. Whichever side is early gets BUFx4 delay cells at its root
   until the banks' registers (the pin's arrival plus the view's insertion
   delay at the pin's slew, about 284 ps) and the top's registers are within
   half a cell's delay (16 ps) at the slow corner. The tree builder taps the
   bank pins by the view's delay itself, but it padded every register branch
   to about 780 ps to do so.
4. Each tag SRAM is driven by a BUFx12f of its own, fed from the leaf of the
   ungated tree that brings the SRAM's own clock nearest the registers' mean
   (the choice is made twice, the second time with the buffer's delay to its
   SRAM known), and ``axil_clk`` is delayed at its root by BUFx4 cells until
   its registers are clocked with those of ``clk``. An SRAM still clocked
   before the first register gets BUFx2 cells in front of its buffer.

The scan chains are then reordered so that the flops of one clock leaf follow
each other, and hold is padded with buffers and the kit's delay cells. The
stage reports the insertion delay by region at both corners, each gate's lead
on its registers and the tree's cells. The figures of the last layout are in
the run table.

The aim is an insertion delay of about 350 ps and gates within 60 ps of their
registers. The insertion delay is bound by the bank branch: its far pins lie
about 270 um of wire from the port, which gives them about 280 ps at the slow
corner on M5, and the bank adds its own 284 ps. In layout R12 the registers
are clocked at 618 ps (mean, slow corner), the bank pins at 324 to 335 ps,
and no gate leads its registers by more than 57.9 ps.

ECO of release 1.1
~~~~~~~~~~~~~~~~~~

The ECO on the released top delays the early registers of the L2 and
scheduler port groups and the early top registers at the bank pins, each
leaf's share behind one buffer placed among its registers. A register is
delayed only where a delay moves it into its window at both corners: within
27 ps below its port group's latest register, and within 27 ps of the mean
arrival of the bank registers at the pins it meets. The bank's own tree
scales from the slow to the fast corner more than the top's (its clock path
is four delay cells and a gated tree of small RVT buffers, the top's eleven
levels of large LVT buffers on long wires), so a top register at a bank pin
is 20 to 50 ps later against the bank at the fast corner than at the slow
one. The windows of 199 registers at the return queues therefore do not
overlap at the two corners, and no delay in front of every bank's clock pin
gives them one (run R19).

Clock tracking at the bank pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the tree stage builds the tracking. The bank branch (one
BUFx16f at the clock port, one at the centre of the four pins, one per column
and a BUFx12f beside each pin, all LVT) takes LVT BUFx4 delays on both
columns until the banks' registers (pin arrival plus the timing view's
insertion delay) lie within 16 ps of the mean of the top's registers. Each
bank then gets, in front of its pin's buffer, the LVT buffer (BUFx2 to
BUFx12f) that brings its registers nearest the middle of the top's registers
on paths through its pins at both corners, while that bank is early by more
than 3 ps; at most three. The middle is halfway between the earliest and the
latest of those registers' late arrivals at a corner, and a trim is judged
by the larger of its distances from the middle at the two corners. The
column balance is made at the slow corner. No holding cell is used. The limit
of 30 ps applies to every top register on a timed path through a bank's data
pins, against the mean late arrival at that bank's registers. The tree stage
writes its netlist and parasitics, estimated from the placement by the kit's
extraction rules. Flat timing of them plans a window for each register, and a
clock delay stage before routing delays the early registers at the ports and
bank pins behind leaf buffers. ``make tree-clock-check`` times that stage's
netlist and parasitics flat with the four banks in both modes at both
corners: every bank pin group must lie within 30 ps before routing. After
routing, the clock plan of release 1.2 runs again on the extraction and puts a
leaf buffer in front of the top registers still outside their windows.

From release 1.2 the bank's clock tree is LVT, the threshold of the top's
tree. The bank ECO swaps its 300 clock buffers and gates to their LVT twins
in place, so a top register at a bank pin and the bank's registers speed up
alike from the slow to the fast corner, except for the top's longer wires.
The bank's registers are then clocked 63 ps earlier at the slow corner and
22 ps at the fast one. In release 1.2, whose top was not laid out again, an
SLVT HB4xp67 in front of each bank clock pin's driver added 68 ps and 39 ps
back. The delay is routed and extracted before
the clock plan, which then finds a window at both corners for every top
register at the bank pins (runs B7 and R24 to R27). A register is clocked
within 27 ps of the bank's mean at both corners, and the leaf buffer in
front of a delayed register is timed at both corners.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps in RVT and LVT. At the top, after the tree, every register
and clock gate on a path that misses setup is swapped to LVT, and the last
stage swaps the cells of the paths that still miss to SLVT on the extracted
routed layout, the timer's own threshold swaps first and then registers and
gates. The flavours share each cell's layout, so the swaps need no new wires.
Layout R12 holds 1,929 SLVT cells of 72,463 (2.7%, against the limit of 35%);
the bank holds none.

Scan
----

Every flop is on a scan chain, the passing-bus stations included. Each bank
has eight chains, and the top has eight of its own. Chains 8 to 39 of the top
pass to the banks, eight each, in bank order. Each chain holds flops of one
clock. The flops are swapped for scan flops after the floorplan and stitched by
location after global placement, so the RTL declares the scan ports and ties
the top's own ``scan_out`` low. The banks' chains pass through one plain
retiming flop each way at the top (``bank_scan_in_q`` and ``bank_scan_out_q``),
because the east banks are about 325 um from the west-edge scan ports. Those
flops belong to the banks' chains and stay out of the top's own. Each of the
top's eight chains starts and ends at the flops nearest its ``scan_in`` and
``scan_out`` pins.
