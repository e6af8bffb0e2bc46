.. =====================================================================
.. 2026-12-21-notch-pin-markers.rst : router markers at the notch pins
.. =====================================================================

====================================================
Run record: router markers at the notch's pin edges
====================================================

1. Run
======

The detailed route of ``top-route-5`` (layout scripts of commit
e091aa5) ended with 292 markers, all at the ``prim_`` pins on the
notch's edges. Its route report, its DRC listing and the technology
LEF of the kit were read, and the routed database was checked again by
the router alone (``detailed_route -check_only``), once as routed and
once with every notch pin shortened by 48 nm away from the edge.

2. What the markers are
=======================

The router's closing message names them::

    [WARNING DRT-9950] 292 violations lie between ports or fixed metal and a
    notch of the die, which counts as an obstruction (first: prim_hint[0]).
    No wire mends them.

The markers by kind, layer and net are given below.

=========================  =====  ====================================
Marker                     Layer  Nets
=========================  =====  ====================================
Lef58SpacingEndOfLine      M4     81 (``prim_record`` 65, ``prim_hint`` 16)
Short                      M4     81, the same pins
Lef58SpacingEndOfLine      M5     65 (``prim_record`` 63, ``prim_valid``, ``prim_ready``)
Short                      M5     65, the same pins
=========================  =====  ====================================

There are two markers for each of the 146 notch pins and none elsewhere.
Each lies on the notch's edge, at x = 189.108 um for the M4 pins of the
west edge and at y = 226.260 um for the M5 pins of the south edge, with
a width of 0 or 1 nm, between the pin's net and ``obstruction``. A pin
such as ``prim_hint[0]`` is drawn from x = 188.724 to 189.108 um, so its
end meets the edge and no metal of the top lies beyond it.

The rules behind them are those of the kit's M4 and M5:

* ``SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04 ENDTOEND 0.04``: a line
  end narrower than 25 nm keeps 24 nm (40 nm end to end) from other
  metal. The pins are 24 nm wide, and their ends meet the edge.
* a short: the router takes the notch for an obstruction on every
  layer, so that no wire enters it, and metal that touches it is a
  short.

3. Why they are not violations
==============================

* The notch holds no metal of this block. It is the place of the
  primitive setup unit, which abuts the notch's edges and meets these
  pins with pins of the same nets (the integration notes, section 2).
  An end of line that continues into a shape of its own net is no end
  of line, and the router reports no marker between these pins and any
  other metal of the block.
* Pins on the die's outer edges end on the edge in the same way and
  get no marker, since the router puts no obstruction outside the die.
  The layout tool's own pin placer says the same of polygon dies: pins
  on the inner edges of a polygon die are marked by its checker.
* The markers do not come from the pins' shapes. With every notch pin
  shortened by 48 nm, the check still gave 146 end-of-line markers and
  146 shorts at the edge, on the wires that the router had run out to
  the pins' former ends, and 144 dead ends beside them.
* The top's sign-off (run record 'Top sign-off with spare cells and the
  new grid') passed its routing check and the kit's deck on these
  pins, on the die's real outline.

A pin set back from the edge would clear the markers but leave the
abutting unit no pin to meet, so the pins stay on the edges. The route
report keeps counting the markers apart from all others (``of them at
the notch pins``), and any other marker still shows there.
