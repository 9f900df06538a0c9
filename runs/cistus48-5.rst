cistus48-5
==========

``cistus48-4`` with the ECO stage repairing hold to 8 ps instead of 5 ps:
commit ``4581d3f``, ``make d48-final`` on 8 threads. Sign-off read hold at FF
2.4 ps under the flow on ``cistus48-3`` (+2.4 against +4.8 ps), and the
derivative aims at +5 ps in sign-off.

From ``5_eco.rpt``::

    inserted 462 resized 177 removed 0 unchanged_cells_moved 0
    router_violations 0 antenna_violations 0
    eco    SS func  setup_wns_ps    33.5 ... hold_wns_ps   25.4
    eco    FF func  setup_wns_ps   174.1 ... hold_wns_ps    7.4

=====================================  ===========  ===========
figure                                 cistus48-4   cistus48-5
=====================================  ===========  ===========
setup WNS at SS, flow (ps)             +33.5        +33.5
hold WNS at FF, flow (ps)              +4.6         +7.4
cells added by the ECO stage           261          462
router violations                      0            0
=====================================  ===========  ===========

The layout is the same as ``cistus48-4`` up to the ECO stage, so its figure
stands for both.
