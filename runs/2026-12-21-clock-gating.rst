.. =====================================================================
.. 2026-12-21-clock-gating.rst : register clock gating in synthesis
.. =====================================================================

===================================================
Run record: register clock gating in synthesis
===================================================

1. What was asked, and the settings
===================================

At release 1.0 the slice had 10,304 scan flops, 8,987 of which held
their value through a recirculating multiplexer on the D input, under 9
clock gates; the 9,019 flops that changed in fewer than 1% of the
workload's cycles drew 8.35 mW of the slice's 31.44 mW (run record
'Release 1.0 baseline: power, hold buffers and area'). Release 1.1 lets
synthesis turn shared enables into clock gates of the kit, with the RTL
unchanged: tools/synth.tcl calls gatesyn's ``set_clock_gating`` with the
cell and the bank limits of ``SYNTH_CLOCK_GATING`` (tools/tools.mk):

``ICGx4_ASAP7_75t_L 2 16``: the gate ICGx4, at least 2 and at most 16
registers behind one gate.

The choices come from the kit's Liberty (SS and TT, LVT) and the
enables' timing, not from gatesyn's defaults (ICGx1, 4 to 10 in the
flow's variables):

* Tree behind a gate: none. A gate that drives its registers directly
  costs the enable only the gate's own delay against them; with a tree
  behind it the enable would lose the tree's delay too. With
  ``-max_bits`` gatesyn's estimate takes it that layout builds no tree
  within that limit.
* Drive and bank width: the clock tree aims at 55 ps slew at the
  register clock pins at SS. ICGx1 reaches 55 ps at about 5 fF (rise
  transition 70 ps at 5.76 fF for a 10 ps input edge), which is six
  registers with their wires. ICGx4 gives 39 ps at 11.5 fF and 72 ps at
  23 fF: 16 register clock pins of 0.46 fF (7.4 fF) and their short wires
  stay within the aim. ICGx4 has the area of one scan flop's D
  multiplexer and a half (0.306 um2), and a clock pin of 2.1 fF.
* Fewest registers: a disabled gate's clock pin draws about a fifth of
  the clock energy of one idle register (internal power at CLK with ENA
  and SE low, -0.14 and +0.27 on the rising and falling edge, against
  about 0.25 and 0.37 at an idle SDFHx1's clock pin, TT tables at the
  smallest load), and one gate removes at least two multiplexers of
  about its own area, so a gate pays for itself from two registers on.
  A gate per single register would cost area for little power.

Synthesis trials of the slice at ``OQ_DEPTH`` 5 (one gatesyn run each,
medium effort, 4 threads): without gating 37,187 cells; ICGx1 with 4 to
32 registers 566 gates and 24,995 cells; ICGx4 with 2 to 32, 566 gates
and 24,987 cells; ICGx4 with 2 to 16, 726 gates for 7,878 bits and 25,041
cells. gatesyn reported no enable left with its multiplexer for lateness
("0 with a late or untimed enable") and 2 bits in sets too small to gate.

2. Test enable
==============

gatesyn ties each inferred gate's test enable low. The scan stage of
both levels (flow/scan.tcl, ``scan_gate_test_enables``) moves the test
enable of every gate named ``clockgate$N`` onto ``scan_en``, so that
shift mode clocks every flop; the gates of the RTL's wrapper keep the
test enable that the RTL gives them, and the stage stops with an error
if a gate whose test enable is tied low clocks a flop (the memory
wrappers' gates clock only memories; plan, section 12). In build/dev11b
the slice's scan stage moved 727 gates and kept 16 wrapper gates
(scan.rpt). The scan flush of both levels passes, and the final slice
netlist is proved equal to its RTL with ``scan_en`` and ``scan_mode``
held at 0 (``make equiv-slice``, eqcheck EQUIVALENT, with the stages of
the gated synthesis as hints).

3. The enables' timing before routing
=====================================

The clock tree stage of both levels now reads the paths that end at a
gate's enable, on the placed layout with its built tree and before
routing, and writes the worst of them at SS (setup) and FF (hold) to
cts_gating.rpt (flow/gating.tcl). In build/dev11b:

=====================  =====  ===================  =================
Level                  Gates  Enable setup, SS     Enable hold, FF
=====================  =====  ===================  =================
slice                  743    +160.9 ps            +39.4 ps
top                    470    +171.1 ps            +47.1 ps
=====================  =====  ===================  =================

The slice's worst enable path runs from ``u_skip.run_held`` through the
skip unit's adder of run lengths to ``clockgate$_401``: it arrives at
1,178.9 ps. The gate's clock comes 94 ps before the launching
register's (174.5 ps against 268.7 ps): the gate is a sink of the tree
one level above the registers that it clocks, and the launching register
sits three buffers further down another branch. The gate asks for
58.5 ps of setup; the required time is 1,339.9 ps. No enable is near
failing. The gating checks are timed again in sign-off, at SS,
TT and FF in both modes (check slack); in mode shift ``scan_en`` holds
every gate open.

4. What the gating covers
=========================

scripts/gating_figures.py reads a final netlist and follows each flop's
clock pin back through the tree to a gate or to the root. In build/dev11b
(``--gating-only``):

=====  ===========================  ===============  =================
Level  Flops behind a gate          Inferred gates   Wrapper gates
=====  ===========================  ===============  =================
slice  87.8% of 10,444 (1.0: 11.2%) 727, 7,887 flops 16, 1,280 flops
top    89.2% of 6,253 (1.0: 28.7%)  317              153
=====  ===========================  ===============  =================

The power saved by unit comes from the same script on the sign-off
power reports of release 1.1 against release 1.0, in the run records of
the 1.1 sign-offs.

5. Cell count and the output queue's depth
==========================================

Gating removed the enable multiplexers: the slice fell from 37,183
cells after synthesis to about 25,000 at the same ``OQ_DEPTH``, below
the specification's estimate of 28,000. The depth is the sizing
parameter that brings the count nearest the estimate (4 to 12
accepted). Each entry adds about 138 flops and 190 cells. The slice has
seven scan chains on fixed pins, and a chain holds at most 1,500 flops
(plan, section 10; integration notes, section 6): 10,500 flops in all.
A trial at depth 12 gave 26,710 cells and 11,273 flops, 1,611 on each
chain, over that limit. Depth 6 gives 25,120 cells and 10,440 flops
(1,492 a chain), the largest depth within it, and is the depth of
release 1.1 (plan, sections 1.1 and 7.2).
