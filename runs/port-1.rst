port-1
======

Trial for the correction port: the registers that drive the port's outputs
kept, for global placement, in a strip along the east edge 7 um deep, from
the core's bottom edge to the Z hand-off. Working copy of ``04fe2c1``
(grid of ``cistus48-6``), 8 threads.

::

    eco    SS func  setup_wns_ps    36.7 ... hold_wns_ps   21.7
    eco    FF func  setup_wns_ps   180.8 ... hold_wns_ps    6.9
    correction_port: cor_data      128     9.66    31.44        8
    correction_port: cor_ready       1    24.28    24.28        1
    correction_port: cor_valid       1    28.05    28.05        1

The registers came within 5 to 16 um of their pins, but the port's output
buffers, which the flow makes after the region is drawn, stood 21 to 31 um
away, beyond their registers: 10 of 130 drivers beyond 20 um (15 in
``cistus48-6``).
