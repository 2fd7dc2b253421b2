Protocol models
===============

The ordering and replay rules of Bolson-CLB are checked in two Murphi models
under ``model/``. The message model (``clb_messages.m``) follows every message
between L2, the tag pipeline, ``alloc``, a bank, the miss table, the eviction
buffer and the scheduler, and treats the tag pipeline as one step. The
pipeline model (``clb_pipeline.m``) follows the tag pipeline cycle by cycle,
with its credits, reservations, registers and tables. Both are explicit-state
models for rumur, sized so that requests collide: two or three sectors share a
set, and every table has room for at most two users.

A message that a state does not expect stops the check with an error, as do a
wrong data value, a second valid copy of a sector and a state that cannot move
before it has drained. The cases of both design reviews are coded as covers,
and a run passes only if each of them is reached.

Running the models
------------------

The models run outside CI. They need the ``rumur`` package and a C compiler.
``make model`` at the top of the checkout runs ``make -C model``.

=========================================== ==============================================
command                                     what it does
=========================================== ==============================================
``make -C model``                           checks both models, each must end with "No error found"
``make -C model counterexamples``           removes one rule at a time, each must give its own error
``make -C model trace MODEL=m CASE=n``      prints the shortest path to review case ``n`` in model ``m``
``make -C model clean``                     removes ``build/model``
=========================================== ==============================================

Each run generates the verifier with four threads, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. The log is kept in
``build/model/``. A missing tool, a compile error, an exhausted limit, an
error or a cover that is never hit fails the target.

Message model
-------------

The message model holds one set of one bank. L2 sends reads and writes with a
byte mask. The tag stage holds a request while its sector has a miss entry or
an eviction buffer entry, its set is locked, its bank has a merge outstanding
(writes) or its reservation cannot be made, as the Bolson-CLB specification,
section Ordering, gives. It then makes the reservation and the lookup in one
step. A hit sends a read or a merge to the bank's command queue, and the bank
executes the queue in order after any delay. A merge shrinks, keeps or grows
the sector. A miss takes an entry, and misses leave in entry order. The
scheduler answers every miss with one fill, reads DRAM at any time after the
miss, and returns fills in any order. It writes an eviction to DRAM when it
accepts it.

``alloc`` runs one job at a time with the priority of the specification
(merge results, then flush steps, then fills whose set is unlocked). A
placement searches for a free slot and a free run, evicts from the round-robin
pointer, reads dirty victims into a reserved eviction buffer entry and ends
with the bank write and the tag row write. The register port writes
``FLUSH``, clears ``ENABLE`` and sets it, and the flush and both mode changes
drain as the specification gives. ``rst_n`` can come at any time, during a
walk too, and the walk advances the generation when it completes.

=============================== ============== ==============
item                            model          design
=============================== ============== ==============
sectors in the set              2              any
slots in a tag row              2              4
segments in a frame             3              8
length of a sector              1 or 2         1 to 8
byte groups of a sector         2              32 bytes
miss entries                    2              16
write-data buffers              1              4
eviction buffer entries         2              4
bank command queue              2              4
fills held by the scheduler     2              any
=============================== ============== ==============

One command slot of the queue is kept for ``alloc``, as in the design, so an
L2 request leaves the tag stage only when both are free.

Pipeline model
--------------

The pipeline model has one step per clock cycle for the port register, the
tag stage, edges 2, 3 and 4, the miss table, ``alloc``, the fill port and the
response path. The bank, L2 and the scheduler act between the cycles. The
bank takes commands from its queue in order after any delay, and each result
goes into its destination at once, as the return queue pops every cycle. The
tag stage holds a request for exactly the reasons in the specification,
section Ordering, and nothing else waits. ``alloc``'s operations take edge 2,
and its tag row write is seen by every lookup that reaches edge 2 after it.

Three sectors share one bank. Sectors 0 and 1 share set 0 and sector 2 has
set 1, so that a write to another set of the same bank meets the
one-merge-per-bank rule. The model explores every sequence of four L2 requests
with any timing of the bank, L2 and the scheduler. Each write covers one of
the two byte groups. Flush, mode changes and ``rst_n`` are left to the
message model.

=============================== ============== ==============
item                            model          design
=============================== ============== ==============
sets in the bank                2              512
slots, segments, lengths        2, 3, 1 or 2   4, 8, 1 to 8
miss entries                    2              16
write-data buffers              1              4
eviction buffer entries         1              4
bank command queue              3              4
response slots of the bank      1              4
L2 requests in one run          4              any
=============================== ============== ==============

Properties checked
------------------

==================== ========= ==========================================================================
property             models    check
==================== ========= ==========================================================================
data                 both      a read returns the bytes of every write that ``l2_req`` accepted before it
memory after drain   message   DRAM holds the latest data when a flush ends and when the enable is set
ownership            both      no two valid slots of one sector, and no install of a valid sector
ownership            both      no miss entry for a sector that is valid or in the eviction buffer
order                both      misses leave once each in entry order, and every fill and bank result meets the state that expects it
deadlock             both      no state that cannot move before everything has drained
edges 2 to 4         pipeline  edge 4 always has a bank credit, and a read always has its response slot
return queue         pipeline  every result finds its destination free
review cases         both      each case is reached (cover)
==================== ========= ==========================================================================

The expected data of a read is fixed when ``l2_req`` accepts it. A wrong
sector, a stale length and stale bytes are all errors. For the deadlock check
the message model has a rule that stops new requests, register writes and
resets at any point. A stopped state that cannot move before it is quiet is
an error. In the pipeline model the check applies after the fourth request. A
cycle of states that never drains is not checked.

Results
-------

=================== ============== ============= ======== ========================
model               states         rules fired   time     result
=================== ============== ============= ======== ========================
``clb_messages``    13,078,372     52,499,166    95 s     no error, 9 covers hit
``clb_pipeline``    10,590,670     27,971,778    83 s     no error, 5 covers hit
=================== ============== ============= ======== ========================

The runs used rumur 2025.02.02 with four threads. ``make -C model`` took
3 min 19 s in all and ``make -C model counterexamples`` 1 min 57 s.

Decisions
---------

The plan left these points open. The models check the design with each of
them, and the specification should state them.

* A fill is taken only by an entry that has sent its miss and waits for its
  fill. With the scheduler rule below, every fill of the current generation
  finds such an entry, so the model treats any other as an error.
* An eviction buffer entry holds its sector at the tag stage from the cycle in
  which ``alloc`` reserves it for the evict read, before its data arrives.
* ``alloc`` clears a victim in its own copy of the row. The victim stays valid
  in the tag SRAM until the job's final tag row write, which is safe because
  the set stays locked until then.
* The tag update after *merge done* reads the row and writes it whole, like
  every other job.
* A fill job takes the set lock in the cycle of its tag read. That operation
  takes edge 2, so a write in the tag stage cannot take the same lock in that
  cycle.
* A write miss ends its bank's merge outstanding at edge 4, together with its
  lock.
* The model accepts a register write only when no flush or mode change runs.

These are choices of the models alone. Data is held relative to the latest
accepted write of the sector, one bit per byte group, so a current copy is 0.
The length of a sector does not follow from its data. The size classifier and
the encoder may give any length, and the protocol must hold for every one.
The message model stores the generation of a held fill as the number of walks
completed since its miss, which gives the same comparison as the 2-bit tag.

Findings
--------

The plan as written does not keep an old fill out when the generation comes
back to the same value. Advancing the generation only at the end of a walk
makes a repeat slow, and the address check drops an old fill of another
sector. An old fill of the same sector still matches, and its data can be
older than a write that reached DRAM after it was read. The shortest case
(``make -C model fill-bound``) runs as follows.

1. With the buffer disabled, a partial write to sector X misses with entry 0
   in generation g. The scheduler reads X and holds the fill.
2. ``rst_n`` pulses and the walk completes. The write is lost.
3. A second partial write to X misses with entry 0 in generation g+1. Its fill
   is merged and leaves on ``sch_evict``, so DRAM holds the new bytes.
4. ``rst_n`` pulses three more times, each walk completes, and the generation
   is g again.
5. A read of X misses with entry 0 in generation g.
6. The fill of step 1 arrives. Tag and address match, and the read returns
   the bytes from before step 3.

The design is safe only if the scheduler never holds a fill across four
``rst_n`` pulses, as the Bolson-CLB interface, section Resets in mid-traffic,
already requires. With that rule the model finds no error. The interface adds
that even then the fill is taken only if its address matches. That sentence
should go, because the address check does not protect the same sector. The
specification, section Miss and fill, should state the scheduler rule as the
condition under which the generation works. A scheduler that cannot see
``rst_n`` meets it by offering every fill within 768 cycles of its miss,
because three walks take at least 771 cycles.

Every other protocol case of both reviews (R1 to R8, S1 to S3 and S5) is
handled by the plan. Each is reached in a model without an error.

Counterexamples
---------------

``make -C model counterexamples`` removes one rule of the plan at a time. Each
removal gives its own error, which shows that the checks can fail.

=================== ========= ================================================= ==================================================
run                 model     rule removed                                      error
=================== ========= ================================================= ==================================================
``fill-bound``      message   scheduler holds no fill across four resets        read miss returned stale data
``eviction-hold``   message   tag stage holds a sector in the eviction buffer   miss entry for a sector in the eviction buffer
``tag-write-lock``  message   lock ends at the tag row write                    read hit decoded another sector or a stale length
``flush-drain``     message   flush drains the miss table first                 DRAM misses a write after a drain
``flight-hazard``   pipeline  compare against lookups at edges 2 and 3          two miss entries for one sector
``merge-limit``     pipeline  one merge outstanding per bank                    return queue waits for the merge result register
``free-lock-start`` pipeline  fill starts only with its lock free               deadlock
``reservation``     pipeline  reservations at the tag stage                     read left the tag stage without a response slot
=================== ========= ================================================= ==================================================

The traces are between 5 and 30 steps long. Their exact length changes a
little from run to run, because the four threads explore in a different order.

Bench cases
-----------

The testbench must run each case below, with every read checked against the
reference model and DRAM checked after the final drain. Review case ``n`` is
printed step by step with ``make -C model trace``, using ``CASE=1`` to ``5``
for S1 to S5 and ``CASE=11`` to ``18`` for R1 to R8.

======== ======== ==============================================================================================
case     model    sequence
======== ======== ==============================================================================================
S1       pipeline Install sector Y. Stream reads of Y while a read miss of X in the same set is filled with a length that evicts Y. Every read of Y returns Y.
S2       pipeline Make X valid in set A and a dirty Y beside it. A write hit grows X and evicts Y, while a write to set B of the same bank arrives. The write to B waits until X is placed, and no result waits.
S3       pipeline Hold the lock of a set with a write hit and deliver the fill of a read miss to another sector of that set. The merge result is served first and the fill is placed after it.
S4       message  Hold the fill of a miss to X across three complete walks, then miss on X again with the same entry, and deliver the old fill first. It is dropped and the read returns current data.
S5       message  With the buffer disabled, queue a partial write and another request to one sector, then set ``ENABLE``. The mode changes only after the eviction leaves, and no request is accepted meanwhile.
R1       pipeline A read and a write to one sector on consecutive cycles. The sector is fetched once.
R2       message  A dirty eviction held by ``sch_evict_ready`` low and a request to its sector. The miss leaves after the eviction.
R3       pipeline A growing write result arrives while a fill in the same bank waits for its evict data. Neither result waits.
R4       message  Shrink X in place with a write hit while a read of X waits. The read returns the new bytes.
R5       message  Clear ``ENABLE`` with a dirty sector and a miss outstanding. DRAM holds every write when the mode changes.
R6       message  ``rst_n`` with a miss outstanding, and its fill delivered after the walk. The fill is dropped.
R7       message  Write ``FLUSH`` with a write miss outstanding. The fill is installed, then flushed, and DRAM holds the write.
R8       message  A partial write miss with the buffer enabled, and one with it disabled. The fill keeps the bytes outside the mask.
======== ======== ==============================================================================================

The case of the finding cannot be run, because it needs a scheduler that
breaks the interface. S4 runs its legal limit, three walks with the same
sector and entry.

What the models leave out
-------------------------

* Sizes. Both models hold one bank, the message model one set, and every
  table far fewer entries than the design.
* The sector format. Data is two byte groups, and lengths are arbitrary.
* In the message model, the cycles of the tag pipeline and the response
  backpressure of L2. In the pipeline model, flush, mode changes, ``rst_n``
  and more than four requests.
* The skid buffers, the AXI4-Lite crossing, register writes during a flush or
  mode change, and the counters.
* The rule that a waiting fill gets the turn after each merge job. Starvation
  and cycles of states that never drain are not checked.
* The fill response register and the order of one sector's responses. The
  pipeline model's response queues are a count that empties every cycle, so
  neither the order of a fill response against an older hit nor the wait for
  the hits in flight to the sector's bank is modelled.
* The scheduler's bound as a number of cycles. The message model keeps it as
  an order of events: a fill that has seen three completed walks is delivered
  before the next ``rst_n``.
