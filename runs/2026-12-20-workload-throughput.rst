.. =====================================================================
.. 2026-12-20-workload-throughput.rst : workload throughput and OQ_DEPTH
.. =====================================================================

=============================================
Run record: workload throughput and OQ_DEPTH
=============================================

1. Run
======

The bench's workload run (plan, section 15) replays 110 draws of 8 to 160
primitives, every primitive visible, 16-bit indices with stride 1, about
25% misses and an L2 latency of 16 cycles. Its figure is the number of
records accepted at ``prim_`` per 1,000 cycles from the 64th record to
the last. The specification requires 1,000.

2. What it showed
=================

With ``OQ_DEPTH`` at 8 the run printed::

    CHECK workload: 6827 records, miss rate 0.256, L2 beats a record 0.381 (index 0.125)
    FIGURE visible_per_kcycle 890

A probe printed every cycle without a record in the window. Every gap
had the same state: the chunk's owner had an empty reorder queue and a
full output queue waiting on a miss, while the other three slices had
full reorder queues. A slice holds only ``OQ_DEPTH`` lookups in flight,
and a miss holds its entry for the whole round trip of about 31 cycles,
so a slice whose chunk has misses every fourth record delivers about
``OQ_DEPTH`` / 31 records a cycle while it owns the chunk.

3. Fix
======

``OQ_DEPTH`` was tried at 10 and 12. The arbiter's return register,
which only lengthened the round trip, was removed, and its request
output now feeds the top's port register directly. A priority for cache
misses in the slice's L2 port was tried and dropped, because the 32-bit
stride-3 phase fell from 788 to 772 with it.

4. Figures
==========

The figures of each trial are listed below. Slice cells are from the
synthesis of the slice at that depth where it was run.

==========  ==========  ==============  ================  ==============
OQ_DEPTH    Workload    Draws 1 to 40   32-bit stride 3   Slice cells
==========  ==========  ==============  ================  ==============
8           890         853             726               35,227
10          998         not recorded    not recorded      not run
12          999         989             788               36,845
==========  ==========  ==============  ================  ==============

``OQ_DEPTH`` is set to 12, which comes nearest the throughput target at
some 1,600 cells above the count at 8. The figure stays one short of
1,000: the last gaps are those of a slice whose chunk holds a cluster of
misses when it has not run ahead. This is the limit that the second
review's case R-2 describes, and it stays open in signoff/pending.

5. Miss round trip and L2 latency
=================================

A second probe of the same run, on the RTL of commit 4ef5fe8, printed the
gaps of the workload phase and followed the first miss of slice 0
through the block. The phase has two gaps, of 3 and 7 cycles, both in
slice 3 before the misses of primitives 24 and 28 of draw 87, so 6,763
records after the 64th took 6,773 cycles (998.5 per 1,000, printed as
999). The miss took 31 cycles from its index FIFO read to the drain of
its output-queue entry, as follows.

The stages of that miss are listed below.

====================================================  ======
Stage                                                 Cycles
====================================================  ======
Index FIFO read to tag compare                        2
Compare to the cache bank's request register          3
Request register to the slice's port register         1
Slice port to the top's L2 port (queue, round robin)  4
L2 model (16 cycles) and the top's return register    17
Return to the slice's port register and the bank      2
Completion register and drain                         2
====================================================  ======

The bench was then run with the workload's L2 latency set to 14, 13 and
12 cycles in a scratch copy, with the figures below. The workload
reaches 1,000 only with a round trip 4 cycles shorter than today's.

==========  ========
L2 latency  Workload
==========  ========
16          999
14          999
13          999
12          1,000
==========  ========

6. Attempts and status
======================

Three changes aimed at this figure: ``OQ_DEPTH`` raised from 8 to 12
(890, 998, 999), the arbiter's return register and output register
removed from the round trip, and a priority for cache misses in the
slice's L2 port, dropped because it slowed the 32-bit stride-3 phase.
Taking 4 more cycles out of the round trip would mean issuing the L2
read from the compare cycle across the slice's request arbiter and
completing entries in the cycle of the return, on the slice's longest
paths, and it would still leave the limit of review case R-2 at longer
latencies. The fix of R-2, lookups ahead of the index FIFO with their
lines protected until read, changes the cache bank's structure and is
not part of this revision. The figure stays listed in signoff/pending
with its best value, 999.
