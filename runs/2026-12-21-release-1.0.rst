.. =====================================================================
.. 2026-12-21-release-1.0.rst : release runs from a clean checkout
.. =====================================================================

===========================================================
Run record: release 1.0, make signoff from a clean checkout
===========================================================

1. What was run
===============

The build folder was emptied and one make call rebuilt both levels of
both revisions from the committed files, ran the sign-off command with
``--release`` on the four configurations and ran the project's own
checks of both revisions::

    make -j 2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=12 SIGNOFF_OPTIONS=--release

The run started at 13:08 on commit 8e998da with an empty build folder.
``make signoff`` runs its steps in two lanes (tests/checks.mk): the four
whole sign-offs one after the other (slice, ECO slice, top, ECO top),
and the project's checks one after the other, each step once the layout
that it reads is built. The slice's sign-offs therefore ran beside the
top's layout stages, with seven jobs; the top's ran after every layout,
with twelve.

Two earlier make calls of the same kind did not reach the end, and
their faults were mended before this run:

* At commit 9027409 make stopped at once: the ECO top's change list
  names the base top's final netlist, for which make had no rule (the
  file is written by the final stage). Commit 2e475fb adds the rule.
* At commit 2e475fb the base slice's release run passed (12:24 to
  13:01), and the ECO slice's ended in ERROR on bench, coverage,
  mutants, gatesim, power and ir: "there is no file
  build/eco/tb/vsr_model_pkg.sv". The ECO configurations read the
  patched bench under build/eco/tb, which only the ECO bench targets
  made. Commit 8e998da makes the ECO sign-offs build the patched RTL and
  bench first. That make call was stopped there and the build folder
  emptied again.

2. Layouts rebuilt
==================

The stages ran with eight threads, and every layout came out with the
figures of the runs that were signed off before (runs/runs.csv), read
from the stage reports:

==============  ===========================  =======  =========  =========  ========
Layout          Same figures as              Cells    Setup SS   Hold FF    Area um2
==============  ===========================  =======  =========  =========  ========
Base slice      ``slice-route-4``            43,592   +97.1 ps   +7.5 ps    6,970.2
Base top        ``top-route-6``              33,939   +158.0 ps  +8.3 ps    4,842.1
ECO slice       ``eco-slice-2``              43,832   +92.6 ps   +7.5 ps    6,990.1
ECO top         ``eco-top-3``                33,993   +157.1 ps  +8.3 ps    4,848.8
==============  ===========================  =======  =========  =========  ========

The ECO slice's change list again had 52 rectification nets, and its
stage again added 401 cells and moved 30; the ECO top's stage added 66
and moved 2. The layouts were built by 13:42; ``make handoff`` then
built the 25 hand-off views of each revision in 42 seconds.

3. Steps
========

Each step's output is in build/signoff_steps/STEP.log. The steps gave
the following (times in UTC).

=================  ============  =======  ===============================================
Step               Ran           Result   Read from its output
=================  ============  =======  ===============================================
reset-4state       13:08         pass     RESET 4STATE PASS on the base RTL
signoff-slice      13:14-14:00   pass     SIGNOFF PASS vsr_slice, 29 checks
equiv-slice        13:26         pass     eqcheck EQUIVALENT, exit 0
equiv-eco-slice    13:31         pass     eqcheck EQUIVALENT, exit 0
scan-flush         13:39-13:40   pass     slice 7 chains, top 34 chains, longest 1,472
check-top          13:42         pass     Vt share, utilization 47.13%, channels, floorplan
equiv-top          13:42-13:43   pass     eqcheck EQUIVALENT, exit 0
checks-eco         13:46-13:48   pass     scan flush of both ECO netlists, reset run on
                                          the patched RTL
check-eco          13:48-13:52   pass     Vt share, channels, floorplan of the ECO layouts
equiv-eco-top      13:52         pass     eqcheck EQUIVALENT, exit 0
flat-timing-eco    13:52-13:55   pass     func SS setup +92.6 ps, FF hold +7.5 ps
signoff-slice-eco  14:00-14:43   pass     SIGNOFF PASS vsr_slice_eco, 30 checks
signoff-top        14:43-15:42   pass     SIGNOFF PASS vsr_top, 31 checks
flat-timing        15:42-15:44   pass     func SS setup +102.2 ps, FF hold +7.0 ps
signoff-top-eco    15:42-16:43   pass     SIGNOFF PASS vsr_top_eco, 32 checks
=================  ============  =======  ===============================================

Flat timing of the base reads the netlists and parasitics of the base
sign-off runs, and gives +102.2 ps of setup and +7.0 ps of hold between
registers, where the flow's own parasitics gave +97.1 ps and +7.5 ps
(``top-route-6``). The flat report gives the worst slack between
registers but writes no path for it, so the path behind the +7.0 ps was
not read; the slice's sign-off gives +7.03 ps at FF for its own worst
path (section 4). The ECO revision's flat timing reads the
ECO stages' parasitics. In shift mode both give at least +72.6 ps of
setup and +7.0 ps of hold.

4. Release runs
===============

The make call ended with ``signoff: every step passed`` at 16:43, 3
hours 35 minutes after it started. Each release run's last line, and
the figures that it gave (build/signoff_*/report.json)::

    SIGNOFF PASS vsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vsr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vsr_top_eco: 32 passed; not applicable: antenna, faults

=============  ===================  ===================  ===================  ===================
Figure         vsr_slice            vsr_slice_eco        vsr_top              vsr_top_eco
=============  ===================  ===================  ===================  ===================
Run            ``slice-release-2``  ``slice-eco-``       ``top-release-2``    ``top-eco-``
                                    ``release-1``                             ``release-1``
Setup, SS      +102.3 ps            +101.7 ps            +157.0 ps            +154.8 ps
Hold, FF       +7.0 ps              +7.1 ps              +8.1 ps              +8.1 ps
Drop           0.32%                0.32%                1.78%                1.78%
Workload       1,001 per 1,000      1,001 per 1,000      1,001 per 1,000      1,001 per 1,000
Mutants        28/30, 20/20         28/30, 20/20         30/30, 19/20         30/30, 19/20
Goals          die area             die area, 401 and    workload, die area   workload, die
                                    30 of at most 871                         area, 70 and 2 of
                                                                              at most 678
Record         17 of 17             17 of 17             17 of 17             17 of 17
=============  ===================  ===================  ===================  ===================

Worst paths, as the runs name them:

* vsr_slice: setup ``u_ia.a_stride3`` to ``u_ia.b_element[24]``; hold at
  FF ``spare_flop_3`` to the scan input of
  ``u_skip.queue_index_base[0][3]``.
* vsr_slice_eco: setup ``u_ia.a_offset[1]`` to ``u_ia.b_element[24]``;
  hold at FF the same scan hop from ``spare_flop_3``.
* vsr_top and vsr_top_eco: setup ``l2_req_ready`` to
  ``l2_req_addr[14]``; hold at FF ``u_mrg.input_hint[14]`` to the scan
  input of ``u_mrg.stage_data[57]``.

The ECO top's frozen check found 0 changes in pins, pin order, outline,
clock tree and placement beyond its listed exceptions, and the ECO
slice's the same. No item failed in any of the four runs, and
signoff/pending was empty. The mutant survivors are those of the
earlier sign-off records: in the slices, mutants 19 and 27 (20 and 28
of the ECO slice's numbering), and at the top control mutant 98.

5. Continuous integration
=========================

The README's test command ran through .ci/run on a fresh clone of
commit 8e998da, with an empty HOME, beside the ECO slice's release run:
``ci: every step passed`` in 17 minutes 26 seconds.
