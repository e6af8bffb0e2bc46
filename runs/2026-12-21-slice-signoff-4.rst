.. =====================================================================
.. 2026-12-21-slice-signoff-4.rst : slice sign-off with spare cells
.. =====================================================================

=============================================
Run record: slice sign-off with spare cells
=============================================

1. Run
======

The slice of run ``slice-route-3`` (RTL of commit 4ef5fe8, spare cells
beside the decoder, bench of commit 982b850) went through the whole
sign-off with ``--record``, in 45 minutes on eight cores.

2. What it showed
=================

The verdict was::

    SIGNOFF PASS vsr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are listed below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Setup at SS                    +100.1 ps, ``u_skip.run_kind[1]`` to
                               ``u_skip.share_pos[20]``
Hold at FF                     +6.4 ps, between two fill-buffer banks
                               on the scan path
Static drop                    0.32% (VDD), 0.28% (VSS), 1% allowed
Clock skew, clock-pin slew     21 ps, 32.8 ps at TT
Power on the workload at TT    29.6 mW
Coverage                       99.5% of lines, 99.5% of branches
Mutants                        29 of 30, 20 of 20 in control
Cells after synthesis          36,633
=============================  ==========================================

The deck passed, with 19,972 markers in 10 rules that stock blocks break
too, which the check does not judge.

3. Mutants
==========

The bench cases of commit 520f654 caught every earlier survivor of the
slice's draw but one. Survivor 8 (``vsr_oq.sv:80``, the output-queue
entry compare for entry number 8 and above with bit 2 stuck at 0) changes
only the compare for entry numbers 12 to 15, which do not exist with
``OQ_DEPTH`` at 12, so no test can catch it. The check's own proof did
not settle it within its time, and it stays listed as a survivor.

4. Project checks on the same layout
====================================

The scan-chain flush (7 chains of up to 1,449 flops, spare flops
included), the four-state reset simulation, the equivalence of the final
netlist with the RTL and flat timing with the top of ``top-route-5`` all
passed.
