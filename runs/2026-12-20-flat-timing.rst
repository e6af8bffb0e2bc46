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

4. Layout with spare cells
==========================

The first flat run of the layouts with spare cells (``slice-route-3``
and ``top-route-4``) missed the 1.25 ns bound on ``rst_n`` in mode shift::

    shift  ss     setup       -106.22      -106.22      5447.80

The path ran 0.66 ns through nine buffers from the ``rst_n`` pin to slice
3's pin, and 0.67 ns inside the slice through the reset bypass to a fill
entry's register. The top's flow repairs in mode func, where ``rst_n``
only reaches the slices' reset synchronizers, and the slice's timing view
shows only that short path, so no repair saw the bypass. The top's
constraints now keep 0.4 ns from ``rst_n`` to each slice's pin in both
modes (commit e091aa5).

The flat figures of ``top-route-5`` are given below, in ps, with a
column for paths between registers only. Since this run, ``make
flat-timing`` fails when that column or either boundary column is
negative.

======  ======  ======  ======  =========  ===========  ============
Mode    Corner  Check   All     Registers  Into slices  Out of them
======  ======  ======  ======  =========  ===========  ============
func    SS      setup   +94.6   +94.6      +269.1       +199.5
func    FF      hold    -3.9    +6.8       +22.2        +41.9
func    TT      hold    -2.2    +13.0      +35.3        +61.8
shift   SS      setup   +281.6  +1,000.3   +281.6       +5,449.5
shift   FF      hold    -3.9    +6.8       +22.2        +41.9
======  ======  ======  ======  =========  ===========  ============

The negative figures of the column all are top input ports into their
port registers (``l2_ret_valid`` and ``l2_ret_data`` into the return
register, -3.9 ps). Their input delays count from the mean clock arrival
at the registers, which the flat session takes over the slices' 40,000
registers as well as the top's, so they differ from the top's own
analysis, whose worst hold at FF is +4.3 ps in the flow's report. The
top's sign-off judges those ports.
