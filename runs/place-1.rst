place-1
=======

First placement of the full design, from the RTL at ``df5a061``
(LANE_SITES = 12) with the flow at ``4eda261``. It ran from synthesis through
the floorplan, macro placement, taps, power grid, scan swap, global placement,
scan stitching, repair and detailed placement, in about four minutes on 8
threads.

.. image:: place-1.png
   :width: 100%

Results
-------

Timing is at SS with ideal clocks, 5% derates, 21 ps setup uncertainty and
wires estimated from placement.

===========================  ===============  ===============
figure                       synthesis        placement
===========================  ===============  ===============
cells                        128,145          138,617
registers (scan flops)       24,421           24,421
standard-cell area (um2)     17,755           20,445
utilization                  --               63% (floorplan)
SLVT share of cells          --               14.5%
worst setup slack (ps)       -184 (estimate)  -207
total negative slack (ns)    --               -157.3
global placement overflow    --               0.099
===========================  ===============  ===============

The count is far above the 82,000 cells of the plan. Most of it is the
pre-decoder: of the registers, the lane array, operand window, weight store
and partial-sum buffer hold nearly 20,000.

Worst path by unit
------------------

=============================  ==========  ==========  ===================================================
unit                           failing     worst (ps)  path
=============================  ==========  ==========  ===================================================
predecoder.u_requantize        352         -206.8      lane site ``done`` (fan-out 8, 167 ps slew) selects
                                                       the value that is rounded into ``rq1_value``
predecoder.u_lanes             1,973       -179.0      ``acc_value`` to ``acc_value`` within a lane
predecoder.u_window_sequencer  16          -130.6      sequencer ``layer_cycle`` to ``index_column``
predecoder.u_partial_sums      290         -97.4       ``psb_row`` to ``entry``
u_z_engine                     411         -92.4       ``visit_node`` to ``mask``
u_x_engine                     282         -90.5       ``visit_node`` to the root memory's ``ce_in``
predecoder.u_sequencer         12          -77.7       ``b_base`` to ``entry_column``
predecoder.u_events            1           -50.0       sequencer ``state`` to a clock gate's enable
predecoder.u_window            24          -26.9       ``slot`` to ``port_words``
u_front_end                    1           -8.6        ``active_bank`` to ``status_accepted``
=============================  ==========  ==========  ===================================================

The target after placement is -36 ps. The first six units miss it in the RTL,
by a selection and an addition in one cycle (requantize), a carry chain over
the whole accumulator (lanes) or a decode of several counters (sequencers,
engines). These go back to their owners. Placement repair cannot recover
more than a few tens of picoseconds on them.

From the reports::

    [INFO IFP-0104] Effective utilization:                0.594
    Swapped 24421 flops for scan flops.
    Design area 31378 um^2 63% utilization.
    [INFO TAP-0005] Inserted 2218 tapcells.
    Stitched 24421 scan flops into 16 chains.
    [INFO GPL-1019] Final overflow: 0.0988
    [INFO RSZ-0038] Inserted 191 buffers in 157 nets.

Checks
------

* The floorplan check passed on the floorplan and on the placed database: 12
  macros with keep-outs and no rows beneath, the roots R90 and R270 on their
  edges, every pin on its edge at M7 or below, 16 chains of 1,516 to 1,528
  flops that cover all 24,421 scan flops, none ending on the synchronizer's
  first stage.
* The check was seen to fail on a spoiled copy of this database (the Z root
  turned to R90, one flop's scan input opened) with the routing ceiling set to
  M9 in a copy of the settings. It reported 7 failures and exit status 1.
* The early signoff run on the synthesized netlist passed constrained,
  exceptions and sdc in both modes once the project's configuration names the
  port driver and load and the shift-mode budgets of the functional ports.

Open
----

* Setup misses the target by 171 ps, all in the RTL paths above.
* The scan ports had no port buffers, because the chains are stitched after
  the flow buffers the ports. The next run adds them in the stitch script.
* Hold, the clock tree, routing, the drop and power were not run.
