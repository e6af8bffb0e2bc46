.. =====================================================================
.. 2026-12-23-cold-start-model.rst : a model of short draws at a cold start
.. =====================================================================

======================================================
Run record: a model of short draws at a cold start
======================================================

1. Question
===========

The short-draw case of the bench (``test=shortdraw``: one bin of 800
draws of 8 primitives, every primitive visible, indices from 0 to 200,
L2 latencies from 60 to 140 cycles) gives 997.8, 996.9, 998.9 and 998.4
records per 1,000 cycles from the 64th record with seeds 1 to 4 on the
release 1.3 RTL at 1.25 ns, against 1,000 (run record 'Port mends and
the merge's lookahead', section 3). Three changes were measured there.
This record asks which bounds of the lookahead a fourth change would
have to raise for the case to reach 1,000 whatever the L2's latencies,
and whether they fit the block's ports.

2. Model
========

scripts/cold_start_model.py models the case at the level of whole
requests: chunk ownership by slice, one lookup a slice a cycle, the
lookup FIFO's slots, the fill entries, the index reads in flight, the
command lookahead, one L2 request a cycle chosen by round robin over the
slices (or oldest record first), latencies drawn from 60 to 140 cycles
plus the block's 9 registers, and records leaving in draw order, one a
cycle at most. It leaves out the miss queue, the fill staging and the
position port, the bitstream reads, the merge's progress reports and the
hit path's registers. Its seeds are its own, not the bench's, and its
figures are the model's, not the RTL's. It was run with 12 seeds for
each line below::

    python3 scripts/cold_start_model.py --seeds 12 [options]

3. Results
==========

Each line gives the model's bounds a slice (lookup FIFO slots, fill
entries, index reads) and the command lookahead, and the seeds of 12
that reach 1,000 (999.5 or more, the bench's test). The release 1.3
bounds are 128, 32, 10 and 48.

=========================================  ================  ===========  =============
Bounds (FIFO, fills, index reads, cmds)    Order             At 1,000     Lowest seed
=========================================  ================  ===========  =============
128, 32, 10, 48 (release 1.3)              round robin       5 of 12      992.8
128, 32, 10, 48                            oldest first      2 of 12      992.0
128, 32, 16, 48                            round robin       5 of 12      996.4
128, 48, 10, 48                            round robin       5 of 12      993.3
256, 64, 10, 48                            round robin       5 of 12      993.3
128, 32, 10, 96                            round robin       7 of 12      992.8
256, 48, 12, 96                            round robin       10 of 12     996.7
512, 48, 12, 192                           round robin       9 of 12      996.5
256, 40, 20, 96                            round robin       8 of 12      998.3
256, 64, 20, 96                            round robin       8 of 12      998.3
256, 128, 40, 192                          round robin       12 of 12     999.7
512, 512, 128, 512                         round robin       12 of 12     999.7
512, 512, 128, 512                         oldest first      12 of 12     1,000.0
=========================================  ================  ===========  =============

With the release 1.3 bounds the model gives 992.8 to 1,000 over its
seeds, the range in which the RTL's four seeds lie. Raising one bound
alone, or the order of the requests alone, moves single seeds up or down
and leaves most below 1,000, as the three attempts on the RTL did. Every
seed reaches 1,000 only once each bound is about four times release
1.3's: 128 fill entries and 40 index reads a slice, with the command
lookahead at 192 and the FIFO at 256.

4. Reading
==========

The cache is cleared at each bin begin, so the first few hundred records
of the bin cost about one L2 beat each and the L2 port takes a request
in every cycle (plan, section 5, third known limit). A record there
leaves on time only if its fill was requested a whole round trip before,
up to 149 cycles at the longest latency, and the port, busy in every
cycle, cannot build that lead after the first records have started to
leave. The lead must therefore be built before them, by requests that
the lookahead lets out early, and the model needs about 170 reads in
flight a slice for that (128 fill entries and 40 index reads, besides
the bitstream reads).

A slice's reads in flight are named by the 6-bit slice tag of the L2
port, ``l2_req_tag[7:0]`` = {slice[1:0], slice tag[5:0]} (interface
specification, section 1), so a slice has at most 64; release 1.3 uses
46 of them (32 fill entries, 10 index reads, 4 bitstream reads; plan,
section 7.1). The index reads are also held by the slice's area: 16 of
them raised the placed slice's utilization to 55.9%, against 46% with a
tolerance of 2 points (plan, section 7.1).
Within 64 tags the model's best lines reach 1,000 on 8 to 10 seeds of
12. A change of the lookahead alone that meets the case for every draw
of the L2's latencies therefore does not fit the port's tag, and the
case remains a listed miss, with its figure and cause in signoff/pending
and the README.
