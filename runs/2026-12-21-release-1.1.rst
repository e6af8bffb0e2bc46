.. =====================================================================
.. 2026-12-21-release-1.1.rst : release 1.1 from a clean checkout
.. =====================================================================

===========================================================
Run record: release 1.1, make signoff from a clean checkout
===========================================================

1. What was run
===============

Commit cd77668 was cloned into a folder of its own beside the working
checkout, with an empty build folder, and one make call rebuilt both
levels of both revisions from the committed files, ran the sign-off
command with ``--release`` on the four configurations and ran the
project's own checks of both revisions::

    make -j 2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_TOP_JOBS=14 SIGNOFF_OPTIONS=--release

It started at 22:50 and ended at 00:50 UTC (1 hour 57 minutes). The job
counts were raised from release 1.0's 7 and 12, since the four sign-offs
of release 1.1 had taken 28 to 35 minutes each with ``--record``. CI
(``.ci/run`` on another clone of the same commit, empty HOME, at lower
priority beside this run) passed in 22 minutes 49 seconds.

2. Layouts rebuilt
==================

Every layout came out with the figures of the runs signed off before
with ``--record`` (runs/runs.csv): ``slice-route-11`` and
``top-route-11`` (slice built by 22:53), and the ECO stages again with 3
rectification nets, 558 cells added and 122 moved in the slice, and 74
added (78 by the sign-off's count) and 8 moved at the top.

3. Sign-off
===========

===============  ========================  ==========  ===========  ==========
Configuration    Result                    Power       Setup SS     Hold FF
===============  ========================  ==========  ===========  ==========
vsr_slice        SIGNOFF PASS, 29 checks   12.17 mW    +89.4 ps     +1.2 ps
vsr_slice_eco    SIGNOFF PASS, 30 checks   12.19 mW    +89.4 ps     +1.2 ps
vsr_top          SIGNOFF PASS, 31 checks   62.04 mW    +167.5 ps    +0.5 ps
vsr_top_eco      SIGNOFF PASS, 32 checks   62.11 mW    +167.2 ps    +1.0 ps
===============  ========================  ==========  ===========  ==========

Each run's record check compared its main figures with runs/signoff.csv
(the ``--record`` runs of run record 'Sign-off of release 1.1') and
passed, 17 of 17. signoff/pending is empty.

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
    flat-timing-eco    pass
    flat-timing        pass
