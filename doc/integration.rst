Cistus-QEC integration
======================

The chip holds eight instances of ``cistus``, one for each logical qubit, and
each is fed by the controller's syndrome aggregator on its west edge and
returns Pauli-frame updates on its east edge. The block is a hard macro of
274.428 by 172.260 um with its own clock tree, power grid up to M9 and 16 scan
chains, and the chip reaches it only through its edge pins, its clock pin and
its M9 supply straps.

Every figure names the run that made it. The layout of release 1.0 is
``route-8``, built from commit ``f775fe4``, and its whole sign-off figures are
from ``signoff-4``. The layout of release 1.1 is ``eco-2``, a functional ECO
on ``route-8``, with the whole sign-off ``signoff-6``. Where a figure below
names ``route-8``, release 1.1 has the same value unless the section Release
1.1 lists it. Release 1.2 is a new layout of the 1.1 RTL, ``dataflow-7``,
and the section Release 1.2 gives what changes for the chip. The derivative
``cistus48``, at 48 lanes for 1.5 us rounds, has a section of its own.

Derivative cistus48
-------------------

``cistus48`` is the RTL of release 1.1 at six lane sites a pass (48 lanes),
for a controller that sends a round every 1.5 us (2,100 cycles). Its ports,
their cycle behaviour, the clock, the modes, the constraints, the budgets and
the scan interface are those of ``cistus``; a round takes 1,862 cycles instead
of 1,196 (specification, section Derivative cistus48). It is a hard macro of
its own, with the cell name ``cistus48`` in every view, so that a library can
hold both blocks. It is release 1.3, on the layout of ``cistus48-8``; the
sign-off figures are from its whole run ``signoff48-4`` and the flow's from
``cistus48-8``.

What changed against ``cistus48-6``, the layout signed off before
(``signoff48-3``): the outline, the pins, the ports, the clock entry and the
macros are the same; the grid has more VSS M8 straps over the height of the Z
hand-off register file and of the history memories and denser M5 straps over
them (floorplan note, section Power grid), the correction port's output
buffers and their registers stand at their pins (section Correction port),
and placement, the tree and the routing are new. The views must be taken
again.

Outline and pins
~~~~~~~~~~~~~~~~

The abstract (``cistus48.lef``) is 242.460 by 169.020 um (40,981 um2, within
the locked goal of 41,000 um2), equal to the die, a ratio of 1.43:1. It is as tall as the root memories allow
(floorplan note, section Derivative cistus48). It has the 295 signal pins of
``cistus`` and the supply pins ``VDD`` and ``VSS``, on the same sides and
layers:

=================================================  =====  =====  ==================
ports                                              edge   layer  position (um)
=================================================  =====  =====  ==================
``syn_valid``, ``syn_ready``, ``syn_data[127:0]``  west   M4     y = 45.1 to 123.9
``core_rst_n``                                     west   M4     y = 8.5
``cor_valid``, ``cor_ready``, ``cor_data[127:0]``  east   M4     y = 5.1 to 17.5
``core_clk``                                       east   M4     y = 164.9
``scan_in[15:0]``                                  south  M5     x = 25.1 to 26.6
``scan_en``                                        south  M5     x = 90.6
``scan_out[15:0]``                                 south  M5     x = 129.4 to 130.8
=================================================  =====  =====  ==================

The pins were placed from the derivative's first placement and are fixed in
``flow/cistus48_pins.def``, so later layouts keep them.

Clock
~~~~~

``core_clk`` enters 4.1 um under the north-east corner, as in ``cistus``. The
tree reaches the registers at 273.7 ps of mean latency with 39.2 ps of skew at
SS in sign-off (``signoff48-4``; 265.7 ps and 24.8 ps on ``cistus48-6``), and
every port register lies within 18.2 ps of the mean at SS and 13.6 ps at FF.
The mean register arrival is 273.7 ps at SS, 217.3 ps at TT and 188.6 ps at
FF. The chip's tree must balance the mean register
arrival, which the timing models carry in every arc (``cistus48_ss.lib``,
``cistus48_ff.lib``), as for ``cistus``.

Port timing
~~~~~~~~~~~

Every port meets the budgets of the specification, section Constraints
(285 ps outside the block on the syndrome port, 320 ps on the correction
port, 0 ps of hold), with the driver and load that they assume. Worst slack
of each group in sign-off (``signoff48-4``, mode ``func``):

==================================  ===========  ===========
ports                               SS           FF
==================================  ===========  ===========
correction outputs, setup           +189.7 ps    +272.4 ps
correction outputs, hold            +69.5 ps     +32.7 ps
``cor_ready``, setup                +61.8 ps     +183.1 ps
``cor_ready``, hold                 +27.4 ps     +7.8 ps
``syn_data``, setup                 +167.2 ps    +275.4 ps
``syn_data``, hold                  +36.8 ps     +5.9 ps
``syn_valid``, hold                 +36.5 ps     +13.6 ps
``syn_ready``, setup                +169.8 ps    +271.3 ps
==================================  ===========  ===========

Against ``cistus48-6``, timed by the same check (run ``slack48-1``: its
layout rebuilt byte for byte from ``02eaba4`` and timed with ``--only slack``,
which gave the +29.2 ps and +5.5 ps of ``signoff48-3`` again):

==================================  ===================  ===================
worst slack (ps)                    SS: 48-6 to 48-8     FF: 48-6 to 48-8
==================================  ===================  ===================
correction outputs, setup           +106.2 to +189.7     +221.5 to +272.4
correction outputs, hold            +71.6 to +69.5       +36.7 to +32.7
``cor_ready``, hold                 +33.1 to +27.4       +7.4 to +7.8
``syn_data``, hold                  +41.8 to +36.8       +7.5 to +5.9
``syn_valid``, hold                 +42.8 to +36.5       +9.3 to +13.6
``syn_ready``, setup                +131.2 to +169.8     +239.6 to +271.3
==================================  ===================  ===================

At FF, the corner where hold is tightest, ``cor_ready`` gains 0.4 ps and the
syndrome data inputs lose 1.5 ps, to +5.9 ps; those inputs enter on the west
edge, across the die from the correction port, their paths pass nowhere near
the port's cells, and they moved with the new placement and tree. ``cor_ready`` loses 5.6 ps of
hold at SS, to +27.4 ps: the register behind ``cor_valid``, which it loads,
now stands at the pins.

The models' port arcs read within 10.5 ps of the routed netlist at SS and
5.4 ps at FF (``make views LEVEL=cistus48`` on ``cistus48-8``): worst setup
at ``cor_ready`` (61.3 ps at SS), worst hold at ``cor_ready`` at SS
(28.2 ps) and at ``syn_data[108]`` at FF (8.1 ps).

Power and IR drop
~~~~~~~~~~~~~~~~~

On the workload run at TT the block draws 133.1 mW, 102.4 mW of it in the 12
memories (``signoff48-4``; estimated from their Liberty, which has a typical
view only, with 4 mW added for each macro as the requirements assume). The
static drop is 1.98% on VDD and 2.17% on VSS, both at the Z hand-off register
file, against 3% per rail (2.16% and 2.88% on ``cistus48-6``). The grid is
fed from bumps on a 25 um grid for each rail (70 for VDD and 63 for VSS,
``signoff/power_sources_cistus48.toml``, unchanged).

What the chip must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A round at most every 1,862 cycles on average; 2,100 cycles (1.5 us) leaves
  238 cycles a round to spare, and the hand-off and history absorb what the
  specification's section Derivative cistus48 gives.
* ``core_clk`` at 714 ps, balanced to the mean register arrival, and the
  chip's own registers timed against the models.
* Supply bumps on a 25 um grid on the M9 straps, with the static drop of the
  chip's own grid shared with the block's 2.17%, since their drops add.
* Drivers and loads at the ports no weaker than the budgets assume.

Release 1.2
-----------

Release 1.2 places and routes the RTL of release 1.1 again, on a floorplan
that follows the data flow (floorplan note). The function at the ports, the
cycle timing of every packet and the throughput are those of 1.1. The
outline, the ports and every pin are those of 1.1: each signal pin is taken
with its layer and shape from the 1.1 final DEF and fixed, and sign-off's
frozen check compares the ports, the pins, their order and the outline with
1.1 (``signoff-8``). Placement, the clock tree and the routing are new.

The views were written from the 1.2 database, one session a corner, and each
read back. Against the views of 1.1 (``scripts/compare_views.py``):

========================  ==========================================================
view                      change
========================  ==========================================================
``cistus.lef``            none, equal byte for byte
``cistus_func.sdc``,      none, equal to the block's constraints as before
``cistus_shift.sdc``
``cistus.gds``            new layout inside the same outline
``cistus.v``              112,857 cells against 118,145
``cistus_ss.spef``,       new, 116,793 nets against 122,128
``cistus_ff.spef``
``cistus_ss.lib``,        new arcs: clock-to-output 345.3 to 564.2 ps at SS
``cistus_ff.lib``         (1.1: 348.6 to 539.3 ps) and 228.7 to 353.3 ps at FF
                          (1.1: 227.8 to 352.0 ps); the clock tree path
                          +5.7 to +24.7 ps
========================  ==========================================================

The Liberty port arcs, read at 10 ps of input slew and 4 fF over each pin's
own load, move as follows (largest increase and decrease of each kind, ps,
``scripts/compare_views.py``):

==========  ================  ==========================  ==========================
ports       arc               SS                          FF
==========  ================  ==========================  ==========================
``cor_*``   clock-to-output   +152.6 (``cor_data[37]``),  +90.2 (``cor_data[42]``),
                              -47.1 (``cor_data[78]``)    -24.4 (``cor_data[78]``)
``cor_*``   setup             -50.5 (``cor_ready``)       -22.2 (``cor_ready``)
``cor_*``   hold              +47.1 (``cor_ready``)       +26.1 (``cor_ready``)
``syn_*``   clock-to-output   +43.7, -27.3                +19.1, -5.3
                              (``syn_ready``)             (``syn_ready``)
``syn_*``   setup             +57.4 (``syn_valid``),      +23.0 (``syn_valid``),
                              -102.6 (``syn_data[103]``)  -55.9 (``syn_data[103]``)
``syn_*``   hold              +67.4 (``syn_data[9]``),    +38.0 (``syn_data[9]``)
                              -4.8 (``syn_data[53]``)
``scan_*``  clock-to-output   +87.3, -31.5                +47.2, -35.1
``scan_*``  setup, hold       -125.0 to +112.6            -65.7 to +58.7
==========  ================  ==========================  ==========================

A positive setup or hold change asks the chip for more time at that input; a
positive clock-to-output change gives the chip less.

The mean register arrival, which the chip's tree balances to, stays within
10 ps of 1.1's:

==============================  ==========  ==========  ==========
figure (extracted)              1.1         1.2         change
==============================  ==========  ==========  ==========
mean register arrival, SS       287.5 ps    295.3 ps    +7.8 ps
mean register arrival, FF       194.6 ps    200.8 ps    +6.2 ps
model's clock tree path, SS     252.9 /     258.7 /     +5.7 /
(min / max, rise)               304.9 ps    321.3 ps    +16.4 ps
model's clock tree path, FF     170.1 /     178.5 /     +8.4 /
(min / max, rise)               217.2 ps    240.0 ps    +22.8 ps
==============================  ==========  ==========  ==========

Every port meets the specification's budgets at both corners, as before, but
the slack that each port leaves moves with the new placement. The routed
netlists' own worst slack of each port group against the budgets, 1.1's
figure first and then 1.2's (view checks ``ports_ss`` and ``ports_ff``):

================  ===========  ===========  ===========  ===========
port group        SS setup     SS hold      FF setup     FF hold
================  ===========  ===========  ===========  ===========
``cor_data``      218.6 to     77.0 to      291.3 to     36.8 to
                  110.4 ps     71.0 ps      226.1 ps     32.7 ps
``cor_ready``     56.1 to      62.4 to      192.8 to     25.1 to
                  103.2 ps     18.8 ps      209.0 ps     5.8 ps
``cor_valid``     128.7 to     90.3 to      230.9 to     43.9 to
                  156.9 ps     104.7 ps     246.6 ps     48.5 ps
``syn_data``      88.1 to      56.5 to      238.1 to     15.6 to
                  177.6 ps     41.9 ps      284.1 ps     5.4 ps
``syn_ready``     149.7 to     95.2 to      255.6 to     42.2 to
                  113.4 ps     62.7 ps      242.7 ps     33.3 ps
``syn_valid``     155.2 to     41.8 to      256.3 to     17.0 to
                  93.6 ps      28.8 ps      227.8 ps     4.5 ps
================  ===========  ===========  ===========  ===========

Several ports lose more than 10 ps, so release 1.2 is not a drop-in for a
chip that was closed on the slack of the 1.1 models:

* ``cor_data``: up to 108 ps of setup at SS, since four of the 128 outputs
  (``cor_data[37]`` among them) keep their port buffer more than 20 um from
  the pin; ``cor_data[37]`` leaves 152.6 ps later at SS than in 1.1.
* ``cor_ready``: 44 ps of hold at SS and 19 ps at FF.
* ``syn_ready``: 36 ps of setup and 32 ps of hold at SS.
* ``syn_valid``: 62 ps of setup at SS, and 13 and 12 ps of hold at SS and FF.
* ``syn_data``: 15 ps of hold at SS and 10.2 ps at FF. The chip's 14.5 ps of
  hold on ``syn_data`` at FF falls to about 4 ps.

The chip must time its paths to these ports again with the 1.2 models. A chip
whose paths meet the specification's budgets (285 ps outside the block on the
syndrome port, 320 ps on the correction port, 0 ps of hold, from the mean
register arrival) needs no change, since every port of 1.2 meets them. The
mean register arrival moves by less than 10 ps, so the chip's tree needs no
change either.

Inside the block, sign-off reads setup +37.2 ps at SS and hold +2.5 ps at FF
in release 1.2, against +25.4 and +7.6 ps in 1.1. Power on the workload is
147.9 mW, 102.4 mW of it in the memories, against 150.1 mW (``signoff-8``).
The section Power gives the static drop and the chip's share of it, with the
same bumps as 1.1.

Release 1.1
-----------

Release 1.1 changes nothing at the pins. The ECO holds each engine's edge
store enable low while the engine waits between windows, and adds nine cells
to the 1.0 layout (``eco-2``). Sign-off's frozen check found 0 changes in the
ports, the placement, the clock tree, the pin shapes, the pin order and the
outline. The function at the ports, the cycle timing of every packet and the
throughput are those of 1.0.

The views were written again from the 1.1 database and each read back.
Against the views of 1.0:

========================  ==========================================================
view                      change
========================  ==========================================================
``cistus.lef``            none, equal byte for byte
``cistus_func.sdc``,      none, equal to the block's constraints as before
``cistus_shift.sdc``
``cistus.gds``            the nine cells and the wiring of 23 nets
``cistus.v``              118,145 cells against 118,136, the nine new cells and
                          their nets
``cistus_ss.spef``,       the new and the rerouted nets, and their neighbours'
``cistus_ff.spef``        coupling; 122,128 nets against 122,119
``cistus_ss.lib``,        the arcs move by up to 1.2 ps, since the port budgets'
``cistus_ff.lib``         reference register changed with the extraction: SS
                          early/late 265.3 / 309.6 ps against 264.2 / 310.7 ps;
                          the clock-to-output ranges are unchanged
========================  ==========================================================

The models' worst port slacks move by less than 1.2 ps (SS: ``cor_ready``
setup 55.5 ps, ``syn_valid`` hold 41.8 ps; FF: ``cor_ready`` setup 192.4 ps,
``syn_data[56]`` hold 14.9 ps). The model's clock tree path moves by 0.04 ps
at most. A chip that was timed with the 1.0 views should be timed again with
the 1.1 views, but no budget changes.

Inside the block, sign-off reads setup +25.4 ps at SS and hold +7.6 ps at FF
in release 1.1 (``signoff-6``), against +26.5 and +7.9 ps in 1.0. Power on the
workload is 150.1 mW in both, since the memories' models charge their clock
pin in every cycle whatever the enable (see Power).

Abstract and pins
-----------------

The abstract (``cistus.lef``) is 274.428 by 172.260 um, equal to the die. It
has 295 signal pins and the supply pins ``VDD`` and ``VSS``. Signal pins are
24 nm wide and stand at the die edge, 96 nm apart.

=================================================  =====  =====  ==================
ports                                              edge   layer  position (um)
=================================================  =====  =====  ==================
``syn_valid``, ``syn_ready``, ``syn_data[127:0]``  west   M4     y = 45.1 to 127.1
``core_rst_n``                                     west   M4     y = 1.2
``cor_valid``, ``cor_ready``, ``cor_data[127:0]``  east   M4     y = 5.1 to 17.5
``core_clk``                                       east   M4     y = 168.2
``scan_in[7:0]``, ``scan_in[15:10]``               south  M5     x = 25.3 to 26.5
``scan_out[15:0]``                                 south  M5     x = 27.7 to 77.2
``scan_in[9:8]``, ``scan_en``                      south  M5     x = 102.2 to 102.7
=================================================  =====  =====  ==================

The syndrome pins lie between the two history memories in the west corners and
the correction pins at the south end of the east edge. Instances placed in a
row should therefore face the same way, so that each aggregator reaches a west
edge and the correction bus leaves from the south-east corner.

Clock
-----

``core_clk`` enters on M4 at the east edge, 4.1 um under the north-east corner,
where the block's trunk starts. The trunk runs west on M6 and the tree is
balanced over every register and memory clock pin.

==========================================  ==================  ==================
figure (``route-8``, extracted)             SS                  FF
==========================================  ==================  ==================
register arrival, nominal, earliest/latest  274.9 / 315.8 ps    181.4 / 221.9 ps
skew over all sinks                         40.9 ps             40.5 ps
reference register, derated, early/late     264.2 / 310.7 ps    179.8 / 209.4 ps
mean register arrival, midway               287.4 ps            194.6 ps
model's clock tree path, min/max (rise)     250.6 / 302.6 ps    168.1 / 215.3 ps
==========================================  ==================  ==================

The arrivals are counted from the clock edge at the pin, with a BUFx2 of the
LVT library driving the pin as the constraints assume. The reference register
is the one that the constraints choose as nearest to the mean, and the mean is
taken midway between its early and late arrival. The model's clock tree path
is read at zero input slew.

The chip's tree must balance the mean register arrival, about 287 ps at SS and
195 ps at FF. The block's ``core_clk`` pin must therefore see each edge that
much earlier than the chip's own registers that talk to the block. The
difference of 93 ps between the corners cannot be balanced at both with a chip
tree that scales differently, so we advise balancing at SS and checking hold at
FF with the models. The timing models carry the insertion delay in every arc,
and their ``min_clock_tree_path`` and ``max_clock_tree_path`` give it to the
chip's tree builder.

Port timing
-----------

The port budgets are those of the Cistus-QEC specification, section
Constraints. The syndrome port has 285 ps outside the block and the correction
port 320 ps, with 0 ps of hold, counted from the mean register clock arrival.
For setup the count starts at the reference register's late arrival and for
hold at its early one. The budgets assume that every input is driven by a BUFx2
of the LVT library and that every output sees 4 fF. A stronger driver or a
smaller load only helps. A weaker driver or a larger load must be timed with
the models, whose arcs are tables over input slew and output load.

The view checks time each model in a top that holds one instance, with the
constraints' driver, load, 5% derates and uncertainty (21 ps setup, 10 ps
hold), and compare every port with the routed netlist's own timing at the same
corner.

===================================  ============  ============  ============  ============
ports (``route-8``, worst slack)     SS setup      SS hold       FF setup      FF hold
===================================  ============  ============  ============  ============
``syn_valid``, ``syn_data``          86.5 ps       40.6 ps       237.6 ps      14.5 ps
``syn_ready``                        150.9 ps      96.4 ps       255.6 ps      42.6 ps
``cor_ready``                        54.4 ps       61.8 ps       191.9 ps      25.1 ps
``cor_valid``, ``cor_data``          129.8 ps      78.1 ps       230.8 ps      37.2 ps
===================================  ============  ============  ============  ============

The table gives the models' slacks. Over all 254 timed ports the models read
between 11.0 ps under and 0.4 ps over the netlist at SS, and between 6.2 ps
under and 0.4 ps over at FF. The check fails when a model slack falls under
zero or reads more than 2 ps over or 15 ps under the netlist. Six syndrome bits
(``syn_data[125:120]``) reach no register and have no arcs.

Note that the syndrome inputs have only about 14 ps of hold at FF. A change of
the aggregator's data may come at most that much before the reference
register's early clock arrival, so the chip must check hold on this port with
the FF model.

The models leave out the following, which the chip must cover itself:

* Derates and uncertainty. The arcs are nominal for their corner, and the chip
  must apply its own derates to them, as the check does.
* Internal paths. Register-to-register timing inside the block is closed by
  the block's own sign-off (setup +26.5 ps at SS and hold +7.9 ps at FF in
  ``signoff-4``, +25.4 and +7.6 ps in ``signoff-6`` for release 1.1) and is
  not in the models.
* Crosstalk. Neither the block's timing nor the models include coupling, and
  the abstract keeps the chip's wires off the block.
* The memories' views. The port paths do not pass through a memory, but the
  clock tree includes the memories' clock pins, whose loads come from their
  typical views.
* The scan mode. The models are written from the functional constraints with
  ``scan_en`` held at 0. Scan shift must be timed at the chip with the netlist,
  the SPEF and ``cistus_shift.sdc``.
* The reset. The models show setup and hold arcs on ``core_rst_n``, but the
  block treats it as asynchronous and bounds only its flight to the first
  synchronizer stage, to one period. The chip should time it the same way.

Reset
-----

``core_rst_n`` is asynchronous and active low and may be asserted and released
at any phase of ``core_clk``, which must keep running. It must stay low for at
least 16 cycles. A two-stage synchronizer takes both edges onto the clock, so
every port output changes only on a rising edge. The cycles at which
``syn_ready`` and ``cor_valid`` fall and rise around the reset, and what
happens to a packet in flight, are given in the Cistus-QEC interface, section
Reset. After each reset the block starts a new run, in which rounds, windows,
written maps and the active bank count from zero, and the controller must load
a weight set and swap it in before the pre-decoder applies flips.

Scan
----

The block has full scan in 16 chains of SDFH flops. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``. Since SDFH has only an inverted output, a
chain inverts when it passes an odd number of inversions. The trace of the
routed netlist gives the following (``route-8``).

=====  ======  ========  =================================================
chain  flops   polarity  last flop
=====  ======  ========  =================================================
0      1,496   true      ``u_predecoder.u_window.fill_data[1][30]``
1      1,497   inverted  ``u_predecoder.u_window.g_word[44].stored[54]``
2      1,496   true      ``u_predecoder.u_window.g_word[41].stored[53]``
3      1,496   true      ``u_predecoder.u_window.g_word[41].stored[16]``
4      1,496   true      ``u_predecoder.u_window.g_word[44].stored[37]``
5      1,496   true      ``u_predecoder.u_window.g_word[41].stored[39]``
6      1,496   true      ``u_predecoder.u_window.g_word[40].stored[17]``
7      1,496   true      ``u_predecoder.u_events.next_events[62]``
8      1,496   true      ``u_front_end.status_round[7]``
9      1,496   true      ``u_x_engine.mask[8]``
10     1,495   inverted  ``u_x_engine.edge_words[67]``
11     1,496   true      ``u_z_engine.mask[52]``
12     1,496   true      ``u_x_engine.load_defects[3]``
13     1,496   true      ``u_front_end.status_full``
14     1,496   true      ``u_residual.handoff_z[27]``
15     1,486   true      ``u_correction.u_buffer.tail_data[46]``
=====  ======  ========  =================================================

The chains hold 23,926 flops. Each chain visits its flops clock leaf by clock
leaf, so the order within a chain follows the tree and must be read from the
netlist, not assumed. The tester shifts with ``scan_en`` high at 100 MHz
(10 ns in the mode ``shift``), with ``scan_in`` and ``scan_out`` given 2 ns
outside the block. The functional ports are held by the tester during shift
and are given the same budget. A full load takes 1,497 cycles. The shift
simulation of the routed netlist passed 128 bits through every chain with no
wrong or unknown bit (``route-8``).

Power
-----

The block's supply pins are its M9 straps, 25 for ``VDD`` and 25 for ``VSS``,
1.6 um wide and 10.8 um apart, running the full height from y = 1.07 to
171.19 um. The first ``VSS`` strap has its left edge at x = 4.28 um and the
first ``VDD`` strap at x = 7.48 um. M8 carries horizontal straps at the same
width and pitch inside the block, and they are not pins. The chip's grid must
connect to the M9 straps from above, by bumps or by its own top straps.

The block's static drop was signed off with one source point for each bump,
with bumps on a 25 um grid for each rail and the ``VSS`` bumps 12.5 um east of
the ``VDD`` bumps, each point on the nearest M9 strap of its rail (77 points
for ``VDD`` and 70 for ``VSS``). The chip's bumps over each instance must be
at least that dense.

=================================  ======================  ==============
figure                             value                   run
=================================  ======================  ==============
power, ``test=workload``, TT       147.9 mW, estimate      ``signoff-8``
current at 0.70 V                  about 211 mA, estimate  from the above
static drop, ``VDD``               2.36%, estimate         ``signoff-8``
static drop, ``VSS``               2.09%, estimate         ``signoff-8``
left for the chip's grid, ``VDD``  0.64%                   of the 3%
left for the chip's grid, ``VSS``  0.91%                   of the 3%
=================================  ======================  ==============

The specification allows 3% of static drop on each rail from the bumps to the
cells. The block's drop and the chip's add, since the block's figure assumes
ideal sources at the bump points. The chip's grid and bumps may therefore drop
at most 0.64% on ``VDD`` and 0.91% on ``VSS`` at the block's M9 straps
(release 1.2). The worst drop inside the block sits at the X hand-off
register file, between the pre-decoder and the X engine, on ``VDD``, and at
the Z hand-off register file, at the east edge, on ``VSS``. Eight instances
draw about 1.7 A together at TT.

Routing and keep-outs
---------------------

Inside the block, signals route up to M7, and M8 and M9 carry only the grid.
The abstract closes every layer from M1 to M9, and the threshold implant
layers, over the whole block, so the chip routes nothing across an instance and
reaches its pins only from outside the edge. Only the M9 supply straps may be
touched from above.

* Keep the chip's cells and wires out of the block's area.
* Leave routing room outside the west edge over y = 45 to 127 um and outside
  the east edge over y = 5 to 18 um, where the pins use every second M4 track,
  and south of the pins on M5.
* Keep the chip's clock feed to ``core_clk`` short, because the block's tree
  already starts at the pin.

Hand-off views
--------------

The views are written one corner a session, so that the fast model never takes
the slow clock-to-output, and each is checked once written (``route-8``).

=======================  =================  ================================================
view                     corner             read back
=======================  =================  ================================================
``cistus.gds``           none               equal byte for byte to the flow's GDS
``cistus.lef``           none               size equal to the die, 295 pins for 295 port bits
``cistus.v``             none               links with the cell and memory libraries,
                                            118,136 cells
``cistus_ss.lib``        SS, 0.63 V, 100 C  read, clock-to-output 348.6 to 539.3 ps, ports
                                            timed against the budgets and the netlist
``cistus_ff.lib``        FF, 0.77 V, 0 C    read, clock-to-output 227.8 to 352.0 ps, every
                                            output earlier than at SS, early and late, ports
                                            timed against the budgets and the netlist
``cistus_ss.spef``       maximum RC         read on the netlist, every loaded driver
                                            annotated
``cistus_ff.spef``       minimum RC         as at SS
``cistus_func.sdc``      mode ``func``      equal to the block's constraints
``cistus_shift.sdc``     mode ``shift``     equal to the block's constraints
=======================  =================  ================================================

The kit has one set of extraction rules, which serves as maximum at SS and as
minimum at FF, so the two SPEF files hold the same parasitics.

Estimates
---------

The memories have typical Liberty views only, so every figure that rests on
them is an estimate, and the block's own timing puts a 10% derate on the
memories' delays. The estimates in this note are these:

* the block's internal setup and hold slack on paths into and out of the
  memories (part of the ``signoff-4`` figures above),
* the hold of about 1,000 memory inputs, which need 50 ps at every corner,
* the power in the section Power and the current derived from it, of which
  the memories draw 102.4 mW (``signoff-8``): their Liberty views' energy,
  mostly the clock pin's in every cycle, and 4 mW a memory that the limits
  add,
* the static drop in the section Power, which adds 4 mW to each memory's own
  power,
* the insertion delay and skew, as far as the memories' clock pin loads go.

The port figures above do not rest on the memories' views.

Open items
----------

These stand on the sign-off's list of open items and do not change the
interface:

* The block has 109,018 placed and 118,124 routed cells in 1.0 and 118,133
  in 1.1, against the requirements' estimate of about 82,000 (``route-8``,
  ``eco-2``).
* Four of the 30 drawn mutants survive, the same four in both releases. The
  other 26 are caught (87%, against a bar of 85%), among them all 20 in
  control logic, and none of the four survivors changes the ports under
  legal inputs (``signoff-4``, ``signoff-6``).
* The testbench's eleven runs took 38.9 s together in ``signoff-4`` with
  four jobs, and 46.1 s in ``signoff-5`` and 55 s in ``signoff-6`` with
  eight, against 40 s.

Release 1.0 is commit ``8e1ccd1``, and its whole sign-off run ``signoff-5``
and the run with the release bars both ended in SIGNOFF PASS on the layout of
``route-8``. Release 1.1 is commit ``1e8f79c``, and its whole sign-off run
``signoff-7`` ended in SIGNOFF PASS on the layout of ``eco-2``. Release 1.2 is
commit ``6cfd132``, and its whole sign-off run ``signoff-8`` and the run with
the release bars ``signoff-9`` ended in SIGNOFF PASS on the layout of
``dataflow-7``.
