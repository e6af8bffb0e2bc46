.. =====================================================================
.. integration.rst : Fukuoka-VSR chip integration notes
.. =====================================================================

==================================
Fukuoka-VSR integration notes
==================================

1. Revisions and hand-off views
===============================

Fukuoka-VSR is one hard macro, ``vsr_top``, that holds four instances of
the hardened slice, ``vsr_slice``. It exists in two revisions. The base
revision is the frozen RTL (the plan, section 16). The ECO revision is
the base with ECO 1 in the slice and ECO 2 at the top, made on the base's
routed databases (the plan, section 17.4).

``make handoff`` writes the views of both revisions and both levels
under build/handoff/REVISION/LEVEL, REVISION being ``base`` or ``eco``;
``make handoff-base`` and ``make handoff-eco`` write one revision. None
of them is committed. The views of each level are listed in the
following table.

===================  =========================================  ==============================================
View                 File                                       Source
===================  =========================================  ==============================================
GDS                  LEVEL.gds                                  final stage
Abstract             LEVEL.lef                                  slice: final stage; top: written from its
                                                                final database (flow/vsr_top/abstract.tcl)
Timing, per corner   LEVEL_{ss,ff,tt}.lib                       slice: final stage; top: written from its
                                                                final database and parasitics
                                                                (flow/vsr_top/timing_view.tcl)
Netlist              LEVEL.v                                    final stage
Parasitics           LEVEL_{ss,ff,tt}.spef                      final stage's one extraction
Constraints          LEVEL_func.sdc, LEVEL_shift.sdc            constraints folder
Slice view SDC       vsr_slice_view_{ss,ff,tt}.sdc              slice's final stage
Source list          views.txt (one for each revision)          ``make handoff``
===================  =========================================  ==============================================

The base views come from build/vsr_slice/final and build/vsr_top/final,
the ECO views from build/eco/vsr_slice/final and build/eco/vsr_top/final.

* ``make handoff`` takes the final stages' outputs as they are and
  starts no layout stage. Build the levels first (``make slice top`` for the base,
  the ECO stage for the ECO revision). Each view is redone only when
  its source is newer.
* The ECO stage writes the same files in its final folders as the
  base's final stages. Until it has run, ``make handoff-eco`` fails.
* A revision whose final outputs are missing fails with their list.
  The views of one revision are never taken for the other's.
* ASAP7 has one set of extraction rules (rcx_patterns.rules) and one
  set of wire values. The SPEF of each corner is therefore the same
  extraction under the corner's name, as views.txt states.
* The slice view SDCs are the functional constraints that the slice's
  timing views were written with, without their ``set_driving_cell``
  lines.
* The constraints source /opt/signoff/sdc.tcl for ``at_mean_arrival``,
  which counts the port budgets from the registers' mean clock arrival.

The 1 GHz speed grade (the plan, section 19) has the same pins, port
names and revisions, with its own outlines and views. ``make handoff``
also writes its views, in the same layout, under
build/1ghz/handoff/REVISION/LEVEL (``make handoff-1ghz`` alone), from
its final stages under build/1ghz. Its ``clk_core`` period is 1.0 ns; the
port budgets at the top are the hand-off's (650, 550 and 440 ps and
4 ns), and the top's share to the slices' ``rst_n`` pins is 0.3 ns. The
grade's die is 278.478 x 411.750 um with the notch from (167.076,
226.260), against release 1.1's 277.668 x 411.750 um, so its outline is
not interchangeable with the 800 MHz grade's. The grade's slices are
signed off; its top is not, on both revisions, since gate-level
simulation of the locked bench's ``test=l2stress`` case ends on the
case's own check of its stimulus at 1.0 ns (the plan, section 19.6), so
its top views are those of its best routed databases and carry that
open item.

2. Differences between the revisions
====================================

The two revisions have the same outline, pins, macros, clock trees,
power grid, scan ports and constraints. What differs is listed in the
following table.

=====================  ==========================================  ==========================================
Item                   Base                                        ECO
=====================  ==========================================  ==========================================
Reserved run code      format error (the plan, section 2.5)        draw-end code, culls the rest of the
                                                                   draw's share (the plan, section 17.2)
``culled`` counter     culled run codes                            also the draw-end code, once
``STATUS`` bit 2       reads 0                                     ``rob_high``, the reorder high-water flag
                                                                   (section 7)
Cells                  as routed                                   at most 2% of a level's cells added and
                                                                   2% moved; new cells named ``eco1_*``
                                                                   (slice) and ``eco2_*`` (top)
Sign-off               both levels (the README, section 2)         both levels (the README, section 2)
=====================  ==========================================  ==========================================

3. Pins
=======

3.1 Top
-------

The macro is L-shaped, 277.668 x 411.750 um with the notch at its
northeast corner from (166.590, 226.260) left free of cells and wires
(the plan, section 14.2); release 1.0 was 315.252 x 411.750 um with the
notch from (189.108, 226.260). The notch is reserved for the primitive
setup unit, which abuts its south and west edges. The abstract gives the
bounding box as its size and leaves the notch free on every layer. The
signal pins use M4 to M6 and are placed as in the following table, from
the final DEF of release 1.1's base top (run ``top-route-11``, commit
f21dbd1).

==============================  ===============  =====  ======================================
Pins                            Edge             Layer  Place (um)
==============================  ===============  =====  ======================================
``l2_*``                        west             M6     y 193.4 to 218.3, at the channel
                                                        between slices 1 and 2
``scan_*``                      south            M5     x 168.6 to 185.1
``rst_n``, ``clk_core``         south            M5     x 187.4 and 189.4
``draw_*``                      south            M5     x 191.4 to 207.0
``clk_reg``                     south            M5     x 209.2
``reg_*``                       south            M5     x 211.2 to 229.9
``prim_valid``, ``prim_ready``  notch, south     M5     y 226.26, x 167.6 to 179.9
``prim_record[62:0]``           notch, south     M5     y 226.26, x 167.6 to 179.9
``prim_record[127:63]``         notch, west      M4     x 166.590, y 227.2 to 242.6
``prim_hint``                   notch, west      M4     x 166.590, y 227.2 to 242.6
``VDD``, ``VSS``                bumps            M9     section 5
==============================  ===============  =====  ======================================

The figures are pin centres of the base layout. Both revisions keep the
pins, their edges and their order; release 1.1 moves them with the
smaller outline.

3.2 Slice
---------

The slice is 156.600 x 94.230 um at release 1.1 (179.118 x 94.230 um at
release 1.0). All its signal pins are on the east edge on M4, from north
to south the L2 port, the descriptors, configuration, reset and scan,
then records, progress and counters, with ``clk_core`` at mid-edge
(y 47.1 um). Its supply pins are its M5 straps. The ports are listed in
the interface specification, section 4.

4. Clocks and timing views
==========================

4.1 Clocks
----------

The clocks of each mode are given in the following table.

==========  ===========  ===========  ===================================
Clock       Mode func    Mode shift   Relation
==========  ===========  ===========  ===================================
clk_core    800 MHz      100 MHz      one tree for each level
clk_reg     100 MHz      100 MHz      asynchronous to clk_core, top only
==========  ===========  ===========  ===================================

Uncertainty is 40 ps for setup and 10 ps for hold. Cell and net delays
are derated by 5%, the memories' cells by 10%, since they have a
typical view only.

4.2 Port budgets
----------------

The port budgets, the delay given to the outside of each port, count
from the mean clock arrival at the level's registers. They are given in
the following table.

=========  ==============================  ==========  ===========
Level      Ports                           Mode func   Mode shift
=========  ==============================  ==========  ===========
vsr_top    ``l2_*``                        0.65 ns     4.0 ns
vsr_top    ``draw_*``                      0.55 ns     4.0 ns
vsr_top    ``prim_*``                      0.44 ns     4.0 ns
vsr_top    ``reg_*`` (clk_reg)             4.0 ns      4.0 ns
vsr_top    ``scan_*`` on clk_core          0.5 ns      4.0 ns
vsr_top    ``scan_in[33]``,                4.0 ns      4.0 ns
           ``scan_out[33]`` (clk_reg)
vsr_slice  every port                      0.7 ns      4.0 ns
=========  ==============================  ==========  ===========

From release 1.1 on, a slice's data inputs (all but ``rst_n``,
``scan_en``, ``scan_mode`` and ``scan_in``) change no earlier than 20 ps
after the mean clock arrival, in both modes: the top's earliest data
reached a slice input 35.1 ps after it at release 1.0, and flat timing
on the sign-off's parasitics shows 5.6 ps of hold left into the slices
at FF at release 1.1 (run record 'Sign-off of release 1.1', section 5). A top that
drives a slice input sooner must pad its own path.

``rst_n`` is bounded at 1.25 ns from the pin, with no clock latency,
and at the top at 0.4 ns to each slice's ``rst_n`` pin. Paths between
the two clocks are bounded at 1.25 ns and have no hold check. Inputs
are driven by BUFx4 and outputs load 5 fF.

4.3 Timing views
----------------

The slice's Liberty views are written from its routed database with
its extracted parasitics, one for each corner. Their ``clk_core``
insertion delay is the mean arrival at the slice's registers, the point
that the port budgets count from (the plan, section 10).

The top's Liberty views are written in mode func from its final
database and SPEF, on the same revision's slice views. Their limits are
these.

* Their clock tree paths are the timer's earliest and latest register
  arrivals, not the mean.
* The timer leaves out path exceptions with ``-through`` or ``-to``,
  among them the 0.4 ns bound to the slices' ``rst_n`` pins and the
  bounds between the clocks, so the view may be tighter than the
  constraints.
* Mode shift has no Liberty view. It is timed with LEVEL_shift.sdc on
  the netlist and SPEF.

5. Power
========

The supply bumps are on M9, 108 in all at release 1.1 (58 VDD, 50 VSS;
release 1.0 had 123 on its larger die), 40 um apart for each net with
VDD and VSS staggered by 20 um. Their places are
listed in signoff/vsr_top_bumps.toml, which the top's power grid stage
writes. An M8/M9 mesh over the whole L reaches the slices' M5 supply
pins through via stacks.

The static drop budget of 3% is shared between the levels, as given in
the following table (the plan, section 14.3).

==========  ==================================  ======  ========================================
Level       Span                                Limit   Measured
==========  ==================================  ======  ========================================
vsr_top     bumps to the slices' M5 pins        2%      1.0: 1.78%, base and ECO; 1.1: 0.83%
                                                        (``top-signoff-11``)
vsr_slice   slice's M5 pins to its cells        1%      1.0: 0.32%, base and ECO; 1.1: 0.11%
                                                        (``slice-signoff-11``)
==========  ==================================  ======  ========================================

The measured figures are those of the README, section 1, from the
sign-off runs of each revision.

6. Scan
=======

There are 34 chains at the top: bits 7i+6 to 7i are the seven chains of
slice i, bits 32 to 28 the top's five ``clk_core`` chains and bit 33 its
``clk_reg`` chain (the plan, section 10.1). Each chain holds at most
1,500 flip-flops. The kit's flip-flops have only an inverting output,
so each stage inverts the shifted value. The modes are set as given in
the following table.

======  =============  ===============  ================================================
Mode    ``scan_en``    ``scan_mode``    Clocks and reset
======  =============  ===============  ================================================
func    0              0                as in section 4.1; ``rst_n`` synchronized
shift   1              1                both at 100 MHz; ``rst_n`` bypasses the reset
                                        synchronizers, at most 1.25 ns to the registers
======  =============  ===============  ================================================

The spare flip-flops are on the chains. The ECO revision keeps the
chains and their ports; its new flip-flops join existing chains (the
plan, section 17). From release 1.1 on, each chain takes its flops in
the order of the built clock tree, so the order of the flops on a chain
differs from release 1.0 (the scan chain listings of each layout's
clock tree stage give it); every clock gate that synthesis inferred has
its test enable on ``scan_en``, so shift mode clocks every flop, and the
memory wrappers' gates keep their test enable low, since no memory is on
a chain.

7. Resets
=========

* ``rst_n`` is asynchronous and resets both clock domains. Both clocks
  must run while ``rst_n`` is low, for at least four ``clk_reg`` cycles.
* ``draw_ready``, ``l2_req_valid`` and ``prim_valid`` are gated by
  ``rst_n`` at the port: they fall with ``rst_n``, without a clock edge,
  and stay low until the core domain leaves reset. The last edge on which
  the ``l2_req_``, ``draw_`` and ``prim_`` ports can transfer is the last
  ``clk_core`` edge before ``rst_n`` falls. A request waiting at the L2
  port is withdrawn. ``reg_ack`` is not gated: it can still rise on the
  first two ``clk_reg`` edges after the fall, and is low from the third.
* The flip-flops enter reset two edges of their clock after ``rst_n``
  falls, and each domain leaves reset two edges after it rises. Each
  slice synchronizes ``rst_n`` itself.
* ``rst_n`` may be asserted only while no L2 return is outstanding, or
  while the L2 return path is reset with the block. A soft reset through
  ``CONTROL.soft_reset`` withdraws a request waiting at the L2 port and
  itself drains the returns of the requests that the L2 has taken.
* After any reset the draw source starts with a BIN_BEGIN.

The interface specification, section 3, gives the ports' state during
reset.

8. Register map
===============

The register port is a four-phase handshake on ``clk_reg`` (the
interface specification, section 2.1). Addresses and bits not listed
read 0 and ignore writes. The registers are listed in the following table.

========  ===========  ======  ==========  ==============================================
Address   Name         Access  Reset       Contents
========  ===========  ======  ==========  ==============================================
0x000     ``ID``       RO      0x56535201  identification
0x004     ``CONTROL``  RW      0x0         bit 0 enable, bit 1 soft_reset
0x008     ``STATUS``   RO      0x0         bit 0 busy, bit 1 soft reset running, bit 2
                                           ``rob_high`` (ECO revision; 0 in the base)
0x00C     ``ERROR``    W1C     0x0         bits [3:0] slice format error, bit 4
                                           draw-stream error
0x100     counters     RO      0x0         slice i at 0x100 + 0x20 x i: visible, culled,
                                           hits, misses, l2_requests
========  ===========  ======  ==========  ==============================================

``STATUS`` bit 2 (read mask 0x4) is set at the end of each ``clk_core``
cycle in which the reorder buffer holds 96 or more of its 128 entries.
A read of ``STATUS`` returns it and clears it; a setting cycle wins over
the clearing read. ``rst_n`` clears it, and a soft reset keeps it (the
interface specification, section 2.5).

9. L2 port
==========

The block issues at most one request per tag and reuses a tag only after
its return. It holds ``l2_req_valid``, ``l2_req_addr`` and
``l2_req_tag`` until ``l2_req_ready`` is high, except that ``rst_n`` and
a soft reset withdraw a waiting request, which the L2 then never takes.
It accepts every return in the cycle in which it arrives, so the L2 must
not hold returns back. Memory that a bin reads must not change while the
bin is replayed, a time that the interface specification, section 1.1,
bounds. A slice keeps at most 46 reads in flight and the block 184 (the
same section).

10. Spare cells
===============

Each slice has 32 spare gates and 4 spare flip-flops beside its skip
unit, and the top has the same set in two halves, beside the merge's
reorder occupancy logic and beside the register block's read data (the
plan, section 17.1). The spare flip-flops are on ``clk_core`` and on the
scan chains with their data inputs tied low. The spare gates have their
inputs tied low and their outputs open. In the ECO revision the changes
take spare cells where their kinds fit, so the spares left differ from
the base's.
