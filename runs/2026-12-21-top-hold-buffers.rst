.. =====================================================================
.. 2026-12-21-top-hold-buffers.rst : hold buffers and the top's tree
.. =====================================================================

==========================================================
Run record: the top's hold buffers and its clock tree
==========================================================

1. Runs
=======

The top of ``top-route-5`` (RTL of commit 4ef5fe8, layout scripts of
commit e091aa5, routed views of ``slice-route-3``) took 3,012 hold
buffers in its clock tree stage and 2,428 more on the global routes,
5,496 cells named ``hold*`` in all, for 22,266 cells of its own. The
failing hold endpoints were grouped by start and end, before hold
repair at the tree stage and again on global routes, with the clock
arrival at both ends of each path. Then these layouts were compared:

* ``top-route-5``, the integrator's (eight threads);
* ``phys-top-trial-1``: the tree stage and all later stages again from
  ``top-route-5``'s placement, on slice views that give the mean
  register arrival as insertion delay (four threads);
* ``phys-top-route-1``: the whole top flow from synthesis with every
  fix of this record and the spares of the run record 'Spare cells
  beside the ECOs' registers' (four threads);
* ``phys-top-route-2``: the same from the tree stage on, with the route
  stage's repair margin given at the end of section 5.

2. Which endpoints take the buffers
===================================

Before hold repair at the tree stage, 2,170 endpoints at FF had less
than the repair's 10 ps margin. They are listed below by group, with
the mean slack and the mean clock skew (capture less launch) of each.

========================================  =========  ==============  ============
Start and end                             Endpoints  Mean slack      Mean skew
========================================  =========  ==============  ============
merge register to merge scan input (SI)   1,345      +6.2 ps         +0.2 ps
register block, scan input to scan input  248        +6.6 ps         +1.3 ps
other scan hops                           about 140  +5 ps           +1 to +13 ps
``l2_ret_`` port to its port registers    127        -14.4 ps        (port)
``draw_data`` port to its port registers  64         -40.7 ps        (port)
registers to the three memories           183        -16.6 ps worst
slice outputs to merge and arbiter        25         +4 to +8 ps     0
========================================  =========  ==============  ============

The scan hops are neighbours on one clock leaf. Their slack is the
scan flop's clock-to-output at FF less the 10 ps hold uncertainty, and
the repair's margin gives each one buffer. No tree can move them.

The port registers fail because the input delay counts from a reference
register's early arrival (277.0 ps at FF in sign-off) while the port
register is clocked by its late arrival (319.9 ps): 43 ps, most of it
the 5% derates on both clock paths of a 300 ps tree, with no credit for
their common trunk. The deeper the top's tree, the wider that gap.

On the global routes of ``top-route-5`` the tree lost its balance: its
arrivals rose by about 50 ps at FF, a subtree of 18 leaves (draw
sequencer, merge input and arbiter queue registers) ended 25 ps after
the rest, and slices 2 and 3 ended 28 ps after slices 0 and 1. The
route stage's 2,428 buffers padded the paths into those late leaves.

3. The cause in the tree
========================

The plan's clocking section has the top balance its registers against
the slices' insertion delay as their timing views give it. The view
that ``write_timing_model`` writes gives, as clock tree paths, the
earliest register's early arrival and the latest register's late one;
the slice's registers arrive on average well before the latter, as the
figures below show (at the clock pin's own slew).

======  ====================  ===================  =====================
Corner  min_clock_tree_path   max_clock_tree_path  Mean register arrival
======  ====================  ===================  =====================
SS      201.7 ps              249.9 ps             214.3 ps
TT      151.3 ps              186.8 ps             161.1 ps
FF      122.5 ps              151.0 ps             130.8 ps
======  ====================  ===================  =====================

The tree builder balances the slice's pin against the latest arrival.
So in ``top-route-5`` the whole top tree waited about 35 ps (SS) for a
register that is no mean one: the top's mean arrival was 457.8 ps at SS
in its final report, and the slices' registers arrived 20 to 38 ps
before it (16 to 20 ps at FF). Flat timing, which takes the mean over
the slices' registers too, then counted the port delays from an earlier
reference than the top's sign-off did.

The fix (commit 690cdf6) moves both clock tree tables of the slice's
``clk_core`` pin so that they give the mean register arrival, keeping
their slope. Nothing else in the views changes.

4. Figures
==========

The three layouts are compared below. Hold buffers are those of the
tree stage and of the global routes; the groups count the ``hold*``
cells of the routed database by the endpoint that each serves.

====================================  =============  ================  ================
Figure                                top-route-5    phys-top-trial-1  phys-top-route-1
====================================  =============  ================  ================
Hold buffers, tree stage              3,012          2,906             2,679
Hold buffers, global routes           2,428          1,749             1,312
``hold*`` cells, routed               5,496          4,704             4,026
of them at scan inputs                2,773          2,536             1,990
of them at port registers             690            1,188             903
of them at merge registers            648            52                213
of them elsewhere                     1,385          928               920
Top mean latency, SS, final           457.8 ps       379.8 ps          417.5 ps
Slices' registers against it, SS      -38 to -20 ps  +15 to +37 ps     +13 to +27 ps
Setup at SS, top, final               +166.5 ps      +158.4 ps         +182.1 ps
Hold at FF, top, final                +4.3 ps        +7.8 ps           +5.3 ps
Flat timing, hold at FF, all paths    -3.9 ps        +6.4 ps           +6.8 ps
Flat timing, setup at SS              +94.6 ps       +99.7 ps          +94.6 ps
====================================  =============  ================  ================

``phys-top-route-1`` also carries the input hold margin of section 5,
which accounts for its extra port-register buffers. Its flat worst hold
at FF, +6.8 ps, is a path inside a slice, as on ``top-route-5``'s
register column; ``make flat-timing`` passed.

5. The L2 return port register
==============================

``l2_ret_valid`` to ``ret_valid_q`` held by +1.3 ps at FF in the top's
sign-off and read -3.9 ps in flat timing. Both count the port delay from
the mean clock arrival at the registers (``at_mean_arrival``), but the
sign-off reads the slices as macros and takes the mean over the top's
6,400 registers, while flat timing takes it over all 44,600. For the
block that the chip integrates, the port budget counts from the mean
over every register it holds, the slices' included, so flat timing's
reference is the right one; the top's sign-off can only agree with it
when the slices' registers are balanced to the top's, which section 3
restores. The figures of this path are given below.

=====================  ==============  ==============  ===================
Analysis               top-route-5     trial-1         route-1
=====================  ==============  ==============  ===================
Top's own, FF          +16.5 ps        +52.2 ps        +29.9 ps
Flat, FF               -3.8 ps         +70.0 ps        +35.6 ps
Sign-off, FF           +1.3 ps         not run         over +11.8 ps
=====================  ==============  ==============  ===================

The route-1 figures count the -5 ps early input delay of the next
paragraph. In its sign-off (``--only slack,electrical,clocks``) every
slack item passed, the worst hold at FF was +8.8 ps on a scan hop in the
merge, and this path was not among the ten worst, the last of which
held by +11.8 ps.

The top's own figures come from one session with the three corners,
which picks another reference register than sign-off's one-corner
sessions, hence +16.5 against +1.3 ps. Flat timing loses 4 to 6 ps of
hold against a level's own analysis. The top's constraints now give the
``clk_core`` inputs an early input delay of -5 ps, so that sign-off and
the flow's repairs keep that margin on every input port register
(``core_hold_margin`` in the top's functional constraints).

On ``phys-top-route-1`` sign-off's electrical check failed on one pin,
the scan enable into a register-block clock gate (321.7 ps against
320 ps at SS), driven by a buffer 127 um away that the repair on the
global routes had left at its limit. With a 5% slew and load margin in
that repair, ``phys-top-route-2`` passed sign-off's slack (36 items),
electrical (13) and clocks (16) checks, at +199.9 ps setup and +7.3 ps
hold (``top-route-5``: +181.8 and +1.3 ps). Its sdc (23 items),
constrained (19) and exceptions (3) checks passed with the early input
delay of -5 ps.

6. Second freeze
================

The first top of the second freeze, ``top-route-6`` (commit 79717a3, on
the views of ``slice-route-4``), was built with all of these fixes. Its
hold buffers are compared below with those of ``top-route-5``.

======================================  ================  ================
Figure                                  ``top-route-5``   ``top-route-6``
======================================  ================  ================
Hold buffers at the tree stage          3,012             2,931
Hold buffers on the global routes       2,428             1,754
Worst hold at FF, top's own analysis    +4.3 ps           +8.3 ps
Flat timing, hold at FF, all paths      -3.9 ps           +7.5 ps
======================================  ================  ================

The slices' clock pins arrive within -9.2 to +3.5 ps of the top's mean
register arrival at SS (final report of ``top-route-6``).

7. Open
=======

* The 1,990 scan-hop buffers are the largest group left. They follow
  from the hold uncertainty and the repair margin of 10 ps each, not
  from skew.
* The tree still places the slices' registers 13 to 27 ps after the
  top's mean at SS: the builder balances against its latest registers,
  not their mean, and the slices' long trunks gain a little more on the
  global routes.
