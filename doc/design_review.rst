.. =====================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. =====================================================================

=====================================
Fukuoka-VSR design review of the plan
=====================================

1. Review
=========

The plan of Fukuoka-VSR was reviewed twice before its RTL was written,
and once more when the order of the slice cache was changed (section 5).
Each review took the requirements and the plan, worked concrete cases
through them and reported only faults that could be shown with a failing
case. In the first two reviews every fault changed the plan, and none
eased a requirement. The cache fill protocol and the merge order were
then model-checked (section 4).

The severity of a case is graded as follows.

========  ===================================================================
Severity  Meaning
========  ===================================================================
high      wrong, lost or repeated records, a hang, or a limit that the
          layout or sign-off cannot meet
medium    a stated throughput or budget missed in some cases
low       a gap in the wording of the specification: a design built on one
          reading of it fails, the design as intended does not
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
     - The hit path to the output-queue entry is L = 4 cycles, and
       ``OQ_DEPTH`` = L + 1 = 5 keeps one record a cycle (the plan,
       section 7.2).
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
     - The tag lookup and the miss request move ahead of the index FIFO,
       so a slice holds 32 misses in flight whatever ``OQ_DEPTH`` is, and
       the block hides an L2 latency of 60 to 140 cycles (the plan,
       sections 4 and 5). Section 5 lists the review of that change.
     - ``test=l2stress`` against the bound of the plan, section 5.1,
       ``test=workload`` at L2 latencies of 60 to 140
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
The cache bank model follows the cache order of the plan, section 4:
lookups ahead of the index FIFO, line protection, clears, stale fills,
the fill staging and the position port cycle by cycle. The models are built and run by ``make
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
     - two sets of two ways, three tags, two position bases, an index
       FIFO of three records, two fill entries, a fill staging of two,
       L2 returns in any order, memory versions modulo two; soft reset,
       the tag port and its forwarding, the miss queue and the output
       queue are left out
     - 2,347,098 states, 153 s
     - no two live ways of a set hold one tag, every record reads the
       position of its own lookup's base and index, a line with an
       unwritten fill is protected, fill entries and the staging never
       overflow (with two fill entries the staging holds by size alone),
       no deadlock, the bank drains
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

5. Review of the cache order change
===================================

The change of the slice cache order, which moves the tag lookup and the
miss request ahead of the index FIFO (the plan, section 4), was reviewed
in one round on its specification, the plan and the interface
specification. The round worked concrete cases through them. R is the
round trip of the plan, section 5.1: about 75 cycles at the shortest L2
latency, 115 at a latency of 100 and 155 at the longest. Two findings,
R2-1 and R2-2, end in a stated limit of the design, and the reason is
given with each.

The cases of this review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A slice had 8 index reads and 32 fill reads in flight, and the
       bound of the plan left both out. 32-bit indices of stride 3, all
       visible, m = 0.2: the L2 budget asks for one record a cycle, but
       8 index reads gave at most 32 / (155 x 0.75) = 0.28 at R = 155.
       16-bit indices of stride 1 with every other primitive culled cost
       1/4 index beat a record, not the 1/8 of the table, and need 9.7
       index reads at R = 155. With m = 0.85 a slice needs 33 fill
       entries.
     - medium
     - The index assembler has 10 entries and the stream fetcher 4 (the
       plan, section 7.1), which covers the 9.7 index reads of the sparse
       case. An index assembler of 32 entries would cost about 6,000
       flip-flops a slice, since each entry holds a 128-bit beat. The
       bound of the plan, section 5, gains the terms
       4 x 10 / (R x b_idx), 4 x 32 / (R x m) and 4 x 4 / (R x b_bs),
       with index beats counted per visible record on the actual visible
       pattern. One record a cycle is required where every term is at
       least 1, as in the workload. Index-heavy formats at long latency
       are a known limit.
     - ``test=workload`` at L2 latencies of 60 to 140, and its 32-bit
       stride-3 phase at 16 and at 60 to 140, checked against the full
       bound (CHECK DR-11).
   * - R2-2
     - Each chunk of slice 0 looks up A, B, A, B, ..., A and then C, all
       in set 0, at one position base. B's way is still referenced by
       C's unread slot, whose fill is in L2, so B waits about R, and C
       then waits for B's last slot. Slice 0 takes about 2R + 34 cycles a
       chunk, and the block gives 128 / (2R + 34), 0.37 at R = 155,
       where the L2 budget asks for one record a cycle.
     - medium
     - No hardware change: the wait keeps a stale fill off a reallocated
       line, and with two ways it cannot be avoided. The plan, section 5,
       states the wait as a known limit, and its bound assumes that no
       miss chooses a way that an unread slot refers to within R of its
       lookup.
     - ``test=cache``, case of both ways of a set protected and a third
       tag looked up, once with the records held behind a stalled
       output and once with a fill held 400 cycles in L2.
       ``test=order``, case of slices far ahead while the output waits.
       ``test=cache``, the pattern A B A B ... C in set 0 of slice 0,
       whose figure is printed as the known limit.
   * - R2-3
     - Draws of 8 primitives, each with its own position base and
       indices 0 to 7. Every draw of slice 0 clears the bank, and the
       first way that was not live, way 0, was always chosen. It is
       still protected by the previous draw's unread slot, so each miss
       waits about R and way 1 stays unused. The block gives about 32 / R
       records a cycle, a third of the stress run's requirement at a
       latency of 100, whose stream the plan had not defined.
     - medium
     - The way choice changes in the RTL and in the reference model:
       with exactly one way live the other way is taken, otherwise the
       least recently used way. The lru bits change only when a lookup
       completes and are reset only by reset and soft reset, not by a
       clear, so the choice still follows from the lookup order. The
       stress stream is defined: every lookup a miss, distinct indices
       over all 128 sets, one position base (the plan, sections 4.1 and
       5.1).
     - ``test=l2stress`` against the bound of the plan, section 5.1, at
       a latency of 100 and at 60 to 140. ``test=cache``, DR-1 case
       (equal indices with alternating position bases).
   * - R2-4
     - A hit may take 11 cycles from the index FIFO read to the slice's
       output register, and the plan stated neither this allowance nor
       the path it supports. With ``OQ_DEPTH`` >= L + 1 and depths of 4
       to 12, a path of 11 cycles to the output-queue entry needs 12
       entries, the largest accepted depth, and a slice of hits at any
       smaller depth falls below one record a cycle.
     - medium
     - The plan, section 7.2, states the allowance and the path: L = 4
       to the output-queue entry, the output register one cycle later,
       ``OQ_DEPTH`` = L + 1 = 5. The accepted depths support L up to 10,
       the whole allowance to the output register.
     - ``test=cache``, all-hit stream into slice 0 of DR-9 (one slice of
       hits at one record a cycle)
   * - R2-5
     - The bank holds base P1. Draw D1 (base P2) is followed by D2
       (base P1), whose first visible index equals one of D1. A base
       register loaded at the lookup still holds P1 when the skip unit,
       running ahead, compares D2's first primitive with it, so that
       primitive is not marked. Its lookup hits a line filled from P2,
       and its record carries the wrong position.
     - low
     - The register sits in the skip unit and is loaded with the draw's
       position base at every primitive that the unit marks for a clear,
       the first after a bin begin included (the plan, section 4.2).
     - ``test=cache``, DR-1 case (equal indices with alternating
       position bases) and R-1 case (base changed by a fully culled
       draw and by a draw without a lookup in slice 0)
   * - R2-6
     - Lookup H hits line {way 0, set 5}, which is not protected. The
       next lookup M is marked for a clear, misses in set 5 and chooses
       way 0. If M's way check does not yet see H's protection, M takes
       the way, its fill (latency 60) is written before H's slot is read
       behind an older miss (latency 140), and H's record carries M's
       position. Under the way choice of R2-3 the case needs H's lru
       update to be missed as well.
     - low
     - The live, protected, last-reference and lru bits are flip-flops
       set when a lookup completes, and the next lookup's way check
       comes at least one cycle later, so lookup n + 1 sees what lookup
       n set (the plan, section 4.1).
     - ``test=cache``, CHECK REVIEW R2-6: hits of both ways of set 5
       behind a miss held 400 cycles, then a clear and a miss in set 5,
       in two variants.
   * - R2-7
     - 32 misses are in flight and the next 20 lookups are hits. Read
       literally, the plan held the hits until a fill entry was free, up
       to R cycles. The hit bits are the same either way, but the
       throughput figures differ.
     - low
     - Only a miss waits for a free fill entry or room in the miss queue.
       Every lookup waits while the FIFO is full (the plan, section 4.1).
     - The cache bank's unit bench (tests/unit/vsr_ptc_tb.sv), which
       fails on a copy of the bank in which hits wait for a free fill
       entry. ``test=workload`` figure at L2 latencies of 60 to 140.
   * - R2-8
     - Draw D has 4,096 primitives. Slice 1's whole share of D is one
       culled run that continues into D + 1, and slices 0, 2 and 3 see
       all of their share. With room for one command, slice 1 waits for
       D + 1 before it reports, the merge waits for that report, and
       slice 2 fills its reorder queue, output queue and FIFO and keeps
       D + 1 from being presented. The block hangs.
     - low
     - The skip unit reports every chunk that a culled run has covered
       while it holds no command, without waiting for the next command
       (the plan, section 7.3, and the interface specification, section
       4).
     - ``test=order``, CHECK REVIEW R2-8: slice 1 culled over a draw of
       4,096 primitives and into the next while slices 0, 2 and 3 hold
       1,024 visible records each.

6. Review of the 1 GHz speed grade and the clock gating
=======================================================

The speed grade of the plan, section 19, changes the architecture, so
it was reviewed before its layouts in two rounds, each by one reader who
had no part in it. The first reader took the requirements and the
architecture plan with its speed grade and reported four findings
(DG-1 to DG-4), which the plan took before the grade's work began. The
second reader took the requirements, the architecture plan and this
specification, and reviewed the speed grade together with release
1.1's register and memory clock gating, which had changed the clock
structure without a review. That round reported seven findings (R3-1 to
R3-7). Every finding that the grade could meet changed the plan or the
specification; none eased a requirement.

The cases of both rounds are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DG-1
     - Port budgets scaled with the period would let the block drive
       ``l2_req_addr`` 440 ps after the edge, leaving the L2 side,
       sized for 650 ps of its own, 130 ps short (``draw_`` and
       ``prim_`` 110 and 88 ps).
     - high
     - The hand-off's 650, 550 and 440 ps and 4 ns stand at 1 GHz, so
       the block's share is 310, 410 and 520 ps. The L2 port registers
       stand at the top's level with a second entry, so that no path
       from ``l2_req_ready`` crosses to the arbiter (section 19.1).
     - Sign-off of ``vsr_top_1ghz`` in mode ``func`` at SS with the
       locked budgets; the worst port paths in the run record 'Trial of
       the 1 GHz grade' (``l2_req_ready`` to ``l2_req_valid``, +43.7 ps
       in the flow) and 'Sign-off of the 1 GHz grade' (+29.1 ps to the
       request status register, +41.8 ps to ``l2_req_valid``).
   * - DG-2
     - One RTL for both grades reopens the frozen 800 MHz design: a
       restructured decoder breaks the ECO 1 patch, moves far more than
       2% of the 800 MHz layout and asks for a new outline.
     - high
     - The 800 MHz grade stays frozen at release 1.1. The grade is a
       copy of the sources with its own patches, built under
       ``build/1ghz`` (section 19).
     - The 800 MHz stages find their input hashes unchanged; the
       release run of both grades from an empty build folder (commit
       c94df61): the 800 MHz grade's four configurations give
       ``SIGNOFF PASS`` with ``--release`` and release 1.1's figures
       (run record 'Release 1.2, make signoff from a clean checkout').
   * - DG-3
     - The grade had no ECO revision, and ECO 1 adds logic to a decode
       loop that fails by 105 ps on the 800 MHz layout at 1 GHz.
     - high
     - ``vsr_slice_1ghz_eco`` and ``vsr_top_1ghz_eco`` with the grade's
       limits, a ``[frozen]`` table and the 2% goals; slack kept on the
       loops for ECO 1.
     - Sign-off of both ECO configurations of the grade, with their
       equivalence jobs.
   * - DG-4
     - A share of 100-primitive culled runs between single visible
       primitives takes 2 cycles a record; a share position update split
       over two cycles makes it 4. The workload has no culled runs.
     - medium
     - The skip unit's share position is a one-cycle loop like the
       decode loop, closed by structure and SLVT cells.
     - ``make culled-runs`` on the grade's RTL and
       ``make culled-runs-netlist`` on its routed slice: 1.00 cycle a
       culled run; it fails (1.98) on a skip unit that spends two.
   * - R3-1
     - With inferred clock gates, ECO 1's change to the draw's end
       reaches about 500 registers only through the enables of at least
       32 gates, which a change list of register data inputs does not
       see; an ECO synthesis can also add a clock gate for new flops.
     - high
     - The ECO stages compare each gate enable as a register input,
       pair gates by the registers that they clock, and put new flops on
       existing leaves (section 17.4; run record 'ECO change list
       proved by SAT', section 9). No ECO adds a clock gate or a clock
       net.
     - The ECO sign-offs of release 1.1 and of the grade: equivalence
       and the ``[frozen]`` clock-tree check.
   * - R3-2
     - The fixes planned for late gate enables (an earlier enable, a
       smaller bank) do not work for gates whose enable is inside a
       one-cycle loop, nor for the memory gates, whose enable met by
       160 ps at 1.25 ns; an enable checked at the registers' edge
       rather than the gate's clock pin is too late by the gate's delay.
     - high
     - The grade synthesizes and repairs for 1.0 ns with SLVT allowed;
       no enable then fails, so no gate is taken away. Enables are
       checked at the gate's own clock pin (section 12).
     - Run record 'Trial of the 1 GHz grade': every one of 743 gate
       enables meets by 47.2 ps or more; sign-off timing of the grade.
   * - R3-3
     - A cycle added between the index FIFO's read decision and the
       position port lets five fills meet four staging entries; with no
       ready on ``l2_ret_`` a fill is lost and the block hangs.
     - high
     - The staging depth must cover the read threshold less one, the
       cycles from the read decision to the port and the returns held
       between count and staging (section 4.3). The grade adds no cycle.
     - The bench on the grade's RTL (``test=l2stress``,
       ``test=workload``) in the grade's sign-off.
   * - R3-4
     - Seven chains of 1,500 leave room for 62 more scan flops a slice;
       the pipelining that the grade names would need an eighth chain
       and new scan ports.
     - medium
     - The grade adds no flop (10,440, as release 1.1).
     - The scan flush of the grade's netlists (``make scan-flush-1ghz``).
   * - R3-5
     - The slack kept on the loops for ECO 1 had no figure; ECO 1 lands
       on the share position loop and on gate enables, with a frozen
       floorplan and 2% of the cells.
     - medium
     - The loops keep about 56 ps in the grade's routed slice; ECO 1 is
       laid out on it by the ECO stage and signed off.
     - Run record 'Trial of the 1 GHz grade'; sign-off of
       ``vsr_slice_1ghz_eco`` at SS.
   * - R3-6
     - A register at the skip unit's input either leaves the stall path
       in the decode loop or halves the code rate (01 11 01 11 takes
       four cycles a pair).
     - medium
     - The grade adds no register there; both loops close in one cycle.
     - ``make culled-runs`` on the grade's RTL and netlist.
   * - R3-7
     - Release 1.1's power saving rests on the memory models charging
       every clock edge; counted alike in both releases the saving is
       39% in the slice and 36% at the top, not 40%.
     - low
     - Section 18 gives both counts and marks the memory share as the
       model's; the README lists it as a weakness.
     - None: no memory model that charges only enabled edges is on
       this machine.
