.. =====================================================================
.. 2026-12-21-eco-layout.rst : ECO stages on the routed bases
.. =====================================================================

==================================================
Run record: ECO stages on the routed bases
==================================================

1. Run
======

Each functional ECO (plan, sections 17.2 to 17.4) was made on its
level's routed base database by ``make eco-slice`` and ``make eco-top``,
with 4 threads. The patched RTL is synthesized as the base is
(tools/synth.tcl). flow/eco/eco_diff.py compares the synthesized ECO
netlist with the base's routed netlist by random simulation and writes
the change list. The ECO stage (flow/vsr_slice/eco.tcl and
flow/vsr_top/eco.tcl, with flow/eco/eco.tcl) then changes the routed
database in these steps.

1. Fill is removed.
2. Where a changed register's base gate drives that register alone and
   has the ECO gate's function and pins, the gate is kept and only its
   inputs that differ are rewired, through the base's hold and repair
   buffers. Otherwise the register's pin takes the copied cone.
3. New gates take a free spare gate of their function, else they are
   new cells named ``eco1_<n>`` or ``eco2_<n>``. New registers take the
   spare flop nearest to the change, renamed to the register, else a
   new scan flop on the clock leaf of the nearest flop on the ungated
   tree, spliced into that flop's scan chain ahead of it.
4. The cells that the change leaves without loads are removed.
5. The new cells are placed by their nets and legalized with every
   other cell locked.
6. Setup and hold are repaired on the global routes with every other
   cell and every untouched net under dont_touch, without cell moves,
   pin swaps or gate copies; hold only where it fails.
7. The touched nets are routed again by incremental global routing and
   detailed routing.

The base's finish stage, GDS and views follow. The base databases were
the routed slice and top of the integration build of 2026-12-21, 03:41
and 03:47 UTC (43,592 and 33,939 cells without taps and fill).

2. Change lists
===============

The change lists are compared in the following table.

=====  ==================  =============  ==========  =========  =========
Level  Registers changed   Gates patched  Pins        New gates  New flops
                                          rewired
=====  ==================  =============  ==========  =========  =========
slice  327                 325            801         440        0
top    1                   0              0           76         9
=====  ==================  =============  ==========  =========  =========

In the slice, 244 of the 327 registers are patched in their own base
gates, which took the new gates from 758 to 440. At the top the nine
flops are the flag ``rob_high`` and the merge's count ``rob_total``,
which the base's synthesis removed while its output was unread. Four
take the top's spare flops and five are new scan flops.

3. Results
==========

The figures of the ECO stage reports (eco.rpt) and the finish stage
(finish.rpt, final.rpt) are listed below. The 2% bound is 871 cells in
the slice and 678 at the top. The top was timed on the ECO slice's
views.

=======================================  ===========  ===========
Figure                                   Slice        Top
=======================================  ===========  ===========
Cells added                              613 (1.41%)  66 (0.19%)
Cells moved                              49 (0.11%)   5 (0.01%)
Of the added cells, from repair          204          7
Base cells resized                       116          3
Cells removed                            251          12
Spare cells used                         30 of 36     23 of 36
Setup slack at SS                        +40.6 ps     +157.1 ps
Setup slack at TT, FF                    +232.2 ps,
                                         +292.7 ps
Setup slack at SS, mode shift                         +204.5 ps
Hold slack at FF                         +7.4 ps      +8.3 ps
Hold slack at SS                         +24.4 ps     +27.2 ps
Hold slack at TT                         +15.1 ps
Router violations                        0            292
=======================================  ===========  ===========

The top's 292 router violations are the markers where the ``prim_``
pins meet the notch's edge, which the base's route also reports. Its
added cells are 54 new gates, five scan flops and seven buffers of the
repair. The
base top had +158.0 ps of setup slack at SS and +8.3 ps of hold slack
at FF.

The base slice had +97.1 ps of setup slack at SS and +7.5 ps of hold
slack at FF. The copied cones are as synthesized, with a ripple carry
chain of 20 full adders in the skip pointer's arithmetic, and they miss
setup by 420 ps before the repair.

4. Checks
=========

The sign-off command's frozen and goals checks were run on each ECO
configuration, one at a time (``signoff run ... --only frozen,goals
-j 4``). Their results are listed below.

=====  ===============================  ==========================================
Level  frozen                           goals
=====  ===============================  ==========================================
slice  pass, 6 of 6 items               cells_added 613 and cells_moved 49 pass
top    pass, 6 of 6 items               cells_added 70 and cells_moved 5 pass
=====  ===============================  ==========================================

In both runs the goals check also reports an error on the figures that
an ``--only`` run does not measure (``die_area_um2``, and at the top
``bench_visible_per_kcycle``), so its verdict is FAIL there; only a
whole sign-off measures them. The sign-off command counts at the top 70
cells added and 16 removed, four more of each than the stage: the four
spare flops that took the names of ``u_mrg.rob_total[3:0]``. The
[frozen] exceptions list the spares, the new registers and the removed
and moved base cells, generated by flow/eco/frozen_except.py from the
stages' cell listings. With them the slice's placement item passes (the
first run failed only on one listed name of a new cell that the repair
had removed, which the generator now leaves out).

The equivalence of each ECO netlist, routed, with the scan chains held
by ``scan_en`` and ``scan_mode`` at 0 and ``scan_out`` taken off, with
the patched RTL gave the following.

* Top (``make equiv-eco-top``): ``eqcheck exit 0``, EQUIVALENT, "the
  Lean checker accepted the certificate of mode replace", with
  ``clk_core`` and ``clk_reg`` and the control rule off, the slices
  compared at their pins, in about 45 s.
* Slice (``make equiv-eco-slice``, the base's job): ``eqcheck exit 2``,
  INCONCLUSIVE, "budget-exhausted ... no-proof no relation between the
  registers was found" after the job's 600 s, on both layouts of the
  stage. The base slice's job is proved in about one minute. The slice's
  equivalence is therefore not shown.

A check of the change itself compares each ECO level's routed netlist
with its synthesized ECO netlist by flow/eco/eco_diff.py: no register's
next state differs over 16,384 random patterns at either level, where
the base's routed slice against the same ECO netlist gives the 327
changed registers of section 2. This is random simulation, not a proof.

5. Sign-off of the ECO slice
============================

The integration build ran both ECO stages again on the signed-off bases
``slice-route-4`` and ``top-route-6`` (commit dd93bda, 8 threads), with
the figures of section 3, and the whole sign-off of the ECO slice with
``--record``::

    SIGNOFF FAIL vsr_slice_eco (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir

The frozen check (6 of 6 items, 299 listed changes), the goals (cells
added and moved, die area), slack (setup +54.0 ps at SS, hold +6.9 ps at
FF), routing, the deck, LVS, coverage and mutants passed. The bench
passes on the patched RTL, and the synthesized ECO netlist passes the
gate-level runs, but the routed ECO netlist fails every gate-level run
(12 of 24 items pass, those of the synthesized netlist). The first
failures are::

    fail final/test=random,seed=1: BENCH FAIL slice 1 index read 0x200000001010, next index beat needed is 0x200000001050
    fail final/test=errors: BENCH FAIL slice 0 position read 0x4000000010c0 is none of the next 32 misses in lookup order
    fail final/test=smoke: BENCH FAIL watchdog: no transfer on any port for 60000 cycles

The change touches only the skip unit's logic, yet the index assembler's
reads go wrong, so the stage changes logic outside the change: the
change list is found by random simulation, which misses differences in
rare states, and the rewiring of kept base gates (section 1, step 2)
reaches nets that other registers share. The equiv check names 410
registers whose next state differs from the ECO synthesis (390 of them
in ``u_skip`` and 20 in ``u_rld``), and the rtl check names 404 where the
ECO synthesis differs from the patched RTL; the base's synthesis passes
that check, so the ECO synthesis itself also needs study. The power and
ir checks fail because their workload run fails on the routed netlist.
The ECO top was not signed off, since it carries this slice.

While that sign-off ran, a make call of the ECO revision's checks ran
both ECO stages again, because their rules follow the dates of the
base's final files, which had been rewritten with the same content. The
stages gave the same results (the ECO slice's GDS came out the same
size), and the gate-level runs were repeated on the consistent ECO
build (``signoff run ... --only gatesim``), with the same failures, so
the finding stands; the other items of the whole run are not repeated.

The project's own checks of the ECO revision passed on these layouts:
the scan flush of both ECO netlists (7 and 34 chains), the four-state
reset run on the patched RTL, flat timing across the ECO levels (setup
+40.6 ps, hold +7.4 ps) and the Vt, channel and floorplan checks. The
bench passes all twelve runs on the patched RTL (``make bench-eco``).

6. Open items
=============

* The routed ECO slice is wrong (section 5). The change list must be
  exact: a proof of each changed register's cone against the base,
  rather than random simulation, and no rewiring of a base gate whose
  output another register reads.
* The slice's equivalence with the patched RTL is unproved (section 4).
* The whole sign-off of both ECO configurations, which the integration
  runs, and the figures that only it measures. The design and lock
  checks were not run on the ECO configurations (the lock check has no
  lock folder on this machine and reports N/A).
* The stage's repair resizes drivers of the new logic, which then move
  by legalization (49 cells in the slice); a stage that kept resized
  cells on their sites would move none.

7. Later
========

The open items of section 6 are taken up in the run record 'ECO change
list proved by SAT': the change list is now proved, and the ECO slice
and its equivalence with the patched RTL pass.
