grid-1
======

Trial of the grid rule: a macro grid over each memory beyond a rail's last
supply column, with M5 straps at 1.35 um (half the core grid's pitch) and
vias to its M4 rails and to M6. Working copy of ``04fe2c1`` with the trial
script, on 7 threads, the placement scripts of ``cistus48-6``.

::

    eco    SS func  setup_wns_ps    52.4 ... hold_wns_ps   24.3 ... slew 2
    eco    FF func  setup_wns_ps   194.5 ... hold_wns_ps    7.3
    VDD  Percentage drop  : 1.98 %
    VSS  Percentage drop  : 2.68 %   (cells beside it 1.15%)

The core grid's M5 and M6 straps stop at the macro grid's area, so the
register file's straps reach the core grid through M6 and M7 alone. VSS went
from 2.88% to 2.68%: the part above the register file fell from 1.75% to
1.53%, the part between the column and the register file did not move. Not
enough for 2.5%.
