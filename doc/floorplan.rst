Floorplan
=========

The block is one flat ASAP7 core, 267.3 um wide and 166.9 um tall, with the
data flowing from west to east. Syndromes enter on the west edge, the
pre-decoder fills the west part around a column of its four memories, and the
union-find back end sits in the east part between the two root memories, which
lie on their side along the north and south edges. Corrections leave on the
east edge. The figure below is the placed design of run ``place-3``.

.. image:: ../runs/place-3.png
   :width: 100%

Outline
-------

The core is sized for 63% utilization at 1.6:1 width to height, counting the
scan flops at their own size and the macros at theirs. The floorplan stage
derives it from the netlist that it reads, before the floorplan is made, so
the outline follows every change of the RTL without a hand edit. The steps
are as follows:

* The standard-cell and macro areas are summed over the netlist.
* Each DFFHQN is counted at the size of the SDFH that the scan swap puts in
  its place, since the swap comes after the floorplan.
* An allowance of 1.2% of the scan netlist's area is added for the sizing
  done by the floorplan's own repair. That is what the repair added in
  ``place-2`` (210 um2 on 17,084 um2).
* The core area is the total over 0.63. Its height is the square root of the
  core area over 1.6, rounded to whole rows of 0.27 um, and its width is the
  core area over that height, rounded to whole sites of 0.054 um.
* The die adds 1.08 um on every side for the pins.

For the RTL of ``place-3`` (LANE_SITES = 10) the stage wrote the following:

=====================================  ============
item                                   area (um2)
=====================================  ============
standard cells after synthesis         14,786
SDFH over DFFHQN, 22,224 flops         1,620
sizing in the floorplan's repair       197
standard cells with scan               16,603
macros (12)                            11,496
total                                  28,099
core at 63%                            44,602
=====================================  ============

The core is 618 rows (166.86 um) by 4,950 sites (267.3 um), an aspect ratio
of 1.602, and the die is 269.46 by 169.02 um. The floorplan check then reads
62.9% at the floorplan. The figures go to ``outline.rpt`` in the flow's
reports on every run.

In the east part each root memory, its 12 um pin channel and its edge-growth
memory stack 74.3 um deep from the core edge, so the core must be at least
148.7 um tall. The derived outline stays above that while the cells with scan
exceed about 10,800 um2.

Macro placement
---------------

The macro script finds each memory by its master and its instance path, and
places it relative to the core, so the same script serves every outline.

==========================  ===================  ===========  ======================
memory                      master               orientation  place
==========================  ===================  ===========  ======================
X and Z history             fakeram_256x64       MY           north-west, south-west
weights (2)                 fakeram7_128x64      R0           pre-decoder column
activations (2)             fakeram7_128x64      MY           pre-decoder column
X and Z hand-off            fakeregfile_64x64    MY           west end of the engines
X and Z edge growth         fakeram_256x64       R0           middle of the engines
X root                      fakeram7_2048x39     R90          north edge, east part
Z root                      fakeram7_2048x39     R270         south edge, east part
==========================  ===================  ===========  ======================

* The history memories sit in the west corners, mirrored so that their pins
  face east. The front end lies between them, at the syndrome pins.
* The pre-decoder's memories stand in one column at 18% of the core width, with
  6 um between them. The weights face west and the activations east, so both
  halves of the lane array, the operand window and the layer-1 registers have a
  memory edge close by.
* The root memories are 166.6 um tall and cannot stand in the core. Turned on
  their side they are 20.3 um deep and run along the north and south edges,
  flush with the east edge, with their pins facing inward. Their west ends
  (x = 103.7 um) mark the start of the east part.
* The hand-off register files stand 8 um inside the east part, facing east to
  the engines that read them. The edge-growth memories sit 12 um inside their
  root's pin channel, at 45% of the root's length.
* Every macro is flush with the core edge or leaves a gap of 14 um or more, so
  no short row is left without a tap. Rows stop 1 um short of each macro.
* About 1,000 SRAM inputs will need hold buffers (50 ps at every corner). Each
  macro has a soft keep-out 4 um deep along its pin edge, which global placement
  leaves empty and repair can fill later, about 5 buffers an input.

Pins
----

==================================  ======  ====================================
ports                               edge    span
==================================  ======  ====================================
``syn_valid``, ``syn_ready``,       west    between the history memories
``syn_data[127:0]``, ``core_rst_n``
``cor_valid``, ``cor_ready``,       east    between the root memories
``cor_data[127:0]``
``scan_en``, ``scan_in``,           south   x = 25 um to the Z root's west end
``scan_out``
``core_clk``                        east    3 um under the X root, 24 um from
                                            the north-east corner
==================================  ======  ====================================

Pins are on M4 on the east and west edges and on M5 on the south edge, two
tracks apart at least.

Power grid
----------

The grid takes the current from bumps on M9 down to the M1 and M2 rails.

=======  ========================  ==========  =========  ========
layer    use                       width (um)  pitch      offset
=======  ========================  ==========  =========  ========
M1, M2   rails along the rows      0.018       0.54       0
M5       fine straps               0.12        5.4        0.3
M6       fine straps               0.288       5.4        0.513
M7       stacking straps           0.544       10.8       2.0
M8       wide straps               1.6         21.6       4.0
M9       wide straps, bump layer   1.6         21.6       4.0
=======  ========================  ==========  =========  ========

* Upright macros have horizontal M4 rails, which the M5 straps cross.
* The root memories, turned on their side, have vertical M4 rails that run
  along the M5 straps. The M6 straps cross them and join them through stacked
  vias from M4 to M6.
* Vias from M6 to M7 are cut at a pitch of 0.078 um and from M8 to M9 at
  0.114 um, because the default arrays break the V6 spacing and the GDS rules.
* Signals route on M2 to M7. M8 and M9 carry only the grid.

IR drop
-------

A first estimate of power at the typical corner, from the placed netlist of
``place-1`` with 10% input activity and no clock tree, is 250 mW, of which
55 mW is in the memories. With the clock tree we expect about 300 mW, which is
about 6 W/mm2 over the core. That is close to four times the density at which a grid like this one,
fed at one point per bump with bumps 50 um apart on each rail, dropped 2.7%.
We therefore plan the power sources at a 25 um pitch on each rail, placed on
the M9 straps, and will widen the M8 and M9 straps if the first full run with
the real workload drops more than 3% on either rail. The estimate is weak on
activity, and signoff's drop at the workload's power decides.

Clock plan
----------

The clock enters at the north-east corner and must reach the registers with at
most 380 ps of insertion and 60 ps of skew. The plan for the tree is as
follows:

* A trunk runs on M5 and M6 from the pin to the middle of the west part, where
  the pre-decoder's registers are densest, with branches to the east part.
* Leaves are LVT BUFx12 on M5 wires, since the platform's default clock wire
  (51 ohm/um) overstates M5 (19 ohm/um) and inflates the insertion delay.
  Placement already estimates clock wires on M5.
* The memories' clock pins are taken off the tree before it is built and hung
  on the register tree afterwards, so that they are not clocked ahead of the
  flops they talk to.
* The tree is bounded by ``-max_skew``. Port budgets follow the tree through
  the mean register arrival, so the constraints are read again after the
  tree, before timing repair.
