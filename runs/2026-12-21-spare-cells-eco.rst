.. =====================================================================
.. 2026-12-21-spare-cells-eco.rst : spare cells beside the ECO registers
.. =====================================================================

=====================================================
Run record: spare cells beside the ECOs' registers
=====================================================

1. Run
======

The RTL patches of both functional ECOs (plan, section 17), ECO 1 on
the skip unit and ECO 2 on the register block and the top, were applied
to a copy of the frozen RTL. For each changed module, both versions
were read into Yosys, every register was cut into an input (its output)
and an output (its next state), and the next state of each register was
compared between the versions by SAT over all inputs and register
values. A register whose next state differs in some state is one whose
D-input logic the ECO changes. The spares were then placed at the
centroid of those registers in the placed databases of
``slice-route-3`` and ``top-route-5``, and both placements were run
again with the new patterns.

2. Registers that the ECOs change
=================================

ECO 1 changes ``vsr_skip`` alone. The run-length decoder already gives
the reserved run code its own kind (``KIND_RESERVED``), which the skip
unit took for a format error, so its logic is not changed. In the skip
unit, 51 of 70 register groups change: those that a draw-end code steps,
loads or ends. They are the skip pointer and share registers
(``slot_pos``, ``share_pos``, ``share_rest``), the run registers
(``run_*``, ``next_*``), ``failed``, the chunk and event registers
(``end_chunk``, ``chunk_visible``, ``frontier``, ``event_*``), the
current draw and the command queue (``cur_*``, ``queue_*``), the
visible-primitive output (``vis_*``, ``base_value``) and the culled and
error status (``sts_culled*``, ``sts_error*``). The bin, progress and
visible-status registers do not change. In the placed slice these are
608 instances.

ECO 2 changes the D-input logic of one existing register, the register
block's read data bit 2 (``u_regs.rdata_hold[2]``), which takes the new
flag on a STATUS read. It adds the sticky flag (one flop) and connects
the merge's ``rob_count``, whose register ``rob_total`` (8 flops and
its up/down logic) synthesis removes from the base netlist while the top
leaves the output unread. That count is stepped by the same enables as
the queues' occupancy registers ``u_mrg.queue_fill``.

3. Spare locations
==================

The centroids of the spares before and after, from the placement
reports, are listed below.

=======  =======================================  ===================  ==================
Level    Served registers                         Before (um)          After (um)
=======  =======================================  ===================  ==================
slice    skip unit, 608 instances (centroid       (99.3, 83.6),        (165.1, 54.7)
         166.3, 50.8 in the routed slice)         beside the decoder
top      ``u_mrg.queue_fill``, 24 instances       (210.9, 172.1),      (210.7, 172.0),
                                                  all 54 cells         16 gates, 2 flops
top      ``u_regs.rdata_hold[2]``                 none                 (199.6, 17.2),
                                                                       16 gates, 2 flops
=======  =======================================  ===================  ==================

The two places at the top stand about 150 um apart, so the set is dealt
to both, kind by kind. Each keeps its free sites: 2,797 free sites in
the 10 um square at the slice's spares, 2,799 and 4,311 at the top's.
The slice's placed cell count and slack did not change (39,311 cells,
+123.2 ps); the top's placement gave 28,234 cells and +105.5 ps
(+106.3 ps before).

4. Open
=======

* ECO 2 as patched needs nine new flops (the eight of ``rob_total``
  and the flag), and the top has four spare flops, two at each place.
  Either the ECO takes the other five as new cells in the free sites
  beside the merge's spares, or it computes the count's threshold from
  ``queue_fill`` without ``rob_total``, which needs the flag's flop
  alone.
* The slice's spares are placed on this slice's netlist. The patterns
  name the skip unit's registers, so they follow a changed netlist, and
  the placement stops if none of them matches.
