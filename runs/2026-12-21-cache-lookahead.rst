.. =====================================================================
.. 2026-12-21-cache-lookahead.rst : lookup ahead of the index FIFO
.. =====================================================================

====================================================
Run record: cache lookup ahead of the index FIFO
====================================================

1. Cause
========

With the cache lookup after the index FIFO, a slice held only
``OQ_DEPTH`` lookups in flight, so the L2 latency had to fit in
``OQ_DEPTH`` records of a slice. The workload printed 999 at a fixed L2
latency of 16 cycles, and the L2 stress run (every lookup a miss, L2
latency 100) printed about 290 per 1,000 cycles (review case R-2). The
specification now states that the block hides an L2 latency of 60 to 140
cycles, returns in any order, and the workload draws its latencies from
that range (the plan, sections 5 and 15).

2. Change
=========

The tag lookup and the miss request now come before the 128-entry index
FIFO, which carries each record's cache slot. A line is protected until
the record that last refers to it has read the position macro, and a miss
waits while its chosen way is protected (the plan, section 4). The first
RTL of the change (commit 30372bc) kept the index assembler at 8 entries,
the stream fetcher at 8, a fill staging of 2 and ``OQ_DEPTH`` 6. The
runs below, on a scratch copy of the bench with the workload's L2 latency
drawn from 60 to 140 cycles, set the final sizes (commit a2732de).

3. Figures
==========

The workload figure at twelve or fourteen seeds, the 32-bit stride-3
phase of the same run and the slice's size are listed below for each
sizing. Utilization is the project's check on the placed slice, against
46% +- 2 points in the frozen outline.

========================================  ===================  ===========  =======  ===========
Sizing                                    Workload (seeds)     Stride-3     Cells    Utilization
========================================  ===================  ===========  =======  ===========
base, lookup after the FIFO (4ef5fe8)     999 at fixed 16      772 (16)     36,633   47.7%
index 8, staging 2, OQ 6                  10 of 12 >= 1,000    317          36,785   46.7%
index 16, staging 2, OQ 6                 10 of 12 >= 1,000    about 590    not run  not run
index 16, staging 4, OQ 6                 12 of 12 >= 1,000    about 595    44,036   55.9%
index 8, staging 4, OQ 6                  10 of 12 >= 1,000    about 320    not run  not run
index 12, staging 4, OQ 5                 11 of 12 >= 1,000    about 455    40,639   not run
index 10, staging 4, OQ 5, stream 8       11 of 12 >= 1,000    about 390    39,094   49.5%
index 10, staging 4, OQ 5, stream 4       13 of 14 >= 1,000    about 390    37,187   47.1%
========================================  ===================  ===========  =======  ===========

Every figure under 1,000 came from gaps in the first few hundred records
after the 64th, where the window starts: a slice's lookahead after a bin
begin is built at the rate of its index reads in flight, and a miss whose
fill took close to 140 cycles left a gap of 8 to 12 cycles. With a fill
staging of two, every return also stopped FIFO reads for three cycles,
which left gaps before hits; reads now stop only while three fills wait
or arrive. The last row is the committed sizing. Its one miss is seed 6,
at 999, from one gap of 9 cycles 140 cycles after the first record.

With ``OQ_DEPTH`` 5 the all-hit stream into one slice (``test=cache``,
DR-9) gave 1,001 per 1,000 cycles, so 5 entries keep one record a cycle
(the plan, section 7.2). The L2 stress run gave 896 per 1,000 cycles at a
latency of 100 cycles, against about 290 before the change.

4. Not checked here
===================

The scratch bench changed only the workload's latency and accepted the
new tag split; the committed bench states the new L2 stress bound and the
new cases (runs of the testbench in the sign-off records). The stride-3
phase at 60 to 140 cycles stays below its L2-budget bound: it is held by
the index assembler's 10 reads in flight, as the plan's section 5 states.
