dataflow-1
==========

The first floorplan of release 1.2 (plan A), on the synthesis of the 1.1 RTL
with the pins of the 1.1 final DEF: the pre-decoder west of x = 163.2 um, each
engine a 16 um band between its column and its root, the roots upright (X R0,
Z MY) and back to back on the south edge with their address pins at the north
end, and each engine's hand-off and edge store at the north end of its column.
The macro script of plan A is the one in ``flow/macros_dataflow.tcl`` before
the roots were turned. These runs were made from the working tree on top of
commit ``a9fbced``, before the release 1.2 scripts were committed.

.. image:: dataflow-1.png
   :width: 100%

The figure is the placed design of run d, placed again from the plan A macro
script for the picture, since the run's own databases were overwritten.

Runs
----

* a. The kit's delay cells (HB1 to HB4) were freed in the cell list for every
  step, and the trunk ran to the lane array's centre as in release 1.0. Port
  buffering took HB1xp67 as the smallest buffer for all 252 port buffers, and
  setup repair for 760 of its buffers. The trunk's end moved to (88.5, 109.2)
  um, 190 um of tree from the engines, and the registers' median arrival after
  the tree rose from 318.3 ps (``route-8``) to 388.6 ps, with the tree's skew
  bounded at 25 ps. Placement reached +16.5 ps, with 95.4% of the pre-decoder's
  registers, 71.9% of the X engine's and 95.9% of the Z engine's in their
  regions.
* b. Regions for each engine's registers, and a second region at the north
  end of the band for its state and address registers. The registers sat on
  the regions' edges, away from their logic, which the regions did not hold:
  -485 ps at placement (``u_z_engine.fetch_ready`` to ``edge_words``, through
  INVx1 buffers on 20 fF of wire).
* c. Regions for the registers alone, one per band: -432 ps at placement, the
  X state registers at the band's west edge and the Z ones at its east edge.
* d. No regions, the trunk to the core's centre, the tree's skew bounded at
  40 ps, the delay cells for hold repair alone, and setup repair alone on the
  global routes. Through routing and the ECO stage:

================================  ===========
figure                            d
================================  ===========
setup WNS at SS, routed / ECO     -24.0 / +7.2 ps
hold WNS at FF, routed / ECO      -20.4 / +7.5 ps
slew, capacitance after the ECO   7, 3
hold cells                        3,838 (258.3 um2)
of them spare at a 5 ps margin    2,344
X engine registers in its band    71.9%
================================  ===========

Cause
-----

The correction port's 128 data pins lie between 5.1 and 17.3 um above the south
edge of the east edge (pins of release 1.1). The engine masks and the residual
flips meet in the correction buffer there. The X engine's state machine and its
root-entry registers (``node_entry``, ``walk_entry``, ``find_entry``,
``next_node``) settled at about (245, 15) um, east of both roots, 50 um from the
X root's pin face, and its worst setup paths ran from there to the root's write
data (+9.1 ps). The X state registers lay 164 um from the X edge store's address
pins.

Fix
---

Plan B (``dataflow-2``) and plan C (``dataflow-3``) moved the macros instead.
Port buffering and setup repair keep the delay cells barred, and hold repair
frees them for itself (``HOLD_REPAIR_CELLS``).
