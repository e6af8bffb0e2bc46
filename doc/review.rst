.. =====================================================================
.. review.rst : closure of the design review findings
.. =====================================================================

==================================
Fukuoka-VSR review closure table
==================================

1. Closure
==========

Every finding of the design review is closed by a bench run, a sign-off
check or a layout run that shows the failing case handled. A bench run is
named by its test (``test=cache``). Where a Murphi model (``make model``)
covers a finding it is named as well. A model run does
not replace the bench run, because each counterexample of a model
becomes a bench case.

A row stays open until its run passes on the design as it stands.

2. Findings
===========

The closure of every finding is listed in the following table.

==========  ==========================================================  ===========
Finding     Closed by                                                   State
==========  ==========================================================  ===========
DR-1        ``test=cache``, ``test=softreset``, model ``ptc_fill``      closed
DR-2        ``test=cache``, model ``ptc_fill``                          closed
DR-3        ``test=softreset``                                          closed
DR-4        ``test=errors``, ``test=reset``                             closed
DR-5        ``test=regs``                                               closed
DR-6        ``test=reset``, sign-off gatesim                            closed
DR-7        ``test=order``, model ``mrg_order``                         closed
DR-8        ``test=l2stress``                                           closed
DR-9        ``test=cache`` (one slice of hits, 1,000 per 1,000 cycles)  closed
DR-10       ``test=workload``, ``test=order``                           closed
DR-11       ``test=workload`` (32-bit stride 3 against its bound)       closed
DR-12       slice floorplan run with its layout picture                 closed
DR-13       sign-off ir at the slice and at the top                     closed
R-1         ``test=cache``, model ``ptc_fill``                          closed
R-2         ``test=workload`` (60 to 140), ``test=l2stress``            closed
R-3         ``test=cache``, model ``ptc_fill``                          closed
R-4         ``test=cache``, model ``ptc_fill``                          closed
R-5         ``test=errors``                                             closed
R-6         ``test=order``, model ``mrg_order``                         closed
M-1         ``test=cache``, model ``ptc_fill``                          closed
M-2         ``test=cache``, model ``ptc_fill``                          closed
R2-1        ``test=workload`` (60 to 140, stride 3 against the bound)   closed
R2-2        ``test=cache`` (both ways protected, A B A B ... C)          closed
R2-3        ``test=l2stress``, ``test=cache`` (DR-1 case)               closed
R2-4        ``test=cache`` (one slice of hits)                          closed
R2-5        ``test=cache`` (DR-1 and R-1 cases)                         closed
R2-6        ``test=cache`` (REVIEW R2-6 case)                           closed
R2-7        cache bank unit bench, ``test=workload``                    closed
R2-8        ``test=order`` (REVIEW R2-8 case)                           closed
M2-1 to 7   ``test=cache`` (model cases 1 to 7), model ``ptc_fill``     closed
DG-1        sign-off of ``vsr_top_1ghz``, mode func, locked budgets     closed
DG-2        unchanged input hashes of the 800 MHz stages, release run   closed
DG-3        sign-offs of both ECO configurations of the grade           closed
DG-4        ``culled-runs-1ghz``, ``culled-runs-netlist-1ghz``          closed
R3-1        ECO sign-offs: equivalence, ``[frozen]`` clock tree         closed
R3-2        trial of the grade, sign-off timing of the grade            closed
R3-3        bench of the grade's RTL in its sign-off                    closed
R3-4        ``make scan-flush-1ghz``                                    closed
R3-5        trial of the grade, sign-off of ``vsr_slice_1ghz_eco``      closed
R3-6        ``culled-runs-1ghz``, ``culled-runs-netlist-1ghz``          closed
R3-7        none (a memory model limit; plan, section 18)               open
==========  ==========================================================  ===========

The rows up to M-2 were closed on the design of commit 4ef5fe8 and pass
again on the second freeze, commit a2732de; the later rows are closed by
runs on the second freeze.
DR-13 is closed by the sign-off ir check of the layouts with spare
cells, ``slice-route-3`` and ``top-route-5``: 0.32% in the slice against
1%, and 1.67% from the bumps against 2% at the top, where each slice
draws its whole 29.6 mW at its centre. The earlier figure of 1.22% at
the top had counted only the top's own power.

R-2 is fixed by the change of the slice cache order, which moves the
lookup ahead of the index FIFO (the plan, section 4). ``test=workload``
at L2 latencies drawn from 60 to 140 cycles gives 1,000 records per
1,000 cycles by the count of the plan, section 15, against the required
1,000, and ``test=l2stress`` gives 869 against the bound of 868 of the
plan, section 5.1 (run record 'Cache lookup ahead of the index FIFO',
whose figures of 1,001 and 870 came from a print that rounded twice).

R2-1 to R2-8 are the findings of the review of that change (the design
review, section 5). R2-1 and R2-2 end in known limits of the plan,
section 5, and their runs check the design against the bound and the
limit as stated: the stride-3 phase at 60 to 140 cycles against the
full bound, and the pattern A B A B ... C at 551 records per 1,000
cycles, printed as the limit. R2-7 is checked by the cache bank's unit
bench, which fails on a copy of the bank whose hits wait for a free fill
entry.

DG-1 to DG-4 and R3-1 to R3-7 are the findings of the review of the
1 GHz speed grade and of release 1.1's clock gating (the design review,
section 6). DG-1 is closed by the timing checks of ``vsr_top_1ghz``'s
sign-off at the locked port budgets, and DG-3 by the ECO sign-offs of
the grade (``[frozen]``, equivalence and the 2% goals pass at both
levels); the top's runs fail only in the gate-level simulation of the
bench (the plan, section 19.6). DG-2 is closed by the release run of
commit c94df61, which rebuilt both grades from an empty build folder:
the 800 MHz grade's four configurations gave ``SIGNOFF PASS`` with
``--release`` and the figures of release 1.1 to the last digit printed
(run record 'Release 1.2, make signoff from a clean checkout'). The
locked bench's ``test=l2stress`` case, which closes R-2 and R2-3 above,
builds its burst of returns by seed: over seeds 1 to 12 it ends on its
own burst check with seeds 5, 6, 7, 8 and 12 at 1.25 ns and with seeds
1, 2, 3 and 8 at 1.0 ns, on RTL and netlists alike (``make
l2stress-seeds``, ``make l2stress-seeds-1ghz``; run record 'Sign-off of
the 1 GHz grade', section 3.1). Its check of back-to-back returns thus
rests on the seeds that form the burst. R3-7
stays open, since no memory model that charges only enabled edges is on
this machine.

3. Model cases
==============

Each counterexample of the models is a bench case of ``test=cache``. The
cases are listed in the following table, with one slice, indices A, B
and C in one set and position bases P and Q.

=====  ================================================================================
Case   Sequence and expected outcome
=====  ================================================================================
M-1    A misses into way 0. Its fill returns and is held in the fill buffer by
       back-to-back hits. A is looked up again, then C. The second lookup of A hits
       without an L2 read and takes A's position from the fill-buffer entry, C
       allocates way 1, and neither record carries the other's position.
M-2    A misses into way 0, A is looked up again, and B misses into way 1. C misses
       while A's fill is in L2. C takes way 0 at once with its own L2 read, and A's
       fill becomes stale. A's return completes both records of A with A's position
       and writes nothing. The next lookup of C carries C's position, and the next
       lookup of A misses. The case is run again with A's fill held in the fill
       buffer when C misses.
R-3    A (base P) misses into way 0, then a draw with base Q looks up A. P's fill
       returns before Q's, and again after Q's. Every later record of A with base Q
       carries Q's position.
R-4    A (base P) is cached in one bin. The memory at P is rewritten, and the next
       bin looks up A at base P. The lookup misses and carries the new position.
=====  ================================================================================

M-1, M-2, R-3 and R-4 were found with the model of the first cache order,
whose lookups came after the index FIFO; their bench cases still pass on
the second freeze. The model ``ptc_fill`` now follows the cache order of
the plan, section 4, with the lookup ahead of the FIFO. Its
counterexamples, each found on a copy of the model with one rule broken,
are the bench cases below (``test=cache``, CHECK model case n).

=====  ================================================================================
Case   Sequence and expected outcome
=====  ================================================================================
M2-1   A at base P0, then A at P1 behind a stalled output. The second miss chooses
       way 0, which A's unread record protects, and waits; A's record reads the P0
       position, the second the P1 position (broken copy: a miss ignores protection).
       Run with P0's fill returning at once and held past the release, and with a
       second tag A' in place of A.
M2-2   A, A at P0, then A at P1. The line stays protected until the second record of
       A has read it, not the first (broken copy: any read of the line ends it).
M2-3   A single miss, and A 32 times: the head record waits for its own fill, and one
       L2 read serves them all (broken copy: no wait at the head).
M2-4   A and A'' at P0, then a base change to P1 (and a bin begin) with B and A'. The
       clear leaves A's protection, so A' waits for A's read (broken copy: a clear
       also ends protection).
M2-5   The stimulus of M2-1 must complete: FIFO reads never wait for a waiting lookup
       (broken copy: the reads wait too, and the model's deadlock check fires).
M2-6   A at P0, its position rewritten in memory, A at P0 in the next bin: a miss with
       the new data, since the bin begin clears before the next lookup.
M2-7   32 misses in 16 sets at an L2 latency of 140, then an index of a free set: it
       waits for a fill entry, and no 33rd cache read is in flight.
=====  ================================================================================

The design review, section 4, lists the model's size and checks.
