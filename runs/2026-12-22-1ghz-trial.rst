.. =====================================================================
.. 2026-12-22-1ghz-trial.rst : trial of the 1 GHz grade
.. =====================================================================

=====================================
Run record: trial of the 1 GHz grade
=====================================

1. Run
======

The plan's speed grade of section 19 closes the function of release 1.1
at a ``clk_core`` period of 1.0 ns at SS. Release 1.1's slice, read at
1.0 ns (its sign-off slacks less 250 ps), fails at 805 of 11,493 data,
enable and memory endpoints, worst in the stream fetcher's beat address
(-161 ps), the index assembler's element arithmetic (-157 ps), the skip
unit's share position (-133 ps), the miss address queue (-105 ps) and
the decode loop (-105 ps), with 47 clock-gate enables. That layout was
synthesized and repaired for 1.25 ns with LVT cells only.

The trial synthesized the RTL of release 1.1 at 1.0 ns with the SLVT
cells beside the LVT ones, placed and routed the slice on release 1.1's
outline, and read the worst paths at SS by class. It then laid out the
top on the grade's slice. Every stage is the project's own flow, run in
the grade's copy of the sources (``grade_1ghz/grade.mk``), with eight
threads. The layouts and reports are in ``build/1ghz`` and are not
committed.

2. Slice
========

Synthesis gave 25,330 cells and 10,440 registers (release 1.1: 25,120
and 10,440). Its own estimate of the worst slack, by fan-out wires
before any repair, was -145.9 ps (-111.7 ps for release 1.1 at
1.25 ns).

The first placement missed by 43.7 ps on one path class only: the scan
enable, timed in mode ``func`` against 700 ps of input delay, through a
tree of SLVT buffers to 10,438 scan flops and the clock gates' test
enables.

.. code-block:: text

                      700.0  700.0 v input external delay
     1    2.7   16.6    4.2  704.2 v scan_en (in)
     2   16.8   14.2   19.9  724.1 v input269/Y (BUFx12f_ASAP7_75t_SL)
   ...
    32   43.9   25.7    9.0  886.9 v rebuffer1295/Y (INVx13_ASAP7_75t_SL)
               141.3   46.4  933.3 v u_ptc.g_stage_bank[2].bank[76]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                             -43.7   slack (VIOLATED)

The top holds ``scan_en`` at 0 in mode ``func``, so the slice's
functional constraints now hold it at 0 too; mode ``shift`` times it.
With that, the slice met timing at every stage:

======================  ==========  ==========  ====================  ===========
Stage                   Setup, SS   Hold, FF    Repair cells          Cells
======================  ==========  ==========  ====================  ===========
Placement (ideal)       +21.1 ps    none        none                  27,107
Clock tree and repair   +42.8 ps    +3.2 ps     891 hold, 102 setup   28,562
Routing (extracted)     +48.2 ps    +3.3 ps     10                    28,572
======================  ==========  ==========  ====================  ===========

Placed timing was within 5% of the period, so the slice was routed.
The classes of the routed slice's endpoints at SS, on the routing
stage's extracted parasitics, are given below; 238 of 11,493 endpoints
are under 100 ps and none under 47 ps.

==============================  =============  ===========  ===========
Class                           Under 100 ps   Worst        Change
==============================  =============  ===========  ===========
Clock-gate enables              45             +47.2 ps     none
Decode loop, window registers   2              +56.4 ps     none
Decode loop, output queue       4              +55.9 ps     none
Skip unit share position loop   11             +56.7 ps     none
Index assembler element         4              +51.6 ps     none
Miss address queue              17             +58.8 ps     none
Skip unit progress count        14             +55.7 ps     none
Cache line protection bits      90             +77.7 ps     none
Slice output ports              22             +84.7 ps     none
Stream fetcher beat address     0              +249.6 ps    none
==============================  =============  ===========  ===========

No class needs a pipeline stage, an earlier gate enable or a smaller
bank: the paths that failed in release 1.1's layout were synthesized
and repaired for 1.25 ns, and meet 1.0 ns when synthesis and repair aim
at it with SLVT cells allowed. Both one-cycle loops keep about 56 ps
for the logic that ECO 1 adds to them. The grade therefore keeps the
RTL of release 1.1, and its ``OQ_DEPTH`` stays 6 by the sizing rule of
the plan, section 7.2 (10,440 flops, within seven chains of 1,500).

3. Top
======

The top was synthesized and laid out on the grade's routed slice, whose
outline was frozen from the trial's netlist (157.086 x 94.230 um, 46.0%).
Synthesis gave 17,752 cells; its estimate of -725.6 ps came from an
inverter driving 128 loads in the merge, which placement buffers. At
placement the worst path (-25.6 ps, ideal clocks) was ``scan_in[23]`` in
mode ``func``, timed at 400 ps of input delay, into slice 3's scan input
some 400 um from the south edge; the repair after the clock tree closed
it.

The routed top met setup by about 41 ps at SS in each layout, and its
worst path at the final stage was a port path of the L2 request, within
its 310 ps share:

.. code-block:: text

    Startpoint: l2_req_ready (input port clocked by clk_core)
    Endpoint: l2_req_valid$_DFF_P_
                                  43.7   slack (MET)

Hold at FF failed in the first two layouts at one end, the L2 return's
valid input into its port register:

=======================  ============================  ==================  ==============
Top layout               Hold, repaired on the         Hold, final stage   Setup, final
                         global routes, FF
=======================  ============================  ==================  ==============
Repair margin 3 ps       +3.0 ps                       -1.2 ps             +41.1 ps
Repair margin 5 ps       +5.0 ps                       -0.4 ps             +40.9 ps
Repair margin 8 ps       +8.0 ps                       +4.8 ps             +43.7 ps
=======================  ============================  ==================  ==============

.. code-block:: text

    Startpoint: l2_ret_valid (input port clocked by clk_core)
    Endpoint: ret_valid_q$_DFF_P_
                      254.8  254.8   clock network delay (propagated)
                       -5.0  249.8 v input external delay
    ...
                      288.9  288.9   clock network delay (propagated)
                              -0.4   slack (VIOLATED)

The input delay counts from the mean clock arrival of the top's
registers, which moves with the extracted clock tree (425.8 ps at SS
after detailed routing against 467.0 ps on the global routes), so the
step from the repaired slack to the final one was 4.2 and 5.4 ps at
this end. Release 1.1's sign-off read the top's hold 2.2 ps below its
final stage. The grade's top repairs hold to 8 ps; with it the final
stage read +4.8 ps, and the top has 1,316 hold buffers (limit 2,350).

4. Flat timing
==============

Flat timing across the levels (``make flat-timing-1ghz``), on the final
stages' own parasitics of the first routed slice and the third top,
met setup by 32.1 ps at SS in mode ``func`` and missed hold by 0.72 ps
at FF in both modes, inside each slice:

.. code-block:: text

    Startpoint: u_slice1/u_ptc.write_line[33]$_DFFE_PP_
    Endpoint: u_slice1/u_ptc.u_tag.u_macro
                   273.7  273.7   clock network delay (propagated)
    ...
            50.9   17.1  336.5 v u_slice1/u_ptc.u_tag.u_macro/wd_in[33] (fakeram7_128x64)
                   305.8  305.8   clock network delay (propagated)
                    50.0  337.2   library hold time
                           -0.7   slack (VIOLATED)

The slice's own final stage read +0.9 ps at that end, 2.3 ps below the
+3.2 ps that the repair on the global routes left, and flat timing
reads a further 1.6 ps less. The grade's slice therefore repairs hold
to 6 ps at the clock tree and on the global routes.

5. Not checked here
===================

The trial's figures are the flow's own analysis. Sign-off, flat timing
across the levels and the ECO stages on the grade's layouts are in the
run record 'Sign-off of the 1 GHz grade'.
