dataflow-2
==========

Plan B for release 1.2, to placement only: the roots at the outer edges of the
back end with their pins facing inward (X root MY at x = 136.0 um, Z root R0
at x = 238.0 um), each engine's band inside its root, and the two hand-off and
edge-store columns back to back between the bands, at the north end. A 15 um
strip east of the Z root holds the correction port. The pre-decoder takes the
core west of x = 136.0 um. Working tree on top of commit ``a9fbced``, the
settings of ``dataflow-1`` d.

.. image:: dataflow-2.png
   :width: 100%

The figure is the placed design.

==========================================  ============  ============
figure (placed)                             plan A (d)    plan B
==========================================  ============  ============
worst setup slack at SS                     +31.0 ps      -39.2 ps
pre-decoder registers in their region       95.4%         93.3%
X engine registers in their region          71.9%         72.5%
Z engine registers in their region          95.9%         98.0%
X state registers to root address pins      164 um        136 um
Z state registers to root address pins      121 um        119 um
==========================================  ============  ============

Cause
-----

With the columns back to back, the space under them (south of y = 95 um)
joins the two bands, and both engines' state machines and root-entry registers
crowded into it, 40 to 50 um from their roots' pin faces. The pre-decoder's
part shrank by 27 um, and placement's worst slack fell by 70 ps, at the
front end's swap gate enable.

Plan C (``dataflow-3``) keeps plan A's order and turns the roots end over end
instead, so that the address pins meet the engines' control at the south end.
