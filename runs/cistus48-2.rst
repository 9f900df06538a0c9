cistus48-2
==========

The derivative on the floorplan of release 1.2 with upright roots: commit
``f13ecc5``, ``make d48-final`` on 8 threads, 4 minutes from the floorplan to
GDS.

.. image:: cistus48-2.png
   :width: 100%

The figure is the placed layout.

Changes against ``cistus48-1``
------------------------------

* The outline stage takes the tallest macro's height in whole rows where the
  1.6:1 height is lower, and keeps 63%: 618 rows by 4,450 sites, a core of
  240.300 by 166.860 um (1.44:1), frozen for the derivative.
* The macros are placed by the script of release 1.2 from the east edge, with
  16.2 um engine bands.
* The pins are placed after global placement, within the sides of ``cistus``.
* The scan chains' trace after the tree follows a link through the reset
  tree, which repair had buffered 25 cells deep; the trace stopped at 16
  before and the tree stage failed (``scan_restitch: no scan source``).

Results
-------

From the ECO stage's report (``5_eco.rpt``)::

    both corners, 5_route.odb: setup_wns_ps 34.6 ... hold_wns_ps -24.4 hold_tns_ps -1708.4
    inserted 491 resized 86 removed 0 unchanged_cells_moved 0
    router_violations 0 antenna_violations 0
    eco    SS func  setup_wns_ps    36.9 ... hold_wns_ps   22.6
    eco    FF func  setup_wns_ps   185.1 ... hold_wns_ps    4.2

The roots' pins were reached and the router left no violation. The pins of
this placement became ``flow/cistus48_pins.def``.
