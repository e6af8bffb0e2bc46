.. =====================================================================
.. 2026-12-21-hold-repair.rst : hold repair at its cause
.. =====================================================================

========================================
Run record: hold repair at its cause
========================================

1. Starting point
=================

Release 1.0 ended with 3,507 hold buffers in the slice and 4,782 at the
top (run record 'Release 1.0 baseline: power, hold buffers and area',
section 3). In the slice 1,639 of them stood on scan hops, 1,060 before
memory inputs and 688 before data inputs; at the top 2,559 on scan hops,
1,759 before data inputs and 447 before memory inputs. Release 1.1 asks
each level to end with at most half of these (slice 1,750, top 2,350),
with hold at or above 0 at FF in sign-off and in flat timing, and with
the constraints' 10 ps hold uncertainty as the margin against the clock.

The layouts below were made with the release 1.1 flow in folders of
their own (``make ... BUILD=build/dev11`` and ``build/dev11b``), on the
RTL with the gated memory wrappers and register clock gating in
synthesis. The trial layouts of ``build/dev11`` had ``OQ_DEPTH`` 12
(run record 'Register clock gating in synthesis', section 5);
``build/dev11b`` has the released depth of 6. The figures
of each step are those of the slice's clock tree stage (cts.rpt, "hold
repair cells"), where most hold buffers are made, unless said otherwise.
The pre-repair figures come from the stage's own script run up to its
repair, with the same database, and a count of the ends whose hold slack
at FF was under 2 ps (``find_timing_paths -path_delay min -slack_max 2``).

2. Causes found
===============

2.1 Scan hops across branches of the clock tree
-----------------------------------------------

The chains were stitched after global placement by location, in bands
from south to north, before the clock tree was built. A hop between two
flops on different branches of the tree sees the skew between the
branches, and beyond their common point the early and late derates of
both clock paths, which reconvergence pessimism does not give back. At
the tree stage of the first trial layout, 595 scan inputs had negative
hold slack at FF and 1,062 were under 2 ps. Their slack fell by 1.2 ps
for each ps by which the capture clock came later than the launch clock
(a fit over all 11,273 hops); hops within one clock net had 13.4 ps of
slack at the median.

Fix (flow/scan.tcl, ``scan_order_by_tree``, called in both levels'
clock tree stage before any hold repair): each chain keeps its flops but
takes them in the order of a depth-first walk of the built clock tree,
the flops of one clock net in a nearest-neighbour path, then the
subtrees behind that net's buffers and gates from west to east. Flops
next to each other on a chain then share the longest part of their
clock paths. The hops between subtrees are longer than a nearest
neighbour's, but need no buffer. In the same layout the scan inputs
under 0 ps fell from 595 to 2, and the chains' length from flop to
flop rose from 25,034 um to 26,975 um (8%). In build/dev11b the figures
are 625 and 8, and 22,679 um and 25,011 um. The scan flush of both
levels passes on the reordered chains.

2.2 Padding of ends that already meet hold
------------------------------------------

The layout tool's hold repair keeps slack in hand at ends that already
meet the hold margin, unless told not to (``repair_timing -hold_missed_only``,
'help repair_timing' and 'help guide' of the layout tool). At the top's
route stage of the first trial layout, 5 ends missed the margin and the
repair inserted 1,638 buffers (route.log: "Found 5 endpoints with hold
violations", "Inserted 1638 hold buffers"). Every hold repair of both
levels now has ``-hold_missed_only``; the same stage then inserted 92,
and in build/dev11b 15.

2.3 The repair's own margin
---------------------------

The slice repaired to 5 ps and the top to 10 ps, on top of the 10 ps
uncertainty. The step from the flow's analysis to sign-off's, measured
on release 1.0: the slice's repair on the global routes left +8.2 ps at
FF and sign-off found +7.0 ps; the top's left +9.9 ps and sign-off found
+8.1 ps. In the first layouts of 1.1, extraction took up to 2.4 ps from
the slack that the repair on the global routes had left (build/dev11b
slice: +2.3 ps repaired, -0.1 ps extracted, with a 2 ps margin). The
margin is now 3 ps at both levels and both stages.

2.4 A port budget of 0 at the slice's inputs
--------------------------------------------

The slice's constraints let its inputs change at the mean clock
arrival (input delay -min 0). The hold check counts it from the early
arrival of the reference register, and the capture register's late
arrival carries the derates of its whole clock path, so every input
register missed hold by 25 to 33 ps before repair and took about four
buffers: 395 ends with 10,520 ps of missing slack in all.

In release 1.0's flat timing on the sign-off's parasitics (netlists and
SPEF of slice-release-2 and top-release-2, corner FF, both levels in one
session), the earliest data at any slice data input arrived 35.1 ps
after the mean early clock arrival at that slice's registers
(``u_slice0/drw_index_base[15]``; 1 % of the inputs under 36.3 ps),
15.3 ps after the mean arrival midway between early and late. The slice
now counts its data inputs from 20 ps (constraints of both modes, and
the port budgets of its sign-off configurations), which leaves 15 ps
for changes at the top; flat timing checks what is left. The scan
inputs came 13.5 ps after it at the earliest, and keep 0, as do the
reset and the test controls. With the budget of 20 ps the input ends
under 2 ps at the tree stage fell to 290, with 2,889 ps missing in all.

2.5 The memories' 50 ps hold time
---------------------------------

The memories' timing models hold their inputs for 50 ps after the
clock edge, against 7 ps at a register. With the clock gates in the
memory wrappers the tree balanced each gate, its buffer and the memory
against the registers around it (memory clock arrival at FF 156 to
162 ps against 158 ps for the registers' mean in the first trial). The
memory gates now move one level up the built tree, onto the net that
drives their leaf buffer (flow/memory_clock.tcl, ``memory_gates_up``),
so that each memory's clock comes one buffer delay earlier than the
registers' around it. The paths into the memories lose that time for
setup and gain it for hold; the worst setup slack of the stage did not
change (61.1 ps). Memory input ends under 2 ps fell from 264 (3,528 ps
missing) to 152 (591 ps).

3. Results by step
==================

The slice's clock tree stage of the first trial layout (``OQ_DEPTH``
12), in order of the fixes:

=====================================================  =================
Flow                                                   hold repair cells
=====================================================  =================
gated registers, placement order, margin 5 ps          5,507
scan chains in tree order, margin 2 ps                 2,376
slice data inputs from 10 ps                           1,941
slice data inputs from 20 ps, memory gates one up      1,220
repair only of ends that miss (-hold_missed_only)      959
=====================================================  =================

Whole layouts, hold buffers named hold<N> in the final DEF
(``make check-hold``):

==========================================  ======  =====
Layout                                      slice   top
==========================================  ======  =====
release 1.0                                 3,507   4,782
build/dev11, margin 2 ps, padding           1,446   2,967
build/dev11, margin 2 ps, missed only       1,020   1,023
build/dev11b, margin 3 ps, missed only      1,429   1,232
limit of release 1.1                        1,750   2,350
==========================================  ======  =====

4. Checks
=========

``make check-hold`` counts the hold buffers of both final layouts and
fails above the limits (scripts/check_hold_cells.py); ``make check-eco``
does the same for the ECO revision. The check was seen to fail on
release 1.0's slice (3,507 against 1,750) and on its bad test input in
tests/cases/scripts (three hold buffers against a limit of two).

The layouts of build/dev11b were made again in build/ on commit
f21dbd1 (``slice-route-11``, ``top-route-11``) with the same figures.
Sign-off found hold met at FF in both modes, +1.2 ps in the slice and
+0.5 ps at the top, and flat timing +0.8 ps between registers and
+9.6 ps into the slices (run record 'Sign-off of release 1.1').
