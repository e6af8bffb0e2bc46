.. =====================================================================
.. 2026-12-23-port-mends.rst : port mends and the merge's lookahead
.. =====================================================================

=====================================================
Run record: port mends and the merge's lookahead
=====================================================

1. Cases that failed on the frozen RTL
======================================

Four cases were added to the top-level bench, each run first on the RTL
of release 1.2 (commit 48d1c18), where each failed:

=============  ==============================================================
Case           Fail line on the frozen RTL
=============  ==============================================================
rstreturn      L2 request tag 0x00 taken at clk_core edge 2 after rst_n fell
               while rst_n is low; with the run continued, tag 0x00 issued
               again 82 cycles after the first take, before its return
rstdrain       CONTROL.soft_reset still reads 1 after 20 reads (CONTROL
               0x00000003, STATUS 0x00000002, draw_ready 0)
softhold       L2 request tag 0xe3 issued during a soft reset; with seed 2,
               CONTROL.soft_reset still reads 1 after 20 reads
shortdraw      draws of 8 primitives ran at 770.8 records per 1000 cycles
=============  ==============================================================

The bench's L2 model now keeps its outstanding tags across ``rst_n``, as
an L2 that is not reset with the block; the ``reset`` case, which
asserts ``rst_n`` in mid-traffic, declares the L2 reset with the block,
as section 3 of the interface specification allows. The bench's rate
was rounded twice (a cast of a real to an integer already rounds) and
printed 1,001 for a record in every cycle; it now gives 1,000, so the
workload figure reads 1,000 where the README quoted 1,001.

2. Mends
========

* ``draw_ready``, ``l2_req_valid`` and ``prim_valid`` are gated by
  ``rst_n`` at the top's ports, outside scan mode, so no ``clk_core``
  port transfers on an edge at which ``rst_n`` is low. ``reg_ack`` is
  not gated: its 4.0 ns output budget leaves no room under the 1.25 ns
  bound on ``rst_n`` (the bound is a locked limit).
* From the first edge of a soft reset, ``draw_ready`` and
  ``l2_req_valid`` are low, and a request counts as outstanding from the
  cycle after the L2 takes it, so a soft reset waits only for the
  returns of requests that the L2 has taken.
* The merge's lookahead: a command queue of 48 commands, progress
  reports taken over the whole bin that the merge visits (up to its
  last draw once its BIN_END is held), at most two BIN_ENDs held, and a
  queue of four reports behind each slice's head register.

The crossing check of sign-off on the first top layout passed with
``rst_n`` reaching the port gates (8 of 8 items).

3. Short draws
==============

Each figure is the shortdraw case's rate in records per 1,000 cycles
from the 64th record, seeds 1 to 4, at 1.25 ns, from Verilator builds
of the variants.

=============================================  ===================================
Variant                                        Seeds 1, 2, 3, 4
=============================================  ===================================
release 1.2                                    770.8 (seed 1)
32 commands, reports over the bin, 2 reports   993.6, 991.2, 993.1, 990.6
64 commands, reports over the bin, 2 reports   989.7, 988.1, 990.8, 989.5
64 commands, 8 reports                         998.4, 996.9, 996.9, 997.6
32 commands, 8 reports                         997.3, 993.6, 994.8, 995.1
64 commands, 4 reports                         997.8, 996.9, 998.9, 998.4
48 commands, 4 reports (kept)                  997.8, 996.9, 998.9, 998.4
32 commands, 4 reports                         997.3, 993.6, 994.8, 995.1
64/4, fill reads first at the top's arbiter    1,000.0, 996.4, 992.3, 992.5
64/4, fill reads first in the slice's L2 port  998.4, 996.2, 1,000.0, 998.1
=============================================  ===================================

With 48 commands and 4 reports the one gap of seed 1 is 14 cycles long,
32 records after the 64th. A trace of the ports shows why it remains:
from cycle 1,300 to 1,600 the L2 port takes a request in every cycle,
267 of the 300 of them fills, while the first records leave at one a
cycle from cycle 1,394. The cache is cleared at the bin begin, so the
first lookups of each slice nearly all miss, and the bin's first few
hundred records cost about one L2 beat each; the terms of the bound of
the plan, section 5, hold over the whole bin (3.98, 2.15, 9.36, 171.8)
but not over that stretch. Putting fill reads first did not help over
four seeds, and the variant was not kept. At 1.0 ns the kept RTL gives
999.2, 998.4, 1,000.0 and 996.9.

The case stays in the bench with its requirement of 1,000 and fails
(signoff/pending, with the figure and cause). The three attempts, the
deeper command queue with reports over the whole bin, the report queues,
and the order of the L2 requests, are those of the table.

The 64-command queue gave the top 7,640 scan flops on its five
``clk_core`` chains, 1,528 on each, over the plan's 1,500
(``check_floorplan`` failed); 48 commands give the same figures and
fit.

4. Layout
=========

The slice's RTL is unchanged, and its layout came out with the figures
of ``slice-route-11``. The top was laid out four times:

===============  =================================  ==========  ==========
Run              Change                             Setup SS    Hold FF
===============  =================================  ==========  ==========
top-mend-1       64 commands, 2 reports, margin 3   +106.5 ps   +1.7 ps
top-mend-2       48 commands, 4 reports, margin 6   +56.6 ps    +0.4 ps
top-mend-3       margin 8                           +87.4 ps    +1.4 ps
top-mend-4       margin 10                          (below)     (below)
===============  =================================  ==========  ==========

Sign-off's timing on top-mend-1 read -0.9 ps of hold at FF on
``scan_in[1]`` into slice 0 (1 of 16,856 ends), 2.6 ps below the final
stage. On top-mend-2 and top-mend-3 the worst hold ends were the
``l2_ret_data`` inputs, whose slack fell from the repaired +7.7 ps on
the global routes to +1.4 ps after detailed routing and extraction,
since the mean clock arrival that their input delay counts from moves
with the extracted tree. The top's repair margin is therefore 10 ps at
both grades (it was 3 ps at 800 MHz and 8 ps at 1 GHz).

5. Release run
==============

Commit 5237b50 was cloned beside the working checkout and built from an
empty build folder in one make call::

    make -j 2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_TOP_JOBS=14 SIGNOFF_OPTIONS=--record

It ran from 01:41 to 03:25 UTC on 2026-12-23. A first call, on commit
7514bce, was stopped when the slice's sign-off failed its design check
on fifteen bench runs (at most twelve); the cases were then packed into
twelve runs.

=====================  ==========================================  =========  ==========  ==========
Configuration          Result                                      Power      Setup SS    Hold FF
=====================  ==========================================  =========  ==========  ==========
vsr_slice              SIGNOFF PASS, 28 checks                     12.28 mW   +89.4 ps    +1.2 ps
vsr_slice_eco          SIGNOFF PASS, 29 checks                     12.30 mW   +89.4 ps    +1.2 ps
vsr_top                FAIL: coverage; open: bench, gatesim        62.68 mW   +114.5 ps   +7.8 ps
vsr_top_eco            FAIL: coverage, frozen; open: bench,        62.76 mW   +114.3 ps   +7.9 ps
                       gatesim
vsr_slice_1ghz         SIGNOFF PASS, 28 checks                     14.81 mW   +51.9 ps    +5.7 ps
vsr_slice_1ghz_eco     SIGNOFF PASS, 29 checks                     14.82 mW   +52.4 ps    +5.7 ps
vsr_top_1ghz           FAIL: coverage, mutants; open: bench,       76.07 mW   +10.5 ps    +2.3 ps
                       gatesim
vsr_top_1ghz_eco       FAIL: coverage, mutants, frozen; open:      76.10 mW   +9.6 ps     +2.2 ps
                       bench, gatesim
=====================  ==========================================  =========  ==========  ==========

The open items are the short-draw case's runs, and at 1 GHz also the
``test=l2stress`` gate-level runs of release 1.2. Lines from the
reports:

* ``error run: run test=shortdraw of vsr_tb does not pass`` (coverage;
  the check needs every run to pass);
* ``error run: with no mutant on, run test=shortdraw of vsr_tb does not
  pass on the RTL as Yosys reads it: ... 996.7 records per 1000 cycles``
  (mutants at 1 GHz; at 800 MHz the check passed, 30 of 30 and 19 of
  20, so that run reached one record a cycle there);
* ``fail listed: 14 frozen.except names that match no change`` and
  ``fail placement: 10 changes: _28148_ (removed), ...`` (frozen: the
  configuration still listed release 1.1's cells).

Commit c9c4337 regenerates both frozen lists with
flow/eco/frozen_except.py from the ECO stages' listings and sets the
2% goals from the new bases (518 and 511 cells); the coverage items of
the four tops and the mutant items of the two 1 GHz tops stand in
signoff/pending beside the short-draw rows. The coverage check on a
copy of the top's configuration with the eleven other runs, outside the
repository, passed: lines 99.8% and branches 99.9%.

Every project check of both grades passed, 30 steps. Flat timing of the
800 MHz grade: setup +88.9 ps, hold +0.8 ps between registers and +13.3
ps into the slices at FF. The 1 GHz grade's flat timing gives +58.0 ps
of setup between registers but -13.2 ps on the port path from
``l2_req_ready`` to the L2 port register (``l2_req_addr[5]``), which
its own sign-off reads at +10.5 ps against the top's own mean clock
arrival; the project's flat check judges the register and slice
columns only, so it passed. The L2 request port was the grade's worst
path in release 1.2 too (+29.1 ps in sign-off); its enables now also
take the soft reset's hold, and it has +10.5 ps.

On the same layouts, after commit c9c4337, the whole sign-off of
``vsr_top_eco`` gave ``SIGNOFF OPEN vsr_top_eco (not signed off): 29
passed; open: bench, coverage, gatesim`` with record 17 of 17 and
frozen 6 of 6, the whole sign-off of ``vsr_top`` gave ``SIGNOFF OPEN
vsr_top (not signed off): 28 passed; open: bench, coverage, gatesim``
with record 17 of 17, and the frozen check of ``vsr_top_1ghz_eco``
passed alone. Later, on the same layouts with the configurations of
commit 3c58801, the whole sign-off of ``vsr_top_1ghz`` gave ``SIGNOFF
OPEN vsr_top_1ghz (not signed off): 27 passed; open: bench, coverage,
mutants, gatesim`` (+10.5 ps setup, +2.3 ps hold, 76.07 mW) and that of
``vsr_top_1ghz_eco`` gave ``SIGNOFF OPEN vsr_top_1ghz_eco (not signed
off): 28 passed; open: bench, coverage, mutants, gatesim`` (+9.6 ps,
+2.2 ps, 76.10 mW, frozen 6 of 6), both with record 17 of 17. Their
open gate-level items are ``test=shortdraw`` (998.6 on the netlists at
1.0 ns) and ``test=l2stress``.

6. Release run of the final commit
==================================

Commit 0573f07, which differs from commit 5237b50 in documents, the
ECO configurations' frozen lists and goals, the reasons of
signoff/pending and the cold-start model outside the flow, was cloned
beside the working checkout and built from an empty build folder with
the same make call (``--record``). It ran from 05:19 to 07:16 UTC on
2026-12-23 and ended ``signoff: every step passed``; every layout came
out with release 1.3's figures, and ``--record`` left runs/signoff.csv
unchanged.

=====================  ============================================================  ==========  =========
Configuration          Verdict                                                       Setup SS    Hold FF
=====================  ============================================================  ==========  =========
vsr_slice              SIGNOFF PASS vsr_slice: 28 passed                             +89.4 ps    +1.2 ps
vsr_slice_eco          SIGNOFF PASS vsr_slice_eco: 29 passed                         +89.4 ps    +1.2 ps
vsr_top                SIGNOFF OPEN vsr_top: 27 passed; open: bench, coverage,       +114.5 ps   +7.8 ps
                       gatesim
vsr_top_eco            SIGNOFF OPEN vsr_top_eco: 28 passed; open: bench, coverage,   +114.3 ps   +7.9 ps
                       gatesim
vsr_slice_1ghz         SIGNOFF PASS vsr_slice_1ghz: 28 passed                        +51.9 ps    +5.7 ps
vsr_slice_1ghz_eco     SIGNOFF PASS vsr_slice_1ghz_eco: 29 passed                    +52.4 ps    +5.7 ps
vsr_top_1ghz           SIGNOFF OPEN vsr_top_1ghz: 26 passed; open: bench,            +10.5 ps    +2.3 ps
                       coverage, mutants, gatesim
vsr_top_1ghz_eco       SIGNOFF OPEN vsr_top_1ghz_eco: 27 passed; open: bench,        +9.6 ps     +2.2 ps
                       coverage, mutants, gatesim
=====================  ============================================================  ==========  =========

With ``--record`` the record check has nothing to compare, so each count
is one below that of a run without it. Lines from ``vsr_top``'s report:

* ``setup/func/SS 0.11453 ns, u_mrg.open_chunk[56]$_DFFE_PP_/QN to
  u_mrg.progress_step[47]$_DFFE_PP_/D``;
* ``hold/func/FF 0.00781 ns, u_ds.queue_word[216]$_DFFE_PP_/QN to
  u_ds.u_table.u_macro/wd_in[24]``;
* ``bench run/test=shortdraw fail: BENCH FAIL draws of 8 primitives ran
  at 997.8 records per 1000 cycles``, 998.7 on both netlists
  (``gatesim``), and ``coverage run error: run test=shortdraw of vsr_tb
  does not pass``, each on its signoff/pending row.

Every project check of both grades passed, the flat timing of both
grades among them (``check_flat_timing: PASS, 0 failures``).
