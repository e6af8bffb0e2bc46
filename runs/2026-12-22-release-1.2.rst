.. =====================================================================
.. 2026-12-22-release-1.2.rst : release 1.2 from a clean checkout
.. =====================================================================

===========================================================
Run record: release 1.2, make signoff from a clean checkout
===========================================================

1. What was run
===============

Commit c94df61 was cloned into a folder of its own beside the working
checkout, with an empty build folder, and one make call rebuilt both
levels of both revisions of both grades from the committed files, ran
the sign-off command with ``--release`` on the eight configurations, one
at a time, and ran the project's own checks of both grades::

    make -j 2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_TOP_JOBS=14 SIGNOFF_OPTIONS=--release

It started at 13:27 and ended at 15:07 UTC on 2026-12-22 (1 hour 40
minutes). Commit c94df61 differs from commit f9ef215, where the
project's checks of the l2stress case over seeds were added, only in the
README and the run records.

A first release run of commit f9ef215 had been started earlier the same
day and was ended by a restart of the machine before the grade's
sign-offs had finished; its build folder was lost with the restart, so
none of its results are used here. The run above is a new one from an
empty build folder.

2. Layouts rebuilt
==================

Every layout came out with the figures of the runs signed off before
with ``--record`` (runs/runs.csv), read from the flow's final reports:

=======================  ==================  ===========  ==========  ==========
Layout                   Same as             Setup at SS  Hold at FF  Cell area
=======================  ==================  ===========  ==========  ==========
800 MHz slice            slice-route-11      +83.5 ps     +1.4 ps     5,892.5
800 MHz top              top-route-11        +156.1 ps    +2.7 ps     4,016.0
1 GHz slice              slice-route-1ghz-2  +51.6 ps     +2.4 ps     5,872.2
1 GHz top                top-route-1ghz-4    +30.9 ps     +7.6 ps     4,149.1
=======================  ==================  ===========  ==========  ==========

The ECO stages gave their earlier counts again: ECO 1 with 3
rectification nets, 558 cells added and 122 moved in the 800 MHz slice
and 12 nets, 322 added and 39 moved in the 1 GHz slice; ECO 2 with 74
cells added and 8 moved at the 800 MHz top and 79 added and 9 moved at
the 1 GHz top (78 and 83 added by the sign-off's count, which includes
the filler changes).

3. Sign-off
===========

=====================  ================================  =========  ==========  ==========
Configuration          Result                            Power      Setup SS    Hold FF
=====================  ================================  =========  ==========  ==========
vsr_slice              SIGNOFF PASS, 29 checks           12.17 mW   +89.4 ps    +1.2 ps
vsr_slice_eco          SIGNOFF PASS, 30 checks           12.19 mW   +89.4 ps    +1.2 ps
vsr_top                SIGNOFF PASS, 31 checks           62.04 mW   +167.5 ps   +0.5 ps
vsr_top_eco            SIGNOFF PASS, 32 checks           62.11 mW   +167.2 ps   +1.0 ps
vsr_slice_1ghz         SIGNOFF PASS, 29 checks           14.69 mW   +51.9 ps    +5.7 ps
vsr_slice_1ghz_eco     SIGNOFF PASS, 30 checks           14.69 mW   +52.4 ps    +5.7 ps
vsr_top_1ghz           SIGNOFF FAIL: gatesim (30 pass)   75.28 mW   +29.1 ps    +7.3 ps
vsr_top_1ghz_eco       SIGNOFF FAIL: gatesim (31 pass)   75.31 mW   +29.1 ps    +7.3 ps
=====================  ================================  =========  ==========  ==========

Each run's record check compared its main figures with runs/signoff.csv
and passed, 17 of 17, in all eight runs. The 800 MHz grade's four
figures are those of release 1.1 (run record 'Release 1.1, make signoff
from a clean checkout') to the last digit printed, and its four
configurations pass with signoff/pending holding no row of theirs.

The two grade tops fail gate-level simulation alone, on the locked
bench's ``test=l2stress`` case, as in their ``--record`` runs (run
record 'Sign-off of the 1 GHz grade', section 3). The sign-off runs the
bench from three random starts and from all ones; every start of the
case fails in the same way. ``vsr_top_1ghz`` fails on the synthesized
and the final netlist; ``vsr_top_1ghz_eco`` on the final netlist, its
synthesized netlist passing. The failing item of ``vsr_top_1ghz``, cut
to its first line::

    FAIL  gatesim      22 of 24 items passed, 329 s
          fail synth/test=l2stress: fails from seed1, seed2, seed3, ones: BENCH FAIL the L2
          model gave no burst of returns to one requester; the case is built wrongly (test
          l2stress, cycle 1200, time 1201000), after: CHECK DR-8 16-bit stride 1, slice 0:
          longest runs of back-to-back returns 3 to its stream fetcher
          fail final/test=l2stress: (the same)
    SIGNOFF FAIL vsr_top_1ghz (not signed off): 30 passed; failed: gatesim; not applicable:
          frozen, antenna, faults

The run ends on the bench's own check of its stimulus, not on a check
of the design. The rows of both items stay in signoff/pending with that
reason, and the grade is not signed off.

4. Project checks
=================

The summary of the make call (build/signoff_steps/summary.txt)::

    signoff-slice      pass
    signoff-slice-eco  pass
    signoff-top        pass
    signoff-top-eco    pass
    reset-4state       pass
    equiv-slice        pass
    equiv-eco-slice    pass
    scan-flush         pass
    check-top          pass
    check-hold         pass
    equiv-top          pass
    checks-eco         pass
    check-eco          pass
    equiv-eco-top      pass
    l2stress-seeds     pass
    l2stress-seeds-eco pass
    flat-timing-eco    pass
    flat-timing        pass
    signoff-slice-1ghz pass
    signoff-slice-eco-1ghz pass
    signoff-top-1ghz   FAIL
    signoff-top-eco-1ghz FAIL
    reset-4state-1ghz  pass
    equiv-slice-1ghz   pass
    equiv-eco-slice-1ghz pass
    scan-flush-1ghz    pass
    check-top-1ghz     pass
    check-hold-1ghz    pass
    check-vt-1ghz      pass
    equiv-top-1ghz     pass
    checks-eco-1ghz    pass
    check-eco-1ghz     pass
    equiv-eco-top-1ghz pass
    culled-runs-1ghz   pass
    culled-runs-netlist-1ghz pass
    l2stress-seeds-1ghz pass
    flat-timing-eco-1ghz pass
    flat-timing-1ghz   pass
    signoff: failed: signoff-top-1ghz signoff-top-eco-1ghz

The make call ended with status 2 for the two failed sign-offs; every
project check of both grades passed. Figures read from the checks' logs:

================================  ========================  ======================
Check                             800 MHz grade             1 GHz grade
================================  ========================  ======================
Flat timing, base, func SS setup  +88.88 ps                 +28.13 ps
Flat timing, base, func FF hold   +0.82 ps                  +0.75 ps
Flat timing, ECO, func SS setup   +83.52 ps                 +27.52 ps
Flat timing, ECO, func FF hold    +1.42 ps                  +2.44 ps
SLVT share (slice, top)           none in the netlists      2.37%, 6.46%
Hold buffers (slice, top)         1,429 and 1,232           1,035 and 1,599
l2stress over seeds 1 to 12       7 of 12 pass at 1.25 ns   8 of 12 pass at 1.0 ns
Culled runs, RTL and netlist      not a step of this grade  1.00 cycle a run
================================  ========================  ======================

The l2stress checks pass by their own rule: no run of the case fails
but on its own burst check, and the netlists give the RTL's figures line
for line. At 1.25 ns seeds 5, 6, 7, 8 and 12 end on that check, at
1.0 ns seeds 1, 2, 3 and 8 (run record 'Sign-off of the 1 GHz grade',
section 3.1).

5. What this run closes and leaves open
=======================================

* The 800 MHz grade rebuilds from unchanged inputs with the grade in
  place and signs off with the figures of release 1.1: design review,
  section 6, row DG-2, is closed by this run.
* The 1 GHz grade's slices sign off with ``--release``; its tops do not,
  for the bench case above. The release's done criterion of eight
  ``SIGNOFF PASS`` is not met, and the grade is not signed off.


6. Hand-off views and CI
========================

After the release run, ``make handoff THREADS=8`` in the same clone
built the 25 views of each revision of each grade from the release
run's layouts (``handoff base: 25 views``, ``handoff eco: 25 views``
for each grade; status 0, 30 seconds, since the final stages had
already written the timing views). CI (``.ci/run`` on another clone of
commit c94df61, empty HOME) ran after the release run, with no other
run on the machine but that 30-second hand-off build, and passed
(``ci: every step passed``, ``ci-grade: every step passed``) in 533 s.
