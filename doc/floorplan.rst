Floorplan
=========

The block is one flat ASAP7 core, 272.3 um wide and 170.1 um tall, with the
data flowing from west to east. Syndromes enter on the west edge between the
two history memories, the pre-decoder fills the west part around a column of
its four memories, and each union-find engine has a band of its own in the
east part, between its hand-off and edge-store column and its root memory. The
two roots stand upright and back to back. Corrections leave at the south end
of the east edge. This is the floorplan of release 1.2. Releases 1.0 and 1.1
share an earlier one, described at the end of the section Macro placement.
The figure is the final layout of run ``dataflow-7``.

.. image:: ../runs/dataflow-7.png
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

Unit areas
----------

Each unit's area is taken from the netlist of release 1.2 after the scan swap
(``2_floorplan``). Only the registers keep their unit's name, so every other
cell is counted with the unit of the nearest register or memory that it feeds,
found level by level backwards from all of them at once. The standard cells
fill 49.5% of the core's free area (46,313 um2 less 11,496 um2 of memories),
and the width each part needs is its cells at that density plus its memories,
over the core's height.

=====================================  ==========  ========  ==============
part                                   cells, um2  memories  width at 49.5%
=====================================  ==========  ========  ==============
pre-decoder                            13,971      4         \
front end, history, residual           622         2         190.1 um
X engine, with its hand-off ring       1,211       3         39.8 um
Z engine, with its hand-off ring       1,207       3         39.7 um
correction output, hand-off, reset     209         --        2.5 um
=====================================  ==========  ========  ==============

The pre-decoder's cells are the lanes (7,752 um2), the operand window
(2,240), the weights (1,497), the partial sums (1,312) and the rest (1,170).
The first two rows share one part of the core.

The pre-decoder, with the front end, history and residual units beside it,
holds 85% of the cells, while the two engines need 16% of the width between
them. An engine's memories alone are 37.1 um wide, since its root is a 20.3 um
column of the full core height. The plan therefore gives each engine the
narrowest band that still holds rows with taps, and the pre-decoder the rest.

Macro placement
---------------

The macro script finds each memory by its master and its instance path and
places it relative to the core. From west to east the core holds:

==============================  =========  ===========================
part                            width, um  x, um
==============================  =========  ===========================
pre-decoder part                162.2      1.1 to 163.2
X hand-off and edge store       16.7       163.2 to 180.0
X engine band                   16.0       180.0 to 196.0
X root, Z root, back to back    40.7       196.0 to 236.6
Z engine band                   16.0       236.6 to 252.6
Z hand-off and edge store       16.7       252.6 to 269.4
gap for the correction pins     4.0        269.4 to 273.3
==============================  =========  ===========================

==========================  ===================  ===========  ==================================
memory                      master               orientation  place
==========================  ===================  ===========  ==================================
X and Z history             fakeram_256x64       MY           north-west, south-west
weights (2)                 fakeram7_128x64      R0           column in the middle of the
activations (2)             fakeram7_128x64      MY           pre-decoder part
X hand-off, X edge store    fakeregfile_64x64,   R180         west side of the X band, 20 um
                            fakeram_256x64                    above the south edge
X root                      fakeram7_2048x39     MX           south edge, pins west
Z root                      fakeram7_2048x39     R180         south edge, pins east
Z hand-off, Z edge store    fakeregfile_64x64,   MX           east side of the Z band, 20 um
                            fakeram_256x64                    above the south edge
==========================  ===================  ===========  ==================================

* The pre-decoder part fills to 59% of its free area before the tree, against
  49.5% over the core, and each engine's band and column to about 28%. The
  placer's target density is 0.66, which holds the pre-decoder in its part.
* The pre-decoder's memories stand in one column in the middle of its part,
  with 6 um between them, weights facing west and activations east, so that
  the lane array lies around them.
* A band is 16 um wide: a row needs 14 um to take a tap and stops 1 um short
  of each macro. Beside the columns the rows snap to just under 14 um and are
  dropped, so those stretches of the bands stay empty (black in the figure).
  A 17 um band kept them, but placed and routed worse (``dataflow-5``).
* The roots are turned end over end (MX and R180), which puts their address,
  enable and clock pins at the south end. The hand-off register file and the
  edge store above it are turned the same way, with their read address and
  address pins low. Every engine's control sits between the roots' address
  pins and the correction port, which the pins of release 1.1 fix at the south
  end of the east edge. The columns stand 20 um above the south edge, so the
  correction port's stretch of the east edge stays free for its registers.
* Global placement keeps each engine's cells in its band: a region from the
  far edge of the column to the root's pin face holds every register of the
  engine and every cell that feeds one first. A third region holds the
  correction buffer, its logic and the correction port's cells under the Z
  column, at the port's pins. The regions are dropped once global placement
  is done, before legalization and the tree.
* Without the third region the placer drew the correction buffer west of the
  roots, to the residual flips and the X engine's mask that it merges, and
  its 128 outputs crossed the roots to the pins with edges of up to 232 ps
  (``dataflow-5``). The layout's constraints also bound every output's edge
  at 60 ps.
* Every macro has a soft keep-out 3 um deep along its pin edge, which global
  placement leaves empty and hold repair can fill later.

The first two plans for release 1.2 kept the roots upright with their address
pins at the north end. With the columns at the north end as well, the X
engine's control and root-entry registers settled behind the roots, 40 to 50 um
east of the X root's pin face, beside the correction port (``dataflow-1``: 72%
of the X engine's registers in its band). With the roots at the band's outer
edges and the columns back to back between them, both engines crowded the
space under the columns (``dataflow-2``: 73% for the X engine, and -39 ps at
placement). Regions for the registers alone pinned them to the regions' edges,
away from their logic, and regions kept through legalization held the clock
buffers out of the bands (``dataflow-1``, ``dataflow-4``).

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

The first floorplan, which releases 1.0 and 1.1 share, gave the back end the
east part, as wide as a root is tall (166.6 um, 61% of the core's width),
though the back end holds 2,885 of the 23,926 registers. The roots stood
upright and back to back in the middle of it, the X root facing west and the Z
root east, with each engine's hand-off and edge-growth pair centred on the
core's height on the engine's outer side, the X pair 8 um inside the east
part and the Z pair 12 um from the east edge. The lane array did not fit the
106 um west part, where its memories stood at 18% of the core width. The
layout of ``route-8`` counts the registers by band (region report, ``rebuild-1``):

===========================  ===========  =====  ========  ========
band (x, um)                 pre-decoder  lanes  X engine  Z engine
===========================  ===========  =====  ========  ========
1.1 to 114.8 (west part)     12,690       3,261  0         0
114.8 to 131.5 (X column)    1,103        825    66        24
131.5 to 169.7 (X band)      3,828        3,531  204       65
169.7 to 210.4 (roots)       57           57     0         0
210.4 to 273.3 (Z side)      2,605        2,591  849       1,030
===========================  ===========  =====  ========  ========

The X engine did not fill the west half of the east part, as this note said
before: 849 of its 1,119 registers stood east of both roots, among the Z
engine's, with its state registers at about (233, 19) um, 100 um from its edge
store. Only 24% of its registers and 63% of the pre-decoder's lay in their own
regions (see Unit regions).

Unit regions
------------

Our own report (``make regions``) draws each unit's region from the layout's
macro positions by one rule, the same for every layout. The regions are bands
of the full core height. An engine's region runs from its root's pin face to
the far edge of its own edge store, and the pre-decoder's from the core's west
edge to the nearer of the two engine regions. A register is inside when its
centre lies in the band. The report passes when each of the three units has
90% of its registers in its own region and no distance below exceeds 50 um.

===========================  =============  =============  =============
share of registers inside    ``route-8``    1.2, placed    1.2, final
===========================  =============  =============  =============
pre-decoder (20,283)         62.6%          99.3%          99.3%
X engine (1,119)             24.1%          99.5%          99.6%
Z engine (1,119)             91.6%          99.9%          99.9%
===========================  =============  =============  =============

The report also gives, for each engine, the Manhattan distance from its state
registers and from every register whose output reaches an address pin of the
engine's memories through logic alone (the edge store's and root's
``addr_in``, the hand-off ring's ``raddr_in``) to the centre of that memory's
address pins. Release 1.2 misses the 50 um target:

===============================  ==================  ==================
largest distance (1.2, final)    X engine            Z engine
===============================  ==================  ==================
state to root address            47.4 um             95.9 um
state to edge store address      37.8 um             47.4 um
state to hand-off read address   15.4 um             71.1 um
address registers, root          126.4 um (139)      159.9 um (139)
address registers, edge store    75.0 um (54)        90.6 um (54)
address registers, hand-off      19.4 um (6)         19.0 um (6)
===============================  ==================  ==================

In ``route-8`` the same distances reach 205 um for the X engine and 100 um for
the Z engine. The cause of the miss is the root memory's pin face. Its read
data leave along 70 um at one end of the 166.6 um face and its address pins
lie 70 to 140 um away, at the other. The next root address is a field of the
root entry just read (``node_entry``, ``walk_entry``, ``find_entry``,
``full_slots``), so the registers that hold those fields sit at the read data
and are all address registers by this rule. The three plans above put the
address pins at either end, and none brings the engine's state and entry
registers within 50 um of both.

Hold cells
----------

The first plan expected about 1,000 memory inputs to need hold cells, about
five an input, since the memories ask 50 ps of hold at every corner. The
routed ``route-8`` held 6,517 hold cells (535.6 um2). Our own report (``make
hold-cells``) follows each chain of hold cells to the pins that it ends at:

=================================  ==============  ==============
chain ends at                      ``route-8``     1.2 (final)
=================================  ==============  ==============
memory input                       798 (342)       347 (332)
lane register data input           2,851 (1,760)   314 (300)
other register data input          1,020 (547)     80 (77)
scan input of a chain link         588 (446)       101 (98)
clock-gate enable                  1 (1)           0
combinational logic                1,259 (559)     380 (433)
all                                6,517           1,222
area of all                        535.6 um2       88.9 um2
=================================  ==============  ==============

The figures in brackets count the chains' end pins. The memory inputs took
2.3 cells an end in ``route-8``, not five. The large kinds had one cause in
common: the repair padded ends that met its margin as well as those that
missed it, on estimated wires after the tree (3,489 cells) and on global routes
(2,709), and on the final extraction 4,166 of the 6,517 were spare at a 5 ps
margin. Release 1.2 repairs hold only where it misses, with the kit's delay
cells, after the tree only beyond 10 ps and then on the routed extraction, and
puts the last few cells on the short path's own branch (section Clock plan).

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
tracks apart at least. Releases 1.0 and 1.1 placed each pin within its span by
the placement. Release 1.2 takes every signal pin, with its layer and shape,
from the final DEF of release 1.1 and fixes it, so the chip sees the same
pins. All 128 ``cor_data`` pins lie between 5.1 and 17.3 um above the south
edge.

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

In release 1.2 the lane array fills the west part, and a trunk to its centre
(x = 88 um) left the engines 190 um of tree away: the registers' median
arrival after the tree rose from 318 to 389 ps (``dataflow-1``). The trunk of
1.2 ends at the core's centre instead, which the far west of the lane array
and the engines are about equally far from. The tree builder's skew is bounded
at 40 ps, against the 69 ps it spent on setup in ``route-8``, and the trim
rule finds no memory to trim. Release 1.2 reaches 332.5 ps at the latest
register with 51.0 ps of skew (``dataflow-7``). Its mean register arrival
is 7.8 ps later than that of 1.1 at SS and 6.2 ps later at FF (integration
note, section Release 1.2).

Hold in release 1.2 is repaired in three steps, each with the kit's delay
cells (HB1 to HB4), which stay barred for every other step:

* after the tree, only ends that miss by more than 10 ps, since the
  placement's estimates read hold that much low;
* after routing, on the extracted wires, every end under 5 ps, and only those;
  the repair may not take a path's setup slack under 50 ps;
* the ends that this leaves under 5 ps, because a setup-critical path shares
  their last segment (the lanes' ``mul2_product`` bits), get delay cells on the
  short path's own first net, before the one load pin that the short path
  takes (``flow/hold_branch.tcl``).


Derivative cistus48
-------------------

The derivative ``cistus48`` is the RTL of release 1.1 at six lane sites a pass
(48 lanes), for 1.5 us rounds. It has the floorplan of release 1.2 on an
outline of its own, derived from its own netlist.

Outline
~~~~~~~

The rule of the section Outline, applied to the derivative's first synthesis
(79,899 cells, 19,683 registers), gives:

=====================================  ============
item (areas in um2)                    cistus48
=====================================  ============
standard cells after synthesis         12,170
SDFH over DFFHQN                       1,435
sizing in the floorplan's repair       163
standard cells with scan               13,768
macros (12)                            11,496
total                                  25,263
core at 63%                            40,101
=====================================  ============

At 1.6:1 that core would be 586 rows (158.220 um) by 4,693 sites
(253.422 um), lower than a root memory (166.6 um). The plan laid both roots
turned along the north and south edges of the east part, pins facing inward,
and we tried that first (``cistus48-1``). Every signal pin of the root and of
the edge store is a 24 nm square on M4 under the macro's own M4 obstruction,
which covers the whole macro. The router can enter such a pin only along an
M4 track from outside the macro's edge, and on a turned macro the M4 tracks
run along the pin edge instead of into it. With each turned macro moved by a
few nanometres, so that every pin centre sat on a crossing of the M4 and M5
tracks, global routing still found no access point for any of the 184 root
pins and 278 edge-store pins, since a via from M5 needs M4 enclosure inside
the obstruction. This is the failure of release 1.0's first plan (design
review, finding L2, and ``route-1``) on the derivative's own floorplan. The
hand-off register files, whose obstruction stops 0.1 um short of the pins,
were reached turned.

The roots must therefore stand upright, and the core must be at least as
tall as a root. The stage now takes the height of the tallest macro, in whole
rows, where the 1.6:1 height is lower, and keeps the width for 63%. For the
derivative this gives 618 rows (166.860 um) by 4,450 sites (240.300 um), a
ratio of 1.44:1 at 63.0%. The die is 242.460 by 169.020 um (40,981 um2). This
outline is frozen for the derivative (``OUTLINE_FROZEN`` in its settings). The
requirements' 1.6:1 cannot hold with upright roots below about 55%
utilization (a core of 267 by 166.9 um), so we kept the utilization and the
area and gave up the ratio. For ``cistus`` the rule changes nothing, since
its 1.6:1 height (170.1 um) is above the roots'.

Unit areas and macros
~~~~~~~~~~~~~~~~~~~~~

Unit areas come from the derivative's netlist after the scan swap, by the rule
of the section Unit areas (``scripts/report_unit_areas.tcl`` on the floorplan
of ``cistus48-3``). The cells fill 47.5% of the free core.

=====================================  ==========  ========  ==============
part                                   cells, um2  memories  width at 47.5%
=====================================  ==========  ========  ==============
pre-decoder                            10,387      4         \
front end, history, residual           621         2         155.9 um
X engine, with its hand-off ring       1,221       3         41.3 um
Z engine, with its hand-off ring       1,183       3         40.8 um
correction output, hand-off, reset     183         --        2.3 um
=====================================  ==========  ========  ==============

The engines are the same as in ``cistus``, and their memories alone are 37.1 um
wide, so the east part is that of release 1.2, placed by the same script from
the east edge. The pre-decoder part is 129.7 um wide instead of 162.2 um, and
the pre-decoder fills it to about 57% before the tree. Three changes leave no
stretch of the core without rows, other than under the macros and their 1 um
halos and a 0.26 um strip above the roots:

* The engine bands are 16.2 um wide instead of 16.0 um (``ENGINE_BAND``), so
  that the rows beside the hand-off and edge-store columns keep 14 um and a
  tap, where release 1.2 drops them.
* The Z column stands against the east edge (``EAST_GAP`` = 0). Release 1.2
  keeps 4 um there for the correction pins' vias, but those pins lie under
  the column, which stands 20 um above the south edge, and the 4 um strip
  beside the column (about 300 um2) had no rows.
* The Z hand-off register file, half as wide as the edge store, stands flush
  with the east edge (``flow/macros_cistus48.tcl``), so the 8.4 um beside it
  joins the band's rows instead of a 12.4 um strip at the edge that is too
  narrow for a tap (about 350 um2 in ``cistus48-3``).

The pre-decoder part is then 133.7 um wide. The figure is the final layout of
``cistus48-4``.

.. image:: ../runs/cistus48-4.png
   :width: 100%

Pins
~~~~

The pins stand on the sides of ``cistus``: syndrome west between the history
memories, correction east, clock 3 um under the north-east corner, scan south
west of the east part. The first layout (flow variant ``pins``, ``make
d48-pins``) placed them after global placement within those sides, and their
section of its placed DEF is committed as ``flow/cistus48_pins.def``. Every
later layout reads them from that file and fixes them, as release 1.2 does
with the pins of release 1.1.

Power grid
~~~~~~~~~~

The core grid is that of release 1.2, and the supply points follow the same
rule on both levels: a 25 um grid for each rail, the VSS grid 12.5 um east of
the VDD grid, each point on the nearest M9 strap of its rail
(``scripts/power_sources.tcl``). On ``cistus48-6`` the sign-off's static
analysis found 2.88% on VSS at the Z hand-off register file (``ir48-1``). The
register file draws 11.7 mW in 8.36 by 28 um, and stands flush with the east
edge, 6.9 um beyond the last VSS column (x = 226.1 um), while the last VDD
column crosses it. The cells beside it sat at 1.1% on VSS against 0.4% beside
the X hand-off register file, which stands between two columns: its current
ran sideways over the three VSS M8 straps of its height to the column, and
1.75% more lay in the straps and vias above it.

The derivative's grid script (``flow/power_grid_cistus48.tcl``) adds one rule,
derived from the macro positions: for each memory that lies wholly between a
rail's outermost supply column and the core's edge, the rail takes M8 straps
halfway between the core grid's pairs over the memory's height, across the
core (M8 carries no signals), and the memory takes M5 straps at 1.35 um,
half the core grid's pitch, with their vias to its M4 rails and to M6. In
``cistus48`` it selects the Z hand-off register file and the two history
memories, all three for VSS. The core grid elsewhere and the supply points
are unchanged, and ``cistus`` keeps its grid script, so releases 1.0 to 1.2
rebuild to their checksums.

================================  ==========  ==========  ==========  ==========
drop at the Z hand-off            ``ir48-1``  ``grid-1``  ``grid-3``  ``ir48-2``
================================  ==========  ==========  ==========  ==========
VSS                               2.88%       2.68%       2.17%       2.17%
VDD                               2.16%       1.98%       1.98%       1.98%
================================  ==========  ==========  ==========  ==========

Denser straps over the memory alone (``grid-1``, and with M6 too ``grid-2``)
took 0.2% off. The M8 straps over its height took the cells beside it from
1.1% to 0.9% and the register file to 2.17%. The layout of release 1.3 is
``cistus48-8`` (``ir48-2``).

.. image:: ../runs/ir48-2-vss.png
   :width: 100%

VSS drop on ``cistus48-8`` (``ir48-2``), red at 3%; the map before is
``runs/ir48-1-vss.png``.

Correction port
~~~~~~~~~~~~~~~

The 130 correction pins lie in 12.4 um of the east edge, 5.1 to 17.5 um above
the south edge, below the Z column. In ``cistus48-6`` global placement spread
the registers that drive the port over the 33 um correction region, and with
320 ps of the cycle given to the chip outside, the repair after the clock
tree put slew and repair buffers between them and their pins: 15 of 130
drivers stood 20.0 to 31.6 um from their pins. In release 1.3, after global
placement, each output buffer of the port and the register behind it are set
down at the pin, for detailed placement to legalize
(``flow/regions_release_cistus48.tcl``): the 129 output drivers stand within
3.9 um (``cistus48-8``). A strip region that held the registers at the edge
during global placement instead drew the engines' registers away from their
memories (``port-2``, ``cistus48-7``). The input ``cor_ready`` fans out to the
correction buffer's control and keeps its place, 25.4 um from its pin, so
that its hold is not shortened; it is listed in ``signoff/pending``.
