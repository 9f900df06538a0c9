cistus48-3
==========

``cistus48-2`` with its pins fixed: commit ``58a7cfb``, ``make d48-final`` on 8
threads. Every signal pin is read from ``flow/cistus48_pins.def`` and fixed,
so placement no longer moves them.

.. image:: cistus48-3.png
   :width: 100%

The figure is the final layout. The black stretches east of the Z column are
core without rows: 4 um beside the edge store, kept free as in release 1.2,
and 12.4 um beside the hand-off ring, which is half as wide as the edge store
and stood flush with the band. Rows there are too short for a tap.

Results
-------

=====================================  ===========  ===========
figure                                 cistus48-2   cistus48-3
=====================================  ===========  ===========
setup WNS at SS, flow (ps)             +36.9        +31.4
hold WNS at FF, flow (ps)              +4.2         +4.8
cells added by the ECO stage           491          326
router violations                      0            0
=====================================  ===========  ===========

The whole sign-off ran on this layout (``signoff48-1``): setup +38.3 ps at SS
and hold +2.4 ps at FF, 2.4 ps under the flow's figure.
