dataflow-3
==========

Plan C for release 1.2: plan A's order of macros, with the roots turned end
over end (X root MX, Z root R180), so that their address, enable and clock
pins lie at the south end, beside the correction port. Each engine's hand-off
register file and edge store are turned the same way and stand 20 um above the
south edge. No regions. Working tree on top of commit ``a9fbced``, the
settings of ``dataflow-1`` d.

.. image:: dataflow-3.png
   :width: 100%

The figure is the final layout of run a.

Runs
----

* a. Hold repair as in ``dataflow-1`` d: 3 ps of margin after the tree and in
  the ECO stage.
* b. Hold repair after the tree only for ends under -10 ps, the rest on the
  routed extraction in the ECO stage.
* c. The routed design of b, with the ECO stage's hold repair told to pad only
  the ends that miss its margin (an option of the repair, set in
  ``tools/dataflow.mk``), as a trial.

==========================================  ============  ============  ============
figure                                      a             b             c
==========================================  ============  ============  ============
setup WNS at SS, after the ECO stage        +15.2 ps      +9.3 ps       +9.1 ps
hold WNS at FF, after the ECO stage         +8.5 ps       +7.5 ps       +3.2 ps
hold cells added by the ECO stage           1,209         2,439         119
hold cells in all                           3,118         3,168         --
hold cells with under 50 ps of setup        41            7             --
pre-decoder, X, Z registers in regions      95.0, 81.2,   --            --
                                            84.0%
==========================================  ============  ============  ============

Cause
-----

The turned roots brought the engines' state registers into their own bands
(X at about (189, 100) um, Z at (240, 98) um), but the X engine's root-entry
registers still sat 45 um east of its root, in the Z band at the north end,
and the Z engine's 121 mask registers west of the roots, beside the residual
unit's flips, which they meet in the correction buffer. The global placer had
put each cluster on the wrong side of the roots early, and no later step moves
cells through the macros.

In b the ECO stage found 151 ends under 0 ps and added 2,439 cells: by
default the repair also pads ends that meet its margin. In c it added 119 for
the same ends.

Fix
---

``dataflow-4`` and ``dataflow-5`` keep each engine's cells in its band during
global placement, and the repair pads missed ends only.
