.. =====================================================================
.. 2026-12-21-eco-proved-change.rst : ECO change list proved by SAT
.. =====================================================================

==================================================
Run record: ECO change list proved by SAT
==================================================

1. Cause of the failed ECO slice
================================

The run record 'ECO stages on the routed bases' (section 5) left the
routed ECO slice wrong at gate level. Two faults of the change list
(flow/eco/eco_diff.py) were found by reading its method against the
skip unit's RTL.

* The registers whose next state changes were found by random patterns
  alone. A difference that needs a rare state is then missed. The
  status pulse ``u_skip.sts_culled_q`` is one: the ECO's function
  differs from the base's only with a draw-end run held, an active draw,
  the walk free, no error and the run not started (by the RTL, roughly
  one pattern in 6,000 of the even draw), and the 16,384 patterns showed
  no difference; with those registers set, the patterns show it in a
  third of the cases. The old list named 327 changed registers.
* Where a changed register's base gate had the ECO gate's function, the
  gate was kept and its differing inputs rewired. The comparisons that
  allowed this were also by patterns, so a rewired gate could change the
  function of logic that other registers read.

2. Method
=========

The change list is now built as follows (plan, section 17.4).

1. Every register, macro and block input of the ECO's synthesized
   netlist is compared with the routed base's, with the registers',
   macros' and ports' outputs as shared inputs: by patterns first, then
   by SAT (python-sat, CaDiCaL) for every input whose patterns agree.
   The patterns come in four blocks, two at even odds and one each at
   1 in 16 and 15 in 16, so that comparisons with constants are reached.
2. By SAT, ECO 1 changes the next state of 648 registers, most of them
   through the shared load enables of the command queue and the current
   command, which a draw-end code reaches through the draw's end.
   Copying all of their cones gave 1,461 new gates, over the 2% bound
   (871 cells) before any repair. ECO 1 therefore names its change
   condition (eco/eco1_slice.condition: a run with the draw-end code
   held). A base net whose patterns agree with an ECO net's outside the
   condition and differ inside it is a rectification net: its loads,
   scan inputs aside, may read a copy of that ECO net. Nets are taken
   one at a time, the one that makes most register inputs right by
   re-simulation, while one gains.
3. The register inputs that SAT still finds different after a round
   give counterexamples, which join the patterns of the next round.
   Round 1 took 14 nets (the error flag's value first) and left 517
   inputs different by SAT; round 2 took 38 more (one of which made 458
   inputs right) and left none.
4. Registers that still differ take copied ECO cones. A base net is
   read only where SAT proves it equal to the ECO net that it stands
   for, and a rectification net's copy reads no net in the fan-out of a
   rectification net, which would close a loop.
5. The list is written only when every register input of the changed
   base netlist is proved equal to the ECO netlist's; otherwise the
   step fails. A comparison that its conflict budget leaves undecided
   counts as a difference, which can only make the change larger.

The ECO stage then applies the list as before (flow/eco/eco.tcl): new
gates on spare cells where their kinds fit, dead logic removed, new
cells legalized with every base cell locked, repair on the new cells
and the drivers of touched nets, incremental routing.

The step's own test (``tests/eco/test_eco_diff.py``, in ``make
test-scripts``) runs it on small netlists: equal netlists give no
change, and a next state that differs in one state of 2^40, which no
pattern block reaches, is found and its change proved.

3. Change lists
===============

The change lists of both levels, on the signed-off bases
``slice-route-4`` and ``top-route-6``, are compared in the following
table (change.rpt of each ECO stage).

=====================================  =============  ==========
Figure                                 Slice          Top
=====================================  =============  ==========
Rectification nets                     52             0
Register inputs rewired (cones)        0              1
New registers                          0              9
Pins rewired                           79             1
Base nets read by the new logic        105            44
New gates                              203            74
SAT comparisons, undecided             33,657, 0      10,391, 0
Time (one core)                        about 11 min   about 1 min
=====================================  =============  ==========

4. Layout
=========

The ECO stages ran with 8 threads (``make eco-slice eco-top``). In the
slice, the copied cones hold a ripple carry chain of full adders, which
buffering and sizing left 17 ps short at their default price of area;
the stage now lets the repair rebuild the new cells' logic (``-remap``,
the base's cells under dont_touch) and buys slack at a higher price
(``set_opt_config -area_per_period 20``). The stage reports (eco.rpt,
finish.rpt, final.rpt) give the following.

=======================================  ===========  ===========
Figure                                   Slice        Top
=======================================  ===========  ===========
Cells added                              401 (0.92%)  66 (0.19%)
Cells moved                              30 (0.07%)   2 (0.01%)
Of the added cells, from repair          260          8
Base cells resized                       62           2
Cells removed                            196          12
Spare cells used                         27 of 36     24 of 36
Setup slack at SS                        +92.6 ps     +157.1 ps
Hold slack at FF                         +7.5 ps      +8.3 ps
Router violations                        0            292
=======================================  ===========  ===========

The top's 292 router markers are those at the notch's pin edges, which
the base's route also reports (run record 'Router markers at the notch's
pin edges'). The 2% bound is 871 cells in the slice and 678 at the top.

5. Equivalence
==============

The project's equivalence job proves each routed ECO netlist equal to
its patched RTL, with ``scan_en`` and ``scan_mode`` at 0 and the scan
outputs taken off:

* Slice (``make equiv-eco-slice``): ``eqcheck exit 0``, "Verdict:
  EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
  replace", four macros compared at their pins. The same job had ended
  INCONCLUSIVE on the earlier ECO slice.
* Top (``make equiv-eco-top``): ``eqcheck exit 0``, EQUIVALENT, the
  slices compared at their pins, ``clk_core`` and ``clk_reg`` listed and
  the control rule off.

The base top had no equivalence job of its own; ``make equiv-top`` now
runs the same job on the routed base top against the frozen RTL
(``top-route-6``): ``eqcheck exit 0``, "Verdict: EQUIVALENT (exit 0):
the Lean checker accepted the certificate of mode replace". Both top
jobs share one make macro. ``make signoff`` runs all four jobs.

6. Sign-off of the ECO slice
============================

The whole sign-off of the ECO slice ran with ``--record`` on these
layouts (commit 7c4872b, ``-j 8``, about 31 minutes), with no pending
row::

    SIGNOFF PASS vsr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items that had failed before now pass: equiv (the routed netlist
equals the ECO synthesis), rtl (6 of 6 items), gatesim (24 of 24),
power (31.46 mW) and ir (drop 0.32% on VDD, 0.28% on VSS). The other
figures: frozen 6 of 6 items (pins, pin order, outline, clock tree,
placement, and no listed name that matches no change); goals cells
added 401 and moved 30 (at most 871 each) and die area 16,878 um2;
setup +101.7 ps at SS (worst path ``u_ia.a_offset[1]`` to
``u_ia.b_element[24]``, outside the change) and hold +7.1 ps at FF (the
worst hold end is a scan input, ``spare_flop_3`` to
``u_skip.queue_index_base[0][3]``);
coverage 100% of lines and branches; mutants 28 of 30 and 20 of 20.
The two surviving mutants are those of the base's sign-off (an extra
tag-macro enable in ``u_ptc`` and bit 0 of the 16-bit index address
in ``u_ia``), which the base's record judges unobservable. The record
check wrote the run's figures to runs/signoff.csv.

The base slice was also run with ``--release`` on ``slice-route-4``
(commit 7c4872b): ``SIGNOFF PASS vsr_slice: 29 passed``, the record
check 17 of 17 figures within 2% of runs/signoff.csv.

7. Sign-off of the ECO top
==========================

The first whole sign-off of the ECO top (``eco-top-2``) was stopped
after 17 minutes: its power and ir checks ended in ERROR, "the
parasitics do not fit the layout (instance
u_mrg.rob_total\\[0\\]$_DFFE_PP_:SI not found)". The ECO stage had
renamed a spare flop, and created the new flops, under names with plain
brackets, where the database holds the base's register names with
escaped brackets (as its DEF writes ``u_mrg.active_left\[0\]``); the
SPEF escaped them, and the two names no longer matched. The stage now
gives new and renamed registers the escaped form (commit c7a41b2). The
ECO slice, which has no new register, was rebuilt by the same make call
and came out byte-identical (its ECO database, DEF, netlist, SPEF, GDS,
LEF and Liberty views), so its sign-off stands. The ECO top was rebuilt
as ``eco-top-3`` with the same figures as in section 4, and its
[frozen] exceptions came out the same.

The whole sign-off of ``eco-top-3`` then ran with ``--record``
(commit c7a41b2, ``-j 12``, about 52 minutes), with no pending row::

    SIGNOFF PASS vsr_top_eco: 31 passed; not applicable: antenna, faults, record

Its figures: workload 1,001 records per 1,000 cycles; setup +154.8 ps at
SS (worst path ``l2_req_ready`` to ``l2_req_addr[14]``) and hold +8.1 ps
at FF (a scan hop in the merge, ``u_mrg.input_hint[14]`` to
``u_mrg.stage_data[57]``), timed on the ECO slice's views; drop 1.13% on
VDD and 1.78% on VSS (at most 2%); power 149.6 mW; coverage 100% of
lines and 99.9% of branches; mutants 30 of 30 and 19 of 20, the
survivor being control mutant 98 of the base's record (the slice's L2
grant moving on while its holder waits); frozen 6 of 6 items; goals
cells added 70 and moved 2 (at most 678 each), die area and workload.
The sign-off command counts four more added cells than the stage: the
four spare flops that took the names of ``u_mrg.rob_total[3:0]``, which
it counts as added and removed.

With both ECO configurations signed off, the ECO revision's own checks
were run on these layouts (``make checks-eco flat-timing-eco
check-eco``): scan flush of the ECO slice (7 chains, longest 1,472 flops)
and top (34 chains), the four-state reset run on the patched RTL, flat
timing (func at SS: setup +92.6 ps; at FF: hold +7.5 ps; shift at SS:
setup +72.6 ps), the Vt share (0% SLVT at both levels), channels (11.6
um between slices, 10.0 um east) and the floorplan check, all PASS.
They were run on ``eco-top-2`` and again on ``eco-top-3``, with the same
results.

8. Release runs
===============

``signoff run --release`` applies the release bars: nothing may be
open, and the run's figures are compared with runs/signoff.csv. The
runs, one at a time, gave the following.

=============  ================  =======  ==========================================
Configuration  Layout            Commit   Result
=============  ================  =======  ==========================================
vsr_slice      slice-route-4     7c4872b  SIGNOFF PASS, 29 checks, record 17 of 17
vsr_top        top-route-6       1c3c14e  SIGNOFF PASS, 31 checks, record 17 of 17
=============  ================  =======  ==========================================

The release runs of all four configurations were then made in one make
call from an empty build folder, on commit 8e998da, with the layouts
rebuilt: SIGNOFF PASS on each (run record 'Release 1.0, make signoff
from a clean checkout').

9. Release 1.1: the ECOs on the clock-gated bases
=================================================

In release 1.1 synthesis gates the clocks of registers that share an
enable (2 to 16 bits a gate, ICGx4, named ``clockgate$N``, without the
enable multiplexers), the memory wrappers clock each memory pin through
a gate of ``vsr_ckgate``, the scan stage puts the inferred gates' test
enables on ``scan_en``, and the clock tree stage adds decoupling cells
(``decap_N``, placed FIRM). ECO 1 and ECO 2, the same patches as in
release 1.0, were made again on the base of release 1.1, copied from the
build of 2026-12-21 20:01 UTC into a build folder of their own (make's
``-o`` held the copied base's final files as up to date).

9.1 What the gated netlists changed in the ECO flow
---------------------------------------------------

* **Next state with a clock gate.** A flop behind a gate loads D only
  where the gate's enable is 1. The change list (flow/eco/eco_diff.py)
  now compares each gate's enable input as a register input of its own,
  and a gated flop's D only where the ECO's enables of its gates are 1,
  by patterns and by SAT. The two together are the next state
  (enable ? D : the flop's value): the final proof holds every gate's
  enable of the changed base equal to the ECO's, so the masked D is
  exact. A gated flop whose D differs only where its gate is closed
  needs no change.
* **Gates paired by what they clock.** The base netlist is routed and
  keeps its gate names, which another synthesis may number otherwise.
  Each gate is paired with the gate of the other netlist that clocks the
  same register and memory clock pins, through the tree's buffers (a
  register file takes two gates, one for each of its clock pins), and
  the ECO's gates take the base's names in the comparison. A base gate
  without a partner, or an ECO gate that clocks base registers in
  another grouping, stops the step; a clock pin that differs stops it
  too, since the clock tree is never rewired.
* **Test enables.** The ECO's synthesized gates have their test enable
  tied low, the base's are on ``scan_en``. The comparison holds
  ``scan_en`` at 0 (``--constants scan_en=0``), as the equivalence job
  does; without it every gate's test enable counts as a change.
* **New flops.** A new register that the ECO's synthesis puts behind a
  gate is taken off the gate and given its own enable multiplexer
  (an AOI22 on the inverted D and the flop's inverted output, proved
  against the gate's enable, D and the flop's value), so that it can
  take a spare flop or a new scan flop on an existing leaf of the
  ungated tree and chain, as in release 1.0; a gate left without
  registers is dropped. Neither ECO needed it here: ECO 1 adds no
  register, and the ECO top's synthesis leaves ``rob_total`` and
  ``rob_high`` ungated, so the nine new flops are four spare flops and
  five new scan flops, as before.
* **Decoupling cells.** The readers already skipped cells without a
  Liberty view (taps, fill, decaps). The layout stage did not: its
  ``remove_fillers`` also removed every decap cell, and the first ECO
  slice came out with none of the base's 10,913. The stage now removes
  only the fill cells, keeps the decaps where the base placed them (the
  legalizer places no new cell over a FIRM cell), stops if one is
  missing before its checkpoint, and reports their count.

The new cases were run by hand on small netlists before the levels: a
gate renumbered in the ECO is paired and gives no change; a changed
gate enable gives one rewired ENA pin; a D that differs only where the
gate is closed gives no change, and one that differs where it is open
gives one rewired D pin; two new flops behind a new gate are ungated
with their multiplexers; and a regrouped gate stops the step
(``eco_diff: base clock gates that no ECO gate pairs with``), as does the
comparison without the constant, which lists the gate's test enable as
changed. The project's own test (tests/eco/test_eco_diff.py) does not
hold these cases yet.

9.2 Change lists
----------------

From the stages' change.rpt (eco_diff.py with one core):

=====================================  ==================  ==========
Figure                                 Slice               Top
=====================================  ==================  ==========
Clock gates paired (renamed, new)      743 (0, 0)          470 (0, 0)
Rectification nets                     3                   0
Register inputs changed                97: 6 gate enables  1
                                       and 91 flop D pins
New registers                          0                   9
Pins rewired                           115                 1
Base nets read by the new logic        233                 42
New gates                              345                 74
SAT comparisons, undecided             14,032, 0           8,004, 0
Time                                   about 3 min         about 40 s
=====================================  ==================  ==========

Every register input of the changed base netlist is proved equal to the
ECO netlist's at both levels. In the slice the search took three
rectification nets in its first round, which made 136 of the 151
register inputs that the patterns showed different right; the
counterexamples of the SAT comparisons then showed 97, and the second
round found no net that gains, so these take copied cones. In release
1.0, 52 nets had left none. The gated netlist holds the loads of the
command and pointer registers in the gates' enables, so far fewer
register inputs differ (151 against 648), but the remaining ones are the
skip pointer's arithmetic (``share_pos``, ``slot_pos``, ``share_rest``,
``event_end``), whose cones are copied whole.

9.3 Layout
----------

From the stage reports (eco.rpt, the finish stage's finish.rpt and
final.rpt). Sign-off's cell count (placed cells without fill, decaps,
taps and memories) is 28,789 in the base slice and 23,724 at the base
top, so the 2% bound is 575 and 474 cells; the goals cells_added and
cells_moved of both ECO configurations are set to these.

=======================================  =============  ============
Figure                                   Slice          Top
=======================================  =============  ============
Base cells                               28,789         23,724
Cells added                              558 (1.94%)    74 (0.31%)
Cells moved                              122 (0.42%)    8 (0.03%)
Of the added cells, from repair          306            12
Base cells resized                       74             31
Cells removed                            351            11
Spare cells used                         26 of 36       21 of 36
Decap cells kept                         10,913 of      6,689 of
                                         10,913         6,689
Setup slack at SS, global routes         -416.5 ps      -181.6 ps
  after repair                           +76.8 ps       +133.3 ps
Setup slack at SS, extracted             +83.5 ps       +155.9 ps
Hold slack at FF, extracted              +1.4 ps        +2.7 ps
Router violations                        0              292
=======================================  =============  ============

The base had the same worst slacks (slice +83.5 ps and +1.4 ps, top
+156.1 ps and +2.7 ps): the worst paths lie outside the change. The
top's 292 router markers are those at the notch's pin edges. The top was
timed on the ECO slice's views. Sign-off counts at the top four more
added cells than the stage (the spare flops renamed to
``rob_total[3:0]``), 78 of 474.

The slice's 558 added cells leave 17 below the bound: the copied cones
are larger than release 1.0's (345 gates against 203), and the repair
again adds about as many cells as the change (306). Of the 122 moved
cells, 19 are base flops (18 of the skip unit, one of the L2 port);
the one that was looked at moved by one site (0.054 um). The stage locks
every placed cell that is not new or resized while it legalizes, so
these moves were not expected; their cause was not found.

9.4 Checks
----------

* Equivalence with the patched RTL (``make equiv-eco-slice
  equiv-eco-top``): both ``eqcheck exit 0``, "Verdict: EQUIVALENT (exit
  0): the Lean checker accepted the certificate of mode replace", with
  ``scan_en`` and ``scan_mode`` held at 0; four memories compared at
  their pins in the slice, seven boxes at the top.
* The ECO revision's layout checks (``make check-eco``): Vt share (0%
  SLVT at both levels), channels (4, within 12 um), floorplan, and the
  hold-buffer counts (slice 1,429 of at most 1,750, top 1,232 of at most
  2,350), all PASS.
* The sign-off command's frozen and goals checks on the ECO slice
  (``signoff run ... --only frozen,goals -j 4``, on a copy of its
  configuration that points at this build folder and holds an except
  list made again by flow/eco/frozen_except.py from this stage's
  eco_cells.rpt): frozen PASS, 6 of 6 items, 406 listed changes;
  cells_added 558 and cells_moved 122, within 575. As in release 1.0,
  the goals check reports an error on the figures that an ``--only`` run
  does not measure (die area, power, slacks), so its verdict there is
  FAIL. The top's configuration was not run.

9.5 Open
--------

* The [frozen] except lists of signoff/vsr_slice_eco.toml and
  vsr_top_eco.toml still name the base cells of release 1.0; they must
  be made again by flow/eco/frozen_except.py from the stages'
  eco_cells.rpt of the base that is signed off, or the frozen check
  fails on names that match no change.
* The slice's change is within 17 cells of the 2% bound. The copied
  cones of the skip pointer's arithmetic and the repair's buffers on
  them are most of it; a rectification search that also matches nets
  of the gated registers' enables, or a repair that buys less slack on
  paths that meet timing by far, would leave more room.
* The 19 base flops that the slice's legalization moved (section 9.3).
* No whole sign-off was run on either ECO configuration, and the bench,
  gate-level runs, power and drop of the ECO revision on these layouts
  are the whole sign-off's.
* ``make bench-eco`` did not finish within this run: the C++ compiler
  had spent over 10 minutes on one file of the Verilator build of the
  patched bench when the run was stopped, so no bench result of the ECO
  revision on the release 1.1 RTL is recorded here.
* The ECOs were made on a copy of the base build of 20:01 UTC (slice
  die 156.600 x 94.230 um, the outline of release 1.1). If the base that
  is signed off is built again with other content, the stages, the cell
  counts of the goals (2% of sign-off's placed cells) and the except
  lists must be made again on it.
