.. =====================================================================
.. 2026-12-22-1ghz-signoff.rst : sign-off of the 1 GHz grade
.. =====================================================================

=======================================
Run record: sign-off of the 1 GHz grade
=======================================

1. Runs
=======

The grade's four configurations were signed off one at a time with
``--record`` on the layouts of the plan's section 19: the slice
``slice-route-1ghz-2`` (hold repair margin 6 ps), the top
``top-route-1ghz-4`` (margin 8 ps) on it, and their ECO revisions
``slice-eco-1ghz-1`` and ``top-eco-1ghz-1`` made by the ECO stages.
The project's own checks of the grade ran on the same layouts. The
release run of both grades from a clean checkout was not made by the
time of these runs.

The verdicts are listed in the following table.

=======================  ==============================  ====================================
Configuration            Run                             Verdict
=======================  ==============================  ====================================
vsr_slice_1ghz           ``slice-signoff-1ghz-2``        SIGNOFF PASS (28 checks)
vsr_top_1ghz             ``top-signoff-1ghz-1``          SIGNOFF FAIL: gatesim (section 3)
vsr_slice_1ghz_eco       ``slice-eco-signoff-1ghz-1``    SIGNOFF PASS (29 checks)
vsr_top_1ghz_eco         ``top-eco-signoff-1ghz-1``      SIGNOFF FAIL: gatesim (section 3)
=======================  ==============================  ====================================

A first sign-off of the slice, ``slice-signoff-1ghz-1`` on
``slice-route-1ghz-1``, failed hold at one end, as flat timing had
shown (run record 'Trial of the 1 GHz grade', section 4)::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.000682 ns (at least 0), u_ptc.write_line[33]$_DFFE_PP_/QN to u_ptc.u_tag.u_macro/wd_in[33]

With the slice's repairs aiming at 6 ps that end closed, and the second
sign-off read +5.7 ps.

2. Figures
==========

The figures of the base revision are given below, beside release
1.1's, from the sign-off reports (setup at SS and hold at FF in mode
``func``; the ``shift`` mode has more slack in every case).

==============================  ==============  ==============  ===============  ===============
Figure                          slice 1.1       slice 1 GHz     top 1.1          top 1 GHz
==============================  ==============  ==============  ===============  ===============
Setup at SS                     +89.4 ps        +51.9 ps        +167.5 ps        +29.1 ps
Hold at FF                      +1.2 ps         +5.7 ps         +0.5 ps          +7.3 ps
Energy of the workload          486.3 nJ        509.9 nJ        2,594.7 nJ       2,751.6 nJ
Limit on the energy             none            535 nJ          none             2,854 nJ
Power at TT                     12.17 mW        14.69 mW        62.04 mW         75.28 mW
Static drop                     0.11%           0.11%           0.83%            1.38%
Die area                        14,756 um2      14,802 um2      114,330 um2      114,663 um2
Cells placed                    28,789          28,516          23,724           23,619
Cells after synthesis           25,116          25,326          17,876           17,747
Lines and branches covered      100%, 100%      100%, 100%      100%, 100%       100%, 100%
Mutants killed, control         28/30, 20/20    28/30, 20/20    30/30, 19/20     30/30, 19/20
==============================  ==============  ==============  ===============  ===============

The grade's workload takes 34,713 ns in the slice's run and 36,553 ns in
the top's, 1,001 records per 1,000 cycles in both. The mutant survivors
are those of release 1.1: slice mutants 19 and 27, top control mutant 98.

Flat timing across the levels on the sign-off's netlists and parasitics
(``make flat-timing-1ghz``) met both modes:

=====  ======  ==========  ==============  ================  =================
Mode   Corner  Check       All paths       Into the slices   Out of the slices
=====  ======  ==========  ==============  ================  =================
func   SS      setup       +28.13 ps       +96.57 ps         +94.27 ps
func   FF      hold        +0.75 ps        +16.65 ps         +19.49 ps
shift  SS      setup       +56.38 ps       +56.38 ps         +5,502.43 ps
shift  FF      hold        +0.75 ps        +16.65 ps         +19.49 ps
=====  ======  ==========  ==============  ================  =================

The top's worst setup paths are port paths of the L2 request within
its 310 ps share, from ``l2_req_ready`` to the request status register
``status_l2_request[2]`` (+29.1 ps) and to ``l2_req_valid`` (+41.8 ps),
which closes the review case DG-1 at the locked budgets.

3. Gate-level simulation of the top
===================================

The top's sign-off failed one check, on one bench case, on both of its
netlists::

    FAIL  gatesim      22 of 24 items passed
          fail synth/test=l2stress: fails from seed1, seed2, seed3, ones: BENCH FAIL the L2 model gave no burst
          of returns to one requester; the case is built wrongly (test l2stress, cycle 1200, time 1201000),
          after: CHECK DR-8 16-bit stride 1, slice 0: longest runs of back-to-back returns 3 to its stream
          fetcher, 3 to its index assembler, ...
          fail final/test=l2stress: (the same)

The case ``test=l2stress`` of the locked bench checks its own stimulus:
it needs at least 4 back-to-back returns to slice 0's index assembler
and to its cache before it judges the design, and fails as built wrongly
otherwise. Its bursts come from its L2 model's random draws, whose order
follows the cycle of each register access, and the register clock runs
at 10 ns with either core period. Runs of the case were compared:

===============================================  ===========  ============  ==========
Run of test=l2stress                             1.25 ns      1.0 ns        Verdict at 1.0 ns
===============================================  ===========  ============  ==========
Grade RTL, Verilator (the sign-off's bench run)  4, 7, 16     3, 5, 13      pass
Grade RTL, four-state simulator                  4, 7, 16     3, 3, 15      FAIL
Grade top netlists, Verilator (sign-off)         4, 7, 16     3, 3, 15      FAIL
Release 1.1 top netlist, Verilator               4, 7, 16     3, 3, 15      FAIL
===============================================  ===========  ============  ==========

The figures are the longest runs to slice 0's stream fetcher, index
assembler and cache. A trace of the ports showed where the runs part:
in the RTL run in Verilator the register acknowledge falls at the clock
edge at which the bench drops its request, and in the netlist runs one
``clk_reg`` cycle later, as the event order of the language gives; the
four-state simulator, which keeps that order, gives the netlists'
figures on the RTL. From that cycle on, the L2 model's draws and so the
bursts differ. At 1.25 ns the shift leaves the bursts as they were; at
1.0 ns it leaves 3.

The design is not at fault: both netlists are proved equal to the RTL
(sign-off's equiv and rtl checks, ``make equiv-top-1ghz``), and release
1.1's own signed-off netlist fails the same way at 1.0 ns. The bench is
locked, so the item stands in signoff/pending, and
``make l2stress-4state-1ghz`` runs the case in the four-state simulator
at both periods and fails at 1.0 ns as the listed miss. A bench whose
case builds its bursts without depending on the register accesses'
cycle would close it. A run of the gatesim check alone on ``vsr_top_1ghz``
(``--only gatesim``) after the row was listed read the check as OPEN.

3.1 The case over seeds
-----------------------

The case was then run with seeds 1 to 12 (``+seed=N``) in the
four-state simulator, on the RTL and on the final netlists of both
levels of both revisions, by ``make l2stress-seeds-1ghz`` (commit
f9ef215, on the layouts of section 1) and by ``make l2stress-seeds
l2stress-seeds-eco`` on release 1.1's layouts at 1.25 ns.
tests/l2stress/seeds.py sorts each run: a pass, a failure on the case's
own burst check only ("no burst"), or any other outcome, which fails the
check, as does a netlist run whose BENCH and CHECK lines differ from the
RTL run's. Outcome, identical for the base and the ECO revision::

    1 GHz grade      netlist 1 ns: 8 pass, 4 no burst, 0 other, of 12 seeds
                     rtl     1 ns: 8 pass, 4 no burst, 0 other, of 12 seeds
                     rtl  1.25 ns: 7 pass, 5 no burst, 0 other, of 12 seeds
    release 1.1      netlist 1.25 ns: 7 pass, 5 no burst, 0 other, of 12 seeds
                     rtl     1.25 ns: 7 pass, 5 no burst, 0 other, of 12 seeds
    PASS no run fails but on the case's own burst check

At 1.0 ns seeds 1, 2, 3 and 8 end on the burst check (3 back-to-back
returns to the index assembler in each) and the other eight pass the
whole case; at 1.25 ns seeds 5, 6, 7, 8 and 12 end on it, with the
release 1.1 netlists as with the RTL. Each netlist run repeats the RTL
run's figures line for line. So whether the case builds its burst
depends on the seed at either period; the sign-off's default seed 1
happens to build it at 1.25 ns and not at 1.0 ns. The case's checks of
the design itself pass on every seed whose burst is built, on the
grade's final netlists of both revisions. Section 6 lists the bench
change that the item needs. ``make test-l2stress-seeds-bad`` gives the
script a netlist log with one DR-8 figure changed and a log that fails
on another check, and each is caught for its own reason.

4. ECO revision
===============

ECO 1 and ECO 2 were made by the ECO stages of release 1.1 on the
grade's routed bases; their patches apply to the grade's RTL unchanged.
The stages' figures are listed in the following table.

=======================================  ==================  ==================
Figure                                   ECO 1, slice        ECO 2, top
=======================================  ==================  ==================
Base cells (placed)                      28,516              23,619
Rectification nets                       12                  0
Cells added                              322 (1.13%)         79 (0.33%)
Cells moved                              39 (0.14%)          9 (0.04%)
Clock gates paired, new                  743, 0              470, 0
Setup at SS before repair, after         -114.1, +47.6 ps    -419.5, +6.6 ps
Setup at SS, final stage                 +52.7 ps            +30.0 ps
Hold at FF, final stage                  +2.4 ps             +7.6 ps
Router violations                        0                   292 at the notch
=======================================  ==================  ==================

ECO 1 lands, as review finding R3-5 expected, on the clock-gate enables
of the skip unit's registers: before repair its worst path ended at the
enable of ``clockgate$_563`` 114.1 ps late. The repair on the global
routes closed it with 28 buffers and 357 resized cells, 172 of them by
Vt alone, within the 2% bound. The ECO revision's SLVT share is 2.5% in
the slice and 6.6% at the top.

The slice's ECO sign-off counted 322 cells added and 39 moved of 28,540
(goals 570 each), and read setup +52.4 ps at SS, hold +5.7 ps at FF and
510.1 nJ for the workload; its ``[frozen]`` check and equivalence
passed. A first run of it failed ``test=reset`` in ECO 2's bench case
for the register domain's reset alone::

    BENCH FAIL draw_ready 1 prim_valid 1 l2_req_valid 0 while clk_core is in reset (test reset, cycle 40315)

The case pulses ``rst_n`` low around one ``clk_reg`` edge and means no
``clk_core`` edge to see it; its 0.5 ns pulse, placed for 1.25 ns, met a
``clk_core`` edge at 1.0 ns, so the core domain was reset too and the
bench's reset monitor fired. In the grade the pulse is 0.2 ns, and the
case checks that no ``clk_core`` edge saw it: with the old pulse that
check fails ('a clk_core edge saw the register domain's reset pulse; the
case is built wrongly'), and with the new one the case passes at 1.0 and
at 1.25 ns.

The top's ECO sign-off counted 83 cells added and 9 moved of 23,687
(goals 472 each), read setup +29.1 ps at SS, hold +7.3 ps at FF, 75.31 mW
and 2,752.8 nJ, and passed every check but gate-level simulation, which
failed ``test=l2stress`` on the final netlist as the base top does
(section 3); its synthesized netlist, which has no clock tree, gets 5
back-to-back returns and passes.

Flat timing of the ECO revision on the flow's parasitics met both modes:
setup +27.5 ps at SS and hold +2.4 ps at FF (``make flat-timing-eco-1ghz``).

5. Project checks
=================

The project's checks of the grade passed on these layouts: four-state
reset, equivalence of all four final netlists, scan flush of the 34
chains at the top (longest 1,492 flops), floorplan, utilization (46.0% at
freeze, 47.6% placed), channels (11.61 and 9.99 um), SLVT share, hold
buffers (1,035 in a slice and 1,599 at the top), the culled-run test on
the grade's RTL and routed slice (1.00 cycle a culled run, and its bad
copy caught at 1.98), and flat timing of both revisions.

6. Not done
===========

The release run of both grades from a clean checkout was not made when
this record was written (it is in the run record 'Release 1.2, make
signoff from a clean checkout'); with the top's gatesim item open it
cannot give ``SIGNOFF PASS`` on ``vsr_top_1ghz`` and
``vsr_top_1ghz_eco``.

The item needs a change of the locked bench: a ``test=l2stress`` case
that builds its burst of returns to one requester for every seed and
period, for example by holding the L2 model's returns until a given
number of one requester's reads are due, rather than opening its burst
window every 48 cycles of ``clk_core``. Section 3.1 shows that the
figures of such a case would come from the stimulus alone, since the
design's netlists give the RTL's figures on every seed.
