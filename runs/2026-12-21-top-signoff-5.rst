.. =====================================================================
.. 2026-12-21-top-signoff-5.rst : top sign-off at the second freeze
.. =====================================================================

===============================================
Run record: top sign-off at the second freeze
===============================================

1. Run
======

The top of run ``top-route-6`` (commit 79717a3, on the views of
``slice-route-4``, RTL of commit a2732de, bench of commit 4e7f4fa) went
through the whole sign-off with ``--record``, in 61 minutes on twelve
cores. The pending list was empty.

2. What it showed
=================

The verdict was::

    SIGNOFF PASS vsr_top: 30 passed; not applicable: frozen, antenna, faults, record

The figures of this run and of the last sign-off of the first freeze
(run record 'Top sign-off with spare cells and the new grid') are
compared below.

=============================  ======================  ======================
Figure                         ``top-route-5``         ``top-route-6``
=============================  ======================  ======================
Verdict                        SIGNOFF OPEN (goal)     SIGNOFF PASS
Workload figure                999 (L2 at 16)          1,001 (L2 at 60 to 140)
Setup at SS                    +181.8 ps               +157.0 ps
Hold at FF                     +1.3 ps                 +8.1 ps
Static drop, VDD and VSS       1.00%, 1.67%            1.13%, 1.78%
Power on the workload (TT)     not recorded here       149.6 mW
Coverage, lines and branches   99.7%, 99.7%            100%, 99.9%
Mutants                        30 of 30, 17 of 20      30 of 30, 19 of 20
Top cells after synthesis      22,266                  22,915
Die area goal                  not yet a goal          129,805.0 of 129,806 um2
Router violations (check)      0                       0
=============================  ======================  ======================

The worst setup path runs from the ``l2_req_ready`` port to the L2 request
address register, at +157.0 ps. The worst hold path at FF, +8.1 ps, runs
between two registers of the merge; the L2 return port register is no
longer among the worst paths. The slices' share of the drop is drawn at
their centres, as in the earlier runs; the top's part of the 3% stays
under its 2%. The deck passed, with markers only in rules that stock
blocks break too, which the check does not judge.

3. Mutants
==========

Of the 20 control mutants, 19 were caught or proved equivalent. Mutant 98
holds ``!holder_valid`` at 1 in the slice L2 port's grant update, so the
grant also moves on while its holder waits for the request register. The
held request is taken on the grant's next turn, and the order of requests
between the stream fetcher, the index assembler and the cache bank is
free (the interface specification, section 1.1), so no record, hint or
request address changes. No bench case can catch it, and it stays listed
as a survivor. Mutant 15 was set aside by the check.

4. Project checks on the same layout
====================================

The scan-chain flush of the top (34 chains, the longest of 1,472 flops),
the four-state reset simulation, flat timing across the levels (setup
+97.1 ps, hold +7.5 ps between registers, shift reset path positive) and
the floorplan, utilization, channel and Vt checks (``make check-top``)
passed on this layout.
