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

The sign-off command's frozen and goals checks were run on the ECO
slice (``--only frozen,goals``). Its own figures agree with the stage:
613 cells added, 49 moved, 250 removed and 49 resized. The [frozen]
exceptions list the removed and moved base cells, generated by
flow/eco/frozen_except.py from the stage's cell listing.

A second check of the change compares the ECO slice's routed netlist
with its synthesized netlist by flow/eco/eco_diff.py: no register's next
state differs over 16,384 random patterns.

The equivalence of the ECO slice's routed netlist with the patched RTL
(``make equiv-eco-slice``, the base's job) ended without an answer on
the first layout of the stage: ``eqcheck exit 2``, "INCONCLUSIVE:
budget-exhausted, no-proof" after 600 s, where the base slice's job is
proved in about one minute. That layout had pin swaps and rebuilt cones
from its repair. The result on the present layout is given in section 5.

5. Open items
=============

* Equivalence of both ECO netlists with the patched RTL: see the list
  below for what ran.
* The top's sign-off checks and figures.
