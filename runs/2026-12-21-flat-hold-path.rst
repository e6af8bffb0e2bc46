.. =====================================================================
.. 2026-12-21-flat-hold-path.rst : the worst flat paths of release 1.0
.. =====================================================================

==================================================
Run record: the flat hold path of release 1.0
==================================================

1. Runs
=======

Flat timing now writes, beside its table, the worst paths of each mode
and corner in files named ``flat_MODE_CORNER_KIND.rpt``:

* ``setup`` and ``hold``: the ten worst paths of each path group over
  the whole design, worst first, in full with slew, load and input pins;
* ``registers_setup`` and ``registers_hold``: the same between
  registers only, the paths behind the table's column registers;
* ``into_setup``, ``into_hold``, ``out_setup`` and ``out_hold``: the
  five worst of each group through the slices' pins, as before.

The check of flat timing fails when one of these 24 files of a mode is
missing, holds no path, holds a path of the other check, or has a
worst path whose slack is not the table's figure of its column (within 0.06 ps, since the table gives two
decimals and the path files one).

``make flat-timing`` was run on release 1.0's results (commit 8e998da,
base revision) with its output in build/flat_paths_trial, four threads,
and the top's final database held as up to date so that no layout stage
ran::

    make -o build/vsr_top/final/vsr_top.odb flat-timing FLAT=build/flat_paths_trial THREADS=4

It read the netlists and parasitics of the base sign-off runs and the
committed constraints, which were those of 8e998da when the run
started. Both modes took 1 min 49 s. The check passed, and the tables
of both modes and the 24 boundary path files that the script wrote
before (12 a mode) are byte for byte those of the release's own run in
build/vsr_top/flat.

The clock paths below come from one more session on the same netlists,
parasitics and functional constraints, with ``report_checks -format
full_clock_expanded`` on the two paths. The ECO revision (flat hold
+7.5 ps) was not run again and its paths were not read.

2. The worst hold path
======================

The worst hold path is the same in both modes at FF, +7.0 ps, and the
same in all four slices. In slice 0:

========================  ================================================
Mode and corner           func and shift, FF
Start point               ``u_slice0/spare_flop_3`` (SDFHx1), pin QN
End point                 ``u_slice0/u_skip.queue_index_base[0][3]``, pin SI
Slice boundary            not crossed; both registers are in slice 0
Clock at launch           278.3 ps (early)
Clock at capture          318.0 ps (late), 282.7 ps less the
                          reconvergence pessimism of 35.3 ps
Data path                 28.3 ps clock to QN, 0.1 ps of wire
Hold time, uncertainty    6.9 ps and 10.0 ps
Slack                     +7.0 ps (TT: +14.3 ps on the same path)
========================  ================================================

The path is one hop of a scan chain. The start point is one of the
slice's four spare flops kept beside the skip unit for functional ECOs:
its D pin is tied low by ``spare_tie_17`` and it joins the chain as
other flops do, between ``u_skip.event_visible[1][5]`` and the end
point. Its QN net drives only the end point's SI pin. Excerpt of
``flat_func_ff_hold.rpt`` (first path)::

    Startpoint: u_slice0/spare_flop_3
    Endpoint: u_slice0/u_skip.queue_index_base[0][3]$_DFFE_PP_
    Path Type: min
    Corner: ff
       Cap   Slew  Delay   Time   Description
                   278.3  278.3   clock network delay (propagated)
             18.3    0.0  278.3 ^ u_slice0/spare_flop_3/CLK (SDFHx1_ASAP7_75t_L)
       0.8   11.6   28.3  306.6 v u_slice0/spare_flop_3/QN (SDFHx1_ASAP7_75t_L)
             11.6    0.1  306.6 v u_slice0/u_skip.queue_index_base[0][3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                          306.6   data arrival time
                   318.0  318.0   clock network delay (propagated)
                    10.0  328.0   clock uncertainty
                   -35.3  292.7   clock reconvergence pessimism
                     6.9  299.6   library hold time
                            7.0   slack (MET)

Both clock paths run from the ``clk_core`` port through the top's tree
(``clkbuf_0``, ``clkbuf_1_0_0``, ``clkbuf_2_0__f``, ``clkbuf_leaf_0``)
into slice 0's tree, and part only at the last level:
``u_slice0/clkbuf_6_27__f_clk_core`` drives the leaf buffer
``clkbuf_leaf_231`` of the launch and ``clkbuf_leaf_228`` of the
capture, 30 sinks each. The common pin is reached at 256.2 ps early and
291.5 ps late, which is the reconvergence pessimism of 35.3 ps. Trimmed
excerpt of the expanded report, launch clock first::

    Fanout    Cap   Slew  Delay   Time   Description
         9   11.5   13.8   18.1  256.2 ^ u_slice0/clkbuf_6_27__f_clk_core/Y (BUFx8_ASAP7_75t_L)
        30   17.2   18.1   19.9  277.4 ^ u_slice0/clkbuf_leaf_231_clk_core/Y (BUFx8_ASAP7_75t_L)
                    18.3    0.9  278.3 ^ u_slice0/spare_flop_3/CLK (SDFHx1_ASAP7_75t_L)
    ...
         9   13.3   15.3   20.8  291.5 ^ u_slice0/clkbuf_6_27__f_clk_core/Y (BUFx8_ASAP7_75t_L)
        30   19.7   20.1   23.2  316.1 ^ u_slice0/clkbuf_leaf_228_clk_core/Y (BUFx8_ASAP7_75t_L)
                    20.6    1.9  318.0 ^ u_slice0/u_skip.queue_index_base[0][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Where the margin comes from and what limits it: the hop has no logic,
so the flop's own clock-to-output (28.3 ps with the early derate) is the
whole data path. It has to cover the hold time (6.9 ps), the hold
uncertainty (10.0 ps) and the skew of the two leaves after the common
pin, which leaves 7.0 ps. That skew is 4.4 ps, the capture later: the
stage after the common pin takes 26.5 ps late at the capture and
22.1 ps early at the launch. About 2.4 ps of it is the 5% derates on
that stage (estimated from its mean delay), the rest the two leaves'
loads and wires. Neither the top's tree nor the slice boundary takes
part, since the whole clock path up to the last branch is common and
cancels, so flat timing gives the same figure as the slice's own
sign-off (worst hold at FF +7.03 ps, on the same path). The slice's
flow repairs hold only below a margin of 5 ps, and so left this hop
without a buffer.

In mode func the scan enable is held low, yet the hop is still timed:
the library's SDFHx1 has a hold check on SI without a condition, beside
the two conditioned on SE. In mode func the figure is therefore that of
a path which only shift mode uses; in mode shift the same path gives
the same +7.0 ps.

At FF, 826 endpoints hold by 10 ps or less in mode func, all of them
scan inputs: 190 in each slice and 66 in the top. The next after the
spare hops are ``u_ptc.g_stage_bank[0].bank[14]`` to
``g_stage_bank[3].bank[13]`` (+7.4 ps) and ``u_ia.slot_data[5][115]``
to ``slot_data[3][76]`` (+7.8 ps), the same in each slice.

3. The worst setup path
=======================

The worst setup path between registers is in mode func at SS,
+102.2 ps, the same in all four slices; the clock paths below are
those of slice 2.

========================  ================================================
Mode and corner           func, SS
Start point               ``u_slice2/u_ia.a_stride3`` (SDFHx2), pin QN
End point                 ``u_slice2/u_ia.b_element[24]``, pin D
Slice boundary            not crossed; both registers are in slice 2
Clock at launch           481.5 ps (late)
Clock at capture          420.3 ps (early) after the 1,250 ps edge,
                          475.0 ps with the reconvergence pessimism of
                          54.7 ps
Data path                 1,085.4 ps, the start register and 27 cells
Setup time, uncertainty   15.8 ps and 40.0 ps
Slack                     +102.2 ps
========================  ================================================

The path is the index unit's element number, ``b_element <= prim +
(stride3 ? 2 x prim : 0) + offset``, 26 bits wide. Trimmed excerpt of
the expanded report (the top's tree and slice 2's tree to the leaf
buffers are left out; all 17 full adders are in the file)::

    Startpoint: u_slice2/u_ia.a_stride3$_DFFE_PP_
    Endpoint: u_slice2/u_ia.b_element[24]$_DFFE_PP_
    Path Type: max
    Corner: ss
    Fanout    Cap   Slew  Delay   Time   Description
        30   17.9   36.4   42.1  480.4 ^ u_slice2/clkbuf_leaf_303_clk_core/Y (BUFx8_ASAP7_75t_L)
                    36.4    1.1  481.5 ^ u_slice2/u_ia.a_stride3$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
        21   13.9   86.7  115.2  596.7 v u_slice2/u_ia.a_stride3$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
         1    1.8   44.3   29.5  627.3 ^ u_slice2/_50755_/Y (NOR2x1_ASAP7_75t_L)
         1    1.8   50.0   32.1  659.4 v u_slice2/_50756_/CON (FAx1_ASAP7_75t_L)
         1    1.5   66.7   41.3  700.8 ^ u_slice2/_50762_/CON (FAx1_ASAP7_75t_L)
         ...  (14 more full adders, an OAI21, a MAJx2 and an inverter)
         2    1.4   48.4   36.1 1364.5 v u_slice2/_50979_/CON (FAx1_ASAP7_75t_L)
         2    1.6   17.1   42.0 1406.6 v u_slice2/_50987_/Y (MAJx2_ASAP7_75t_L)
         2    1.4   15.2   33.4 1440.1 v u_slice2/_50996_/Y (MAJx2_ASAP7_75t_L)
         2    1.6   21.8   36.9 1477.1 v u_slice2/_51006_/Y (AO22x1_ASAP7_75t_L)
         3    2.4   37.4   24.1 1501.4 ^ u_slice2/_51012_/Y (AOI21x1_ASAP7_75t_L)
         1    0.6   12.3   34.7 1536.2 v u_slice2/_51018_/Y (XOR2x2_ASAP7_75t_L)
         1    0.6   16.7   30.6 1566.9 v u_slice2/_51019_/Y (AO22x1_ASAP7_75t_L)
                                 1566.9   data arrival time
        29   14.6   30.8   35.6 1669.2 ^ u_slice2/clkbuf_leaf_300_clk_core/Y (BUFx8_ASAP7_75t_L)
                    31.0    1.0 1670.3 ^ u_slice2/u_ia.b_element[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -40.0 1630.3   clock uncertainty
                           54.7 1685.0   clock reconvergence pessimism
                          -15.8 1669.1   library setup time
                                 102.2   slack (MET)

Both clock paths share the top's tree and slice 2's tree down to
``u_slice2/clkbuf_6_36__f_clk_core`` (437.3 ps late, 382.6 ps early)
and part at the leaf buffers ``clkbuf_leaf_303`` (launch, 30 sinks)
and ``clkbuf_leaf_300`` (capture, 29 sinks). After the reconvergence
pessimism the capture clock is 6.5 ps earlier than the launch clock.

Where the margin comes from and what limits it: of the 1,250 ps period,
the data path takes 1,085.4 ps, the setup time 15.8 ps, the uncertainty
40.0 ps and the leaf skew 6.5 ps, which leaves 102.2 ps. The data path
is a ripple carry: from the first full adder's input at 627.3 ps to
the seventeenth one's carry at 1,364.5 ps it takes 737 ps, 32 to 48 ps
a full adder, and the start register's QN, which drives 21 loads at
86.7 ps slew, takes 115.2 ps. As for the hold path, the slice boundary
and the top's tree take no part, and the slice's own sign-off gives
the same worst setup slack at SS (+102.3 ps).

The smallest judged setup figure of the table is not this path but the
column into_slices of mode shift at SS, +74.4 ps: ``rst_n`` into slice
3 through the reset bypass to ``u_slice3/u_ptc.line_protected[132]``
(D pin), against the 1.25 ns bound on the asynchronous reset that the
run record 'Flat timing across the levels', sections 2 and 4, describes. It
crosses the slice boundary at ``u_slice3/input268``; the port reaches
the slice's pin after 276 ps through seven buffers, and the rest,
876 ps, is inside the slice, where an INVx1 on the reset fan-out has a
166 ps slew::

    Startpoint: rst_n (input port)
    Endpoint: u_slice3/u_ptc.line_protected[132]$_DFFE_PP_
    Path Group: path delay
      14.9   21.1   30.1  265.1 v max_length6605/Y (BUFx12f_ASAP7_75t_L)
      2.0   15.9   33.7  309.8 v u_slice3/input268/Y (BUFx2_ASAP7_75t_L)
      13.0  166.3   99.9  680.3 ^ u_slice3/_41639_/Y (INVx1_ASAP7_75t_L)
                        1152.4   data arrival time
                 1250.0 1250.0   max_delay
                  -23.2 1226.8   library setup time
                          74.4   slack (MET)

4. Open
=======

* The worst flat hold path and the worst flat setup path between
  registers both lie inside a slice, and flat timing gives for them
  what the slice's sign-off gives. Release 1.0's flat figures say
  nothing new about the slice boundary; its closest paths are those of
  the boundary columns (+18.3 ps hold at FF into the slices, +165.3 ps
  setup at SS out of them, +74.4 ps on ``rst_n`` in shift).
* In mode func the worst hold paths are scan hops that only mode shift
  uses, through the SI hold check that the library gives without a
  condition. The func hold figure of the table is therefore a shift
  figure.
* The boundary path files keep their former form, five paths of each
  group without slew, load or input pins.
* The ECO revision's flat paths were not read.
