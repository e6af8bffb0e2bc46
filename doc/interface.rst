.. =====================================================================
.. interface.rst : Fukuoka-VSR ports, registers and handshakes
.. =====================================================================

=====================================
Fukuoka-VSR interface specification
=====================================

1. Top ports
============

All ports of ``vsr_top`` are listed in the following table. Every
handshake transfers on a rising edge of its clock where valid (or req)
and ready are both high. The port budgets are those of the plan, section
13.

==================  ====  =====  ===========  ===========================================
Port                Dir   Width  Clock        Function
==================  ====  =====  ===========  ===========================================
``clk_core``        in    1                   core clock, 800 MHz
``clk_reg``         in    1                   register clock, 100 MHz, asynchronous
``rst_n``           in    1                   reset, active low, asynchronous assertion
``l2_req_valid``    out   1      clk_core     L2 read request valid
``l2_req_ready``    in    1      clk_core     L2 accepts the request
``l2_req_addr``     out   48     clk_core     byte address of a 16-byte beat
``l2_req_tag``      out   8      clk_core     {slice[1:0], slice tag[5:0]}
``l2_ret_valid``    in    1      clk_core     return beat valid, always accepted
``l2_ret_tag``      in    8      clk_core     tag of the request that it answers
``l2_ret_data``     in    128    clk_core     the 16 bytes, byte 0 in bits [7:0]
``draw_valid``      in    1      clk_core     draw-stream word valid
``draw_ready``      out   1      clk_core     the block accepts the word
``draw_data``       in    64     clk_core     draw-stream word (plan, section 2)
``prim_valid``      out   1      clk_core     visible-primitive record valid
``prim_ready``      in    1      clk_core     vertex fetch accepts the record
``prim_record``     out   128    clk_core     position {w, z, y, x}, x in bits [31:0]
``prim_hint``       out   16     clk_core     cache-slot hint (plan, section 3)
``reg_req``         in    1      clk_reg      register request (four-phase)
``reg_we``          in    1      clk_reg      1 for a write
``reg_addr``        in    12     clk_reg      byte address, bits [1:0] ignored
``reg_wdata``       in    32     clk_reg      write data
``reg_ack``         out   1      clk_reg      register acknowledge (four-phase)
``reg_rdata``       out   32     clk_reg      read data, valid while ``reg_ack`` is high
``scan_en``         in    1                   scan shift enable
``scan_mode``       in    1                   scan mode: reset synchronizers bypassed
``scan_in``         in    34                  scan chain inputs (plan, section 10.1)
``scan_out``        out   34                  scan chain outputs
==================  ====  =====  ===========  ===========================================

1.1 L2 read port
----------------

A request is issued only when the space for its return is reserved, and
every return is accepted in the cycle in which ``l2_ret_valid`` is high.
Returns may come in any order and back to back. The block hides the L2
read latency given in the plan, section 5, within the bound and the
known limits stated there. Once ``l2_req_valid`` is high, it stays
high, and ``l2_req_addr`` and ``l2_req_tag`` stay stable, until
``l2_req_ready`` is high, except that the fall of ``rst_n`` (section 3)
and the start of a soft reset (plan, section 6) withdraw a waiting
request. A request is outstanding from the ``clk_core`` edge at which
the L2 takes it until its return; a withdrawn request never is, and its
tag may be issued again. At most one request per tag is outstanding,
and a tag is reused only after its return. A slice has at most 46 reads
outstanding: 4 of its stream fetcher, 10 of its index assembler and 32
cache reads, with the slice tags of the plan, section 7.1. The block has
at most 184. The order of requests is free: position
reads of misses need not follow the lookup order, and an index beat that
is still held may serve later primitives of the same bin without a new
read. Index beats are read again in every new bin. Memory that a bin
reads must not change from the draw port's taking of its BIN_BEGIN header
until its last record has left ``prim_`` and every read of the bin has
returned.

1.2 Draw stream
---------------

``draw_ready`` is low from the fall of ``rst_n`` until the core domain
leaves reset (section 3), while ``CONTROL.enable`` is 0, from the start
of a soft reset until its end (plan, section 6), and while the draw
table is full; it may also be low while the draw sequencer's input queue
has no room. It follows a write of ``CONTROL.enable`` at the second
``clk_core`` edge after the one that ends the cycle in which the block
performs the write, before ``reg_ack`` rises. ``CONTROL.enable`` gates
only ``draw_ready``: words that the port has taken are parsed, and
commands already taken run to their end.

1.3 Primitive output
--------------------

``prim_valid`` rises only when a record is ready and stays high with
stable ``prim_record`` and ``prim_hint`` until ``prim_ready`` is high,
except that a soft reset or ``rst_n`` withdraws a waiting record: a soft
reset at its datapath reset (plan, section 6), ``rst_n`` at its fall
(section 3). ``prim_ready`` may stay low for any time.

2. Register port
================

2.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It keeps them stable until ``reg_ack`` is high.
2. The block performs the access in ``clk_core`` and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may be raised in the
   next ``clk_reg`` cycle.

The request reaches ``clk_core`` through a two-flop synchronizer, and
the acknowledge returns through another. ``reg_ack`` rises at the third
``clk_reg`` edge after the later of two edges: the first edge that
samples ``reg_req`` high, and the third edge after the one at which the
previous ``reg_ack`` fell. It therefore rises at most five edges after
the first edge that samples ``reg_req`` high. No ``reg_ack`` rises from
the third ``clk_reg`` edge after ``rst_n`` falls until both domains
leave reset (section 3).

2.2 Register map
----------------

Addresses and bits not listed read 0 and ignore writes. All registers
are 32 bits.

========  ===========  ======  ==========  ==============================================================
Address   Name         Access  Reset       Contents
========  ===========  ======  ==========  ==============================================================
0x000     ``ID``       RO      0x56535201  identification
0x004     ``CONTROL``  RW      0x0         bit 0 enable, bit 1 soft_reset
0x008     ``STATUS``   RO      0x0         bit 0 busy, set when the draw sequencer takes the BIN_BEGIN
                                           header and cleared when it takes the BIN_END header; a soft
                                           reset and ``rst_n`` clear it. Bit 1 soft reset running, bit 2
                                           reorder high-water (ECO revision only, see 2.5)
0x00C     ``ERROR``    W1C     0x0         bits [3:0] slice format error; bit 4 draw-stream error, set
                                           when the draw sequencer parses the offending header, which
                                           can be long after the port took it while the draw table is
                                           full
0x100     counters     RO      0x0         slice i at 0x100 + 0x20 x i, see 2.3
========  ===========  ======  ==========  ==============================================================

2.3 Counters
------------

Each slice has five 32-bit counters, at offsets from its base address
given in the following table. They wrap at 2^32.

======  ===========  ==============================================================
Offset  Counter      Counts
======  ===========  ==============================================================
0x00    visible      visible primitives of the slice sent to the merge
0x04    culled       culled run codes that the skip unit applies, each once at its first primitive,
                     a run still open at BIN_END (a format error) included; not codes after the
                     end of the share or after an error, nor the reserved code in the base
                     revision; the draw-end code counts once in the ECO revision
0x08    hits         lookups whose line was present (hint hit bit 1)
0x0C    misses       lookups that allocated a line (hint hit bit 0)
0x10    l2_requests  L2 read requests of the slice that the L2 accepted
======  ===========  ==============================================================

2.4 Accesses that meet an update
--------------------------------

The following outcomes are fixed where an access and a status update or
another request meet on one register or resource.

* A read of a counter returns its value in one ``clk_core`` cycle; the
  32 bits are taken together. An increment in that same cycle is not in
  the value read and is counted afterwards.
* A write of 1 to an ``ERROR`` bit in the same cycle as a new error on that
  bit leaves the bit set.
* A write of 0 to ``CONTROL.soft_reset`` has no effect, and a write of 1
  while a soft reset runs is ignored. ``CONTROL.enable`` is written as
  given.
* A register access during a soft reset is served normally.
* A register request that is still high when the register domain takes
  its reset is served after both domains leave reset, even where the
  block performed it before ``rst_n`` fell.
* A lookup of a line whose fill is still in L2 finds the line present and
  makes no L2 read. Its record is read from the position macro after that
  fill is written. A fill that meets a position read waits in the fill
  staging and is written in the next cycle without a position read,
  always before that record is read (plan, section 4.3).
* A return of a request that the L2 took before a soft reset started is
  dropped. The L2 returns only requests that it has taken.

2.5 Reorder high-water flag (ECO revision)
------------------------------------------

In the ECO revision, ``STATUS`` bit 2 (address 0x008, read value mask
0x4) is ``rob_high``, the plan's section 17.3. It is set at the end of
each ``clk_core`` cycle in which the reorder buffer holds 96 or more of
its 128 entries, and stays set until a read of ``STATUS`` returns it.
That read clears it in the cycle in which the block performs the access.
Where the setting condition holds in that same cycle, the flag is set
again after the read, so the next read returns 1. Its value under each
reset is given in the following table.

==================================  =======================================
Reset                               ``STATUS`` bit 2
==================================  =======================================
``rst_n``                           0
Soft reset                          kept
==================================  =======================================

No input within the rules of section 3 resets the register domain
alone. In the base revision the bit reads 0.

3. Resets
=========

``rst_n`` resets both clock domains. Both clocks must run while
``rst_n`` is low, for at least four ``clk_reg`` cycles. ``draw_ready``,
``l2_req_valid`` and ``prim_valid`` are gated by ``rst_n`` at the port:
they fall with ``rst_n``, without a clock edge, and stay low until the
core domain leaves reset, so a request waiting at the L2 port and a
waiting record are withdrawn when ``rst_n`` falls. The flip-flops, none
of which has an asynchronous reset, take the reset two edges of their
own clock after ``rst_n`` falls, and each domain leaves reset two edges
after ``rst_n`` rises. In scan mode the reset synchronizers are bypassed
and the gates are open.

No ``clk_core`` port transfers on an edge at which ``rst_n`` is low: the
last edge on which the ``l2_req_``, ``draw_`` and ``prim_`` ports can
transfer is the last ``clk_core`` edge before ``rst_n`` falls.
``reg_ack`` is not gated, since the register port's budget leaves no
time for a path from ``rst_n``: it can still rise on the first two
``clk_reg`` edges after the fall, for an access that the core domain
performed before it, and is low from the third edge until the register
domain leaves reset. After ``rst_n`` rises, no port transfers before its
domain leaves reset. ``rst_n`` may be asserted only while no L2 return is outstanding,
or while the L2 return path is reset with the block. Soft reset (plan,
section 6) resets the core datapath alone.

4. Slice ports
==============

The ports of ``vsr_slice`` are listed in the following table. All are
on ``clk_core`` and registered inside the slice.

======================  ====  =====  ==================================================
Port                    Dir   Width  Function
======================  ====  =====  ==================================================
``clk_core``            in    1      core clock
``rst_n``               in    1      reset, active low, synchronized in the slice
``scan_en``             in    1      scan shift enable
``scan_mode``           in    1      scan mode
``scan_in``             in    7      scan chain inputs
``scan_out``            out   7      scan chain outputs
``cfg_soft_reset``      in    1      datapath reset while high
``drw_valid``           in    1      command valid, held until ``drw_ready``
``drw_ready``           out   1      the slice has room for a command
``drw_kind``            in    2      0 BIN_BEGIN, 1 DRAW, 2 BIN_END
``drw_count``           in    24     primitive count (DRAW) or length in beats
                                     (BIN_BEGIN, bits [15:0])
``drw_index_32``        in    1      index size is 32 bits
``drw_stride3``         in    1      stride is 3
``drw_offset``          in    2      provoking offset
``drw_first``           in    2      the slice's first chunk of the draw, 0 to 3
``drw_index_base``      in    48     index base (DRAW) or bitstream base (BIN_BEGIN)
``drw_pos_base``        in    48     position base
``l2_req_valid``        out   1      L2 request valid
``l2_req_ready``        in    1      the top accepts the request
``l2_req_addr``         out   48     beat address
``l2_req_tag``          out   6      slice tag (plan, section 7.1)
``l2_ret_valid``        in    1      return beat for this slice
``l2_ret_tag``          in    6      slice tag of the return
``l2_ret_data``         in    128    return data
``out_rec_valid``       out   1      record valid
``out_rec_ready``       in    1      merge accepts the record
``out_rec_data``        out   128    record
``out_rec_hint``        out   9      {way, set[6:0], hit}
``out_prg_valid``       out   1      progress report valid
``out_prg_ready``       in    1      merge accepts the report
``out_prg_chunks``      out   12     chunks closed by the report, 1 to 4,095
``out_prg_visible``     out   6      visible records in the last of them, 0 to 32
``sts_visible``         out   1      one cycle per visible primitive
``sts_culled``          out   1      one cycle per culled run applied
``sts_hit``             out   1      one cycle per lookup found present
``sts_miss``            out   1      one cycle per lookup that allocated
``sts_error``           out   1      one cycle per format error
======================  ====  =====  ==================================================

The top ties nothing: every slice input is driven by the top's logic or
by a top port.

The top presents each command to all four slices and presents the next
one only when every slice has taken it, so a slice without room for a
command holds back the others. A slice therefore sends every progress
report that the commands it holds allow without waiting for a further
command, including the report of a culled run that reaches the end of
its last command (the plan, section 7.3).
