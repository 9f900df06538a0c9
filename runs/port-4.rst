port-4
======

After global placement, each output buffer of the correction port set down
at its pin and the register behind it just west of it. Working copy of
``ff62f29`` with the script committed in ``f366098``, 7 threads. Its final
DEF is byte for byte that of ``cistus48-8`` (8 threads), ``d8839f2c...2811``.

::

    eco    SS func  setup_wns_ps    35.8 ... hold_wns_ps   23.7
    eco    FF func  setup_wns_ps   184.1 ... hold_wns_ps    7.7
    correction_port: cor_data      128     2.10     3.82        0
    correction_port: cor_ready       1    25.42    25.42        1
    correction_port: cor_valid       1     3.67     3.67        0

Every output driver within 3.9 um and the region distances of ``cistus48-6``.
