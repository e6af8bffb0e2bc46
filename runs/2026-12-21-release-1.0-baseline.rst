.. =====================================================================
.. 2026-12-21-release-1.0-baseline.rst : power, hold buffers and area
.. =====================================================================
.. The tables of sections 2 to 6 are the output of
.. scripts/baseline_figures.py (command in section 1), copied unchanged.

==================================================
Release 1.0 baseline: power, hold buffers and area
==================================================

1. What was read
================

This record gives the power, hold buffers, cells and flops of release
1.0 (commit 8e998da) as the starting point of release 1.1. Nothing was
built or signed off for it. It reads the results of the make call of
the run record 'Release 1.0, make signoff from a clean checkout':

* the sign-off runs ``slice-release-2``, ``slice-eco-release-1``,
  ``top-release-2`` and ``top-eco-release-1`` (build/signoff_slice,
  signoff_slice_eco, signoff_top and signoff_top_eco): report.json,
  power/instances.tsv, activity/activity.tcl (the pin activity of the
  workload run that the power was computed with) and the memories'
  Liberty copies power/macro*.lib;
* the final netlists of the four layouts (build/vsr_slice/final,
  build/eco/vsr_slice/final, build/vsr_top/final and
  build/eco/vsr_top/final), and the synthesized netlists of the base
  revision (build/vsr_slice/synth and build/vsr_top/synth);
* the kit's standard-cell LEF (asap7sc7p5t_28_L_1x_220121a.lef, the
  only cells used), the memories' LEF and the slice abstracts, for cell
  sizes and pin directions.

The tables were made with::

    python3 scripts/baseline_figures.py --rst TABLES.rst

which took 70 to 150 seconds (with the machine under other load) and
ended with exit code 0; its last two runs gave the same output.
Before it reads a layout, the script checks that the final DEF and the
synthesized netlist have the SHA-256 that the sign-off run lists among
its inputs, and it stops unless the final netlist holds the same
instances as instances.tsv. It was seen to fail once on each of these bad inputs,
with exit code 1 and a message naming the fault:

* a copy of the slice's report.json without ``power_mw``: "no figure
  power_mw";
* a copy of instances.tsv with a line whose switching power is not a
  number: "a power that is not a number", with its line number;
* a copy of the slice's final netlist with an ``assign`` statement added:
  "not understood: assign ...", with its statement number;
* a layout folder without the netlist: "there is no file ...".

Not run: no timing analysis, no sign-off and no simulation. The power is
sign-off's, on the workload run without cell delays, so glitch power is
left out (the run's own note).

2. Power
========

The table below gives the figures of report.json and their parts, in mW
at the power corner TT, mode func, on the workload run.

================================  =====  =========  ======  =======
Figure                            slice  slice ECO  top     top ECO
================================  =====  =========  ======  =======
Total (power_mw)                  31.44  31.46      149.56  149.61
Macro (macro_power_mw)            17.35  17.35      139.33  139.37
macro: memories, Liberty          13.45  13.45      11.15   11.15
macro: memories, power.macro_mw   3.90   3.90       2.40    2.40
macro: slices, each its own run   none   none       125.78  125.82
Sequential                        9.15   9.15       4.70    4.70
Clock                             3.81   3.81       2.44    2.44
Combinational                     1.14   1.15       3.09    3.09
Leakage (within the above)        0.57   0.57       0.43    0.43
Level's own part                  31.44  31.46      23.78   23.79
Release 1.1 target (0.6 x total)  18.87  18.87      89.73   89.77
================================  =====  =========  ======  =======

How the parts add up:

* The macro, sequential, clock and combinational groups add up to
  power_mw (the script stops if they differ by more than 0.01 mW).
  Leakage is not a further part: it is within those four groups.
* instances.tsv gives each instance its Liberty power. The sign-off adds
  two things to it, both inside macro_power_mw: a fixed power for each
  memory instance from the limits files' ``power.macro_mw`` (1.5 mW for
  the 256x128 memory and 0.8 mW for each other one, as section 14.3 of
  the plan takes them), and, at the top, each slice at the power of its
  own sign-off run. The top's instances.tsv lists ``u_slice0`` to
  ``u_slice3`` as ``vsr_slice`` with zero power, and its report notes
  "each vsr_slice counts with the 31.44 mW of its own run" (31.46 mW in
  the ECO top). The rows "macro: memories, power.macro_mw" are what remains of
  macro_power_mw once the memories' Liberty power and the slices are
  taken off; they equal the limits files' sums, 3.90 and 2.40 mW.
* The top's sequential, clock, combinational and leakage figures are of
  its own cells only. The level's own part of the top is power_mw less
  the four slices.

The next table splits the level's own instances by cell class. Clock
tree buffers are the buffers and inverters reached from a clock port
through buffers, inverters and clock gates; hold buffers are the cells
named ``hold`` with a number (section 3).

===========================  =====  =========  =====  =======
Cell class                   slice  slice ECO  top    top ECO
===========================  =====  =========  =====  =======
memories (Liberty)           13.45  13.45      11.15  11.15
of it, memory clock pins     12.91  12.91      10.76  10.76
flops                        9.15   9.15       4.70   4.70
clock gates                  0.00   0.00       0.05   0.05
clock tree buffers           3.80   3.81       2.38   2.38
hold buffers                 0.17   0.17       0.49   0.49
other buffers and inverters  0.82   0.82       2.36   2.36
logic cells                  0.15   0.15       0.24   0.24
memories, power.macro_mw     3.90   3.90       2.40   2.40
Level's own part             31.44  31.46      23.78  23.79
===========================  =====  =========  =====  =======

Where the power goes:

* Memories: 17.35 of the slice's 31.44 mW (55%) and 13.55 of the top's
  own 23.78 mW. Of their Liberty power, 12.91 mW in the slice and
  10.76 mW at the top is the energy of their clock pins: each clock pin
  takes 1.345 pJ per edge, with no condition on the memory's enables,
  and the clock toggles in every cycle of the run, so each pin draws
  2.15 mW (six clock pins in a slice, five at the top). The fixed
  ``power.macro_mw`` part, 3.90 and 2.40 mW, does not depend on the
  design.
* Flops: 9.15 mW in the slice (29%) and 4.70 mW at the top. 9,019 of
  the slice's 10,306 flops change in fewer than 1% of the cycles of the
  workload and still draw 8.35 mW, 8.32 mW of it internal power, which
  a flop whose output and input rarely change draws at its clock pin;
  8,488 of those hold their value through a recirculating multiplexer
  (section 6).
* Clock trees: 3.80 mW in the slice and 2.38 mW at the top, for 484
  and 446 buffers. The slice has 9 clock gates (5 in ``u_oq``, 4 in
  ``u_ptc``) behind which stand 1,152 of its 10,306 flops; the top has
  148 (128 in ``u_mrg``, 20 in ``u_regs``) with 1,792 of its 6,253
  flops (counted from the final netlists by tracing each gate's output
  through buffers). Every other flop's clock pin is driven at every
  edge.
* Buffers and logic: at the top, the other buffers and inverters draw
  2.36 mW, of which 1.65 mW are the 4,432 buffers named ``rebuffer``
  that timing repair added (summed from instances.tsv by name); in the
  slice 0.82 mW. The logic draws
  0.15 and 0.24 mW. Hold buffers draw 0.17 and 0.49 mW.
* At the top, the four slices are 125.78 of the 149.56 mW (84%).

Release 1.1 aims at power_mw at least 40% below release 1.0 at each
level. 0.6 x 31.445 mW is 18.867 mW for the slice, which rounds to
the 18.9 mW of the target; the figure that is 40% below is 18.87 mW.
0.6 x 149.556 mW is 89.73 mW for the top, whose target is 89.7 mW.
Since the top counts each slice with its own run, slices at 18.87 mW
leave 14.27 mW for the top's own part, which is also 40% below its
23.78 mW. The fixed memory power of ``power.macro_mw`` (3.90 mW in a
slice) is 21% of the slice's target.

The ECO revision differs from the base by at most 0.06 mW in any
figure.

3. Hold buffers
===============

The flows' hold repair (``repair_timing -hold`` in the tree and route
stages of both levels) names each buffer that it inserts ``hold`` with a
number, and only those cells carry that name. Their counts match the
stage logs: in the slice 14, 2,879 and 614 buffers ("Inserted N hold
buffers"), 3,507 in all; at the top 21, 2,931, 76 and 1,754, 4,782 in
all. All are BUFx2 or BUFx4.

Each buffer is classed by the endpoints that its output reaches through
combinational cells in the netlist: the scan input (SI) of a scan flop,
the functional data input (D) of a flop, an input pin of a memory, an
input pin of a slice (top only), an output port, or several of these. A
chain is a run of hold buffers whose first one is not driven by another
hold buffer; "through logic" counts the chains whose last buffer feeds a
logic cell rather than the endpoint pin itself. Area is the LEF's width
times height; power is from instances.tsv.

=========  ===================================  ======  =============  =======  ========  ========
Level      Endpoint                             Chains  Through logic  Buffers  Area um2  Power mW
=========  ===================================  ======  =============  =======  ========  ========
slice      scan input (SI of SDFH*)             1,605   0              1,639    125.9     0.009
           functional data input (D of a flop)  329     140            688      63.1      0.141
           memory input pin                     253     129            1,060    88.9      0.022
           several endpoints                    40      40             120      11.4      0.000
           all hold buffers                     2,227   309            3,507    289.3     0.173
slice ECO  scan input (SI of SDFH*)             1,605   0              1,639    125.9     0.009
           functional data input (D of a flop)  329     140            688      63.1      0.141
           memory input pin                     253     129            1,060    88.9      0.022
           several endpoints                    40      40             120      11.4      0.000
           all hold buffers                     2,227   309            3,507    289.3     0.173
top        scan input (SI of SDFH*)             2,129   4              2,559    200.0     0.019
           functional data input (D of a flop)  452     69             1,759    149.8     0.413
           memory input pin                     212     146            447      38.8      0.061
           slice input pin                      2       0              2        0.1       0.000
           several endpoints                    8       8              15       1.2       0.001
           all hold buffers                     2,803   227            4,782    389.9     0.494
top ECO    scan input (SI of SDFH*)             2,129   4              2,559    200.0     0.019
           functional data input (D of a flop)  452     69             1,759    149.8     0.413
           memory input pin                     212     146            447      38.8      0.061
           slice input pin                      2       0              2        0.1       0.000
           several endpoints                    8       8              15       1.2       0.001
           all hold buffers                     2,803   227            4,782    389.9     0.494
=========  ===================================  ======  =============  =======  ========  ========

=========  ===================================  ===========  ==========  =============  ============  =====
Level      Endpoint                             flop output  input port  memory output  slice output  logic
=========  ===================================  ===========  ==========  =============  ============  =====
slice      scan input (SI of SDFH*)             1,598        0           0              0             7
           functional data input (D of a flop)  0            139         0              0             190
           memory input pin                     0            0           0              0             253
           several endpoints                    38           0           0              0             2
slice ECO  scan input (SI of SDFH*)             1,598        0           0              0             7
           functional data input (D of a flop)  0            139         0              0             190
           memory input pin                     0            0           0              0             253
           several endpoints                    38           0           0              0             2
top        scan input (SI of SDFH*)             2,111        2           0              0             16
           functional data input (D of a flop)  6            22          0              33            391
           memory input pin                     0            0           0              0             212
           slice input pin                      0            0           0              0             2
           several endpoints                    4            0           0              0             4
top ECO    scan input (SI of SDFH*)             2,110        2           0              0             17
           functional data input (D of a flop)  6            22          0              33            391
           memory input pin                     0            0           0              0             212
           slice input pin                      0            0           0              0             2
           several endpoints                    4            0           0              0             4
=========  ===================================  ===========  ==========  =============  ============  =====

What the hold buffers serve:

* Scan hops. 1,605 chains of the slice and 2,129 of the top end at a
  scan input, most of them one buffer long (1,639 and 2,559 buffers),
  and nearly all start at the previous flop's output. They meet the repair
  margin on a hop from one flop to its neighbour, as the run record
  'The top's hold buffers and its clock tree' found at the top.
* Memory inputs. In the slice 253 chains of 3 to 5 buffers (1,060 in
  all) end at memory pins; those that end directly at a pin feed the
  write data of the stream FIFO (64 chains) and of the tag memory (39),
  and a few address pins. Every one of these chains starts after logic.
  The memories' Liberty asks for 50 ps of hold on these pins (read for
  the stream FIFO's ``wdata_in``), many times a flop's. At the top 212
  chains (447 buffers) end at memory pins.
* Functional data inputs. 329 chains in the slice (688 buffers), 139 of
  them from input ports to the slice's port registers and 190 after
  logic. 452 chains at the top (1,759 buffers, about 3.9 a chain), 391
  of them after logic, 33 from slice outputs and 22 from input ports.

The hold buffers cost little power (0.17 and 0.49 mW, 0.5% of the
slice's and 2% of the top's own), since the scan hops' buffers switch
only when the flop before them changes. They cost area and cells: 289.3
um2 of the slice's 6,970.2 um2 of cells (4.2%) and 3,507 of its 43,592
placed cells (8.0%); 389.9 of the top's 4,842.1 um2 (8.1%) and 4,782 of
its 33,939 placed cells (14.1%). Forty chains of the slice and eight of
the top reach endpoints of more than one class.

4. Cells and cell area
======================

Counts are of the final netlists, by cell class as in section 2; the
first four rows are sign-off's figures. The class areas add up to
cell_area_um2, which leaves out memories, taps and filler.

========================================  ========  =========  =========  =========
Figure                                    slice     slice ECO  top        top ECO
========================================  ========  =========  =========  =========
Synthesis cells (synth_cells)             37,183    37,016     22,915     22,097
Placed cells (placed_cells)               43,592    43,832     33,939     33,993
Cell area (cell_area_um2)                 6,970.2   6,990.1    4,842.1    4,848.8
Die area (die_area_um2)                   16,878.3  16,878.3   129,805.0  129,805.0
flops                                     10,306    10,306     6,253      6,258
clock gates                               9         9          148        148
clock tree buffers                        484       484        446        446
hold buffers                              3,507     3,507      4,782      4,782
other buffers and inverters               11,284    11,457     11,279     11,299
logic cells                               18,002    18,069     11,031     11,060
tap cells                                 2,100     2,100      6,150      6,150
filler cells                              222,646   221,974    994,329    994,115
decap cells                               0         0          0          0
memories                                  4         4          3          3
slices                                    0         0          4          4
area of flops, um2                        3,757.9   3,757.9    2,280.3    2,282.2
area of clock gates, um2                  2.4       2.4        38.8       38.8
area of clock tree buffers, um2           88.2      88.2       117.4      117.4
area of hold buffers, um2                 289.3     289.3      389.9      389.9
area of other buffers and inverters, um2  600.7     613.9      695.8      697.0
area of logic cells, um2                  2,231.8   2,238.4    1,319.9    1,323.5
========================================  ========  =========  =========  =========

Synthesis maps every register to a flop with only an inverted output
(DFFHQNx1, SDFHx1 after scan substitution): the slice's synthesized
netlist holds 8,849 INVx1 cells, 7,124 of them driven by a flop. No
level has decap cells.

5. Cells by unit after synthesis
================================

The synthesized netlists are flat. Only registers, clock gates and
memories keep their hierarchical name (such as
``u_ptc.line_reference[3][2]``);
26,872 of the slice's 37,183 cells and 16,518 of the top's 22,915 are
named ``_N_`` with no unit. Each of those is given to the unit whose
registers, clock gates or memories its whole fan-out cone reaches; a
cell whose cone reaches several units is counted apart, and so is one
that reaches only output ports. "Level's own registers" are registers
named without a unit (the slice's command and progress registers; the
top's L2 return, L2 request, draw-stream, status and spare registers)
with their cones.

=========================  ======  ===========  ======  ======  ======  ========
Unit                       Flops   Clock gates  Logic   Cells   Share   Memories
=========================  ======  ===========  ======  ======  ======  ========
u_ptc                      4,236   4            11,998  16,238  43.7%   3
u_ia                       2,656   0            5,938   8,594   23.1%   0
u_sf                       811     0            2,165   2,976   8.0%    1
u_skip                     754     0            2,137   2,891   7.8%    0
u_oq                       975     5            943     1,923   5.2%    0
u_rld                      325     0            1,525   1,850   5.0%    0
(shared by several units)  0       0            1,072   1,072   2.9%    0
(level's own registers)    296     0            600     896     2.4%    0
u_l2                       247     0            285     532     1.4%    0
(output ports)             0       0            208     208     0.6%    0
u_rstsync                  2       0            1       3       0.0%    0
all                        10,302  9            26,872  37,183  100.0%  4
=========================  ======  ===========  ======  ======  ======  ========

=========================  =====  ===========  ======  ======  ======  ========
Unit                       Flops  Clock gates  Logic   Cells   Share   Memories
=========================  =====  ===========  ======  ======  ======  ========
u_mrg                      3,901  128          9,791   13,820  60.3%   2
u_regs                     754    20           2,788   3,562   15.5%   0
u_ds                       793    0            1,606   2,399   10.5%   1
u_arb                      456    0            1,209   1,665   7.3%    0
(level's own registers)    341    0            461     802     3.5%    0
(shared by several units)  0      0            600     600     2.6%    0
(output ports)             0      0            61      61      0.3%    0
u_rstsync_core             2      0            1       3       0.0%    0
u_rstsync_reg              2      0            1       3       0.0%    0
all                        6,249  148          16,518  22,915  100.0%  3
=========================  =====  ===========  ======  ======  ======  ========

The plan estimates 28,000 cells for a slice and 18,000 of the top's own
(section 1.1). After synthesis release 1.0 has 37,183 (33% more) and
22,915 (27% more). Neither the plan's sections 7 and 8 nor the design
review give an estimate for each unit, so the excess cannot be assigned
against one. By the counts above, two thirds of the slice's cells and
60% of the top's are in one or two units:

* ``u_ptc``, the cache bank, holds 16,238 cells (44%) and 4,236 flops.
  Its per-line state is in flops: ``line_reference`` (7 bits for each of
  256 lines, 1,792 flops), ``line_live`` and ``line_protected`` (256
  each), with ``fill_slot`` (256), ``fill_alloc`` (224) and the fill
  staging banks (512), and the selection logic that reads them.
* ``u_ia``, the index assembler, holds 8,594 cells (23%): its ten
  staging slots keep 128-bit return data in flops (``slot_data``, 1,280
  flops) with their beat and half-word fields (``slot_beat`` 440,
  ``slot_half`` 240). Section 7.1 of the plan raised these entries from
  8 to 10.
* At the top, ``u_mrg`` holds 13,820 cells (60%): the reorder hints in
  flops (``hint_entry``, 1,152 flops), the merge input registers
  (``input_data`` and ``input_second_data``, 1,024) and command stores.
  ``u_regs`` follows with 3,562 cells, 640 of its flops in counters.

6. Flops
========

A flop is counted as holding its value through a recirculating
multiplexer when its own output reaches its D input through at most two
logic cells, buffers and inverters not counted: one cell is the
multiplexer itself, two a multiplexer behind a gate that also clears or
selects (``cmd_word_q`` in the slice, a three-way choice of hold, skid
and input word). A flop changes in fewer than 1% of cycles when the
transition rate of its output in activity.tcl, times its clock's period
(``period_clk_core_ns`` or ``period_clk_reg_ns``), is below 0.01. The
power is the flop instance's own, from instances.tsv; the multiplexer's
is not in it.

=========  ======  ==========  ===============  =====================  =============  ================  ========================  ===============  ==============
Level      Flops   Scan flops  Recirc., 1 cell  Recirc., 1 or 2 cells  Flop power mW  Recirc. power mW  Change in < 1% of cycles  of them recirc.  Their power mW
=========  ======  ==========  ===============  =====================  =============  ================  ========================  ===============  ==============
slice      10,306  10,304      8,317            8,987                  9.15           8.69              9,019                     8,488            8.35
slice ECO  10,306  10,304      8,316            8,986                  9.15           8.69              9,019                     8,487            8.35
top        6,253   6,245       4,154            4,842                  4.70           4.16              4,257                     3,083            2.62
top ECO    6,258   6,250       4,162            4,851                  4.70           4.17              4,259                     3,089            2.62
=========  ======  ==========  ===============  =====================  =============  ================  ========================  ===============  ==============

=========  =====  =========  =====  =======
Cell on D  slice  slice ECO  top    top ECO
=========  =====  =========  =====  =======
AO32x1     6,259  6,260      2,538  2,543
OAI22x1    1,507  1,507      390    392
AO21x1     127    128        445    446
OA211x2    15     15         436    436
OA332x1    91     91         59     59
AOI211x1   0      0          140    140
all        8,317  8,316      4,154  4,162
=========  =====  =========  =====  =======

In the slice 8,987 of 10,306 flops (87%) hold through a recirculating
multiplexer, 8,317 of them through a single cell, mostly AO32x1 (6,259)
and OAI22x1 (1,507). These flops draw 8.69 of the 9.15 mW of flop
power. The 10,306 flops are the 10,302 registers of synthesis and 4
spare flops; all but the two flops of the reset synchronizer are scan
flops. Of the 1,319 others, 640 load the position memory's
read data, 512 another flop's output and 135 an input port, at every
edge. At the top 4,842 of 6,253 flops hold through a recirculating
multiplexer, and the 4,257 that change in fewer than 1% of cycles draw
2.62 of its 4.70 mW of flop power.

7. Open points and limits
=========================

* The recirculation test is structural: it finds the flop's own output
  within two cells of D, and does not prove that the flop holds its
  value when an enable is low. A counter or an accumulator whose next
  value depends on its own output is counted too.
* The unit counts give a shared cell to no unit (1,072 in the slice, 600
  at the top); an attribution by fan-in cones would move cells between
  units. The ECO revision's synthesized netlists were not counted by
  unit.
* A hold buffer is classed by the endpoints that its output reaches in
  the netlist, not by the timing path whose hold it repaired.
* The memories' power is that of their Liberty models and of the fixed
  ``power.macro_mw``; the clock pin energy of section 2 is the
  Liberty's, for the fake memory models of the kit.
* The activity is that of the sign-off workload alone; the flops that
  change rarely there may change more in other traffic.
* The counts of flops behind clock gates (section 2), of the
  ``rebuffer`` buffers' power and of the inverters after synthesis
  (section 4), the hold buffers' memory pins and the stage logs'
  counts (section 3) and the register groups of section 5 were read by
  hand from the same files, not by the script.
