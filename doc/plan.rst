.. =====================================================================
.. plan.rst : Fukuoka-VSR specification, floorplan and clocking
.. =====================================================================

===========================================
Fukuoka-VSR visibility-stream replay reader
===========================================

1. Design
=========

Fukuoka-VSR replays the visibility streams of one bin of a tile-based
GPU. Four binning units each write a run-length-coded visibility
bitstream, one bit per primitive of their share of every draw. The reader
fetches the four bitstreams from L2, skips culled primitives, fetches the
provoking index of each visible primitive, looks its transformed position
up in a post-transform cache, and sends one 128-bit record per visible
primitive to vertex fetch, in draw order, at one record a cycle.

The block is built as four hardened slices (``vsr_slice``, instances
``u_slice0`` to ``u_slice3``, slice i reading binning unit i) and a top
level (``vsr_top``) that parses the draw stream, arbitrates L2 reads,
merges the slices' records back into draw order and holds the register
block. Section 14 describes the physical design.

The RTL is SystemVerilog, and the flow is the team's own Tcl, one script
per stage with checkpoints, driven by make. The RTL is hand-written and
pipelined for its clock, one module per file, one statement per line,
with SRAMs, clock gates and synchronizers behind wrappers.

1.1 Main figures
----------------

The figures below are the design targets. Measured values are listed in
the README with the run that produced them.

=============================  ==========================================
Item                           Target
=============================  ==========================================
``clk_core``                   800 MHz (1.25 ns) at SS, 0.63 V, 100 C
``clk_reg``                    100 MHz, asynchronous to ``clk_core``
Throughput                     one visible record per ``clk_core`` cycle,
                               within the bound of section 5
Culled run                     one slice cycle, whatever its length
Slice size (estimate)          28,000 cells (estimate); 37,183 after
                               synthesis at release 1.0, two thirds of
                               them in ``u_ptc`` and ``u_ia``
                               (section 18); 25,116 at release 1.1,
                               with register clock gating; 4 SRAM
                               macros
Top size (estimate)            18,000 cells of its own (estimate);
                               22,915 after synthesis at release 1.0,
                               60% of them in ``u_mrg`` (section 18);
                               17,876 at release 1.1; 3 SRAM macros
Output queue (``OQ_DEPTH``)    6 entries (4 to 12 accepted; 5 at
                               release 1.0, section 7.2)
Static IR drop                 top 2%, slice 1% of the supply
=============================  ==========================================

2. Draw stream
==============

The draw stream arrives on ``draw_data[63:0]`` with a valid/ready
handshake, one word per accepted cycle. Every command starts with a
header word whose bits [63:60] hold the opcode.

2.1 Commands
------------

The commands are listed in the following table.

=========  ======  ==============================================  =======
Command    Opcode  Following words                                 Words
=========  ======  ==============================================  =======
BIN_BEGIN  0x1     one bitstream word for each slice, slice 0      5
                   first
DRAW       0x2     index base word, then position base word        3
BIN_END    0x3     none                                            1
=========  ======  ==============================================  =======

A header with any other opcode, a DRAW or BIN_END outside a bin, and a
BIN_BEGIN inside a bin are draw-stream errors. The offending header word
is dropped, bit 4 of ``ERROR`` is set, and parsing continues with the next
word as a header.

2.2 Bit fields
--------------

The header and address words are laid out as follows. Bits not listed
are reserved, written as zero and ignored.

==================  =========  ===============================================
Word                Bits       Field
==================  =========  ===============================================
bitstream word      [47:0]     bitstream base, byte address (bits [3:0] ignored)
bitstream word      [63:48]    bitstream length in 16-byte beats (0 to 65,535)
DRAW header         [23:0]     primitive count (0 to 16,777,215)
DRAW header         [39:24]    draw id
DRAW header         [41:40]    provoking offset (0 to 2, below the stride)
DRAW header         [42]       stride: 0 for 1, 1 for 3
DRAW header         [43]       index size: 0 for 16 bits, 1 for 32 bits
index base word     [47:0]     byte address, aligned to the index size
position base word  [47:0]     byte address, bits [3:0] zero
==================  =========  ===============================================

A DRAW with a primitive count of zero is accepted and dropped by the draw
sequencer. It produces no chunk, no record and no descriptor.

A bin holds at most 2^19 chunks in total. The draw table holds 64
commands (section 8.1). How many words the block accepts while ``prim_``
is stalled depends on its internal buffering and is not specified.

2.3 Share rule
--------------

Each draw is cut into chunks of 32 primitives, the last of which may be
shorter. The chunks of a bin are numbered in draw order, starting at 0 at
the bin's first draw and continuing across draws. Global chunk g is
owned by slice g mod 4. A slice's chunks are therefore numbered locally
k = 0, 1, 2, ... with g = 4k + i, and the first chunk of a draw goes to the
slice after the one that took the previous draw's last chunk.

For a draw whose first global chunk is s, slice i owns the chunks of the
draw at draw-relative positions ((i - s) mod 4) + 4j. The sequencer
computes this offset for every slice (``drw_first``).

2.4 Bitstream and run codes
---------------------------

The bitstream of slice i is a sequence of bits. Bit j of beat b (bit 0
being bit 0 of the beat's 128-bit data) is stream bit 128b + j. It holds
one bit per primitive of the slice's share, in draw order across all draws
of the bin, coded as a sequence of run codes.

A run code is a type bit followed by the Elias-gamma code of the run
length n (1 to 65,536). In stream order:

1. the type bit: 1 for a visible run, 0 for a culled run;
2. m zero bits, where m = floor(log2 n), at most 16;
3. the m + 1 bits of n, most significant bit (always 1) first.

A code is therefore 2m + 2 bits long, 2 to 34 bits. A visible run of one
is ``11``, a culled run of one is ``01``. The bits after the end of the
share in its last beat, and the beats after that beat, are padding and
are ignored; the block may read any beat within the length.

The code with type 0, 16 zero bits and a 17-bit value of all ones
(131,071) is reserved for the draw-end skip. In the base revision it is a
format error (section 2.5); in the ECO revision it is the draw-end code
of section 17.2. Every other 17-bit value above 65,536 is a format error
in both revisions.

2.5 Format errors
-----------------

A slice detects four format errors:

* the reserved code (in the base revision; section 17.2 gives its
  meaning in the ECO revision),
* a length prefix of more than 16 zero bits, or a length above 65,536,
* a run that is still open when the slice reaches the end of its share of
  the bin (``BIN_END``),
* a bitstream that ends (its length in beats is used up) while the share
  still has primitives to cover.

A run that is still open at BIN_END has already delivered the visible
primitives that lie inside the share; the error is set at BIN_END.

All four have one policy. The slice sets its sticky error bit (``ERROR``
bit i), treats the rest of its share of the bin as culled, reports
progress for all of its chunks to the end of the bin, and discards the
rest of the bitstream. The next bin starts clean.

3. Records, hints and order
===========================

For every visible primitive p of a draw, the provoking index is read
from the index buffer at::

    index base + (p x stride + offset) x size

as a 16- or 32-bit little-endian word, zero-extended to 32 bits. The
record is the 128-bit position stored at position base + index x 16.

The 16-bit hint that accompanies every record is laid out as follows.

========  ==============  ===================================================
Bits      Field           Meaning
========  ==============  ===================================================
[15:14]   slice           slice that owns the primitive's chunk
[13]      way             cache way that holds the position
[12:6]    set             cache set, index[6:0]
[5]       hit             1 when the lookup found the line present (section 4)
[4]       first-in-draw   1 on the draw's first visible record
[3]       last-in-draw    1 on the draw's last visible record
[2:0]     draw tag        draw id bits [2:0]
========  ==============  ===================================================

Records leave ``prim_`` in draw order: by draw, then by primitive number.
A draw with a single visible record has both flags set. A draw without a
visible record produces nothing. Both flags are set by the merge, which
holds each record until the next visible record of the same draw, or the
end of the draw, is known.

4. Post-transform cache
=======================

Each slice has a 2-way cache bank of 128 sets. The set is index[6:0], and
the tag is index[31:7]. Tags are held in the 128x64 tag macro (way 0 in
bits [24:0], way 1 in bits [56:32]); positions in the 256x128 position
macro at address {way, set}.

The bank looks up each visible primitive as its provoking index arrives
from the index assembler, ahead of the index FIFO. The lookup writes the
primitive's cache slot {hit, way, set} to the 128-entry index FIFO and,
on a miss, queues the L2 read of the position. Slots are read out of the
FIFO in order, and each reads its position from the position macro once
the fill of its line has been written. The FIFO therefore holds up to 128
looked-up primitives of the slice while their fills are in L2.

The line state is held in flip-flops indexed {way, set}, as listed in
the following table.

==============  ========  ====================================================
State           Bits      Meaning
==============  ========  ====================================================
live            256       the line can match a lookup
protected       256       a slot in the FIFO or in the position read refers
                          to the line
last reference  256 x 7   FIFO address of the newest slot that refers to the
                          line
lru             128       most recently used way of the set
==============  ========  ====================================================

A line becomes live at the miss that allocates it and stops being live at
a clear (section 4.2). It becomes protected when a lookup whose slot
refers to it completes and writes that slot to the FIFO, and its last
reference becomes that slot's FIFO address. It stops being protected at
the position read of the slot at its last reference, unless a new slot
that refers to the line is written in the same cycle, in which case the
new reference holds. The FIFO counts an
entry as occupied until its position read, so no FIFO address is reused
while an older slot of that address is in flight. A line whose fill is not
yet written is always protected, since the slot that allocated it is read
only after the fill is written.

4.1 Lookup
----------

Lookups are made in the slice's visible-primitive order. The live,
protected, last-reference and lru bits are flip-flops that a lookup sets
when it completes, and the way check of the next lookup comes at least
one cycle later. Each lookup therefore sees the line state as every
earlier lookup left it, and the tag line written in the previous cycle
is forwarded when the sets are equal. A hit takes one cycle of the tag
port and a miss two, the second for its tag write.

* A lookup finds its line **present** when a live way of its set holds
  its tag. The hint's hit bit is 1, and no L2 read is made, whether or not
  the line's fill has arrived. Slots are read in order, so the slot that
  allocated the line is read first, and the fill is written by then.
* Otherwise the lookup **misses**. The hit bit is 0, a way is chosen, its
  line becomes live with the new tag, a fill entry is taken and one L2
  read of 16 bytes is queued at position base + index x 16 (section 4.3).
* The way chosen is the other way when exactly one way of the set is
  live. Otherwise, with both ways live or neither, it is the least
  recently used way of the set. If the chosen way is protected, the
  lookup waits (section 4.4) and tries again every two cycles. It never
  takes the other way instead. When both ways are protected, the chosen
  way is protected as well, and the lookup waits.
* Every lookup waits while the FIFO is full. A lookup that misses also
  waits while no fill entry is free or the miss queue is full. A hit does
  not wait for either.
* A lookup makes its way the most recently used one when it completes.
  The lru bits change only then, in lookup order. Reset and soft reset
  make way 0 the least recently used way of every set, and a clear leaves
  the lru bits as they are.

A wait delays a lookup but does not change its outcome. The rules depend
only on the order of lookups, so the hit bit, the way and the set of every
record follow from the draw stream and the memory image alone.

4.2 Clear
---------

The bank is cleared, in lookup order, before the lookup of:

* the first visible primitive of the slice after a bin begin, and
* any visible primitive whose draw's position base differs from the base
  of the bank's contents.

The skip unit marks such a primitive, and the mark travels with its index
through the index assembler. The base of the bank's contents is a
register of the skip unit, not of the bank. The skip unit loads it with
the draw's position base at every primitive that it marks, the first
after a bin begin included. The register therefore holds the base of the
latest marked primitive in the slice's order, which is the base of the
bank's contents when the lookups of the following primitives are made,
however far the skip unit runs ahead of them.

A clear makes every line not live. It changes neither the protected bits,
the lru bits nor the fill entries. Slots already in the FIFO still read
their lines, and the fills then in flight, which are **stale**, are still
written to the position macro, since those slots wait for them. No fill changes a live bit, so a stale fill makes no line live.

A stale fill can never land on a reallocated line. The line of an
unwritten fill is protected, so a miss that chooses its way waits until
the fill is written and every slot that refers to the line has been read.

Reset and soft reset clear the live and protected bits, the fill
entries, the fill staging and the FIFO, and set the lru bits as section
4.1 gives.

4.3 Fills and the position port
-------------------------------

A slice has 32 fill entries. Each holds {busy, way, set, FIFO address of
the allocating slot}, and its number is the bank's L2 tag entry (section
7.1). A miss takes a free entry and queues its L2 read, with the entry
number, in a 4-entry miss queue to the slice's L2 port. A return goes to
a fill staging buffer of four entries (position data, slot and entry).
The staging head is written to the position macro at {way, set} in any
cycle in which the position port has no record read, and the fill entry
is freed at that write.

Fill writes and slot reads share the single port of the 256x128 position
macro. A slot is read out of the FIFO when all of the following hold:

* the FIFO head has been written,
* the head is not the allocating slot of a fill that is not yet written,
* the output queue has room,
* fewer than three fills wait in the staging or arrive in this cycle,
  that is the staging count plus this cycle's return is below 3.

Record reads have the position port, so a hit reaches its output-queue
entry in the L cycles of the hit path (section 7.2), without contention.
A FIFO read takes the port two cycles later, so at most two more returns
arrive before the port is free, and the staging never holds more than
four fills. In general the staging needs at least the read threshold
less one, plus the cycles from the read decision to the port, plus the
returns held between the count and the staging: 3 - 1 + 2 = 4 here. A
cycle added on that path needs a lower threshold or another entry
(review finding R3-3).

No fill is starved. A fill waits only while records are read in every
cycle, and the slot that allocated its line cannot be read before the
fill is written (second condition). No fill therefore waits longer than
the FIFO takes to reach that slot, and in practice a fill is written
within a few cycles of its return.

4.4 Progress of a waiting lookup
--------------------------------

A waiting lookup always proceeds. Every slot that protects a line was
written to the FIFO before the waiting lookup, so it is ahead of the
waiting primitive in the slice's order. The FIFO is read in order, and a
read waits only for:

1. the fill of its own or an earlier slot, which L2 always returns and
   which is written before the slot that allocated its line is read
   (section 4.3);
2. room in the output queue, which drains in order to the merge. The
   merge takes records in draw order, and the oldest record that it has
   not yet taken depends only on records ahead of it in its own slice and
   on commands that every slice has received. The merge therefore takes
   the records of this slice that are ahead of the waiting one without
   waiting for it;
3. returns to the bank and the fill staging. No miss is made once the FIFO
   is full, so returns stop once the misses in flight, at most 32, have
   returned. The port is then free of record reads two cycles later and
   takes one fill a cycle, so the staging falls below three fills within
   a few cycles of the last return.

None of these waits for the waiting lookup, so the protecting slots are
read, their lines stop being protected and the lookup proceeds.

4.5 Misses in flight of a slice
-------------------------------

A miss holds its fill entry from its lookup until its fill is written,
for the round trip R of section 5.1. The 32 entries cover the workload
run (section 15) at the longest L2 latency with a wide margin. Its miss
rate is about 0.26 and a slice averages a quarter record a cycle. At the
longest latency R is 149 cycles, so a slice needs about
0.25 x 0.26 x 149 = 10 misses in flight. At 1/8 index beat a record the
index assembler needs about 5 of its index entries once the slice runs
at its average share (section 7.1 gives the reason for its size), and
the FIFO's 128 slots hold about 500 cycles of that share.

5. Throughput and L2 budget
===========================

The L2 answers each read 60 to 140 ``clk_core`` cycles after its request,
and its returns may come in any order. The block hides this latency
within the bound below. Each record costs L2 beats for its index, the
miss rate m and the bitstream.

The index beats b_idx are counted per visible record on the actual
visible pattern: the index assembler reads one beat for the provoking
indices of the visible primitives that share it. The following table
gives b_idx when the visible primitives are consecutive.

================  ==========  ===================
Index size        Stride      Index beats/record
================  ==========  ===================
16 bits           1           1/8
16 bits           3           3/8
32 bits           1           1/4
32 bits           3           3/4
================  ==========  ===================

With sparse visibility b_idx is higher, up to 1 when no two visible
primitives share a beat. For 16-bit indices of stride 1 with every other
primitive culled it is 1/4.

L2 delivers one beat a cycle. A slice has 10 index reads, 32 fill reads
and 4 bitstream reads in flight (section 7.1), each held for the round
trip of section 5.1. With b_bs the bitstream beats per record, the
block delivers::

    records per cycle <= min(1 / (b_idx + m + b_bs),
                             4 x 10 / (R_long x b_idx),
                             4 x 32 / (R_mean x m),
                             4 x 4 / (R_long x b_bs))

Fill reads complete out of order, so their round trip R_mean is the mean
one, 109 cycles at the range's mean latency of 100. Index and bitstream
reads are released in order, so an entry can wait for an earlier one up
to the longest round trip, and their R_long is that round trip, 149
cycles: 140 of L2 plus the block's 9 registers. One record a cycle is
required wherever every term is at least 1, and the bound applies
elsewhere, also where an index or bitstream term is at least 1 only at
the mean round trip (32-bit indices of stride 1 in unaligned buffers:
1.32 at 109 cycles, 0.97 at 149). Every term is at least 1 in the
workload run (section 15).

The design has three known limits.

* Index-heavy formats are held by the 10 index reads of a slice. 32-bit
  indices of stride 3 with every primitive visible are bound at 0.36
  records a cycle, 4 x 10 / (149 x 0.75); the same term at the mean
  round trip of 109 cycles is 0.49.
* A miss whose chosen way an unread slot still refers to waits until
  that slot's position read (section 4.1), up to a round trip when the
  slot itself waits for a fill. The bound assumes that no miss chooses a
  way that an unread slot refers to within R of its lookup. A slice
  whose chunks look up A, B, A, B, ..., A and then C, all in one set,
  waits about R for B and again for C in every chunk.
* The terms hold over a whole bin, but the cache is cleared at each bin
  begin, so the first lookups of a bin nearly all miss and its first few
  hundred records cost about one L2 beat each. The L2 port then takes a
  request in every cycle, and a record that waits for its fill there
  leaves cycles without a record. The short-draw run of section 15
  (m = 0.126 over the bin) gives 996.9 to 998.9 records per 1,000 cycles
  from the 64th record, against 1,000: with seed 1 its one gap, 14
  cycles, falls 32 records after the 64th, inside 300 cycles in which
  the L2 port takes a request in every cycle, 267 of them fills. In a
  model of the port at the cold start every seed reaches 1,000 only with
  about four times the fill entries and index reads a slice (run record
  'A model of short draws at a cold start'), more reads in flight than
  the 64 slice tags of section 7.1 can name.

5.1 Misses in flight
--------------------

Lookups run ahead of the index FIFO, so a slice holds as many misses in
flight as it has fill entries, 32, whatever the depth of its output queue,
and the four slices hold 128. A miss holds its entry for a round trip of
R cycles, the L2 latency plus the block's own registers on the way out and
back, 9 cycles. The four slices therefore complete at most
4 x 32 / R misses a cycle, when the misses are spread evenly over the
slices and the sets.
A slice holds at most two misses of one set in flight, one for each way,
since a miss waits for a protected way (section 4.1).

The L2 stress run (section 15) makes every lookup a miss, m = 1, with
distinct indices spread over all 128 sets and one position base, so that
no miss waits for a protected way and the only clear is the one at the
bin begin. Its index and bitstream terms are above 1, and the bound of
section 5 becomes::

    records per cycle <= min(4 x 32 / R_mean, 1 / (1 + b_idx + b_bs))

At a mean L2 latency of 100 cycles 4 x 32 / R_mean is above 1, so the
L2 budget binds, at about 1 / 1.13 = 0.88 records a cycle for 16-bit
indices of stride 1. The testbench prints the bound that it uses.

6. Soft reset
=============

Writing 1 to ``CONTROL.soft_reset`` starts a soft reset at the
``clk_core`` edge that ends the cycle in which the block performs the
write:

1. from that edge until the soft reset ends, ``draw_ready`` and
   ``l2_req_valid`` are low: a request waiting at the L2 port is
   withdrawn (``l2_req_valid`` falls although ``l2_req_ready`` is low)
   and is never taken, and no new request is issued,
2. the block waits until every request that the L2 has taken has
   returned, and drops those returns; a request counts from the edge at
   which the L2 takes it, whatever ``l2_req_ready`` does afterwards,
3. the datapath (draw sequencer, arbiter, merge and the four slices) is
   reset for 4 cycles; until then ``prim_valid`` goes on offering the
   records that are ready, and the datapath reset withdraws a waiting
   record,
4. ``CONTROL.soft_reset`` reads 0 again.

The register block, its counters and the error bits keep their values.
A write of 0 to ``CONTROL.soft_reset`` has no effect, and a write of 1
while a soft reset is running is ignored. The draw source offers no
word of the old stream once it raises the write, and offers the new
stream, from a BIN_BEGIN, after the write is acknowledged; the block
takes its first word after the soft reset ends, since ``draw_ready`` is
low until then.

7. Slice
========

The slice pipeline, in data-flow order, is listed below. Every slice
port is registered inside the slice.

==================  ============================================================
Unit                Function
==================  ============================================================
``vsr_sf``          Stream fetcher. Sequential beat requests from the bin's
                    bitstream base, returns staged and written to the 64x64
                    stream FIFO in order, two words a beat.
``vsr_rld``         Run-length decoder. 128-bit window aligner, one run code a
                    cycle whatever its length.
``vsr_skip``        Skip unit. Walks the slice's share of each draw, one cycle
                    per culled run and one per visible primitive, and reports
                    chunk progress to the merge.
``vsr_ia``          Index assembler. Beat requests for provoking indices,
                    consecutive primitives in one beat coalesced, returns
                    staged and the provoking indices sent to the cache bank
                    in primitive order, one a cycle, each with its clear
                    mark.
``vsr_ptc``         Post-transform cache bank (section 4). Input queue of
                    two entries, tag lookup, miss queue, 32 fill entries,
                    fill staging, the 128x64 index FIFO of cache slots and
                    the position read.
``vsr_oq``          Output queue of ``OQ_DEPTH`` entries, allocated at the
                    index FIFO read.
``vsr_slice_l2``    One L2 request port for the three requesters.
==================  ============================================================

7.1 L2 tags
-----------

A slice request carries a 6-bit slice tag. Its codes are split between the
three requesters as listed in the following table.

=================  ==================  ==============================
Requester          Slice tag           Entries in use
=================  ==================  ==============================
stream fetcher     {00, entry[3:0]}    4, entries 0 to 3
index assembler    {01, entry[3:0]}    10, entries 0 to 9
cache bank         {1, entry[4:0]}     32, the fill entries
=================  ==================  ==============================

Every request is issued with the space for its return reserved, since
``l2_ret_`` has no ready. For the stream fetcher and the index assembler
that space is a staging entry. For the cache bank it is the line that the
miss allocates, reached through the fill staging, which takes a return in
every cycle (section 4.3). The top adds the slice number above the slice
tag. The reads in flight of a slice and of the block are given in the
interface specification, section 1.1.

The index assembler is sized for L2 latencies of 60 to 140 cycles. After
a bin begins, the lookahead that a slice builds is set by its index
reads in flight. With 8 entries the workload run (section 15) showed
startup gaps, 999 records per 1,000 cycles at 2 of 12 seeds. With 16
entries the placed slice utilization rose to 55.9%, against 46% with a
tolerance of 2 points (section 14.1). 10 entries, with a stream fetcher
of 4, give 47.1% placed. A record costs few bitstream beats, so 4 stream
fetcher entries suffice for the workload.

7.2 Hit path
------------

A hit may take at most 11 cycles from its index FIFO read to the slice's
output register. The hit path runs from the index FIFO read to the
output-queue entry in four stages. A hit read from the FIFO in cycle t
has its slot registered in t + 1, its position read in t + 2 and its
output-queue entry written at the end of t + 3, so the path takes L = 4
cycles, and no fill write delays it (section 4.3). The entry is drained
in t + 4, and the record is in the output register in t + 5, 5 cycles
after its FIFO read.

An output-queue entry is held from its allocation at the FIFO read
(cycle t) to its drain (cycle t + 4), L + 1 cycles. The output-queue
credit is registered, but it counts the read and the drain of its own
cycle, so an entry drained in one cycle can be allocated in the next. A
slice of hits at one record a cycle therefore needs ``OQ_DEPTH`` >= L + 1.
The accepted depths of section 1.1 cover a hit path of L = 10, which is
the whole allowance to the output register. At release 1.0 ``OQ_DEPTH``
was L + 1 = 5, the smallest depth that keeps a slice of hits at one
record a cycle, chosen for the cell count, which was above the estimate
of section 1.1. Release 1.1 gates register clocks in synthesis, which
removes the enable multiplexers and brings the count below the estimate;
the depth is then 6, the largest that keeps the slice's 10,440 flops
within seven scan chains of at most 1,500 flops (section 10; run record
'Register clock gating in synthesis', section 5). Misses hold no
output-queue entries.

7.3 Progress
------------

The skip unit sends a progress report to the merge whenever it closes
chunks. A report {chunks, visible} says that the next ``chunks`` local
chunks of the slice are finished, that all but the last of them have no
visible record, and that the last has ``visible`` (0 to 32). A culled
run over many chunks gives one report, up to 4,095 chunks.

The skip unit reports every chunk that a culled run has covered while it
holds no command. When the run reaches the end of the last command that
the slice holds, the report of the chunks covered so far is sent at once,
without waiting for the next command, and the run goes on in the next
report. The draw sequencer broadcasts each command to all four slices
(section 8), so a slice whose command buffer is full holds back the
others. A report that waited for the next command could then wait on a
slice that waits on the merge, which waits for the report.

8. Top
======

==============  ============================================================
Unit            Function
==============  ============================================================
``vsr_ds``      Draw sequencer. Parses the draw stream into the draw table,
                reads each command once and broadcasts it to the four
                slices and the merge.
``vsr_arb``     L2 read arbiter. Round robin over the four slices, one
                request a cycle, tag {slice[1:0], slice tag[5:0]}, returns
                routed by tag.
``vsr_mrg``     Draw-order merge with the 128-entry reorder buffer.
``vsr_regs``    Register block on ``clk_reg``, with the core-side access
                logic.
==============  ============================================================

8.1 Draw table
--------------

The draw table is a 256x64 single-port macro of 64 entries of 4 words.
A DRAW entry holds its header, index base and position base words. A
BIN_BEGIN entry holds the four bitstream words and BIN_END holds none;
the kind of each entry is kept in flops. An entry is freed when the
merge has passed the command. Each draw costs three writes and three
reads of the single port, so draws of 8 primitives or more keep one
record a cycle.

8.2 Merge
---------

The merge visits global chunks in order and takes records only from the
chunk's owner. It leaves a chunk only after it has taken the number of
records that the owner's progress report gives. Records of slices that
run ahead wait in the reorder buffer, which has four queues of 32 entries
in two 128x64 macros (low and high 64 bits of the record), with the hints
in flops. When the owner's reorder queue is empty its records bypass it.
The merge jumps over chunks known to be empty using every slice's
progress, so an all-culled stretch costs no merge cycle per chunk.

The merge holds up to 48 commands besides its two oldest and the
BIN_END of at most two bins, so that the end of the
bin that it visits is known. It takes a slice's progress report for any
chunk of that bin: up to the end of the bin's last draw once its BIN_END
is held, else up to the end of the newest draw taken. A report of the
next bin waits until the bin closes. Each slice's reports wait in a
queue of four behind the one that the scheduler reads, so the slices
close chunks two L2 round trips ahead of the merge and draws of 8
primitives keep one record a cycle once the cache holds their lines.

9. Register block
=================

The register port is a four-phase request/acknowledge handshake on
``clk_reg``, described in the interface specification together with the
register map.

10. Clocking, reset and test
============================

* One ``clk_core`` tree per level. The top balances its registers against
  the slices' insertion delay as given by their timing views, which give
  the mean clock arrival at the slice's registers, the point that the
  port budgets count from.
* Flip-flops have no asynchronous reset. Each level synchronizes
  ``rst_n`` for each clock domain in ``vsr_rstsync``, which asserts and
  releases on clock edges and is bypassed by ``scan_mode``. At the top,
  ``rst_n`` also gates ``draw_ready``, ``l2_req_valid`` and
  ``prim_valid`` at the port, outside scan mode, so that they fall with
  ``rst_n`` and no ``clk_core`` port transfers on an edge at which it is
  low (interface specification, section 3).
* Clock gates are the kit's ICG behind ``vsr_ckgate``, with the test
  enable from ``scan_en`` and the functional enable ORed with the level's
  reset. Output-queue entries, fill staging, reorder hints and counters are
  gated. From release 1.1 on, each memory port's clock is gated in its
  wrapper (section 12), and synthesis turns the shared enables of other
  registers into clock gates of the kit (ICGx4, 2 to 16 registers each,
  named ``clockgate$N``), with the RTL unchanged; these are the one kind
  of cell that the RTL does not place behind a wrapper. Their test enable
  goes onto ``scan_en`` in the scan stage (run record 'Register clock
  gating in synthesis').
* Every flip-flop but those of synchronizers is on a scan chain. Chains
  are per level and per clock, at most 1,500 flip-flops, and never end on
  a synchronizer's first stage.

10.1 Scan ports
---------------

Each slice has 10,438 scan flip-flops on seven chains (``scan_in[6:0]``,
``scan_out[6:0]``), 1,492 on each at release 1.1. The top has 34 chains:
bits 7i+6 to 7i are the chains of slice i, bits 32 to 28 the top's five
``clk_core`` chains (6,195 flip-flops) and bit 33 its ``clk_reg`` chain
(50). From release 1.1 on, each chain takes its flops in the order of the
built clock tree (run record 'Hold repair at its cause', section 2.1).

11. Interfaces between levels
=============================

The slice ports are listed in the interface specification.

12. Memories
============

Every memory is instantiated only through its wrapper.

=====================  ===================  ========  ==========================
Wrapper                Macro                Per       Use
=====================  ===================  ========  ==========================
``vsr_mem_rf64x64``    fakeregfile_64x64    slice     stream FIFO
``vsr_mem_rf128x64``   fakeregfile_128x64   slice     index FIFO of cache slots
``vsr_mem_sp128x64``   fakeram7_128x64      slice     cache tags
``vsr_mem_sp256x128``  fakeram_256x128      slice     cache positions
``vsr_mem_sp256x64``   fakeram_256x64       top       draw table
``vsr_mem_rf128x64``   fakeregfile_128x64   top (2)   reorder buffer
=====================  ===================  ========  ==========================

All read ports have a latency of one cycle. A write and a read of the same
address in one cycle of a 1R1W macro return the old data; the design never
relies on it.

Each macro clock pin is driven through a clock gate of its own inside the
wrapper (``vsr_ckgate``): in the 1R1W register files one gate on the write
clock, enabled by ``wr_en``, and one on the read clock, enabled by
``rd_en``; in the single-port SRAMs one gate enabled by ``enable``, the
macro's ``ce_in``, which covers reads and writes. The port enables still
drive the macros' own enable pins, so that a macro's function does not
rest on its gate alone. The wrappers' ports are unchanged.

Under the gated clock, read data and timing behave as follows, for every
memory of the table.

* Read data change only on a gated edge, that is in the cycle after an
  enabled read (``rd_en`` high, or ``enable`` high with ``write`` low),
  with the same one-cycle latency as before. In every other cycle the
  macro's clock pin takes no edge and the read data hold; they held
  before as well, since the macro's read enable already held its output.
  A write cycle of a single-port SRAM leaves its read data unchanged, as
  before.
* A write takes place only on an enabled edge, as before.
* Each gate adds its delay to the clock arrival at its macro's clock pin.
  In the layout each memory clock pin has a buffer of its own beside it,
  behind its gate, and the gate moves one level up the built clock tree
  (flow/memory_clock.tcl), so that the memory's clock comes one buffer
  delay before the registers around it: the memories take their inputs
  50 ps after the edge by their timing models. In the slice of release
  1.1 (``slice-route-11``) the earliest sink of the tree is a memory
  clock pin, the index FIFO's read clock, at 195.9 ps at SS and 121.1 ps
  at FF, against at most 254.3 ps and 160.9 ps at the registers (the
  flow's extracted parasitics); sign-off finds setup and hold
  met at every memory pin (worst hold +1.2 ps, into the tag memory), and
  every gate's enable meets its setup at the gate's clock pin by 160 ps
  or more at the clock tree stage (run record 'Register clock gating in
  synthesis', section 3).
* The gates' test enable is tied low, and their enable takes no reset,
  unlike the register gates of section 10: a memory has no reset state,
  it is on no scan chain, and the wrappers have no scan port. With the
  test enable low each gate opens on its port enable alone, and a memory
  behaves the same in every mode, as it did on the ungated clock. Faults
  in a gate, like those at the macros' own pins, are seen only through
  its memory, which the scan patterns do not observe.

The memories' timing models charge internal power at the clock pin on
every clock edge, whatever the enables. The saving that sign-off reports
from the gates therefore comes from that model; a real SRAM draws little
on an unselected clock edge, so the saving in silicon would be smaller.

``make wrapper-check`` proves, for each of the five wrappers, that it
behaves at its ports as its release 1.0 form, which is kept in the
repository with the module renamed. The proof is a k-induction in
SymbiYosys with the models of the kit's clock gate and of the macro. The
clock is a free input of the formal model's global clock: a register
takes the value its input had in the step before a rising edge of its own
clock, and the gate's latch is transparent while its clock is low, so a
gated rising edge occurs exactly when the enable is 1 at the rising edge
of the clock. From equal words at one tracked address, which may be any
address, equal read registers and the clock low, the tracked words stay
equal, the read data are equal whenever the last read was of the tracked
word, and each macro clock pin rises exactly on the rising clock edges
with its port enable high and is low while the clock is low. A cover run
shows that a read of the tracked word after its write is reached. Four
faulty wrappers, each with one fault in its gate, must make the proof
fail. ``make wrapper-hit-path`` runs the top-level testbench with the
release 1.0 wrappers and with the gated ones and counts, for every
record, the cycles from its index FIFO read to its output-queue entry and
to the slice's output register (section 7.2); both must give the same
counts.

13. Constraints
===============

Derived in the constraints of each mode. Port budgets at the top are the
specification's: ``l2_`` 0.65 ns, ``draw_`` 0.55 ns, ``prim_`` 0.44 ns and
``reg_`` 4.0 ns on ``clk_reg`` in mode ``func``, 4.0 ns on every port in
mode ``shift``.

14. Floorplan and power grid
============================

14.1 Slice
----------

The slice is a rectangle whose height is set by the position macro
(84 um) and its margins, 94.2 um in all. Its width follows from the
standard-cell area after scan substitution at 46% utilization of the
core less the macros, where the outline is frozen at RTL freeze: 179.1 um
at release 1.0 and 156.6 um at release 1.1 (section 16).

* The 256x128 position macro stands alone on the west edge, mirrored
  (MY) so that its pins face east into the logic.
* The tag macro and both FIFOs stand in a row along the north edge: the
  tag macro faces west into a 10 um channel that it shares with the
  position macro, the index FIFO faces east into a 10 um channel, and the
  stream FIFO faces east into the logic.
* All signal pins are on the east edge on M4, from north to south the L2
  port, the descriptors, configuration, reset and scan, then records,
  progress and counters. ``clk_core`` is at mid-edge.
* Rows keep 2 um off every macro, and tap cells stand 25 um apart, inside
  the kit's 30 um.
* Signals use M1 to M5. The grid has M1 and M2 rails and M5 straps over
  the logic and over every macro (whose supply pins are M4 stripes). The
  M5 straps are the slice's supply pins.

The placed slice of run ``slice-route-4`` (commit 79717a3, RTL of
commit a2732de) is shown below, with the position macro on the west edge
and the other three in a row along the north edge.

.. image:: figures/vsr_slice_placed.png
   :width: 400
   :alt: placed slice

14.2 Top
--------

The top is an L-shaped die of 277.7 x 411.8 um at release 1.1 (315.3 x
411.8 um at release 1.0), with the notch (x above 0.6 W, y above 0.55 H)
left free of cells and wires.

* The four slices stand in the west arm in orientation R0, slice 0 at the
  south, 105.8 um apart, so that the channels between them are 11.6 um
  wide. The channel along their east side is 10.0 um wide. Both are
  within the specification's 12 um.
* The L2 pins are on the west edge on M6, at the channel between slices
  1 and 2. The arbiter is held by a region at the channel's east end.
* The reorder macros stand in a column just south of the notch, by the
  inner corner, with the merge beside them. The ``prim_`` pins are on the
  notch's south edge (M5) and west edge (M4) beside the corner.
* The draw table stands at the south edge above the draw-stream pins.
  The register port, clocks, reset and scan pins are on the south edge.
* Signals use M1 to M7. M8 and M9 carry power only: an M8/M9 mesh over
  the whole L reaches the slices' M5 pins through via stacks, and the
  top's own region has M1/M2 rails and M5 straps. Over the slices M8
  has twice the straps of the rest of the die, and each stack onto a
  slice's M5 pins has eight rows of cuts.
* The supply bumps are on M9, 40 um apart for each net, VDD and VSS
  staggered by 20 um, 123 in all at release 1.0 and 108 on the smaller
  die of release 1.1. They are the feed points of the IR analysis.

The placed top of run ``top-route-6`` (commit 79717a3, on the routed
views of ``slice-route-4``) is shown below.

.. image:: figures/vsr_top_placed.png
   :width: 240
   :alt: placed top level

14.3 Static drop
----------------

The 3% static drop is split between the levels because their drops add:
at most 2% from the bumps to the slices' pins and at most 1% from a
slice's M5 pins to its cells. Memories are taken at 1.5 mW (256x128) and
0.8 mW (the others).

15. Verification
================

The reference model computes the records, hints, error bits and counters
of a bin from its memory image and draw stream. The top-level testbench
checks the design against it in sixteen cases, twelve of them listed in
the review closure table. The sign-off takes twelve runs of the bench at
most, so some runs hold two or three cases, each from its own stimulus
and with a reset between them: ``errors+regs``, ``softreset+softhold``
and ``reset+rstreturn+rstdrain``. The slice is tested where it stands, all four copies, by
the same bench.

The workload run replays 110 draws of 8 to 160 primitives with every
primitive visible, 16-bit indices of stride 1 (miss rate in section 4.5)
and ``prim_ready`` high. Its L2 latencies are drawn uniformly from the
range of section 5, and its returns come in any order. It prints
``FIGURE visible_per_kcycle F``, the records accepted at ``prim_`` per
1,000 ``clk_core`` cycles from the 64th record to the last: F = 1000 x
(N - 64) / (c_N - c_64), rounded to the nearest integer, where N is the
number of records and c_k the ``clk_core`` cycle in which record k
(numbered from 1) is accepted at ``prim_``, so that a record in every
cycle gives exactly 1,000. The specification requires 1,000. The
testbench also runs a short phase at a fixed L2 latency of 16 cycles as
a functional case, and a phase of 32-bit indices of stride 3 whose
figure is checked against the bound of section 5 with its index term.

The short-draw run replays one bin of 800 draws of 8 primitives, every
primitive visible, 16-bit indices of stride 1 drawn from 0 to 200 in
16-byte aligned buffers and one position base, at the latencies of
section 5, and requires F = 1,000 (the third limit of section 5). Three
reset runs check the ports across ``rst_n`` and a soft reset: an L2 that
is not reset with the block and answers after the reset, a soft reset at
rest after such a reset, and soft resets while a request waits at the L2
port with ``l2_req_ready`` low (interface specification, section 3;
section 6).

The L2 stress run replays the stream of section 5.1, in which every
lookup misses, once at an L2 latency of 100 cycles and once at latencies
drawn from the range of section 5. It requires each phase to reach 96%
of the bound of section 5.1.

The project's own checks cover what the sign-off command does not
measure: the SLVT share, slice utilization, top channel widths, the
floorplan and scan targets, a flush of every scan chain in mode
``shift``, a four-state simulation in which no control output is unknown
after reset, and flat timing across the hierarchy. Each is shown failing
once on a bad input.

16. RTL freeze
==============

The RTL was first frozen at commit 4ef5fe8. It was reopened for the
cache order of section 4 (review case R-2 and the workload figure at the
L2 latencies of section 5) and frozen again at commit a2732de, the RTL
of release 1.0. After it, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

Release 1.1 changed the RTL twice, each for a named reason: the clock
gates behind the memory wrappers (commit 76ce514, from release 1.0's
power report; section 12) and ``OQ_DEPTH`` 6 (commit 338979d, from the
synthesis report with register clock gating; section 7.2). The RTL of
commit 338979d is the freeze of release 1.1; the outlines below are
frozen with the flow of commit f21dbd1.

The outlines are frozen in the floorplan scripts with the figures in the
following table. The slice's width comes from its standard-cell area at
freeze after scan substitution, at 46% of the core less the 2,280.6 um2
of its memories, over a core height of 92.07 um; taps, filler and decap
are not counted. At release 1.0 that area was 6,444.9 um2; at release
1.1, with register clock gating, it is 5,490.2 um2. The top's L-shaped
outline follows from the slice outline, the 12 um channels and the
notch of 40% of the width and 45% of the height, with the pins on the
same edges. The locked die-area goals (slice 16,879 um2, top 129,806 um2
as the box) stay as upper bounds.

==============  =======================  ================  ==================
Level, release  Die (um)                 Core (um)         die_area_um2
==============  =======================  ================  ==================
vsr_slice, 1.0  179.118 x 94.230         176.958 x 92.070  16,878.3
vsr_top, 1.0    315.252 x 411.750, L     see section 14.2  129,805.0 (box)
vsr_slice, 1.1  156.600 x 94.230         154.440 x 92.070  14,756.4
vsr_top, 1.1    277.668 x 411.750, L     see section 14.2  114,329.8 (box)
==============  =======================  ================  ==================

The top's die is the bounding box less the notch: at release 1.0 from
(189.108, 226.260), 106,406.6 um2 in all; at release 1.1 from (166.590,
226.260), 93,725.9 um2 in all.

17. Functional ECOs
===================

Two functional changes are planned after the base revision. Each is made
on the routed database of the base revision, with the floorplan, pins,
macros, clock tree and power grid unchanged, at most 2% of a level's
cells added or moved, and new flops on existing clock leaves and scan
chains.

The planned changes are listed in the following table.

=====  =========  ===================================================  ====================
ECO    Level      Change                                               Size (estimate)
=====  =========  ===================================================  ====================
1      vsr_slice  The reserved run code skips to the end of the        80 gates, 2 flops
                  draw, loading the skip pointer from the draw's
                  share count, instead of a format error
2      vsr_top    Sticky status flag set when the reorder buffer       40 gates, 3 flops
                  holds 96 of its 128 entries, cleared on read
=====  =========  ===================================================  ====================

Sections 17.2 and 17.3 specify the two changes, and section 17.4 the
ECO revision that holds them.

17.1 Spare cells
----------------

Each level carries one set of spare cells beside the registers whose
D-input logic its ECO changes: in the slice around the skip unit's
pointer, run, draw and output registers (the run-length decoder already
gives the reserved code its own kind), at the top in two halves, one
beside the merge's reorder occupancy registers and one beside the
register block's read data register. The spares are made after global
placement, before scan stitching, and every legalization keeps two free
sites on each side of each spare.

The spare set of each level is listed in the following table.

=========  =====  ============================================================
Cells      Count  Kind and connection
=========  =====  ============================================================
Gates      32     four each of INVx1, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1,
                  OAI22x1 and XOR2x1, inputs tied low, outputs open, kept
                  from resizing and removal
Flops      4      SDFHx1 on ``clk_core``, data tied low, on the scan chains
                  like other flops
Ties       18     TIELOx1, one for every two spares
=========  =====  ============================================================

The spare gates cover about 40% of the slice's change and most of the
top's, and every flop that either change needs. The rest of an ECO is
placed as new cells in the free sites beside the spares. The spare flops
are clocked and on the scan chains from the start, so an ECO that uses
them changes neither the clock tree nor the chain order.

17.2 ECO 1: draw-end skip
-------------------------

In the ECO revision the reserved code of section 2.4 (type 0, 16 zero
bits, 17 one bits) is the draw-end code. It is not a format error. The
base revision keeps the rules of section 2.5 for it.

The draw-end code applies to the current draw of the slice, the draw
that holds the slice's next primitive, which is the first primitive that
no earlier code has covered. Draws whose share in the slice is empty are
never current: they hold no primitive of the slice. The skip unit takes
the code as a culled run that ends exactly at the end of the current
draw's share. It loads its skip pointer with the draw's end, computed
from the draw's primitive count and first chunk when the draw was loaded
(section 2.3), so that the walk leaves the draw, and the next code
applies from the first primitive of the slice's next draw that has a
share. The code never covers a primitive of a later draw, unlike a
culled run whose length reaches past the draw's end.

The cases are fixed as follows.

* **Inside a draw.** The primitives from the code's place to the end of
  the share are culled. The chunk in which the code falls closes with the
  visible records that it already has, and the draw's later chunks of the
  slice close empty. Progress reports follow section 7.3, as for a culled
  run.
* **At a chunk boundary.** When the code stands at the first primitive
  of a chunk (the previous code ended a chunk, or the share starts
  there), that chunk and the draw's later chunks of the slice all close
  empty. At the first primitive of the share, the whole share is culled.
* **As the slice's last code of a draw.** The draw-end code ends the
  draw's share. The next code starts the share of the slice's next draw
  with primitives in the slice, from that draw's first primitive of the
  slice.
* **No further primitive in the current draw.** A code that ends
  exactly at the end of a share leaves no primitive of that draw to the
  slice, so a draw-end code that follows it applies to the next draw that
  has a share in the slice, and culls all of that share. Where no later
  draw of the bin has a primitive in the slice, the code lies after the
  end of the slice's share of the bin. It is then ignored, as the padding
  is (section 2.4), and ``BIN_END`` finds no open run and sets no error.
* **Long shares.** The walk passes at most 65,536 primitives a cycle, so
  a draw-end code over a longer share takes one cycle for each 65,536
  primitives or part of them, as the culled walk after an error does.

Counters: the slice's ``culled`` counter counts the draw-end code as one
culled run code taken, once, however many primitives, chunks or cycles it
covers. The ``visible``, ``hits``, ``misses`` and ``l2_requests``
counters and the ``ERROR`` bits do not change for it. The code changes
only the skip unit (``vsr_skip``), since the run-length decoder already
tells the reserved code from the format errors.

17.3 ECO 2: reorder high-water flag
-----------------------------------

In the ECO revision ``STATUS`` bit 2 (address 0x008) is the reorder
high-water flag ``rob_high``. In the base revision the bit reads 0.

* **Set.** The flag is set at the end of every ``clk_core`` cycle in which
  the reorder buffer holds 96 or more of its 128 entries, counting the
  records that wait in the four reorder queues (section 8.2). It then
  stays set.
* **Clear.** A read of ``STATUS`` through the register port returns the
  flag and clears it, in the ``clk_core`` cycle in which the block
  performs the access (interface specification, section 2.1). Writes to
  ``STATUS`` are ignored and do not clear it.
* **Set and read in the same cycle.** Setting wins. The read returns the
  flag's value before that cycle, and the flag is set after it, so the
  next read of ``STATUS`` returns 1 and the event is never lost. The
  same holds for a read while the buffer stays at 96 entries or more.

The flag's value under each reset is given in the following table.

=======================================  ========================================
Reset                                    Flag
=======================================  ========================================
``rst_n`` (core domain reset)            0, from the first cycle of the reset
Soft reset (``CONTROL.soft_reset``)      kept, as the other registers are
                                         (section 6); the reorder buffer is
                                         emptied, so the flag is set again only
                                         when it refills to 96 entries
=======================================  ========================================

Of the resets, only that of the core domain clears the flag. No input
within the rules of the interface specification, section 3, resets the
register domain alone.

The flag is a register of the register block (``vsr_regs``), fed by the
merge's occupancy count (``vsr_mrg``, unchanged), with the connection in
``vsr_top``.

17.4 ECO revision
-----------------

The ECO revision is the frozen RTL with the patches of the eco folder
applied, ECO 1 then ECO 2, to a copy under build/eco, which make builds
without changing the frozen files. Each ECO is a stage of its own that
changes its level's routed database of the base revision. The patched
RTL is synthesized, the fan-in cones of the registers that it changes
are copied into the database, the logic left dead is removed, the spare
cells take the new gates and flops where their kinds fit, and
incremental placement and routing, fill and GDS follow. The floorplan,
pins, macros, clock tree and power grid stay as they are, and each ECO
adds or moves at most 2% of its level's cells. The ECO top is built on
the views of the ECO slice.

The change list compares each register input of the ECO's synthesized
netlist with the routed base's, with registers, macro outputs and ports
as shared inputs: random patterns first, then a SAT proof of every
input that the patterns find equal, so that a difference in a rare
state is not missed. Where a change reaches many registers through a
shared enable (in ECO 1 the draw's end, which loads about 500 command
and pointer registers), copying every changed register's cone would
exceed the 2% bound. ECO 1 therefore names its change condition (a run
with the draw-end code held): a base net whose patterns agree with an
ECO net's outside the condition and differ inside it is a
rectification net, whose loads then read a copy of that ECO net. The
nets are chosen one at a time by the registers that they make right;
the register inputs that SAT still finds different give
counterexamples, which join the patterns for the next round. The
registers that still differ take copied cones, a base net is read only
where it is proved equal to the ECO net that it stands for, and the
list is written only when every register input of the changed base is
proved equal to the ECO netlist's; scan inputs keep their nets.

With register clock gating (release 1.1 on), the enable of every clock
gate is compared like a register input, and the gates of the base and
of the ECO netlist are paired by the registers that they clock, not by
their names. A new register takes a spare flop or a new scan flop on an
existing leaf of the ungated tree, and where the ECO's synthesis put it
behind a clock gate it gets an enable multiplexer instead, so no ECO
adds a clock gate or a clock net (review finding R3-1; run record 'ECO change list proved by SAT',
section 9).

18. Power
=========

Power is the sign-off figure for the workload run of section 15 on the
final netlist with extracted parasitics, at TT in mode ``func``. Each
memory instance counts with its Liberty power and a fixed power from the
limits files (1.5 mW for the 256x128 memory, 0.8 mW for the others, as
in section 14.3), and at the top each slice counts with the power of its
own sign-off run. The figures of release 1.0 (commit 8e998da) are given
below in mW, from the run record 'Release 1.0 baseline: power, hold
buffers and area', which also gives the hold buffers, cells and flops of
both levels. After synthesis release 1.0 has 37,183 cells in a slice,
16,238 of them in ``u_ptc`` and 8,594 in ``u_ia``, and 22,915 at the
top, 13,820 of them in ``u_mrg``.

================================  =====  =========  ======  =======
Figure                            slice  slice ECO  top     top ECO
================================  =====  =========  ======  =======
Total (power_mw)                  31.44  31.46      149.56  149.61
Macro (macro_power_mw)            17.35  17.35      139.33  139.37
macro: memories, Liberty          13.45  13.45      11.15   11.15
macro: memories, power.macro_mw   3.90   3.90       2.40    2.40
macro: slices, each its own run   none   none       125.78  125.82
Sequential                        9.15   9.15       4.70    4.70
Clock                             3.81   3.81       2.44    2.44
Combinational                     1.14   1.15       3.09    3.09
Leakage (within the above)        0.57   0.57       0.43    0.43
Level's own part                  31.44  31.46      23.78   23.79
Release 1.1 target (0.6 x total)  18.87  18.87      89.73   89.77
================================  =====  =========  ======  =======

Release 1.1 keeps the clock, function, pins and floorplan topology and
aims at power_mw at least 40% below release 1.0 at each level, at most
18.9 mW for the slice and 89.7 mW for the top. Synthesis gates the clock
of registers that hold their value: in the slice 8,987 of 10,306 flops
hold through a recirculating multiplexer, and the 9,019 flops that
change in fewer than 1% of cycles draw 8.35 mW, almost all of it
internal power drawn at their clock pins. Clock gates behind the memory wrappers stop the memories' clock
pins, which draw 2.15 mW each at every edge whatever the enables
(12.91 mW in a slice, 10.76 mW at the top). Hold is repaired at its
cause instead of by buffers on each path (3,507 hold buffers in a slice
and 4,782 at the top, most on scan hops and at memory inputs), and
decoupling capacitance is added, in a new outline at 46% utilization.
The fixed memory power of the limits files, 3.90 mW in a slice and
2.40 mW at the top, is not changed by these measures.

The sign-off figures of release 1.1's base (run record 'Sign-off of
release 1.1') are given below in mW, beside release 1.0's.

================================  =============  =============  ==========  ==========
Figure                            slice 1.0      slice 1.1      top 1.0     top 1.1
================================  =============  =============  ==========  ==========
Total (power_mw)                  31.44          12.17          149.56      62.04
Macro (macro_power_mw)            17.35          5.97           139.33      55.46
Sequential                        9.15           2.40           4.70        1.88
Clock                             3.81           2.84           2.44        2.13
Combinational                     1.14           0.96           3.09        2.57
Leakage (within the above)        0.57           0.57           0.43        0.42
================================  =============  =============  ==========  ==========

The memories' timing models charge internal power at the clock pin on
every edge, so the share of the saving that the gated memory clocks
bring comes from that model; a real SRAM draws little on an unselected
edge, and the saving in silicon would be smaller (section 12).

Counted alike in both releases, with a memory's clock-pin charge left
out wherever the memory is not selected, the saving is smaller than the
sign-off figures give (review finding R3-7). In a slice the memories'
Liberty power fell from 13.45 to 2.07 mW (5.97 mW of macro power less
the 3.90 mW of fixed memory power), so 11.38 of the 19.27 mW saved came
from the memory model: taken out of release 1.0's figure as well, the
slice draws 12.17 against 20.06 mW, 39% less. At the top, with the four
slices and the top's own memories (11.15 to 4.38 mW), the same count
gives 62.04 against 97.27 mW, 36% less. These are estimates from the
models, not measured figures; no memory model that charges only
selected edges is on this machine.

19. Speed grade 1 GHz
=====================

The 1 GHz speed grade closes the function of release 1.1 at a
``clk_core`` period of 1.0 ns at SS, for a GPU whose clock domain, L2
included, runs 25% faster. Names, clocks, modes, ports and the bench
are those of the 800 MHz grade. The 800 MHz grade stays frozen at
release 1.1: its RTL, constraints, scripts, outlines and both revisions
rebuild from unchanged files.

The grade is built from a copy of the sources under ``build/1ghz/src``,
with the patches of ``grade_1ghz/patches`` applied in the order of their
names, and its own build folder ``build/1ghz`` (``grade_1ghz/grade.mk``;
``make TARGET-1ghz`` runs any target of the copy). Its sign-off
configurations are ``vsr_slice_1ghz``, ``vsr_slice_1ghz_eco``,
``vsr_top_1ghz`` and ``vsr_top_1ghz_eco``, with the grade's limits files.

The patches are listed in the following table.

==============  ==============================================================
Patch           Change against the 800 MHz grade
==============  ==============================================================
10-clock        Constraints of both levels at 1.0 ns (section 19.1)
20-cells        SLVT cells beside the LVT cells in synthesis and layout
30-outline      Outlines frozen from the grade's netlist (section 19.3)
40-closure      SLVT filler; the top's hold repair margin (section 19.4)
==============  ==============================================================

19.1 Clocks, budgets and exceptions
-----------------------------------

The changes to the constraints are listed in the following table. The
uncertainty (40 ps setup, 10 ps hold), the derates and the 10 ns of
``clk_reg`` and of mode ``shift`` are unchanged.

==================================  ==============  ==================================
Item                                800 MHz grade   1 GHz grade
==================================  ==============  ==================================
``clk_core`` period, mode func      1.25 ns         1.0 ns
Crossing and ``rst_n`` bounds       1.25 ns         1.0 ns
Top's share to the slices' rst_n    0.4 ns          0.3 ns
Top port budgets, mode func         0.65, 0.55,     unchanged; the block keeps 310,
(``l2_``, ``draw_``, ``prim_``)     0.44 ns         410 and 520 ps after the uncertainty
Top scan ports, mode func           0.5 ns          0.4 ns (40% of the period)
Slice port budget, mode func        0.7 ns          0.7 ns; the slice keeps 0.26 ns
Slice ``scan_en``, mode func        timed           held at 0, as at the top
==================================  ==============  ==================================

The slice's reset path in mode ``shift`` runs about 0.67 ns from its
``rst_n`` pin to the registers' reset logic, which the slice's timing
view does not show, so the top's share of the 1.0 ns bound is 0.3 ns.
The top's longest route to a slice pin costs about 0.34 ns at either
grade, so the slices' outside budget stays 0.7 ns; a registered slice
port needs about 120 ps of the 0.26 ns left. In the grade's routed top
(``top-route-1ghz-4``) the slices' registers are clocked -6.7 to +9.4 ps
from the mean arrival of the top's registers at SS and +2.6 to
+10.0 ps at FF, and flat timing on the sign-off's parasitics leaves
96.6 ps of setup and 16.7 ps of hold into the slices, so the 20 ps of
earliest input arrival and the 0.7 ns outside budget stand. The L2
request leaves from port registers at the top's level, which have a
second entry so that ``l2_req_ready`` steers only those two entries; the
arbiter at the inner corner is a full cycle away from the west-edge
pins.

19.2 Cells
----------

Synthesis and the layout repairs take LVT and SLVT cells and choose the
SLVT cells path by path, by timing against their leakage; the clock
trees, the clock gates and the hold buffers are LVT, named in the flow.
The SLVT share is counted on every layout (limit 25% of the cells of
each level, ``make check-top-1ghz``, ``check-vt-1ghz`` and
``check-eco-1ghz``): 2.4% of the grade's routed slice and 6.5% of its
routed top, most of them from the repairs after the clock tree.

19.3 RTL and outline
--------------------

The release 1.1 RTL synthesized at 1.0 ns meets timing at placement, and
its routed slice meets setup by 47 ps at SS, with both one-cycle loops,
the decode loop and the skip unit's share position, at about 56 ps and
every clock-gate enable at 47 ps or more (run record 'Trial of the 1 GHz
grade'). No path class needs a pipeline stage, an earlier enable or a
smaller bank, so the grade's RTL is that of release 1.1, with
``OQ_DEPTH`` 6 by the rule of section 7.2 and no added flop. The hit
path, the L2 latencies in cycles and the throughput are those of
sections 5 and 7.2. A slice bench outside the locked bench files counts
one slice cycle per culled run on culled runs of 70 to 140 primitives
between single visible primitives, on the grade's RTL and its routed
netlist (``make culled-runs-1ghz``, ``make culled-runs-netlist-1ghz``).

The outlines are frozen from the grade's synthesized netlist at 46%
utilization, by the rules of section 16, with the figures of the
following table. The die areas stay within release 1.0's outlines.

==================  =======================  ================  ==================
Level               Die (um)                 Core (um)         die_area_um2
==================  =======================  ================  ==================
vsr_slice, 1 GHz    157.086 x 94.230         154.926 x 92.070  14,802.2
vsr_top, 1 GHz      278.478 x 411.750, L     see section 14.2  114,663.3 (box)
==================  =======================  ================  ==================

The slice's standard cells after scan substitution take 5,510.8 um2.
The top's notch starts at (167.076, 226.260), the channels between the
slices are 11.61 um wide and the channel east of them 9.99 um.

19.4 Hold
---------

Hold is closed as in release 1.1, with larger repair margins from the
grade's first layouts (run record 'Trial of the 1 GHz grade'). In the
top, the L2 return's valid input lost 4.2 to 5.4 ps from its repaired
slack on the global routes to the final stage, since the mean clock
arrival that the input delay counts from moves with the extracted tree,
so the top's repairs aim at 8 ps. In the slice, the tag memory's write
data ended 2.3 ps below its repaired slack and a further 1.6 ps below in
flat timing, so the slice's repairs aim at 6 ps. The grade has 1,035
hold buffers in a slice and 1,599 at the top (limits 1,750 and 2,350).

19.5 ECO revision
-----------------

ECO 1 and ECO 2 are the patches of release 1.1, which apply to the
grade's RTL unchanged, made by the ECO stages of section 17.4 on the
grade's routed bases, with the floorplan, pins, macros, clock tree and
power grid frozen and at most 2% of each level's cells added or moved.
ECO 2's bench case for the register domain's reset alone pulses
``rst_n`` low for 0.2 ns around one ``clk_reg`` edge in the grade, not
0.5 ns, since the longer pulse meets a ``clk_core`` edge at 1.0 ns; the
case checks that no ``clk_core`` edge saw its pulse (the grade's
eco/eco2_bench_1ghz.patch). Either pulse is outside the rules of the
interface specification, section 3, which keeps ``rst_n`` low for at
least four ``clk_reg`` cycles: only the register domain's synchronizer
takes it, the register domain is reset alone for one ``clk_reg`` cycle,
and the case shows that ``rob_high`` and the core domain's traffic and
counters keep their state through that reset.

19.6 Bench at 1.0 ns
--------------------

The locked bench's ``test=l2stress`` case builds its bursts of L2
returns from its L2 model's random draws, whose order follows the cycle
of each register access, and checks that slice 0's index assembler and
cache each get 4 or more back-to-back returns before it judges the
design. At 1.0 ns, in event-ordered runs (the grade's netlists, and its
RTL in the four-state simulator), the index assembler gets 3, and the
case ends as built wrongly; Verilator's RTL run gets 5 because it takes
the register acknowledge's fall one ``clk_reg`` cycle early. Release
1.1's top netlist behaves the same at 1.0 ns. The design is proved equal
to its RTL, so the item needs a change of the bench (run record
'Sign-off of the 1 GHz grade', section 3). Over seeds 1 to 12 the case
builds its burst by seed at either period: it ends on its own burst
check with seeds 1, 2, 3 and 8 at 1.0 ns and with seeds 5, 6, 7, 8 and
12 at 1.25 ns, on the RTL and the final netlists alike (``make
l2stress-seeds``, ``make l2stress-seeds-1ghz``; same record, section
3.1). A bench change that builds the burst for every seed and period
would close the item.
