.. =====================================================================
.. 2026-12-21-decap.rst : decoupling capacitance for both levels
.. =====================================================================

==================================
Run record: decoupling capacitance
==================================

1. Run
======

Release 1.0 has no decoupling capacitance at either level, only filler
placed after routing. For release 1.1 the decaps go in before global
routing, in the free sites nearest the clock tree, the flops and the
memory pins, sized from the switching charge per cycle. This record
gives the measured capacitance of the kit's decap cells, the sizing
rule and its figures, the flow step (``flow/decap.tcl``) and its trial
on release 1.0's clock-tree databases of both levels. The stage scripts
were not changed; section 7 says where the step goes.

Files: ``flow/decap.tcl`` (procedures), ``scripts/decap_size.py``
(sizing), ``tests/decap/decap_cell.sp`` and
``tests/decap/measure_decap.py`` (cell measurement),
``tests/flow/decap_trial.tcl`` (trial of a level up to detailed
routing) and ``tests/flow/decap_check_bad.tcl`` (the placement check on
faulty decaps). The trial databases and logs are in
``build/decap_trial`` and are not committed.

2. Cell capacitance
===================

The LEF (``asap7sc7p5t_28_L_1x_220121a.lef``) lists DECAPx1, x2, x4, x6
and x10 (``_ASAP7_75t_L``) as class CORE SPACER, one row high (0.27 um)
and 4, 6, 10, 14 and 22 sites wide. None of the kit's Liberty files
(NLDM, any Vt, any corner) has a DECAP cell, so neither their
capacitance nor their leakage is in Liberty, and the sign-off's power
figure counts them as zero, as it does filler and tap cells.

``tests/decap/measure_decap.py`` takes each cell's subcircuit from the
kit's netlists at run time (the extracted ``asap7sc7p5t_28_L.sp`` and
the schematic ``asap7sc7p5t_28_L.cdl``), renames the transistors to
start with N and drops their W parameter (BSIM-CMG counts fins), and
runs ``tests/decap/decap_cell.sp`` in ngspice 45 with the kit's
BSIM-CMG OSDI module and model cards. With VDD on a source at the
corner's supply and VSS at ground, the deck prints the supply current
at the operating point (leakage), the capacitance from the imaginary
part of the supply current at 100 MHz and at 1 GHz, and the charge
returned by the cell when the supply steps down by 5% in 10 ps, divided
by the step. The corners are those of the cell libraries: TT 0.7 V
25 C, SS 0.63 V 100 C, FF 0.77 V 0 C. The operating point of the larger
extracted cells at SS needed more Newton iterations and finer gmin and
source stepping than ngspice's defaults (the deck sets them); without
them DECAPx2 at SS did not converge in 5 minutes.

Capacitance in fF at 100 MHz, extracted netlists, and leakage at TT:

==========  =====  =====  =====  =========  ========  ==========  ===========
Cell        TT     SS     FF     TT sch.    fF/um2    Area um2    Leak TT nW
==========  =====  =====  =====  =========  ========  ==========  ===========
DECAPx1     0.566  0.495  0.669  0.402      9.7       0.0583      0.0023
DECAPx2     1.146  1.004  1.350  0.803      13.1      0.0875      0.0070
DECAPx4     2.215  1.931  2.624  1.607      15.2      0.1458      0.0096
DECAPx6     3.285  2.858  3.897  2.410      16.1      0.2041      0.0140
DECAPx10    5.420  4.710  6.442  4.017      16.9      0.3208      0.0236
==========  =====  =====  =====  =========  ========  ==========  ===========

The 1 GHz and step figures agree with the 100 MHz figure within 0.3%
for every cell and corner, so the capacitance is flat up to the clock's
harmonics that matter here and holds for a 5% droop. The extracted
netlist gives 35% to 43% more than the schematic: the layout's wiring
between the rails adds to the gate capacitance. The flow uses the
extracted TT figures; at SS the cells give 12% to 13% less.

The leakage is that of the model cards alone: both transistors of a
decap are on, so no channel stands off between the rails and only gate
tunnelling and junction current remain. It is a few pW a cell. No
other leakage source (a Liberty view, a silicon figure) exists for
these cells on this machine.

``measure_decap.py --check`` compares the TT figures with the table
``decap_cell_figures`` in ``flow/decap.tcl``: it passed within 2%. Run
against a copy of the table with DECAPx4's capacitance changed from
2.215 to 2.5, it failed on that cell and exited 1.

3. Sizing
=========

``scripts/decap_size.py`` reads release 1.0's sign-off results of each
level: ``report.json`` (``power_mw``, the clock, sequential and
combinational parts, ``period_clk_core_ns``) and the power listing of
every instance (``power/instances.tsv``), which splits the standard
cells' dynamic power from their leakage and from the macros. It fails
where the listing's standard-cell total differs from clock +
sequential + combinational by more than 1% (they agree within 0.001 mW
at both levels). The sign-off's power corner is the typical one; its
libraries have ``nom_voltage`` 0.7 V.

Rule. The charge per cycle is Q = P_dyn / (V f), with P_dyn the
standard cells' dynamic power, V = 0.7 V and f = 800 MHz. Release 1.1
aims at 40% less power (slice at most 18.9 mW against 31.44 mW), and the
standard cells' dynamic power is taken to fall by the same share, so
the sizing uses 0.6 Q. The explicit decap holds the droop to 5% of the
supply (35 mV) while it gives up 5% of one cycle's charge, the part
drawn at the clock edge faster than the grid refills:
C = 0.05 x 0.6 Q / (0.05 V), which equals the switched capacitance of
one cycle at the 1.1 aim. The two shares are design choices, not
figures derived from a current waveform; no dynamic droop analysis was
run.

=====  ========  ========  ========  ========  ========  =========  ==========
Level  P mW      Cells mW  P_dyn mW  Q pC      Q 1.1 pC  Target pF  DECAPx10
                                                                    um2
=====  ========  ========  ========  ========  ========  =========  ==========
slice  31.44     14.10     14.04     25.07     15.04     21.5       1,272
top    149.56    10.23     10.18     18.18     10.91     15.6       922
=====  ========  ========  ========  ========  ========  =========  ==========

For the top, P is the whole die with the four slices; the cells'
figures are the top's own standard cells. The memories' power (13.4 mW
of macro power in the slice's listing) is left out of the target: it
enters through the memories' own supply pins, and the kit's memories
are abstract views without a current profile. The memories' signal
pins still draw decaps to their neighbourhood (section 4), for the
logic that drives and takes their ports.

For scale: supplying a whole cycle's charge at 5% droop would take 20
times the target, 430 pF in the slice, or about 25,400 um2 of
DECAPx10, more than the slice's core (16,292 um2). The target leaves
the bulk of the charge to the grid and to the capacitance of the idle
logic.

Fit. In release 1.0's clock-tree database of the slice the rows hold
13,327 um2, of which 6,348 um2 are free (52.4% density, taps and the
spare cells' padding counted as taken). The 21.5 pF target took 1,500
um2 with the mix of sizes that the free runs allow, and the density
rose to 63.6%, below the step's limit of 70%. Release 1.1's outline at
46% utilization leaves about the same free area at that stage if the
outline keeps its size; if it shrinks, the step stops at the density
limit and says so in its report (section 4). The top's rows are at
14.4% density and the 15.6 pF target took 1,060 um2, so the top fits
without a cap.

Leakage. The slice's decaps add 0.10 uW and the top's 0.07 uW at TT
(section 5), 0.0005% of the slice's 18.9 mW aim. The trade is area,
not power: 1,500 um2 (11% of the slice's row area) and 12,718
instances, which the later repairs cannot use.

4. The flow step
================

``flow/decap.tcl`` is a library of procedures, sourced after
``flow/spares.tcl``:

* ``insert_decap_cells TARGET_FF REPORT ?-keep_share S? ?-max_density
  D? ?-bin UM? ?-reach UM?`` works on a legalized database. It builds
  the occupied spans of every row from every placed instance (with its
  halo where it has one), every placement blockage, and the spare
  cells widened by ``spare_padding_sites`` on each side, which is the
  padding that ``spare_padding`` asks the legalizer to keep; partly
  covered sites count as taken. The free runs of sites are ranked by
  the Manhattan distance from their centre to the nearest anchor:
  drivers of clock nets and clock gates (ICG*), flops (SDF*, DFF*,
  ASYNC_DFF*), and the signal pins of the memories (fakeram*,
  fakeregfile*). The distance comes from a grid index of the anchors
  (2.16 um bins) searched in rings from the ring that a breadth-first
  pass over the bins gives, so no loop runs over all pairs; runs with no
  anchor within 20 um come last. Ties are broken by row and site, so the
  result is the same in every run. Each run keeps half its sites free,
  split between its two ends, so that every cell beside it keeps room
  for resizing and for the hold and repair buffers that the route stage
  inserts near the flops; the middle is filled with the largest decaps
  that fit, until the target is reached or the cells and decaps would
  cover 70% of the row area. Each decap takes its row's orientation,
  stands on the site grid, is connected to the supply nets by
  ``global_connect`` and is placed FIRM. The report lists the target,
  the capacitance placed and, where it falls short, what held it; the
  densities before and after; the anchors; the median and largest
  distance of the decaps to their nearest anchor; and count,
  capacitance, area and leakage for each cell.
* ``check_decap_cells`` checks that every decap is FIRM, one row high,
  on a row, on its site grid, in its orientation, over no other placed
  cell and outside the spare cells' padding, with one index of spans
  for each row line and a binary search, and raises an error that lists
  the first ten faults.

Half of each run kept free was chosen over a free site on each side of
every decap: one site takes no buffer (the smallest buffer in use is
several sites wide), whereas half a run keeps room of the size the
repairs need in every neighbourhood. The cost is that short runs take
only the small cells, whose capacitance per area is lower (9.7 fF/um2
for DECAPx1 against 16.9 for DECAPx10), so the slice's target took
1,500 um2 instead of the 1,272 um2 of DECAPx10 alone.

FIRM, not PLACED: with PLACED decaps the route stage's repair and
legalization moved 3 of the slice's 12,718 decaps (which step moved
them was not traced). With FIRM decaps none moved and none was lost,
and ``check_placement`` and ``check_decap_cells`` passed after the
legalization, with the repair's 645 cells placed around them. The
legalizer warns ``DPL-0037 Use remove_fillers before detailed
placement`` because the decaps' LEF class is CORE SPACER, which the
database counts as filler; the FIRM decaps were neither moved nor
covered all the same.

``tests/flow/decap_check_bad.tcl`` places 2 pF of decaps in the slice's
database, sees ``check_decap_cells`` pass, then makes five faults one
at a time and sees the check fail on each with the fault's own
message: a decap half a site off the grid, a PLACED decap, a decap
moved onto a flop, a decap in the other orientation, and a decap
beside a spare cell, inside its padding. It exits with an error where
a fault goes unseen.

The step took 0.5 s in the slice (43,592 instances before, 25,856 free
runs) and 0.6 s in the top (23,389 free runs).

5. Trial
========

``tests/flow/decap_trial.tcl`` reads a copy of a level's clock-tree
database (``build/vsr_slice/cts/vsr_slice.odb`` and
``build/vsr_top/cts/vsr_top.odb`` of release 1.0, copied to
``build/decap_trial``), places the decaps, runs ``check_placement`` and
``check_decap_cells``, and then the route stage's steps with its
settings: global routing (slice: M2-M5 for signals and clocks,
adjustment 0.25; top: its layers, adjustments and M5 pin-column
obstructions), repair on the global routes, ``spare_padding``,
``detailed_placement``, ``check_placement`` and incremental global
routing, and optionally detailed routing. The same script with a
target of 0 gives the comparison without decaps. All runs used 4
threads.

Decaps placed:

=====  =======  ======  ======  ======  ======  ======  =========  ========  ========
Level  Target   x10     x6      x4      x2      x1      Placed fF  Area um2  Leak nW
=====  =======  ======  ======  ======  ======  ======  =========  ========  ========
slice  21,500   867     1,548   2,055   4,304   3,944   21,500.8   1,500.2   101.1
top    15,580   966     1,018   1,213   2,600   2,363   15,583.7   1,059.8   72.3
=====  =======  ======  ======  ======  ======  ======  =========  ========  ========

Every decap lies within 1.03 um (slice) and 0.97 um (top) of its
nearest anchor; the medians are 0.62 and 0.68 um.

Global routing, gcell edges over the adjusted capacity and the tracks
by which they exceed it (laypnr's GRT-9010; all had free tracks):

=====  ==================  ================  ==================  ================
Level  Without, first      With, first       Without, repaired   With, repaired
=====  ==================  ================  ==================  ================
slice  9 edges, 10 tracks  9 edges, 10       8 edges, 9 tracks   7 edges, 9
top    583 edges, 789      583 edges, 789    458 edges, 459      561 edges, 739
=====  ==================  ================  ==================  ================

The first global route is the same with and without decaps at both
levels: the decaps have no signal pins and their only shapes are the
M1 rails and M1 obstructions, below the routing layers. After the
repair and the incremental route, the slice is unchanged and the top
exceeds its adjusted capacity on 280 more tracks with decaps (release
1.0's own route stage gave 437 edges and 438 tracks there). The cause
was not found: the repair cells moved little in legalization in both
runs (largest 0.1 um), so the difference comes from where the repair
placed them and from the incremental router.

Timing after the repair was the same within 1.1 ps: slice setup +91.8
ps and hold +8.2 ps with and without decaps; top setup +115.6 ps with
and +114.5 ps without, hold +8.8 ps in both.

Detailed routing: the slice routed with 0 violations with decaps and
without (7 and 12 iterations; the first iteration left 4,054 and 4,047
violations). The top with decaps routed in 8 iterations to 292
violations, all of them between the notch's pins and the notch, which
the router counts as an obstruction (laypnr's DRT-9950): 146 end-of-line
spacing and 146 shorts on M4 and M5, the same 292 that release 1.0's
route stage reports for the notch pins (``route.rpt``, "of them at the
notch pins"). No violation lies elsewhere. The top was not routed in
detail without decaps in this trial; release 1.0's route stage is the
comparison.

6. Determinism
==============

The step was run twice on the slice's database in two sessions with the
21.5 pF target, and each run's list of decaps (name, master, location,
orientation, status) was written out: the two lists of 12,718 lines
are the same byte for byte. The top was not run twice.

With a target of 200 pF the slice's step stopped at the density limit:
35.2 pF in 2,350 um2 and 70.0% density, with "target not reached, held
by density" in its report. That is the most that the 1.0 slice takes
under the step's defaults. The step returns the capacitance placed; it
does not stop the stage when the target is not reached, so a stage
that must not go on short of it compares the returned figure with the
target.

7. Where the step goes
======================

At the end of each level's ``cts.tcl``, after its legalization and
before its reports and checkpoint, so that the clock-tree checkpoint
carries the decaps and the route stage's repair and legalization work
around them:

* ``flow/vsr_slice/cts.tcl``, section "Legalization", after
  ``check_placement -verbose`` and before ``estimate_parasitics
  -placement``::

      source flow/decap.tcl
      insert_decap_cells 21500 $::env(REPORTS)/decap.rpt
      check_placement -verbose
      check_decap_cells

* ``flow/vsr_top/cts.tcl``, section "Legalization", after
  ``optimize_mirroring`` and ``check_placement -verbose`` and before
  ``estimate_parasitics -placement``: the same lines with 15580.

``flow/spares.tcl`` must be sourced first (both scripts already do).
The Makefile's hash of each level's cts inputs must list
``flow/decap.tcl``. Nothing is needed in ``route.tcl``: its
``spare_padding`` and ``detailed_placement`` leave FIRM decaps in
place. ``finish.tcl`` fills the sites left free as before.

8. Open points and weaknesses
=============================

* The trial ran on release 1.0's databases. Release 1.1's clock
  gating, new outline and hold repair change the free area and the
  charge; the targets should be sized again from 1.1's first sign-off
  power (``scripts/decap_size.py`` on its folders).
* The shares of the rule (5% of a cycle's charge at 5% droop) are
  chosen, not derived; no dynamic IR or droop analysis was run, and
  the sign-off's IR check is static.
* The memories' own charge is not covered, and the kit's memories have
  no current profile to size it from.
* The sign-off's power figure does not count the decaps (no Liberty
  view); their leakage is recorded here only, from the model cards.
* The top's ``report_stage_figures`` leaves out TAPCELL and FILLER
  masters by name but not DECAP, so its cell count and cell area will
  include the 8,160 decaps and 1,060 um2. The slice's ``cell_figures``
  and ``scripts/check_utilization.py`` already leave DECAP out.
* The top's overflow after repair rose with decaps (section 5), and
  its cause is not known.
* Not run with decaps in the layout: KLayout DRC of the streamed GDS,
  the sign-off, gate-level simulation, equivalence and the scan flush
  (whose netlist filter drops cells without pins, as decaps are).
