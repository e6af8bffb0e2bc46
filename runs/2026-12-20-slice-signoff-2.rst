.. =====================================================================
.. 2026-12-20-slice-signoff-2.rst : full sign-off of the slice at RTL freeze
.. =====================================================================

================================================
Run record: full sign-off of the slice at freeze
================================================

1. Run
======

The slice of commit 4ef5fe8 (RTL freeze) was taken from synthesis to
GDS (``make final-slice``, about ten minutes on eight threads) and
signed off in full, both modes, at SS, TT and FF, with ``--record``
(about 30 minutes).

2. What it showed
=================

The verdict was ``SIGNOFF FAIL`` with 26 checks passed and one failed::

    FAIL  mutants      1 of 2 items passed, 1617 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors were these.

====  ======================================================================
No.   Mutant
====  ======================================================================
8     vsr_oq.sv:80, an entry compare bit stuck at 0, for entries above 11
9     vsr_mem_sp128x64.sv:13, tag macro write data bit 41 (way 1, index bit 16) stuck at 0
18    vsr_rld.sv:139, one bit of the decoded run length stuck at 1
19    vsr_ptc.sv:466, the fill entry's other-way select stuck
26    vsr_ptc.sv:343, fill entry 4's position write never taken
====  ======================================================================

The worst paths of each mode were these.

==========  ======  ==========  ======================================================
Mode        Corner  Slack (ns)  Path
==========  ======  ==========  ======================================================
func        SS      +0.104      setup, u_skip.run_kind[1] to u_skip.share_pos[20]
func        FF      +0.008      hold, u_ia.queue_head[1] to a queue_beat SI pin
shift       SS      +5.213      setup, rst_n to u_ptc.fill_waiters[3][3]
shift       FF      +0.008      hold, as in func
==========  ======  ==========  ======================================================

Other figures: clock latency 230 ps, skew 15.5 ps, port-register skew
8.6 ps, clock-pin slew 31.7 ps at TT; static drop 0.32% on VDD and 0.28%
on VSS against the 1% limit; power 29.7 mW on the workload at TT; no
router violation and no DRC marker beyond the stock classes; LVS, the
equivalence and the RTL check passed on every register; coverage 99.5%
of lines and branches; gate-level simulation passed every run.

3. Diagnosis and fix
====================

No bench case read a line's tag back from the tag store with high index
bits in way 1, or allocated both ways of a set back to back and read
both tags back after the fills. The cache run now does so with a
walking one and its complement over the 25 tag bits (commit of the
bench change). Survivor 8 changes nothing for the entries that exist,
survivor 26 only slows fills, and survivor 18 needs runs of every length
class, which the bench does not yet make; they stay listed.

4. Mutant run after the fix
===========================

With the tag-store case in the cache run (commit c4dd1c4) the slice's
mutant check passed::

    all: 26 of 30 caught; control: 19 of 20 caught

Survivors 8, 18, 19 and 26 and control survivor 97 (``vsr_rld.sv:114``,
a fit candidate of the decoder stuck at 1) are still alive. They are
listed here as weaknesses of the bench: survivor 18 and 97 need runs of
every length class of the run code, 19 a fill that writes its tag while
a lookup of the same set allocates the other way in the same cycle, and
26 a check of the fill rate that a lost fill entry would lower. Survivor 8
changes no entry that exists.
