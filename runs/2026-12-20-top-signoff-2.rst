.. =====================================================================
.. 2026-12-20-top-signoff-2.rst : top sign-off on its layout at freeze
.. =====================================================================

=============================================
Run record: top sign-off on the frozen layout
=============================================

1. Run
======

The top of run ``top-route-2`` (RTL of commit 4ef5fe8, on the slice's
routed views of ``slice-route-2``) was signed off on 21 checks with
``--record`` (about 30 minutes on eight threads). The function checks,
which passed on this RTL in the first run, the deck (62 minutes in the
first run) and ``levels`` were left out for time.

2. What it showed
=================

The verdict was ``SIGNOFF PARTIAL`` with 21 checks passed and the goal
open (signoff/pending)::

    SIGNOFF PARTIAL vsr_top (not signed off): 21 passed; open: goals

The static drop that failed the first run now passes::

    drop/VDD 0.90314 % (at most 2), 6.32 mV at u_mrg.u_rob_high.u_macro (223.204, 207.024)
    drop/VSS 1.221 % (at most 2), 8.55 mV at u_mrg.u_rob_high.u_macro (223.204, 206.64)

The worst paths of each mode were these.

==========  ======  ==========  ======================================================
Mode        Corner  Slack (ns)  Path
==========  ======  ==========  ======================================================
func        SS      +0.185      setup, a u_regs counter's carry into bit 31
func        FF      +0.008      hold, a u_regs counter bit to the next counter's SI
shift       SS      +0.408      setup, rst_n to status_visible[0]
shift       FF      +0.008      hold, as in func
==========  ======  ==========  ======================================================

Other figures: clock latency 487 ps, register skew 29 ps, port-register
skew 13 ps, clock-pin slew 31.3 ps at TT, power 24.0 mW on the workload
at TT, no router violation, LVS, equivalence and the RTL check passed on
every register.

3. Figures before and after
===========================

The figures of the first and this run are compared below.

=====================  ==============  ==============
Figure                 top-route-1     top-route-2
=====================  ==============  ==============
Static drop, VDD       3.22%           0.90%
Static drop, VSS       5.40%           1.22%
Setup at SS            +0.122 ns       +0.185 ns
Hold at FF             +0.007 ns       +0.008 ns
Cells placed           35,761          33,502
=====================  ==============  ==============

The grid change behind the drop: M5 straps in the top's own region from
0.12 to 0.312 um wide, and eight rows of cuts instead of two in the M5
to M8 via stacks there, so that the reorder macros' supply no longer
passes one thin strap and a two-cut stack.
