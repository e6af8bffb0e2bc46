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
DR-9        ``test=cache`` (one slice of hits, 1,001 per 1,000 cycles)  closed
DR-10       ``test=workload``, ``test=order``                           closed
DR-11       ``test=workload`` (32-bit stride 3 against its bound)       closed
DR-12       slice floorplan run with its layout picture                 closed
DR-13       sign-off ir at the slice and at the top                     closed
R-1         ``test=cache``, model ``ptc_fill``                          closed
R-2         ``test=workload`` (60 to 140), ``test=l2stress``            open
R-3         ``test=cache``, model ``ptc_fill``                          closed
R-4         ``test=cache``, model ``ptc_fill``                          closed
R-5         ``test=errors``                                             closed
R-6         ``test=order``, model ``mrg_order``                         closed
M-1         ``test=cache``, model ``ptc_fill``                          closed
M-2         ``test=cache``, model ``ptc_fill``                          closed
R2-1        ``test=workload`` (60 to 140; stride 3, planned bound)      open
R2-2        ``test=cache`` (both ways protected), ``test=order``        open
R2-3        ``test=l2stress``, ``test=cache`` (DR-1 case)               open
R2-4        ``test=cache`` (one slice of hits)                          open
R2-5        ``test=cache`` (DR-1 and R-1 cases)                         open
R2-6        ``test=cache`` (hit, then clear in the same set), planned   open
R2-7        ``test=workload``, ``test=cache`` (hits behind misses),     open
            planned
R2-8        ``test=order`` (culled run across a draw's end), planned    open
==========  ==========================================================  ===========

A row is closed when its run passes on the design of commit 4ef5fe8.
DR-13 is closed by the sign-off ir check of the layouts with spare
cells, ``slice-route-3`` and ``top-route-5``: 0.32% in the slice against
1%, and 1.67% from the bumps against 2% at the top, where each slice
draws its whole 29.6 mW at its centre. The earlier figure of 1.22% at
the top had counted only the top's own power.

R-2 is fixed by the change of the slice cache order, which moves the
lookup ahead of the index FIFO (the plan, section 4). It is planned to be
closed by the runs of the new freeze: ``test=workload`` at L2 latencies
drawn from 60 to 140 cycles, against the required 1,000 records per
1,000 cycles, and ``test=l2stress`` against the bound of the plan,
section 5.1. It stays open until those runs pass on the design as it
stands.

R2-1 to R2-8 are the findings of the review of that change (the design
review, section 5), each open until its run passes on the new freeze.
R2-1 and R2-2 end in known limits of the plan, section 5, and their runs
check the design against the bound and the limit as stated. The cases
marked planned are not yet in the bench. The stride-3 phase of
``test=workload`` is checked against the L2 budget term alone until its
check takes the full bound of the plan, section 5.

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

The model ``ptc_fill`` follows the fill-buffer entries of ``vsr_ptc``, which
are the bank's L2 tag entries. For M-1 it checks that a lookup of a pending
line takes the position of its fill, whether the fill is in L2 or in the fill
buffer. For M-2 it checks that a stale fill completes the entries that wait
for it, writes neither macro and changes no valid or pending bit. The design
review, section 4, lists the model's size and checks.
