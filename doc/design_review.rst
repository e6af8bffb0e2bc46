.. =====================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. =====================================================================

=====================================
Fukuoka-VSR design review of the plan
=====================================

1. Review
=========

The plan of Fukuoka-VSR was reviewed twice before its RTL was written.
Each review took the requirements and the plan, worked concrete cases
through them and reported only faults that could be shown with a failing
case. Every fault changed the plan, and none eased a requirement. The
cache fill protocol and the merge order were then model-checked
(section 4).

The severity of a case is graded as follows.

========  ===================================================================
Severity  Meaning
========  ===================================================================
high      wrong, lost or repeated records, a hang, or a limit that the
          layout or sign-off cannot meet
medium    a stated throughput or budget missed in some cases
========  ===================================================================

Bench runs are named by their test (``test=cache``). The closure state of
every row is kept in the review closure table.

2. First review
===============

The cases of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Draw 5 (position base A) fills index 7. Draw 6 (base B) looks up
       index 7 and is sent the position read from A. After power-up or a
       scan shift, random valid bits give false hits.
     - high
     - Present, pending and replacement bits are flip-flops, cleared by
       reset, soft reset and a change of base. Fills from before a clear
       are stale (the plan, sections 4 and 4.2).
     - ``test=cache``, model ``ptc_fill``
   * - DR-2
     - A second lookup of an index whose fill is still in L2 misses again,
       so both ways of the set hold its tag, or it hits a line that has no
       position yet.
     - high
     - A pending line counts as present, and the lookup takes its
       position from that fill (the plan, section 4.1).
     - ``test=cache``, model ``ptc_fill``
   * - DR-3
     - Slice 2 has 12 reads in L2 when a soft reset starts. A new request
       reuses a tag, and the old return is taken as the first beat of the
       next bin. A soft reset between the words of a DRAW misparses the
       stream.
     - high
     - Soft reset stops requests and ``draw_ready``, waits for every
       issued tag, drops those returns and then resets the datapath. The
       draw source restarts with BIN_BEGIN (the plan, section 6).
     - ``test=softreset``
   * - DR-4
     - A reserved code 10 primitives into a 64-primitive share shifts
       every later code. The bitstream ends short, the skip unit waits
       forever, and the merge and draw table stall behind it.
     - high
     - Every format error sets the slice's error bit, culls the rest of
       its share, reports progress to the end of the bin and discards the
       rest of the bitstream (the plan, section 2.5).
     - ``test=errors``
   * - DR-5
     - ``reg_ack`` and ``reg_rdata`` come from ``clk_core`` flops but are
       timed on ``clk_reg``. A counter read tears (0x0000FFFF to 0x00010000
       is read as 0x0001FFFF), and ``reg_addr`` cannot meet 1.25 ns after
       a 4 ns input delay.
     - high
     - The ``reg_`` ports are registered on ``clk_reg``. Request and
       acknowledge each cross through a synchronizer, and the read data is
       held in a register loaded before the acknowledge (the interface
       specification, section 2.1).
     - ``test=regs``, sign-off crossings
   * - DR-6
     - A counter whose clock is gated by its increment gets no edge in
       reset and keeps its old value. An asynchronous reset reaches some
       flops a cycle after others, and a word accepted on ``draw_`` is
       lost.
     - high
     - Reset is ORed into every clock-gate enable, and the reset
       synchronizer asserts and releases on clock edges (the plan,
       section 10).
     - ``test=reset``, sign-off gatesim
   * - DR-7
     - In a chunk of slice 1, record 32 hits and record 40 waits 100
       cycles for a miss. Progress passes the chunk end first, the merge
       moves on, and record 40 comes out late or never.
     - high
     - A progress report gives the visible count of the chunk that it
       closes, and the merge leaves a chunk only after taking that many
       records (the plan, sections 7.3 and 8.2).
     - ``test=order``, model ``mrg_order``
   * - DR-8
     - Four beats return to slice 0's stream fetcher in four cycles, but
       its FIFO takes one 64-bit word a cycle and ``l2_ret_`` has no ready.
       Two beats are lost. The index FIFO fails the same way, and 32-bit
       stride-3 indices need 1.5 writes a primitive.
     - high
     - Returns land in a flop staging buffer reserved at request time, and
       the index path keeps only the provoking indices (the plan,
       sections 7 and 7.1).
     - ``test=l2stress``
   * - DR-9
     - Output-queue entries are held from the index FIFO read to the
       drain. With 8 entries and an 11-cycle hit path a slice delivers
       8/12 of a record a cycle, and under 0.6 with 4 entries.
     - medium
     - The hit path is L = 5 cycles and L + 1 <= ``OQ_DEPTH`` holds (the
       plan, section 7.2).
     - ``test=bounds``
   * - DR-10
     - Chunk numbers restarted at every draw, so every draw of 32
       primitives or fewer went to slice 0, which then had to carry the
       whole block.
     - medium
     - Chunks are dealt in turn across the draws of a bin (the plan,
       section 2.3).
     - ``test=workload``
   * - DR-11
     - 32-bit stride-3 indices (0.75 beat) and a miss rate of 0.5 need
       1.25 L2 beats a record, so at most 800 records per 1,000 cycles.
       The plan gave no bound for such streams.
     - medium
     - The L2 budget and the bound beyond it are stated (the plan,
       section 5). The workload keeps within the budget.
     - ``test=workload``, ``test=bounds``
   * - DR-12
     - The four slice macros stacked in one column need 84 + 33.6 + 28 +
       21.6 = 167.2 um in a slice about 92 um high.
     - high
     - The 256x128 macro stands alone on the west edge, mirrored, and the
       other three stand in a row along the north edge with pin channels.
     - slice floorplan run, layout picture
   * - DR-13
     - The top takes 3% of the supply to the slice pins and the slice 3%
       inside it, so a slice cell sees up to 6%.
     - high
     - The top is held to 2% and the slice to 1% (the plan, section 1.1).
     - sign-off ir at both levels

3. Second review
================

The cases of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Draw A (base P) leaves index 5 in slice 2. Draw B (base Q) makes no
       lookup in slice 2, and draw C (base Q) looks up index 5 there. A
       clear keyed to a change from the previous draw never fires, so C
       is sent the position from P. A fully culled B does the same in
       every slice.
     - high
     - The bank keeps the base of its contents in a register and compares
       it at every lookup (the plan, section 4.2).
     - ``test=cache``, model ``ptc_fill``
   * - R-2
     - Output-queue entries are taken before the tag lookup, so they bound
       the misses in flight. With every second lookup a miss and a round
       trip of 100 cycles the block gives about 0.32 records a cycle,
       although the L2 budget asks for one.
     - medium
     - None in this revision. The plan states the latency bound of 4 x
       ``OQ_DEPTH`` cycles (section 5.1), and the workload runs the L2 at
       16 cycles. The case is a known limit and stays open.
     - ``test=bounds``
   * - R-3
     - Draw A (base P) misses on index 5. Draw B (base Q) clears the bank
       and misses on index 5 into the same way. If P's data returns first,
       the fill buffer gives it to B's next lookup. If it returns last, it
       is written over Q's position.
     - high
     - A clear makes every outstanding or buffered fill stale. A stale
       fill completes its waiting entries and nothing else (the plan,
       section 4.2).
     - ``test=cache``, model ``ptc_fill``
   * - R-4
     - The positions of the next frame are written to the same base
       between bins. The next bin hits on index 5 and is sent the position
       of the previous frame.
     - high
     - The bank is cleared at the first lookup after every bin begin (the
       plan, section 4.2).
     - ``test=cache``, model ``ptc_fill``
   * - R-5
     - The reserved code was the culled code with the shortest length,
       which is ``01``, a culled run of one. A reader built to it drops
       the rest of a share sent by a standard binning unit.
     - high
     - ``01`` is a culled run of one. The reserved code is type 0, 16 zero
       bits and 17 one bits, and every other length above 65,536 is a
       format error (the plan, section 2.4).
     - ``test=errors``
   * - R-6
     - A 64-primitive draw has chunk 0 in slice 0 and chunk 1 in slice 1,
       and primitive 10 is its only visible one. Slice 0 cannot tell that
       chunk 1 is empty, so a last-in-draw flag set in the slice is missing
       or doubled. First-in-draw fails the same way.
     - high
     - The merge sets both flags over the draw's visible records and holds
       each record until the next one of the draw, or the draw's end, is
       known (the plan, section 3).
     - ``test=order``, model ``mrg_order``

4. Protocol models
==================

Two Murphi models check the protocols of the cache bank and the merge.
The cache bank model follows the fill-buffer entries, stale marking and
tag writes of ``vsr_ptc``. The models are built and run by ``make
model``, outside CI. Their sizes and results are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Model
     - Size
     - States, time
     - Checks
   * - ``ptc_fill``
     - one set of two ways, three tags, two position bases, a fill buffer
       of two entries that are the bank's L2 tag entries, three
       output-queue entries, L2 returns, tag writes and position writes
       in any order
     - 1,547,945 states, 28 s
     - no set holds one tag twice, every record carries the position of
       its base, index and bin, every output entry is completed once by
       its own fill, every waiting entry has its fill outstanding, every
       live fill belongs to its pending line, every valid line holds its
       tag and a position of the bank base, a stale fill writes neither
       macro and changes no valid or pending bit, the queue can always
       drain
   * - ``mrg_order``
     - two slices, chunks of two primitives, two draws of one to four
       primitives with every visibility pattern, reorder queues of two
       records, a slice record path of two records
     - 146,803 states, 94 s
     - records leave by draw and primitive, first and last flags, no
       record lost or repeated, every bin can complete

The model of the cache bank found two faults in an earlier wording of
the plan, section 4. Both are listed in the following table. The plan,
sections 4.1 and 4.2, holds both fixes, and ``ptc_fill`` checks them
against the arrangement of ``vsr_ptc``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A line whose fill has returned but is not yet written is neither
       valid nor pending. Index A misses into way 0, its fill returns and
       waits in the buffer, and the next lookup of A misses again with a
       second L2 read into way 0. Index C then takes way 0 as a free way,
       and the late write of A's fill sets way 0 valid with A's position
       under C's tag.
     - high
     - A line is pending from its miss until its returned position is
       written to the position macro, so a fill that waits in the fill
       buffer keeps its line present. A lookup that finds it takes the
       position from the fill-buffer entry (the plan, section 4.1). In
       ``vsr_ptc`` a lookup compares its tag with every fill-buffer entry
       that is not stale, and a line stays pending until its fill has
       written both the tag macro and the position macro.
     - ``test=cache``, model ``ptc_fill``
   * - M-2
     - A and B miss into ways 0 and 1, both fills return, and only B's is
       written. C misses, takes way 0 as the least recently used way at
       once, and A's write then sets way 0 valid with A's position under
       C's tag.
     - high
     - A miss that takes a pending way makes the way's fill stale and
       takes the way at once. A stale fill completes the output-queue
       entries that wait for it, matches no later lookup, writes neither
       macro and changes no valid or pending bit (the plan, sections 4.1
       and 4.2). In ``vsr_ptc`` the miss marks the fill-buffer entry of
       the same set and way stale, and that entry is freed when its L2
       read returns.
     - ``test=cache``, model ``ptc_fill``

The models leave the following out.

* ``ptc_fill`` has one set, so set indexing is not checked. Reset and
  soft reset are not modeled. A lookup reads the tag store, compares and
  reads the position in one step, so the cycles from tag read to
  position read are not checked. The design allows no tag write in the
  cycle between tag read and compare. Tag writes and position writes may
  take any free step, so starvation of fills by back-to-back lookups is
  not checked. The stall of the index FIFO read while too few fill-buffer
  entries are free is modeled as a miss that waits for a free entry.
  Events of one cycle, such as a position write in the cycle of the miss
  that makes its fill stale, are taken in either order. The tag and
  position of a way that is not valid are left undefined, since the
  design does not use them. Memory versions count modulo two, so a
  position from two bins back is not told apart. A first version with
  three versions and an output-queue head pointer explored 153 million
  states in 30 minutes and was cut down to this size.
* ``mrg_order`` has two slices, not four, and one bin. It takes a
  reorder-queue record in the cycle in which it is chosen, so the
  one-cycle read latency of the reorder macros is left to the bench. Draw
  table flow control, zero-primitive draws, format errors and soft reset
  are not modeled.
