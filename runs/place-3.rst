place-3
=======

Placement of the full design at LANE_SITES = 10 (80 lanes), from a clean
checkout at ``7d89cd4`` (RTL at ``2e9d5df``, with the engines' registered
graph decode and the pre-decoder's path fixes), run as CI runs it with an
empty build folder. Two things changed in the flow. The floorplan stage now
derives the outline from the netlist it reads (see the floorplan note), so the
outline follows the RTL without a hand edit. A setup repair now runs after
global placement and before detailed placement, where ``place-2`` had only the
placement's own timing drive and the floorplan's sizing.

.. image:: place-3.png
   :width: 100%

Cause and fix
-------------

In ``place-2`` nothing repaired setup between global placement and the clock
tree, so the synthesis netlist was timed as placed, and the lanes missed by
149 ps. The repair hook sizes, buffers, swaps pins and rebuilds cones of logic
on the placed netlist. It never copies registers, because the register check
pairs each netlist register with one in the RTL. It took 16 s and closed the
45 failing endpoints that the RTL fixes had left, the worst at -88 ps in the
sequencer.

From the reports::

    Outline: core 1.080 1.080 268.380 167.940, die 0 0 269.460 169.020
    Swapped 22224 flops for scan flops.
    Stitched 22224 scan flops into 16 chains.
    [INFO GPL-1019] Final overflow: 0.0998
    [INFO RSZ-0094] Found 45 endpoints with setup violations.
    [INFO RSZ-0051] Resized 13366 instances: 3157 up, 0 up match, 2550 down, 7659 VT
    [INFO RSZ-9903] Rebuilt 151 cones of logic
    wns_ps 16.6
    tns_ps 0.0

Results
-------

Timing is at SS with ideal clocks, 5% derates, 21 ps setup uncertainty and
wires estimated from placement. The column "before repair" is the same run
after the placement's buffering and before the setup repair.

===========================  ===========  =============  ===========
figure                       place-2      before repair  place-3
===========================  ===========  =============  ===========
RTL                          ``69ef869``  ``2e9d5df``    ``2e9d5df``
LANE_SITES                   12           10             10
cells after synthesis        101,935      97,374         97,374
registers                    22,729       22,224         22,224
placed cells                 110,212      --             102,160
standard-cell area (um2)     17,677       --             16,856
core (um)                    269 x 168    267.3 x 166.9  267.3 x 166.9
utilization at floorplan     63.0%        62.9%          62.9%
utilization after placement  --           --             63.9%
SLVT share of cells          14.0%        --             7.1%
worst setup slack (ps)       -149         -88.3          +16.6
total negative slack (ns)    -36.5        -0.8           0.0
failing endpoints            1,300        45             0
===========================  ===========  =============  ===========

Worst path by unit
------------------

No endpoint fails. The units within 100 ps of failing are these:

===============================  ==========  ==============================================
unit                             worst (ps)  path
===============================  ==========  ==============================================
predecoder.u_lanes               +16.6       ``mul1_carry`` to ``mul2_product`` in one lane
predecoder.u_window_sequencer    +20.0       ``index_tap`` to ``slot``
predecoder.u_requantize          +24.6       partial sums ``drain_valid`` to ``rq1_value``
predecoder.u_sequencer           +24.8       ``b_base`` to ``entry_column``
predecoder.u_window              +47.5       window sequencer ``slot`` to ``port_data``
predecoder.u_partial_sums        +49.5       ``psb_valid`` to ``stored``
u_z_engine                       +65.7       ``state`` to ``odd_count``
u_x_engine                       +72.2       ``slot_word`` to ``slot_growth``
===============================  ==========  ==============================================

The lanes' second multiplier stage has the least margin for the clock tree
and routing.

Checks
------

* The floorplan check passed on the floorplan (62.9%) and on the placed
  database (63.9%): 16 chains cover all 22,224 scan flops and end on scan
  port buffers.
* The early signoff run on the placed DEF passed placement (taps on every
  cell), exceptions, constrained and sdc in both modes. Verdict SIGNOFF
  PARTIAL, no failures. Lock is not applicable in a clone.
* The equivalence check proved the placed netlist, scan chains stitched and
  ``scan_en`` held at 0, equal to the RTL in 59 s (exit 0, certificate
  accepted).
* The same check failed on a copy of that netlist with one AND2 changed to
  an OR2. It gave no answer within its budget (exit 2 after 1,547 s, naming
  suspects in the front end), so it failed by a time-out rather than a
  counterexample, and took 26 minutes.

Open
----

* Timing is met with ideal clocks only. The tree's insertion (up to 380 ps)
  and skew (up to 60 ps) and routed wires will take from the lanes' 17 ps.
* The setup repair also put in 94 hold buffers at the history memories'
  write-data pins (hold -12.9 ps with ideal clocks). Hold is judged only after the clock tree, and these buffers may be
  undone there.
* 102,160 placed cells against a plan of about 82,000.
* Hold, the clock tree, routing, the drop and power were not run.
