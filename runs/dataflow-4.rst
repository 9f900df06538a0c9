dataflow-4
==========

Plan C (``dataflow-3``) with each engine's cells kept in its band by an
inclusive region through every stage: the engine's registers and every cell
whose nearest register or memory downstream is the engine's, 9,199 cells for
each engine. Hold repair pads missed ends only, after the tree beyond -10 ps
and in the ECO stage to 5 ps, and may not take a path's setup slack under
50 ps. Setup repair aims at 20 ps on global routes and 35 ps in the ECO
stage. Working tree on top of commit ``a9fbced``.

.. image:: dataflow-4.png
   :width: 100%

The figure is the final layout.

Result
------

Placement reached +28.1 ps, with 99.5% of the pre-decoder's registers and all
of each engine's in their regions. The tree did not::

    [INFO CTS-0901]  Latency 276.9 - 346.6 ps, skew 69.7 ps, largest slew at a register 117.6 ps, wire 85444 um

================================  ==============
figure                            after the ECO
================================  ==============
setup WNS at SS                   -7.6 ps
hold WNS at FF                    +1.3 ps
slew misses                       2
================================  ==============

Cause
-----

Clock and repair buffers join no region, and the legalizer held them out of
the bands, which the engines' cells filled, so some engine registers hung on
leaf buffers far outside. Setup after the tree was lost on those registers.

Fix
---

``dataflow-5`` drops the regions once global placement is done
(``flow/regions_release.tcl``), before legalization and the tree.
