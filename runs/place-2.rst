place-2
=======

Placement of the full design after the pre-decoder's area work, from the RTL at
``69ef869`` (LANE_SITES = 12) with the flow at ``f77b395``. The outline was derived again for this netlist
(see the floorplan note), and the stitch script now puts a buffer on each scan
port, which ``place-1`` lacked because the flow buffers the ports before the
chains exist.

.. image:: place-2.png
   :width: 100%

Results
-------

Timing is at SS with ideal clocks, 5% derates, 21 ps setup uncertainty and
wires estimated from placement.

===========================  ===========  ===========
figure                       place-1      place-2
===========================  ===========  ===========
RTL                          ``df5a061``  ``69ef869``
cells after synthesis        128,145      101,935
registers                    24,421       22,729
placed cells                 138,617      110,212
standard-cell area (um2)     20,445       17,677
core (um)                    281 x 176    269 x 168
utilization at floorplan     63.0%        63.0%
SLVT share of cells          14.5%        14.0%
worst setup slack (ps)       -207         -149
total negative slack (ns)    -157.3       -36.5
failing endpoints            3,362        1,300
===========================  ===========  ===========

Worst path by unit
------------------

=============================  ========  ==========  ==============================================
unit                           failing   worst (ps)  path
=============================  ========  ==========  ==============================================
predecoder.u_lanes             806       -149.0      ``op_digits`` to ``mul1_high`` in one lane
predecoder.u_window_sequencer  15        -69.3       sequencer ``layer_cycle`` to ``index_column``
predecoder.u_requantize        58        -54.3       lane site ``done`` to ``rq1_value``
u_z_engine                     176       -41.2       ``visit_node`` to ``mask``
u_x_engine                     176       -31.8       ``visit_node`` to ``mask``
predecoder.u_partial_sums      66        -14.7       ``psb_row_valid`` to ``stored``
predecoder.u_sequencer         2         -10.0       ``b_base`` to ``entry_column``
predecoder.u_window            1         -2.3        window ``slot`` to ``port_data``
=============================  ========  ==========  ==============================================

The target after placement is -36 ps. The lanes (the first multiplier stage
from the Booth digits), the window sequencer, the requantizer and the Z engine
miss it in the RTL. The X engine and the partial-sum buffer are within it.

From the reports::

    Design area 28580 um^2 63% utilization.
    Stitched 22729 scan flops into 16 chains.
    [INFO GPL-1019] Final overflow: 0.0993
    wns_ps -149.0
    tns_ps -36527.1

Checks
------

* The floorplan check passed on the floorplan and on the placed database, and
  in OpenROAD on the placed DEF: 16 chains cover all 22,729 scan flops and end
  on scan port buffers.
* The early signoff run on the placed DEF passed lock, placement (taps on all
  110,414 cells), constrained, exceptions and sdc in both modes, given port
  entries for the drivers, the loads, the scan ports in the functional mode and
  the functional ports in the shift mode. Verdict SIGNOFF PARTIAL, no failures.
* ``make place`` from a fresh clone with an empty build folder reached the same
  placed design (28,580 um2 at the floorplan).

Open
----

* Setup misses the target by 113 ps, in the lanes first.
* 110,000 placed cells against a plan of about 82,000. The lane sites are
  about 5,600 cells each in a hierarchical synthesis of ``place-1``'s RTL, so
  LANE_SITES alone cannot reach the plan.
* Hold, the clock tree, routing, the drop and power were not run.
