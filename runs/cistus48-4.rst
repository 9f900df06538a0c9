cistus48-4
==========

Rows in every stretch of the core: commit ``eb2678a``, built in a folder of
its own while ``signoff48-1`` read the layout of ``cistus48-3``.

.. image:: cistus48-4.png
   :width: 100%

Changes against ``cistus48-3``
------------------------------

* The Z column stands against the east edge. The 4 um that release 1.2 keeps
  there serves the correction pins' vias, but the pins lie 5 to 18 um above
  the south edge, under the column, which stands 20 um up.
* The Z hand-off ring stands flush with the east edge, so the 8.4 um beside it
  joins the band's rows.
* The pins were placed again from the first placement of this floorplan
  (``make d48-pins``).

The figure has no black stretch left outside the macros' halos.

Results
-------

From ``5_eco.rpt``::

    both corners, 5_route.odb: setup_wns_ps -2.9 setup_tns_ps -2.9 hold_wns_ps -15.3
    inserted 261 resized 170 removed 0 unchanged_cells_moved 0
    router_violations 0 antenna_violations 0
    eco    SS func  setup_wns_ps    33.5 ... hold_wns_ps   23.7
    eco    FF func  setup_wns_ps   177.7 ... hold_wns_ps    4.6

Global routing ended with 4 units of overflow on M2, M4 and M6, the tightest
spot at (205.2, 28.5) um, in the Z band beside the correction port's
registers, at 122% of what detailed routing can fill. Detailed routing left no
violation.
