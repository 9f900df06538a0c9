ir48-1
======

The sign-off's power and IR checks on the layout of ``cistus48-6`` (final DEF
``41692e02...d79e``), to find the cause of the 2.88% VSS drop at the Z
hand-off register file: ``signoff run signoff/cistus48.toml --only power,ir``
on commit ``58cacf3`` (the layout of ``cistus48-6`` unchanged). The maps are
drawn by ``scripts/ir_map.py`` from the check's per-terminal voltage files,
red at 3% of the 0.7 V supply, white crosses at the rail's supply points.

.. image:: ir48-1-vss.png
   :width: 100%

VSS, from ``ir48-1``. The VDD map is ``ir48-1-vdd.png``.

::

    PASS  power        3 of 3 items passed
    figures: power_mw=133.09
    VDD  Percentage drop  : 2.16 %
    VSS  worst 2.88% at u_handoff.u_z_ring.u_macro (237.20, 35.16)

Reading
-------

- The sign-off gives the register file 11.7 mW (16.7 mA) in 8.36 x 28 um.
  Both hand-off register files are the worst on both rails: VSS 2.88% (Z)
  and 1.87% (X), VDD 2.16% and 1.85%.
- The cells beside the X register file sit at 0.41% on VSS, those beside the
  Z register file at 1.10 to 1.14%: the grid around the Z register file is
  0.7% lower, and the drop climbs from 0.34% at x = 208 um to 1.13% at
  x = 231 um along its height.
- The VSS supply points stand in columns 25 um apart (12.5 um east of VDD's);
  the last VSS column is at x = 226.1 um (fed to the M9 strap at 221.08 um),
  and the register file stands at 233.0 to 241.4 um, wholly beyond it. VDD's
  last column, at 238.6 um (strap 235.08 um), crosses it.
- Between the cells beside it and its pins, 1.75% (Z) and 1.46% (X): the
  straps and vias above the register file. The core grid crosses it with one
  via to each M4 rail every 2.7 um.

Cause: the register file lies beyond the last VSS column, so its current runs
sideways through the grid to that column, over the three VSS M8 straps in its
height, before it reaches the straps above it.
