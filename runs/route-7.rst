route-7
=======

The layout of ``route-6`` with the scan chains put in order by clock tree and
global routing changed at the root memories: commit ``acda23b``, full flow
from synthesis to GDS on 4 threads, same RTL, floorplan, placement, tree and
grid. The scan order came in with ``38c35fe`` and the global route settings
with ``6d305b2``. No whole sign-off run has been made on this layout. The
slack check alone was run on it.

Cause
-----

**Overflow.** 24 of the 25 overflowed gcell edges of the first global route
in ``route-6`` lay at the south end of the two root memories, in the lowest
28 um of the core, at and just inside the X root's pin face (x = 169.3 to
172.1 um) and the Z root's pin face (x = 208.1 to 210.3 um). The other one
lay below the X edge-growth memory. The roots' obstruction covers M1 to M4,
and M5 and M7 run north and south, so M6 is the only horizontal layer over
them. 21 of the 25 edges were on M6. A
count of route guides on M6 over the roots shows the layer full from the
south edge up to about 50 um, and at half or less of that use further north.

The nets that cross there come from the placement of the east part. 797 of
the X engine's 1,130 registers sit east of the roots, away from both X
memories. The correction unit straddles the roots near the south edge, and
76 clock nets, most of them in the X engine's gated trees, reach both sides.
Of 764 signal nets with pins on both sides, 244 have their pins within 10 um
of the south edge on average. Two global routes of tree-stage databases with
nets taken out weigh the parts:

* without the 37 scan links across the roots, the first route of ``route-6``
  overflowed 23 edges instead of 25,
* without the 127 clock connections across the roots, the first route of
  ``route-7``'s tree with M6 at 0.20 and timing weights overflowed 3 edges
  instead of 7.

**Hold buffers.** A trace of every scan link in ``route-6`` sorted the links
by the last clock tree stage that launch and capture share:

==================================  ========  ====================  =========
link                                links     links with buffers    buffers
==================================  ========  ====================  =========
within one leaf                     21,575    191                   280
between leaves of one buffer        222       3                     3
between leaves farther apart        2,349     1,299                 1,684
==================================  ========  ====================  =========

At FF the early and late derates count on every tree stage below the shared
one, so a capture clock that arrives a few picoseconds earlier than the launch
clock is not enough once the two leaves part high up in the tree. The test
``1.105 (capture - shared) - (launch - shared) < 4 ps`` on the early arrivals
at FF, where 1.105 is the late derate over the early one, separated the links that took buffers from those that did not: 7% of
the links below 4 ps took a buffer, 83% to 100% of those above 8 ps did.
Of the other routed hold buffers, 3,491 end at register data inputs and 501
at memory inputs.

Fix
---

* ``flow/scan_restitch.tcl`` takes each chain's leaves in the order of the
  clock tree, depth first. At each node of the tree the leaves come first,
  latest-clocked first by their mean early arrival, and then the branches in
  the placed order of their first flop. The branch of the chain's first flop
  comes first and that of its last flop last. Each chain takes its flops on
  the first flop's side of the roots before those on the other side. Chain
  ends, membership and the synchronizer's order stay as placed.
* ``flow/route.tcl`` sets the M6 adjustment of global routing to 0.20, against
  the platform's 0.25 on every layer.
* ``flow/config.mk`` has global routing run without timing weights.

The scan reorder reports::

    scan_restitch: links between clock nets 16299 before, 2561 after (1240 between leaves of one buffer); 52 scan-only buffers removed

The route gate and the clock tree report on the final layout::

    route_gate: router violations 0, setup WNS 1.2 ps at SS (0 ends), hold WNS 2.9 ps at FF (0 ends)
    PASS insertion delay 361.4 ps (limit 380), skew 50.0 ps (limit 60)

Results
-------

Cells are counted without fill, taps and decaps. The ``route-6`` column was
measured again on a rebuild at commit ``699cff8``, which gave the slacks,
buffer counts and overflow of its record. Its insertion delay and skew are
from the record.

=============================================  ==============  ==============
item                                           route-6         route-7
=============================================  ==============  ==============
hold buffers in the tree stage                 5,054           3,685
hold buffers at global route                   2,127           2,660
hold buffers in all                            7,181           6,345
routed hold buffers at scan inputs             2,247           517
routed hold buffers at register data inputs    3,491           4,319
routed hold buffers at memory inputs           501             471
scan links between leaves, of one buffer       2,571, 222      2,561, 1,240
scan links across the roots                    36              22
cells routed                                   118,443         119,042
design area, routed (with macros)              30,768 um2      30,812 um2
global route wire length                       1,139.6 mm      1,177.1 mm
overflowed edges, first global route           25              6
overflowed edges into detailed routing         18              0
router violations                              0               0
setup WNS, SS, extracted                       +27.0 ps        +1.2 ps
hold WNS, FF, extracted                        +3.8 ps         +2.9 ps
sign-off slack check, setup and hold           +32.0, +5.5 ps  +14.4, +1.6 ps
insertion delay, skew                          351.7, 40.3 ps  361.4, 50.0 ps
flow's total power (final report)              281 mW          285 mW
scan shift, 16 chains                          pass            pass
equivalence to the RTL                         proved          proved
floorplan check                                pass            pass
=============================================  ==============  ==============

The sign-off figures of ``route-6`` are from ``signoff-3``, and those of
``route-7`` from a run of the slack check alone on the final layout, which
took about ten minutes.

Each step was judged at global route. The first run below has the scan order
without the split at the roots. The others start from the second, which has
``route-7``'s scan order, M6 at 0.20 and timing weights, and change the item
named:

==========================================================  ========  ========  ====================================
run                                                         first     into      other effect
                                                            global    detailed
                                                            route     routing
==========================================================  ========  ========  ====================================
no split at the roots, platform adjustments                 41        26        scan wire about 44 mm longer
scan order of ``route-7``, M6 at 0.20, timing weights       7         2         setup +10.3 ps, hold +2.6 ps, skew
                                                                                40.7 ps, 1,613 hold buffers at
                                                                                global route
M6 at 0.15                                                  4         3
no timing weights, platform adjustments                     6         2
no timing weights (``route-7``)                             6         0         see the table above
X engine held west of the roots, one row in eight           10        9         wire length +8%, new overflow in
                                                                                the pre-decoder near the Z history
                                                                                memory
as above, one row in sixteen                                6         2         setup after the tree -7.4 ps
X engine held east of the roots, one row in eight           10        9         wire length +4%
correction unit held east of the roots, one row in eight    4         2         setup at placement +3.0 ps
leaf blocks in placed order only, M6 at 0.15                1         2         4,194 hold buffers in the tree stage
==========================================================  ========  ========  ====================================

The engines and the correction unit were held by regions in global placement
alone, which took one row in eight or sixteen on their side and were released
before placement repair. A region over the whole west side stopped global
placement, because a region is closed to every cell that is not its member.

Weaknesses
----------

* Setup at SS is +1.2 ps in the flow, against +27.0 ps in ``route-6``. The
  worst end is a window port's zero flag, as in ``route-6``. Sign-off's slack
  check reads +14.4 ps. With timing weights in global routing the flow read
  +10.3 ps, and the worst end was a lane accumulator. These ends moved by
  16.5 ps between ``route-5`` and ``route-6`` with the same netlist, so any
  later change must be judged again at the routed stage.
* Hold at FF is +1.6 ps in sign-off's slack check, against +5.5 ps in
  ``signoff-3``.
* Routing without timing weights raised the clock skew from 40.7 to 50.0 ps
  and the hold buffers at global route from 1,613 to 2,660, which takes back
  much of the gain of the scan order. The routed design has 599 cells more than
  ``route-6``.
* The cause of the crossings is unchanged: the X engine's registers still sit
  east of the roots. Holding them west in global placement moved the overflow
  into the pre-decoder and cost wire length and setup, since the pre-decoder
  spills into the X side of the east part.
* 1,321 scan links still join leaves that share only the upper tree, and
  hold repair buffered 466 of them in the tree stage. Most hold buffers are
  now on register data inputs (4,319), which this change does not touch.
* The whole sign-off has not been run on this layout.
