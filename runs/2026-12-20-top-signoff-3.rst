.. =====================================================================
.. 2026-12-20-top-signoff-3.rst : whole top sign-off on the frozen layout
.. =====================================================================

===================================================
Run record: whole top sign-off on the frozen layout
===================================================

1. Run
======

The top of run ``top-route-2`` (RTL of commit 4ef5fe8, layout scripts of
commit e02cafc) went through the whole sign-off, deck and gate-level
simulation included, in 102 minutes on four cores.

2. What it showed
=================

The verdict was::

    SIGNOFF FAIL vsr_top (not signed off): 28 passed; failed: ir, record; open: goals

The static drop failed on both supplies, each at a slice's centre::

    fail drop/VDD: 2.1659 % (at most 2), 15.2 mV at u_slice0 (89.322, 47.12)
    fail drop/VSS: 2.288 % (at most 2), 16 mV at u_slice2 (89.13, 258.788)

The power check counted each slice at the 29.65 mW of its own sign-off
run, 142.6 mW in all. The earlier run of this layout (run record 'Top
sign-off on the frozen layout') had counted only the top's own 24.0 mW,
so its drop of 1.22% left out the slices' current, and the record check
now failed on that power figure and on the two bench figures that had
not been recorded.

The deck passed on 269 of the die's 1,344 windows, with 234,983 markers
in 15 rules that stock blocks break too, which the check does not judge.
Routing, LVS, equivalence, the gate-level simulation, timing in both
modes and the mutants passed. The mutant survivors were these.

======  =======  ==============================================================
No.     Draw     Mutant
======  =======  ==============================================================
1       all      ``l2_req_addr[1]`` stuck at 1 at the top's port register
2       all      decoder's leading-zero count, one window bit stuck at 1
3       all      stream fetcher's bin beat count, bit 8 stuck at 0
26      all      cache bank's fill reserve counts one lookup too many
92      control  reset lost on the cache bank's position-read flag
101     control  slice L2 port's holder passed on while its requester waits
104     control  output queue's hint write taken without its valid
======  =======  ==============================================================

3. Diagnosis and fix
====================

The check draws a slice's whole current at its centre, from the slice's
M5 supply pins. Those pins met the top's M8 straps, 10.8 um apart, through
stacks of two rows of cuts, and the VSS bump column along the slices'
east side was dropped in the upper half, where its pads would have
reached the notch.

The grid was changed twice. M8 at 5.4 um over the whole die blocked M6 at
the inner corner: global routing overflowed there and the routed top
missed setup by 26.5 ps, so that change was taken back. The kept change
adds M8 straps between the core grid's over the slices only, gives every
stack onto a slice's pins eight rows of cuts, and sets the bump pitch to
40 um (123 bumps). A scratch analysis of the grid stage alone, with each
slice drawing 29.65 mW at its centre, gave the figures below.

============================================  ===========  ===========
Grid                                          VDD          VSS
============================================  ===========  ===========
Frozen layout                                 1.81%        2.62%
M8 at 5.4 um everywhere, eight rows of cuts   1.15%        1.82%
Kept change                                   0.86%        1.60%
============================================  ===========  ===========

The routed top with the kept change has +156 ps of setup at SS and
+7.7 ps of hold at FF in the flow's own report.
