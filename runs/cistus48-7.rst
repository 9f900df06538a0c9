cistus48-7
==========

Commit ``f13411e``: the grid rule of ``grid-3`` and the strip and buffers of
``port-2``, on 8 threads, then the sign-off's power and IR checks on it
(``--only power,ir``). Final DEF ``5fd2855e...c476``; not kept.

::

    eco    SS func  setup_wns_ps    40.1 ... hold_wns_ps   24.1
    eco    FF func  setup_wns_ps   192.4 ... hold_wns_ps    8.1
    hold_cells: found 836, setup slack below 50 ps through 0 hold cells
    correction_port: cor_data 128 within 4.02 um; cor_ready 24.01 um
    VDD 1.98 %, VSS 2.17 % (Z hand-off register file)
    FAIL x_engine root_store: 5 of 5 state registers farther than 50.0 um, farthest 104.25 um
    FAIL x_engine root_store: 132 of 139 address registers farther than 50.0 um, farthest 169.53 um

The strip drew the engines' registers away from their memories: the X
engine's state registers 104 um from the root's address pins and its root
address registers up to 169.5 um, against 37.6 and 105.3 um in
``cistus48-6``. Dropped.
