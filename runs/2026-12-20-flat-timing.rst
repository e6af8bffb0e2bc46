.. =====================================================================
.. 2026-12-20-flat-timing.rst : flat timing across the slice boundaries
.. =====================================================================

=========================================
Run record: flat timing across the levels
=========================================

1. Run
======

``make flat-timing`` reads the top's final netlist and each slice's
final netlist under its four instances, the top's parasitics and the
slice's parasitics from its sign-off run (each instance by its path),
and times both modes at SS, TT and FF, one session a mode. The layouts
are those of runs ``slice-route-2`` and ``top-route-2`` (RTL of commit
4ef5fe8).

2. Figures
==========

The worst slack in ps over the whole design, over paths into the
slices and over paths out of them is given below, beside the top's
hierarchical figure from its own final report.

======  ======  ======  ==========  ===========  ============  ============
Mode    Corner  Check   All         Into slices  Out of them   Hierarchical
======  ======  ======  ==========  ===========  ============  ============
func    SS      setup   +104.0      +263.8       +226.6        +179.1
func    FF      hold    +7.5        +19.9        +45.5         +8.2
func    SS      hold    +26.2       +56.8        +104.7        +27.9
shift   SS      setup   +14.2       +14.2        +5,476.6      met
shift   FF      hold    +7.5        +19.9        +45.5         met
======  ======  ======  ==========  ===========  ============  ============

The worst functional paths lie inside the slices, where the slice's own
sign-off gives the same +104 ps. The closest shift path runs from
``rst_n`` through the scan-mode reset bypass into slice 3 against the
1.25 ns bound on the asynchronous reset (+14.2 ps).

3. What was fixed on the way
============================

The first flat run read the functional and the shift constraints into
one session, and the shift figures then kept the functional exceptions;
each mode now runs in a session of its own. A trial that timed
``rst_n`` in mode shift as a port at 40% of the period instead of
bounding it at 1.25 ns made its paths to the ``clk_reg`` registers cross
clocks under the 1.25 ns crossing bound (-3.4 ns), so the bound was kept.
