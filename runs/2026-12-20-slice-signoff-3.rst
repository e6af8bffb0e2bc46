.. =====================================================================
.. 2026-12-20-slice-signoff-3.rst : whole sign-off of the slice, passed
.. =====================================================================

============================================
Run record: whole sign-off of the slice
============================================

1. Run
======

The slice of runs/2026-12-20-slice-signoff-2.rst, unchanged (RTL of
commit 4ef5fe8, layout of ``slice-route-2``), was signed off whole again
with ``--record`` after the bench gained the tag-store case (commit
c4dd1c4), about 36 minutes on six threads.

2. What it showed
=================

The verdict was::

    SIGNOFF PASS vsr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Mutants were caught 26 of 30 and 19 of 20 in control. Every other figure
is that of the earlier run: setup +104 ps at SS, hold +7.5 ps at FF,
static drop 0.32%, coverage 99.5% of lines and branches. The survivors
listed in the earlier record are still alive.
