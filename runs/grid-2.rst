grid-2
======

Trial: ``grid-1`` with M6 straps at 1.35 um in the macro grid too, and vias
from them to M7. Working copy of ``04fe2c1`` with the trial script, on 7
threads.

::

    eco    SS func  setup_wns_ps    34.4 ... hold_wns_ps   24.0
    eco    FF func  setup_wns_ps   183.4 ... hold_wns_ps    7.4
    VDD  Percentage drop  : 1.89 %
    VSS  Percentage drop  : 2.70 %   (cells beside it 0.95%)

No better than ``grid-1`` on VSS. The denser straps over the memory do not
reach the cause, which lies between the supply column and the memory.
