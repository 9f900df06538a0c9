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
derived it from the netlist that it read, before the floorplan was made, until
the RTL was frozen. The steps are as follows:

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

For the frozen RTL (LANE_SITES = 10, run ``route-5``) and for the release RTL
(run ``route-8``) the stage wrote the following:

=====================================  ============  ============
item (areas in um2)                    route-5       route-8
=====================================  ============  ============
standard cells after synthesis         15,711        15,578
SDFH over DFFHQN                       1,761         1,744
sizing in the floorplan's repair       210           208
standard cells with scan               17,682        17,530
macros (12)                            11,496        11,496
total                                  29,177        29,026
core at 63%                            46,313        46,073
flops                                  24,162        23,926
=====================================  ============  ============

The core is 630 rows (170.100 um) by 5,042 sites (272.268 um), an aspect ratio
of 1.601, and the die is 274.428 by 172.260 um (47,273 um2). This is the
outline of the frozen RTL, and the sign-off limits hold the die to at most
47,300 um2. From the freeze on, the stage uses these 630 rows and 5,042 sites
whatever the netlist, so that a later RTL change moves no macro or strap and
no port group leaves its span of the edge. Within its span each pin follows
the placement, so the scan pins of ``route-8`` are not where those of
``route-6`` were. The stage still writes its derivation for the netlist
that it read, beside the frozen core and that core's utilization, to
``outline.rpt`` in the flow's reports on every run. For the release RTL it
derives 628 rows by 5,032 sites, and the frozen core is 62.7% full.

In the east part each root memory, its 12 um pin channel and its edge-growth
memory stack 74.3 um deep from the core edge, so the core must be at least
148.7 um tall. The derived outline stays above that while the cells with scan
exceed about 10,800 um2.

Macro placement
---------------

The macro script finds each memory by its master and its instance path, and
places it relative to the core, so the same script serves every outline.

==========================  ===================  ===========  ==========================
memory                      master               orientation  place
==========================  ===================  ===========  ==========================
X and Z history             fakeram_256x64       MY           north-west, south-west
weights (2)                 fakeram7_128x64      R0           pre-decoder column
activations (2)             fakeram7_128x64      MY           pre-decoder column
X hand-off, X edge growth   fakeregfile_64x64,   MY           west side of the X engine
                            fakeram_256x64
Z hand-off, Z edge growth   fakeregfile_64x64,   R0           east side of the Z engine
                            fakeram_256x64
X root                      fakeram7_2048x39     R0           east part, south edge
Z root                      fakeram7_2048x39     MY           east part, south edge
==========================  ===================  ===========  ==========================

* The history memories sit in the west corners, mirrored so that their pins
  face east. The front end lies between them, at the syndrome pins.
* The pre-decoder's memories stand in one column at 18% of the core width, with
  6 um between them. The weights face west and the activations east, so both
  halves of the lane array, the operand window and the layer-1 registers have a
  memory edge close by.
* The root memories stand upright, back to back in the middle of the east
  part, flush with the south edge of the core. The X root faces west and the
  Z root east, each towards its own engine, so the X engine fills the west half
  of the east part and the Z engine the east half. The east part is as wide as
  a root is tall (166.6 um) and starts at x = 106.7 um in the frozen outline.
* The plan laid the roots on their side along the north and south edges,
  because a core of about 152 um could not hold them upright. The routed
  ``route-1`` run showed that a turned root cannot be reached at all. Its pins
  are 24 nm squares on M4, under the macro's own M4 obstruction, so they can
  only be entered along an M4 track, and turned by 90 degrees they face the
  wrong way for M4. The core is now 170.1 um tall, since the design grew to
  about 109,000 cells, so the roots stand upright with 3.5 um to spare. The rows
  above them run the whole width of the core and carry taps as usual.
* Each engine's hand-off register file stands above its edge-growth memory,
  centred on the core's height, on the outer side of the engine with pins
  facing it. The X pair stands 8 um inside the east part and the Z pair 12 um
  from the east edge of the core, which leaves room for the correction port's
  registers and buffers.
* Every macro is flush with the core edge or leaves a gap of 14 um or more, so
  no short row is left without a tap. Rows stop 1 um short of each macro.
* About 1,000 SRAM inputs will need hold buffers (50 ps at every corner). Each
  macro has a soft keep-out 4 um deep along its pin edge, which global placement
  leaves empty and repair can fill later, about 5 buffers an input.

Pins
----

======================================  ======  ====================================
ports                                   edge    span
======================================  ======  ====================================
``syn_valid``, ``syn_ready``,           west    between the history memories
``syn_data[127:0]``, ``core_rst_n``
``cor_valid``, ``cor_ready``,           east    from 4 um above the south edge to
``cor_data[127:0]``                             12 um under the north edge
``scan_en``, ``scan_in``,               south   x = 25 um to 4 um west of the
``scan_out``                                    east part
``core_clk``                            east    3 um under the north-east corner
======================================  ======  ====================================

Pins are on M4 on the east and west edges and on M5 on the south edge, two
tracks apart at least.

Power grid
----------

The grid takes the current from bumps on M9 down to the M1 and M2 rails.

=======  ========================  ==========  =========  ========
layer    use                       width (um)  pitch      offset
=======  ========================  ==========  =========  ========
M1, M2   rails along the rows      0.018       0.54       0
M5       fine straps               0.12        2.7        0.3
M6       fine straps               0.16        2.7        0.513
M7       stacking straps           0.544       5.4        2.0
M8       wide straps               1.6         10.8       4.0
M9       wide straps, bump layer   1.6         10.8       4.0
=======  ========================  ==========  =========  ========

* Every macro stands upright, so its horizontal M4 rails are crossed and
  joined by the M5 straps.
* Vias from M6 to M7 are cut at a pitch of 0.078 um and from M8 to M9 at
  0.114 um, because the default arrays break the V6 spacing and the GDS rules.
* Signals route on M2 to M7. M8 and M9 carry only the grid.

IR drop
-------

The grid is fed as the chip will feed it, from bumps on a 25 um grid for each
rail, with the VSS bumps 12.5 um east of the VDD bumps. Each bump is one source
point on the nearest M9 strap of its rail (77 for VDD and 70 for VSS), so the
number of sources does not grow with the strap count.
``scripts/power_sources.tcl`` writes them into ``signoff/power_sources.toml``
from the routed database.

Nearly all of the current is drawn by the memories. Sign-off adds 4 mW for each
of the 12 macros to their own internal power, and the worst drop sits at the
hand-off register files in the east, where two macros stand close together.

=====================  ============  ==========  ==========  ===========
grid                   run           VDD         VSS         limit
=====================  ============  ==========  ==========  ===========
M5 and M6 at 5.4 um    signoff-1     4.76%       4.76%       3%
M5 and M6 at 2.7 um    route-5       2.29%       2.11%       3%
M5 and M6 at 2.7 um    route-6       2.28%       2.11%       3%
M5 and M6 at 2.7 um    route-8       2.27%       2.10%       3%
=====================  ============  ==========  ==========  ===========

The first grid also fed every M9 strap at a 25 um step, which gave more source
points than the bumps would. Its drop was in the lower straps and the vias
over the macros' M4 rails, so doubling the strap density on M5 to M9 roughly
halved it. A pair of the denser straps with its spacing blocks about a fifth
of the M5 and M6 width, and the design still routed with no violation.

Clock plan
----------

The clock enters at the north-east corner and must reach the registers with at
most 380 ps of insertion and 60 ps of skew.

* A trunk of SLVT BUFx16 buffers, one at the pin, one at the centre of the lane
  array and one in each leg of at most 80 um between them, runs west on M6 and
  then north or south on M7. The lane array's centre is the mean position of
  its cells after placement. A buffer that would land on a macro slides along
  the path to the nearest free place.
* The trunk is 32 nm wide with an empty track on each side (96 nm spacing on
  the 64 nm pitch), because the kit allows no 64 nm wire on M6 and M7 (design
  review R9). The tree builder leaves the trunk alone and builds the tree from
  its end, with SLVT BUFx12, BUFx16 and BUFx24, aiming at 45 ps of slew at
  the register clock pins at the slow corner. With LVT buffers the tree of
  the reset-gated RTL reached 377.9 ps at the latest register and 383.4 ps at
  a root memory. The SLVT buffers took it to 324.8 ps for about 1,700 more
  SLVT cells, and the routed design stays at 12.3% SLVT against 28%. The
  release layout ``route-8`` reaches 315.8 ps at the latest register with
  40.9 ps of skew, at 10.4% SLVT.
* A memory clock pin that arrives more than 15 ps before the register median
  gets up to four trim buffers of about 30 ps each. A buffer that would leave
  the pin later than every register, or further past the median than it was
  before it, is taken out again.
* The memories' clock pins stay on the clock net, so the tree builder treats
  them as sinks of the register tree and balances them with the registers.
  Taking them off and hanging them on the tree by hand, as first planned,
  clocked some memories 50 ps away from the registers they talk to.
* Port budgets follow the tree through the mean register arrival, so the
  constraints are read again after the tree, before timing repair.
