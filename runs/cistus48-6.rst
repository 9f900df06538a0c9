cistus48-6
==========

The derivative's layout of record: ``cistus48-5`` with the soft keep-outs
along the pin edges drawn again after the Z hand-off ring moves to the east
edge. Commit ``9d0f3d9``, ``make d48-final`` on 8 threads, 3 minutes from the
floorplan to GDS. A clean checkout of that commit rebuilt the same final DEF
(SHA-256 ``41692e02...d79e``) in ``signoff48-3``.

.. image:: cistus48-6.png
   :width: 100%

The figure is the final layout, cells and macros with the M9 supply straps.

Cause
-----

The floorplan check failed on ``cistus48-5``::

    FAIL keep-out beside the pins of u_handoff.u_z_ring.u_macro

The macro script of release 1.2 draws the keep-outs before the derivative's
script moves the Z hand-off ring, so its keep-out stayed at the old place,
8.4 um west of its pins. The derivative's script now removes the soft
keep-outs and draws them again once every macro stands where it stays.

Results
-------

From ``5_eco.rpt`` and our own checks (``make ... LEVEL=cistus48``)::

    both corners, 5_route.odb: setup_wns_ps -45.0 setup_tns_ps -65.4 hold_wns_ps -16.8
    inserted 604 resized 185 removed 0 unchanged_cells_moved 0
    router_violations 0 antenna_violations 0
    eco    SS func  setup_wns_ps    21.7 ... hold_wns_ps   24.1
    eco    FF func  setup_wns_ps   192.8 ... hold_wns_ps    7.1

=========================================  ===========  ===========
figure                                     cistus48-5   cistus48-6
=========================================  ===========  ===========
setup WNS at SS, flow (ps)                 +33.5        +21.7
hold WNS at FF, flow (ps)                  +7.4         +7.1
hold cells (area, um2)                     2,112        877 (61.2)
hold cells on paths under 50 ps of setup   21           2
registers in their regions (pre, X, Z)     99.9, 99.4,  100.0 each
                                           100.0%
root address registers, farthest (X, Z)    108.0, 125.7 105.3, 104.5 um
correction drivers beyond 20 um            20           15
stretches without rows                     0 um2        0 um2
floorplan check                            fail         pass
=========================================  ===========  ===========

Clock tree 288.0 ps of insertion and 40.7 ps of skew, stage balance 88.1 ps,
clone fanout 24, SLVT 8.2%, scan shift through 16 chains, equivalence exit 0,
views each naming ``cistus48`` and read back (CI on a clean checkout of
``fb803a3``).

The flow's setup slack moved by 11.8 ps with a keep-out beside one register
file. Sign-off reads +29.2 ps at SS on this layout, on an operand path from
site 0's ``op_step`` to site 1's ``op_digits`` (``signoff48-3``).
