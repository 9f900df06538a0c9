port-3
======

Output buffers set down at their pins after global placement, without the
strip. Working copy of ``ff62f29`` with the trial script and the grid rule,
7 threads.

::

    eco    SS func  setup_wns_ps    34.1 ... hold_wns_ps   24.2
    eco    FF func  setup_wns_ps   190.4 ... hold_wns_ps    5.7
    correction_port: cor_data      128     2.23    26.32        6
    correction_port: cor_ready       1    26.12    26.12        1

Region distances as in ``cistus48-6``. With the registers left up to 29 um
away, the repair after the tree put buffers between them and their pins again:
6 output drivers at 20.5 to 26.3 um.
