.. =====================================================================
.. 2026-12-20-slice-first-synthesis.rst : first slice synthesis and scan
.. =====================================================================

==========================================
Run record: first synthesis of the slice
==========================================

1. Run
======

The slice RTL of commit 4e176a1 was synthesized at the slow corner with
LVT cells and taken through floorplan, scan-flop substitution, power
grid and global placement (``make place-slice``).

2. What it showed
=================

The synthesis report read as follows.

::

    cells 35061
    registers 9549
    area 7653.2

The plan had assumed four scan chains in each slice. With 9,547 scan
flip-flops the chains held 2,387 flip-flops each, over the limit of
1,500. The stitching report said so::

    over limit: 9547 scan flops exceed 4 chains of 1500

The flip-flops were counted by unit to find where they sit.

============  ===========  ======================================
Unit          Flip-flops   Main contents
============  ===========  ======================================
``u_ptc``     2,950        fill buffer, line state bits, pipeline
``u_ia``      2,245        staging slots of returned index beats
``u_oq``      1,390        output-queue entries and port register
``u_sf``      1,338        staging slots of returned bitstream beats
``u_skip``    754          command queue, walk state
``u_rld``     325          window and staged words
``u_l2``      249          request and return port registers
============  ===========  ======================================

3. Fix
======

Each slice now has seven chains and the top 34 (five ``clk_core``
chains and one ``clk_reg`` chain of its own). The next placement had
seven chains of 1,363 or 1,364 flip-flops.

The slice at 46% utilization is 171.6 x 94.2 um, not the estimated
110 x 92 um, so the top's bounding box grew to 302.7 x 411.8 um.

4. Figures
==========

The figures before and after the fix are compared below.

=========================  ==============  ==============
Figure                     Four chains     Seven chains
=========================  ==============  ==============
Longest chain              2,387           1,364
Placed setup slack (SS)    +96.6 ps        +102.4 ps
Total negative slack       0               0
=========================  ==============  ==============
