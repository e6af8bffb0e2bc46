.. =====================================================================
.. 2026-12-21-release-1.1-signoff.rst : sign-off of release 1.1
.. =====================================================================

=====================================
Run record: sign-off of release 1.1
=====================================

1. Runs
=======

The layouts ``slice-route-11`` and ``top-route-11`` were made by one
``make final-top THREADS=8`` in build/ on commit f21dbd1 (the flow of
release 1.1 on the RTL of commit 338979d), and are the layouts of the
trial build/dev11b again, figure for figure. Each level then went
through the whole sign-off with ``--record`` (``make signoff-slice
SIGNOFF_JOBS=7 SIGNOFF_OPTIONS=--record`` and ``make signoff-top
SIGNOFF_TOP_JOBS=12 SIGNOFF_OPTIONS=--record``), one at a time.

2. Slice: ``slice-signoff-11``
==============================

The verdict, after 28 minutes::

    SIGNOFF PASS vsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its figures line::

    figures: bench_visible_per_kcycle=1001 bench_cycles=31963 synth_cells=25116 die_area_um2=14756
    core_area_um2=14219 cell_area_um2=5892.5 wire_length_um=2.163e+05 power_mw=12.173 period_ns=1.25
    setup_slack_ns=0.089354 hold_slack_ns=0.001171 timed_endpoints=55500 exceptions=5
    excepted_endpoints=4 max_delays_ns=1.25

All seven goals of release 1.1 passed: die area 14,756 um2 (at most
16,878 and 16,879), power 12.173 mW (at most 18.9), setup at SS +89.4 ps
in mode func and +5,124.9 ps in mode shift (at least +25 ps), hold at
FF +1.2 ps in both modes (at least 0).

The worst paths (timing/MODE/CORNER of the run):

* setup, func, SS: ``u_sf.next_beat[1]`` to ``u_sf.next_beat[43]``,
  +89.4 ps; at release 1.0 the worst was the index assembler's 26-bit
  adder (+102.3 ps), which now has room;
* hold, func, FF: ``u_ptc.write_set[5]`` into the tag memory,
  +1.2 ps, and a scan hop from ``u_oq.g_entry_bank[5].bank[99]`` to
  ``u_oq.skid_data[87]``, +1.3 ps. Both are ends that the repair left
  at its 3 ps margin on the global routes.

Mutants: 28 of 30 and 20 of 20 in control caught; the survivors are
mutants 19 (``u_ptc.retry_read`` stuck at 1 in ``u_ptc.tag_enable``) and
27 (bit 0 of a constant of ``u_ia.b_address``), as in release 1.0.
Coverage 100% of lines and branches. Static drop 0.11% (1.0: 0.32%).

2.1 Power by unit
-----------------

scripts/gating_figures.py compared the run's power report with that of
release 1.0. The base slice run of release 1.0 (``slice-release-2``)
had been emptied by this run, which reuses its folder, so release 1.0's
figures below are those of its ECO revision's run
(``slice-eco-release-1``, 31.455 mW against the base's 31.445 mW; the
revisions differ by ECO 1's 401 cells in ``u_skip``), kept in a copy::

    python3 scripts/gating_figures.py --level slice --netlist build/vsr_slice/final/vsr_slice.v
        --run build/signoff_slice --base-run COPY/signoff_slice_eco
        --base-netlist COPY/signoff_slice_eco/layout/final.v

Flops behind a clock gate (the gate nearest to each flop counts; 1.0
counts the base of its ECO revision):

=========  =========  =========  =========  =================  ===============  ==============  ===========  ============  =========
Unit       1.0 flops  1.0 gated  1.1 flops  1.1 inferred gate  1.1 RTL wrapper  1.1 other gate  1.1 ungated  1.1 no clock  1.1 gated
=========  =========  =========  =========  =================  ===============  ==============  ===========  ============  =========
u_ptc      4,236      12.1%      4,236      2,991              512              0               733          0             82.7%
u_ia       2,656      0.0%       2,656      2,559              0                0               97           0             96.3%
u_oq       975        65.6%      1,113      328                768              0               17           0             98.5%
u_sf       811        0.0%       811        730                0                0               81           0             90.0%
u_skip     754        0.0%       754        587                0                0               167          0             77.9%
u_rld      325        0.0%       325        294                0                0               31           0             90.5%
u_l2       247        0.0%       247        108                0                0               139          0             43.7%
u_rstsync  2          0.0%       2          0                  0                0               2            0             0.0%
other      300        0.0%       300        290                0                0               10           0             96.7%
all        10,306     11.2%      10,444     7,887              1,280            0               1,277        0             87.8%
=========  =========  =========  =========  =================  ===============  ==============  ===========  ============  =========

Power of the workload at TT by unit and part (mW):

=========  ======================================  ======  ======  =========  ======
Unit       Part                                    1.0 mW  1.1 mW  Change mW  Change
=========  ======================================  ======  ======  =========  ======
u_ptc      flops                                   3.709   0.915   -2.794     -75.3%
           clock gates                             0.001   0.122   0.121      -
           memories (Liberty)                      9.014   1.942   -7.072     -78.5%
           logic (fan-out cone)                    0.166   0.148   -0.017     -10.5%
           all of the unit                         12.890  3.127   -9.762     -75.7%
u_sf       flops                                   0.798   0.200   -0.598     -75.0%
           clock gates                             0.000   0.015   0.015      -
           memories (Liberty)                      4.433   0.130   -4.303     -97.1%
           logic (fan-out cone)                    0.002   0.001   -0.001     -
           all of the unit                         5.233   0.346   -4.887     -93.4%
u_ia       flops                                   2.559   0.444   -2.115     -82.6%
           clock gates                             0.000   0.084   0.084      -
           logic (fan-out cone)                    0.046   0.020   -0.025     -55.6%
           all of the unit                         2.605   0.548   -2.056     -79.0%
u_skip     flops                                   0.749   0.236   -0.513     -68.5%
           clock gates                             0.000   0.034   0.034      -
           logic (fan-out cone)                    0.017   0.009   -0.008     -49.2%
           all of the unit                         0.766   0.279   -0.487     -63.6%
u_l2       flops                                   0.371   0.304   -0.066     -17.9%
           clock gates                             0.000   0.019   0.019      -
           logic (fan-out cone)                    0.128   0.084   -0.044     -34.5%
           all of the unit                         0.498   0.407   -0.091     -18.3%
u_oq       flops                                   0.356   0.164   -0.192     -53.9%
           clock gates                             0.002   0.044   0.042      -
           logic (fan-out cone)                    0.065   0.034   -0.031     -48.1%
           all of the unit                         0.422   0.242   -0.180     -42.7%
u_rld      flops                                   0.310   0.033   -0.277     -89.3%
           clock gates                             0.000   0.006   0.006      -
           logic (fan-out cone)                    0.002   0.001   -0.000     -
           all of the unit                         0.312   0.041   -0.271     -86.9%
u_rstsync  flops                                   0.002   0.002   -0.000     -
           logic (fan-out cone)                    0.000   0.000   -0.000     -
           all of the unit                         0.002   0.002   -0.000     -
other      flops                                   0.297   0.107   -0.191     -64.2%
           clock gates                             0.000   0.038   0.038      -
           logic (fan-out cone)                    0.002   0.001   -0.001     -
           all of the unit                         0.299   0.145   -0.155     -51.6%
(level)    memories, power.macro_mw of the limits  3.900   3.900   0.000      0.0%
(level)    clock tree (clkbuf*)                    3.807   2.473   -1.334     -35.0%
(level)    other cells shared by several units     0.533   0.548   0.016      2.9%
(level)    hold buffers (hold*)                    0.173   0.103   -0.071     -40.8%
(level)    other cells reaching only output ports  0.015   0.011   -0.004     -26.8%
(level)    other cells without load                0.000   0.000   0.000      -
all        sum of the rows                         31.455  12.173  -19.283    -61.3%
           power_mw of report.json                 31.455  12.173  -19.283    -61.3%
           sum less power_mw                       -0.000  0.000
=========  ======================================  ======  ======  =========  ======

The memories' Liberty power fell from 13.45 to 2.07 mW: their clock pins
now take an edge only in the cycles that use their port. The flops' own
power fell by half to nine tenths in every unit with many enables; the
clock gates, inferred and of the wrappers, draw 0.36 mW. The clock tree lost a third, since it no
longer reaches the gated registers' clock pins on every edge.

3. Top: ``top-signoff-11``
==========================

The verdict, after 33 minutes (a first run had failed the check
rebuilt and ended in ERROR at ir, since the committed bump list was
still release 1.0's: signoff/vsr_top_bumps.toml was copied again from
the power grid stage's build/vsr_top/pdn/bumps.toml, 108 bumps, and the
run made again)::

    SIGNOFF PASS vsr_top: 30 passed; not applicable: frozen, antenna, faults, record

and its figures line::

    figures: bench_visible_per_kcycle=1001 bench_cycles=31963 synth_cells=17876 die_area_um2=1.1433e+05
    core_area_um2=1.1433e+05 cell_area_um2=4016 wire_length_um=4.0594e+05 power_mw=62.04 period_ns=1.25
    setup_slack_ns=0.16748 hold_slack_ns=0.000549 timed_endpoints=29137 exceptions=18
    excepted_endpoints=2730 max_delays_ns=1.65

All eight goals passed: workload 1,001, die area 114,330 um2 (at most
129,805 and 129,806 as the box), power 62.04 mW (at most 89.7), setup
at SS +167.5 ps in mode func and +248.8 ps in mode shift, hold at FF
+0.5 ps in both modes. Static drop 0.83% (1.0: 1.78%), on 108 bumps.
Mutants 20 of 20 and 19 of 20 in control; the survivor is control
mutant 98 (``u_l2.holder_next`` of slice 2's L2 port), as in release
1.0. Coverage 100% of lines and branches.

The worst paths: setup, func, SS: ``rst_n`` into slice 3, +248.8 ps
against its 1.25 ns bound, and among registers +167.5 ps; hold, func,
FF: ``scan_in[5]`` into slice 0, +0.5 ps (the slice counts its scan
inputs from the mean clock arrival), then ``prim_ready`` into
``u_mrg.output_valid``, +1.7 ps.

3.1 Power by unit
-----------------

Against release 1.0's ECO top (``top-eco-release-1``, 149.61 mW; the
base's run folder had been emptied by this run), with the same script.
At the top each slice counts at the power of its own run.

Flops behind a clock gate:

==============  =========  =========  =========  =================  ===============  ==============  ===========  ============  =========
Unit            1.0 flops  1.0 gated  1.1 flops  1.1 inferred gate  1.1 RTL wrapper  1.1 other gate  1.1 ungated  1.1 no clock  1.1 gated
==============  =========  =========  =========  =================  ===============  ==============  ===========  ============  =========
u_mrg           3,909      29.5%      3,901      2,427              1,152            0               322          0             91.7%
u_ds            793        0.0%       793        737                0                0               56           0             92.9%
u_regs          755        84.8%      754        80                 640              0               34           0             95.5%
u_arb           456        0.0%       456        432                0                0               24           0             94.7%
u_rstsync_core  2          0.0%       2          0                  0                0               2            0             0.0%
u_rstsync_reg   2          0.0%       2          0                  0                0               2            0             0.0%
other           341        0.0%       345        112                0                0               233          0             32.5%
all             6,258      28.6%      6,253      3,788              1,792            0               673          0             89.2%
==============  =========  =========  =========  =================  ===============  ==============  ===========  ============  =========

Power of the workload at TT by unit and part (mW):

==============  ===============================================  =======  ======  =========  ======
Unit            Part                                             1.0 mW   1.1 mW  Change mW  Change
==============  ===============================================  =======  ======  =========  ======
u_mrg           flops                                            2.819    1.193   -1.626     -57.7%
                clock gates                                      0.045    0.331   0.287      639.7%
                memories (Liberty)                               8.871    4.113   -4.758     -53.6%
                logic (fan-out cone)                             0.540    0.344   -0.196     -36.3%
                all of the unit                                  12.274   5.981   -6.293     -51.3%
u_ds            flops                                            0.784    0.113   -0.671     -85.6%
                clock gates                                      0.000    0.037   0.037      -
                memories (Liberty)                               2.282    0.257   -2.025     -88.8%
                logic (fan-out cone)                             0.059    0.048   -0.011     -19.3%
                all of the unit                                  3.125    0.454   -2.671     -85.5%
u_arb           flops                                            0.462    0.071   -0.391     -84.6%
                clock gates                                      0.000    0.024   0.024      -
                logic (fan-out cone)                             0.063    0.029   -0.033     -53.2%
                all of the unit                                  0.524    0.125   -0.400     -76.2%
u_slice3        logic (fan-out cone)                             0.398    0.365   -0.034     -8.5%
                all of the unit                                  0.398    0.365   -0.034     -8.5%
u_slice0        logic (fan-out cone)                             0.171    0.279   0.108      63.1%
                all of the unit                                  0.171    0.279   0.108      63.1%
u_regs          flops                                            0.120    0.080   -0.040     -33.1%
                clock gates                                      0.010    0.012   0.002      16.8%
                logic (fan-out cone)                             0.013    0.013   -0.000     -2.0%
                all of the unit                                  0.143    0.105   -0.038     -26.7%
u_rstsync_core  flops                                            0.002    0.002   -0.000     -
                logic (fan-out cone)                             0.000    0.000   0.000      -
                all of the unit                                  0.002    0.002   -0.000     -
u_slice2        logic (fan-out cone)                             0.001    0.002   0.000      -
                all of the unit                                  0.001    0.002   0.000      -
u_rstsync_reg   flops                                            0.000    0.000   0.000      -
                logic (fan-out cone)                             0.000    0.000   0.000      -
                all of the unit                                  0.000    0.000   0.000      -
u_slice1        logic (fan-out cone)                             0.000    0.000   0.000      -
                all of the unit                                  0.000    0.000   0.000      -
other           flops                                            0.518    0.421   -0.096     -18.6%
                clock gates                                      0.000    0.008   0.008      -
                logic (fan-out cone)                             0.195    0.168   -0.027     -13.7%
                all of the unit                                  0.712    0.597   -0.115     -16.1%
(level)         slices, each at the power its run's notes state  125.840  48.680  -77.160    -61.3%
(level)         memories, power.macro_mw of the limits           2.400    2.400   0.000      0.0%
(level)         clock tree (clkbuf*)                             2.385    1.721   -0.663     -27.8%
(level)         other cells shared by several units              1.102    0.942   -0.160     -14.5%
(level)         hold buffers (hold*)                             0.494    0.328   -0.166     -33.6%
(level)         other cells reaching only output ports           0.056    0.048   -0.008     -14.4%
(level)         other cells without load                         0.000    0.000   0.000      -
all             sum of the rows                                  149.628  62.029  -87.599    -58.5%
                power_mw of report.json                          149.610  62.040  -87.571    -58.5%
                sum less power_mw                                0.018    -0.010
==============  ===============================================  =======  ======  =========  ======

The four slices account for 77.2 mW of the 87.6 mW saved. The top's own
part fell from 23.8 to 13.4 mW: the reorder buffer's memories, which
the merge reads and writes in most cycles, lost half of their power,
the draw table nine tenths.

4. ECO revision: ``slice-eco-signoff-11`` and ``top-eco-signoff-11``
=====================================================================

ECO 1 and ECO 2, the patches of release 1.0, were made by the ECO stages
(``make eco-slice eco-top``, ECO flow of commit 4a79f4f) on the routed
databases of ``slice-route-11`` and ``top-route-11``: in the slice 3
rectification nets, 97 register inputs changed (6 of them gate
enables), 558 cells added and 122 moved of 28,789; at the top one
register input, 9 new registers (4 spare flops and 5 new scan flops), 74
cells added (78 as sign-off counts them) and 8 moved of 23,724 (run
record 'ECO change list proved by SAT', section 9). The frozen except
lists of both ECO configurations were made again from these stages'
cell listings (flow/eco/frozen_except.py). Each configuration then went
through the whole sign-off with ``--record``:

* ``vsr_slice_eco``, 29 minutes::

      SIGNOFF PASS vsr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  power 12.19 mW, setup at SS +89.4 ps (func) and +5,089.1 ps (shift),
  hold at FF +1.2 ps, static drop 0.11%; frozen: no change outside the
  except list, and no name of it unmatched; all nine goals met (558 and
  122 against 575; power, slacks and die area as the base).
* ``vsr_top_eco``, 35 minutes::

      SIGNOFF PASS vsr_top_eco: 31 passed; not applicable: antenna, faults, record

  power 62.11 mW, setup at SS +167.2 ps (func) and +249.1 ps (shift),
  hold at FF +1.0 ps, static drop 0.83%; frozen as above; all ten goals
  met (78 and 8 against 474).

``make flat-timing-eco`` passed: setup +83.5 ps and hold +1.4 ps between
registers at FF in mode func, +11.3 ps of hold into the slices.

5. Checks of the project on these layouts
=========================================

On the layouts of build/, ``make equiv-slice equiv-top`` and the
equivalence of the ECO revision (``make equiv-eco-slice equiv-eco-top``)
ended EQUIVALENT; ``make scan-flush`` passed (34 chains at the top,
longest 1,492 flops); ``make reset-4state``, ``make check-top`` and
``make check-hold`` passed; ``make flat-timing`` on the sign-off's
netlists and parasitics passed with setup +88.9 ps and hold +0.8 ps
between registers (both modes at FF), 5.6 ps of hold left at FF into
the slices (9.6 ps on the flow's own parasitics); ``make check-eco``
passed, with the hold buffers of both levels within the limits; ``make
handoff`` built the 25 views of each revision. The whole ``make
signoff`` from an empty build folder, with ``--release``, is still to be
run.
