port-2
======

``port-1`` with each output buffer set down at its pin after global
placement, for detailed placement to legalize. Same working copy, 8 threads.

::

    eco    SS func  setup_wns_ps    37.2 ... hold_wns_ps   24.6
    eco    FF func  setup_wns_ps   182.1 ... hold_wns_ps    8.0
    correction_port: cor_data      128     1.82     4.33        0
    correction_port: cor_ready       1    24.55    24.55        1
    correction_port: cor_valid       1     2.67     2.67        0

Every output driver within 4.4 um. But the region report found the X
engine's registers drawn north, its state registers 101 um from the root's
address pins (37.6 um in ``cistus48-6``). Committed in ``f13411e`` and built
with the new grid as ``cistus48-7``, which showed the same.
