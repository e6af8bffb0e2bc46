.. =====================================================================
.. integration.rst : Fukuoka-VSR chip integration notes
.. =====================================================================

==================================
Fukuoka-VSR integration notes
==================================

1. Deliverables
===============

Fukuoka-VSR is delivered as one hard macro (``vsr_top``) that contains
four instances of the hardened slice (``vsr_slice``). The views below are
built by ``make`` from this repository. None of them is committed.

=====================  ============================================  =================
View                   File                                          Made by
=====================  ============================================  =================
GDS                    build/vsr_top/final/vsr_top.gds               ``make top``
Abstract               build/vsr_top/final/vsr_top.lef               ``make views``
Timing, per corner     build/vsr_top/final/vsr_top_{ss,tt,ff}.lib    ``make views``
Netlist                build/vsr_top/final/vsr_top.v                 ``make top``
Parasitics             build/vsr_top/final/vsr_top_{ss,ff}.spef      ``make views``
Constraints            constraints/vsr_top.sdc, ..._shift.sdc        committed
=====================  ============================================  =================

The slice's own views are built beside them under build/vsr_slice/final.

2. Placement in the chip
========================

The macro is L-shaped. The notch at its northeast corner (x above 0.6 W,
y above 0.55 H) is reserved for the primitive setup unit, which abuts the
notch's west and south edges, where the ``prim_`` pins are placed. The
L2 pins are on the west edge between the second and third slices. The
draw stream, register port, clocks, reset and scan pins are on the south
edge. Signal pins use M4 to M6. M8 and M9 carry power only.

3. Clocks and reset
===================

* ``clk_core`` runs at 800 MHz and ``clk_reg`` at 100 MHz with no phase
  relation. In scan shift both run at 100 MHz.
* ``rst_n`` is asynchronous. Both clocks must run while it is low, for at
  least four ``clk_reg`` cycles.
* ``rst_n`` may be asserted only while no L2 return is outstanding, or
  while the L2 return path is reset together with the block. Otherwise a
  late return can arrive at a slice whose tag has been reused. A soft
  reset through ``CONTROL.soft_reset`` drains outstanding returns itself
  and needs no such care.
* After any reset, the draw source starts with a BIN_BEGIN.

4. L2 port
==========

The block issues at most one request per tag and reuses a tag only after
its return. It accepts every return in the cycle in which it arrives, so
the L2 must not hold returns back for a ready. Memory read by the block
must not change while a bin is replayed. Positions may change between
bins at the same position base (the cache bank is cleared at the first
lookup of each bin). The L2 latency that the block hides and the reads
that it keeps in flight are given in the interface specification, section
1.1.

5. Power
========

The supply bumps are on M9, VDD and VSS staggered at a pitch of 40 um for
each net. Their places are listed in signoff/vsr_top_bumps.toml. The
static drop budget is 2% from the bumps to the slices' pins and 1% inside
a slice.

6. Scan
=======

There are 34 chains: seven for each slice (``scan_in[7i+6:7i]``), five for
the top's ``clk_core`` flip-flops (bits 32 to 28) and one for its
``clk_reg`` flip-flops (bit 33). Each chain holds at most 1,500
flip-flops. The flip-flops of the kit have only an inverting output, so
each stage inverts the shifted value. Shift with ``scan_en`` and
``scan_mode`` at 1 and both clocks at 100 MHz. In scan mode ``rst_n``
bypasses the reset synchronizers, and its paths from the pin to the
registers take at most 1.25 ns.

7. Spare cells
==============

Each slice has 32 spare gates and 4 spare flip-flops beside its skip
unit, and the top has the same set in two halves, beside the merge's
reorder occupancy logic and beside the register block's read data
(plan, section 17). The spare flip-flops are on
``clk_core`` and on the scan chains, with their data inputs tied low, so
they shift like any other stage. The spare gates have their inputs tied
low and their outputs open.
