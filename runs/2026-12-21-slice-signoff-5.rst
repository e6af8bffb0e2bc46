.. =====================================================================
.. 2026-12-21-slice-signoff-5.rst : slice sign-off at the second freeze
.. =====================================================================

=================================================
Run record: slice sign-off at the second freeze
=================================================

1. Run
======

The slice of run ``slice-route-4`` (RTL of commit a2732de, with the cache
lookup ahead of the index FIFO, spare cells beside the skip unit's
registers, scripts of commit 79717a3, bench of commit 4e7f4fa) went
through the whole sign-off with ``--record``, in 30 minutes on eight
cores.

2. What it showed
=================

The verdict was::

    SIGNOFF PASS vsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of this run and of the last sign-off of the first freeze
(run record 'Slice sign-off with spare cells') are compared below.

=============================  ======================  ======================
Figure                         ``slice-route-3``       ``slice-route-4``
=============================  ======================  ======================
Setup at SS                    +100.1 ps               +102.3 ps
Hold at FF                     +6.4 ps                 +7.0 ps
Static drop                    0.32%                   0.32%
Power on the workload (TT)     29.6 mW                 31.4 mW
Coverage, lines and branches   99.5%, 99.5%            100%, 100%
Mutants                        29 of 30, 20 of 20      28 of 30, 20 of 20
Cells after synthesis          36,633                  37,183
Placed utilization             47.7%                   47.1%
Workload figure                999 (L2 at 16)          1,001 (L2 at 60 to 140)
Die area goal                  not yet a goal          16,878.3 of 16,879 um2
=============================  ======================  ======================

The worst setup path runs from ``u_ia.a_stride3`` to
``u_ia.b_element[24]``, the element adder of the index assembler. The
worst hold path at FF, +7.0 ps, runs from a spare flop to a register of
the skip unit on the scan path, followed by paths between fill staging
banks at +7.4 ps. The deck passed, with 19,869 markers in rules that
stock blocks break too, which the check does not judge.

3. Mutants
==========

Two of the 30 mutants of the slice's draw survived. Neither changes a
value at any output.

* Mutant 19 holds ``retry_read`` at 1 in the tag macro's enable. The
  macro is then enabled in every cycle, and reads a set that no lookup
  uses. A lookup uses the tag line only in the cycle after a read made
  for it, and a waiting lookup always reads again, so no record, hint or
  request changes. Only the macro's power changes.
* Mutant 27 inverts bit 0 of the index address for 16-bit indices. The
  beat address takes bits [47:4] and the halfword bits [3:1], so bit 0
  is never used.

No bench case can catch either one; both stay listed as survivors.

4. Project checks on the same layout
====================================

The scan-chain flush (7 chains of up to 1,472 flops), the four-state
reset simulation, the equivalence of the final netlist with the RTL
(eqcheck exit 0) and flat timing with the top of ``top-route-6`` (setup
+97.1 ps, hold +7.5 ps between registers, both modes) all passed, as did
the utilization check on the placed slice (47.13% against 46% +- 2).
