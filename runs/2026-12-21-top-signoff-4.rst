.. =====================================================================
.. 2026-12-21-top-signoff-4.rst : top sign-off with spare cells and new grid
.. =====================================================================

===========================================================
Run record: top sign-off with spare cells and the new grid
===========================================================

1. Run
======

The top of run ``top-route-5`` (RTL of commit 4ef5fe8, layout scripts of
commit e091aa5, on the routed views of ``slice-route-3``) went through
the whole sign-off with ``--record``, deck and gate-level simulation
included, in 58 minutes on twelve cores.

2. What it showed
=================

The verdict was::

    SIGNOFF OPEN vsr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The main figures are listed below.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Setup at SS                    +181.8 ps, ``u_ds.drw_count[4]`` to
                               ``u_mrg.command_end_store[0][19]``
Hold at FF                     +1.3 ps, ``l2_ret_valid`` to its port
                               register ``ret_valid_q``
Shift reset at SS              +237.5 ps, ``rst_n`` to slice 3's pin
Static drop                    1.00% (VDD), 1.67% (VSS, at slice 0's
                               centre), 2% allowed
Power on the workload at TT    142.7 mW, each slice at 29.64 mW
Coverage                       99.7% of lines, 99.7% of branches
Mutants                        30 of 30, 17 of 20 in control
=============================  ==============================================

Every check but the goal passed: the deck on 269 of the die's 1,344
windows (241,526 markers in 15 rules that stock blocks break too, which
the check does not judge), LVS, routing, equivalence, the RTL check,
crossings, the gate-level simulation, clocks (skew 35 ps, port skew
14 ps, clock-pin slew 30 ps at TT) and ``levels`` on the slice's run.
The one open item is the workload figure, 999 of the required 1,000,
listed in signoff/pending.

The mutant survivors, all in the control draw, are listed below. None of
them changes an output that the specification fixes.

======  ================================================================
No.     Mutant and why no test catches it
======  ================================================================
92      Reset lost on the cache bank's position-read flag. Every reset
        lasts at least four cycles, and the flag's source is reset, so
        the flag is 0 from the second reset cycle on.
101     The slice's L2 port passes its grant on while the holder's
        request waits behind a full port register. Requests then leave
        in another order, which the interface leaves free, and none is
        lost.
104     The output queue writes a hint without its valid. It can only
        write again the value that the same entry already holds.
======  ================================================================

3. Against the earlier run
==========================

The figures of the whole run on the frozen layout (run record 'Whole top
sign-off on the frozen layout') and of this run are compared below.

=====================  ================  ================
Figure                 top-route-2       top-route-5
=====================  ================  ================
Static drop, VDD       2.17%             1.00%
Static drop, VSS       2.29%             1.67%
Setup at SS            +184.9 ps         +181.8 ps
Hold at FF             +7.7 ps           +1.3 ps
Bumps                  78                123
=====================  ================  ================

The hold margin at the L2 return port is the smallest of the design. The
same path reads -3.9 ps in flat timing, where the port's delay counts
from a mean clock arrival taken over the slices' registers too (run
record 'Flat timing across the levels', section 4).
