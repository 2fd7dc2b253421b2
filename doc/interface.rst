Bolson-CLB interface
====================

``clb_top`` is the line buffer of one memory channel. L2 reads and writes
sectors of 32 bytes on its north edge, the DRAM scheduler serves its misses and
takes its evictions on its south edge, and software controls it through an
AXI4-Lite slave on its west edge. Seen from its ports, the block behaves like
memory: a read returns the bytes of the latest write to that sector that
``l2_req`` accepted before it, merged over the data that the scheduler holds.
This document gives every port and register, and the outcome wherever two
requests can meet. The bank partition's interface is at the end.

Clocks and resets
-----------------

============== ===== ================================================================
port           dir   meaning
============== ===== ================================================================
``clk``        in    core clock, 909 ps (1.1 GHz)
``rst_n``      in    core reset, active low, synchronous to ``clk``
``axil_clk``   in    register clock, 1,818 ps, from the source of ``clk``, rising edges aligned
``axil_rst_n`` in    register port reset, active low, synchronous to ``axil_clk``
``scan_en``    in    scan shift enable, 0 in normal operation
``scan_in``    in    40 scan chain inputs (chains 8 to 39 are the banks')
``scan_out``   out   40 scan chain outputs, 0 when not shifting in the RTL
============== ===== ================================================================

Chains 8 to 39 pass through one retiming flop at the top on each side of their
bank, so each is two flops longer than the bank's own chain.

Every port is sampled and driven on the rising edge of its clock. ``rst_n``
must be held low for at least one ``clk`` cycle, ``axil_rst_n`` for at least
one ``axil_clk`` cycle. Both resets are synchronous, so no transfer takes place
on a port of a clock at an edge where that clock's reset is sampled low,
whatever valid and ready show. Readies and valids are register outputs and are
0 from the first edge that samples the reset low.

L2 request
----------

=================== ===== ===================================================
port                dir   meaning
=================== ===== ===================================================
``l2_req_valid``    in    a request is present
``l2_req_ready``    out   the request is accepted at this edge if valid is high
``l2_req_write``    in    1 write, 0 read
``l2_req_id``       in    8-bit id, returned with a read's response
``l2_req_addr``     in    40-bit byte address, bits 4 to 0 ignored
``l2_req_data``     in    256-bit write data, byte ``i`` in bits ``8i+7`` to ``8i``
``l2_req_mask``     in    32-bit byte mask of a write
=================== ===== ===================================================

The handshake is valid/ready. Once ``l2_req_valid`` is high it must stay high
with stable payload until the handshake. ``l2_req_ready`` may fall in any cycle
and does not depend on ``l2_req_valid``. A write replaces byte ``i`` of the
sector where ``l2_req_mask[i]`` is 1 and keeps the others. A write with an
empty mask changes no data. Writes get no response. Ids need not be unique.

L2 response
-----------

=================== ===== ===================================================
port                dir   meaning
=================== ===== ===================================================
``l2_rsp_valid``    out   a response is present
``l2_rsp_ready``    in    the response is taken at this edge if valid is high
``l2_rsp_id``       out   the read's ``l2_req_id``
``l2_rsp_data``     out   the 32 bytes of the sector
=================== ===== ===================================================

Every read gets exactly one response. The L2 must take responses without
waiting for ``l2_req_ready``. Responses to different sectors may come in any
order. Responses to one sector come in request order. The response
payload is stable while ``l2_rsp_valid`` is high and ``l2_rsp_ready`` low.

Scheduler
---------

=========================== ===== ================================================
port                        dir   meaning
=========================== ===== ================================================
``sch_miss_valid``          out   a miss request is present
``sch_miss_ready``          in    taken at this edge if valid is high
``sch_miss_tag``            out   6-bit tag, to be returned with the fill
``sch_miss_addr``           out   35-bit sector address ``A[39:5]``
``sch_fill_valid``          in    a fill is present
``sch_fill_ready``          out   the fill is accepted at this edge if valid is high
``sch_fill_tag``            in    the tag of the miss that the fill answers
``sch_fill_addr``           in    the sector address of that miss
``sch_fill_data``           in    the sector's 32 bytes from DRAM
``sch_evict_valid``         out   an eviction is present
``sch_evict_ready``         in    taken at this edge if valid is high
``sch_evict_addr``          out   35-bit sector address
``sch_evict_data``          out   the sector's 32 bytes, to be written to DRAM
=========================== ===== ================================================

All three are valid/ready handshakes with the rules of ``l2_req``. The
scheduler must answer every miss with exactly one fill that carries the miss's
tag and address, in any order and after any delay. It must write every
eviction to DRAM and take it without waiting for a fill to be accepted on
``sch_fill``. It must serve a miss after any eviction of the same sector that
it accepted earlier. Evictions are whole sectors, and they leave
in the order in which their victims were chosen. A fill whose tag
and address match no outstanding miss is accepted and dropped.

Passing bus
-----------

============== ===== ==========================================================
port           dir   meaning
============== ===== ==========================================================
``pass_in``    in    544-bit read-return bus of the neighbouring channel, south edge
``pass_out``   out   ``pass_in`` delayed by exactly two ``clk`` cycles, north edge
============== ===== ==========================================================

The passing bus has no handshake and no reset. ``pass_out`` in the cycle after
edge ``n`` equals ``pass_in`` as sampled at edge ``n-1``.

AXI4-Lite
---------

The slave runs on ``axil_clk`` and follows AXI4-Lite with 8-bit addresses and
32-bit data. Address bits 1 and 0 are ignored. ``s_axil_awaddr``,
``s_axil_araddr`` and the channels' valid, ready, data, strobe and response
signals have their usual meaning. Write address and write data are accepted
together, one write at a time, and a write's response follows the write's
effect on the registers. Reads are served one at a time. Every response is
OKAY.

====== ================ ==== ==============================================================================================
offset register         kind bits
====== ================ ==== ==============================================================================================
0x00   ``CTRL``         rw   0 ``ENABLE``: the requested mode. 1 ``FLUSH``: write 1 to start a flush, reads 1 until it ends
0x04   ``STATUS``       ro   0 ``ENABLED``: the mode in force. 1 ``BUSY``: a flush or a mode change is running
0x10   ``READ_HITS``    ro   reads that hit
0x14   ``WRITE_HITS``   ro   writes that hit
0x18   ``READ_MISSES``  ro   reads that missed, every read in disabled mode
0x1C   ``WRITE_MISSES`` ro   writes that missed, every write in disabled mode
====== ================ ==== ==============================================================================================

A write to ``CTRL`` takes effect only when ``s_axil_wstrb[0]`` is 1. Other
offsets read 0 and ignore writes. The counters are 32 bits wide, wrap around,
count every request once at its lookup, and are cleared only by ``rst_n``.
After ``rst_n`` the buffer is disabled and every counter is 0.

Writing ``ENABLE`` with a new value starts a mode change. Writing ``FLUSH``
with 1 starts a flush, and writing it with 0 has no effect. While a flush or a
mode change runs, ``STATUS.BUSY`` is 1 and ``l2_req_ready`` is 0. Further
writes of ``ENABLE`` during that time are carried out when the running
operation ends, and the mode then follows the last value written. A write that
starts a flush and sets ``ENABLE`` in disabled mode runs the flush first and
then the mode change. The register port reads and writes normally meanwhile.

Timing of the register crossing. ``axil_clk`` and ``clk`` are synchronous. A
register write is applied in the ``clk`` domain two ``clk`` cycles after the
write is accepted at most, and ``s_axil_bvalid`` rises after that. A read
returns the value sampled in the ``clk`` domain after the read is accepted.

Where requests meet
-------------------

================================================= ================================================================================================================
case                                              outcome
================================================= ================================================================================================================
two requests to one sector                        complete in acceptance order: a read returns every earlier write's bytes
a read and a write to one sector, back to back    the second waits until the first's lookup has passed, so the sector is fetched once
requests to different sectors of one set          free order, except that a change of the set (write hit, fill, eviction) holds others of that set until it ends
a fill and a request to its sector                the request waits until the fill is installed (enabled) or answered and evicted (disabled)
a fill and a request to another sector of the set the request waits while the fill's placement holds the set
an eviction and a miss of the same sector         the miss leaves on ``sch_miss`` only after the eviction's ``sch_evict`` handshake
two misses                                        leave in acceptance order. Their fills may return in any order
responses to different sectors                    free order
a write to ``CTRL`` during traffic                requests already accepted complete. New requests wait (``l2_req_ready`` low) until the flush or mode change ends
a read of a counter during traffic                returns a value between the counts before and after the read's crossing
================================================= ================================================================================================================

Enable changes in detail. Clearing ``ENABLE`` flushes every dirty sector to the
scheduler before the mode changes, so no data is lost. Setting ``ENABLE`` waits
until every disabled-mode miss and eviction has completed. In disabled mode a
read is answered from its fill, and a write's bytes are merged into its fill
and written back on ``sch_evict``.

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone. Every request, response, miss, fill, eviction and register
access of the ``clk`` domain in flight is dropped, and all dirty data is lost.
While ``rst_n`` is low, and for 256 cycles after it rises while the tag rows are
cleared, ``l2_req_ready``, ``sch_fill_ready``, ``l2_rsp_valid``,
``sch_miss_valid`` and ``sch_evict_valid`` are 0. The AXI4-Lite readies fall
at the first ``axil_clk`` edge at or after the first ``clk`` edge that samples
``rst_n`` low, which is that ``clk`` edge or the next, and stay 0 until the
walk ends. An access can still be taken at that ``axil_clk`` edge, because its
ready was loaded before. It completes with OKAY, its write is dropped, and its
read returns 0, the reset value of every register. A read taken earlier whose
response is still pending returns the value before the reset.
With R the first ``clk`` edge that samples ``rst_n`` high, ``sch_fill_ready``
takes a fill from edge R+258, ``l2_req_ready`` a request from edge R+259, and
the AXI4-Lite port a transfer from the first ``axil_clk`` edge at or after
R+259. The first access after the walk ends is served normally. A fill of a
miss sent before the reset is accepted and dropped when it comes. The
scheduler must not hold a fill across four ``rst_n`` pulses, because the 2-bit
generation then repeats and a fill of the same sector from before the first
pulse would be taken. Offering every fill within 768 cycles of its miss meets
this, because three complete tag walks take at least 771 cycles.

``axil_rst_n`` alone. The AXI4-Lite channels return to idle, and a transfer in
flight is dropped without a response. A write that was accepted still takes
effect, and only its response is lost. The registers, the counters and all
``clk`` traffic are unaffected. While ``axil_rst_n`` is low the AXI4-Lite
readies and valids are 0, and the first transfer after it rises is served
normally.

Latency and throughput
----------------------

The hit latency is counted in ``clk`` edges from the edge that accepts the
request on ``l2_req`` to the edge that loads the response port register, so the
response is first seen valid one edge later. Without contention a read hit
takes 12 edges with ``DECODE_WORDS`` = 8 and 13 otherwise. The specification's
limit is 13. Without contention a read miss's response is loaded into the
response port register 6 edges after the edge that accepts its fill on
``sch_fill``. Read hits spread across the four banks are answered at one sector
per cycle while ``l2_rsp_ready`` stays high.

Bank partition
--------------

All bank inputs come from top registers and all bank outputs leave bank
registers. Flow control is by credits: the top counts four free command slots
per bank and sends no command without one, and results are never held back.

=================== ===== ===== ================================================
port                width dir   meaning
=================== ===== ===== ================================================
``clk``             1     in    clock
``rst_n``           1     in    reset, clears the command queue and the pipeline
``scan_en``         1     in    scan shift enable
``scan_in``         8     in    chain inputs
``scan_out``        8     out   chain outputs
``cmd_valid``       1     in    a command is present
``cmd_op``          2     in    0 read, 1 evict read, 2 merge, 3 write
``cmd_tag``         10    in    returned unchanged with the result
``cmd_frame``       9     in    frame
``cmd_start``       3     in    first segment of the sector
``cmd_len``         3     in    length minus one, 7 for raw
``cmd_data``        256   in    merge: the new bytes. Write: the sector
``cmd_mask``        32    in    merge: the byte mask
``cmd_credit``      1     out   one command left the queue
``ret_valid``       1     out   a result is present
``ret_kind``        2     out   0 read data (read or evict read), 1 merge done, 2 merge grow, 3 write done
``ret_tag``         10    out   the command's tag
``ret_len``         3     out   new length minus one after a merge, else 0
``ret_data``        256   out   the decoded sector of a read, the merged sector of a merge, the sector of a write
=================== ===== ===== ================================================

Commands are executed in arrival order. A read or evict read returns the
decoded sector. A merge returns *merge done* after rewriting the sector in place
when its new length is not longer, or *merge grow* with the merged sector and
an unchanged frame. The rewrite in place writes only the segments of the new
length, and the rest of the frame keeps its contents. A write encodes the
sector, which must have the length that ``cmd_len`` gives, and rewrites the
frame with the sector at ``cmd_start``.
