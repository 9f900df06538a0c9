grid-3
======

The grid rule as committed in ``d2a7d86``: over the height of a memory beyond
a rail's last supply column, that rail's M8 straps are added halfway between
the core grid's pairs, across the core (M8 carries no signals), and M5 straps
at 1.35 um over the memory. On the placement scripts of ``cistus48-6``, 6
threads.

Two things were tried first, at the floorplan stage alone: a second M8 strap
set in the core grid 2.2 um from the core grid's VDD straps (pdngen left it
out without a message; centred in the gap between pairs it is kept), and a
macro grid whose halo reaches the supply column (refused: a macro grid's halo
may not cover rows).

::

    eco    SS func  setup_wns_ps   -18.4 ... hold_wns_ps   23.7 ... slew 1
    eco    FF func  setup_wns_ps   189.4 ... hold_wns_ps    3.8
    VDD  Percentage drop  : 1.98 %
    VSS  Percentage drop  : 2.17 %   (cells beside it 0.89%)

VSS 2.17% at the Z register file, and the X register file 1.64% (the added
straps run across the core). This layout missed setup by 18.4 ps at 6
threads; the grid is judged on its drop, and the layouts that follow carry
the placement changes of the correction port as well.
