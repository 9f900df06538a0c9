ir48-2
======

The sign-off's power and IR checks on the layout of ``cistus48-8`` (release
1.3), ``signoff run signoff/cistus48.toml --only power,ir`` on commit
``f366098``; maps by ``scripts/ir_map.py`` as in ``ir48-1``.

.. image:: ir48-2-vss.png
   :width: 100%

VSS, from ``ir48-2``. The VDD map is ``ir48-2-vdd.png``.

::

    figures: power_mw=133.13
    VDD  Percentage drop  : 1.98 %   worst u_handoff.u_z_ring.u_macro
    VSS  Percentage drop  : 2.17 %   worst u_handoff.u_z_ring.u_macro

=================================  ==========  ==========
VSS drop                           ``ir48-1``  ``ir48-2``
=================================  ==========  ==========
Z hand-off register file           2.88%       2.17%
cells beside it                    1.10-1.14%  0.88%
X hand-off register file           1.87%       1.64%
=================================  ==========  ==========

VDD: 2.16% to 1.98% at the Z hand-off register file. Both rails are within
the 2.5% aimed at and the specification's 3%. The memories' power is the
sign-off's estimate (Liberty and ``power.macro_mw``).
