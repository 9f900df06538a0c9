cistus48-1
==========

The derivative's first layout, on the floorplan that its plan gave it: commit
``b64b6b2``, ``make d48-floorplan d48-place d48-route`` on 8 threads.

.. image:: cistus48-1.png
   :width: 100%

The figure is the placed layout, cells and macros with the M9 supply straps.

Floorplan
---------

The outline rule (1.6:1 at 63%) gave a core of 586 rows by 4,693 sites,
253.422 by 158.220 um, lower than a root memory (166.6 um). Both roots lay
turned along the north and south edges of the east part, pins facing inward
and address pins at the east end (R270 and MXR90, found by the script from
the pin positions), with each engine's band, 16 um deep, between the root and
a row of its turned edge store and hand-off ring. A grid for the turned macros
joined their M4 rails, which then run north to south, to the M6 straps; the
floorplan's grid check found 1,736 vias of each rail over each root.

Placement reached +31.3 ps at SS after repair, with the regions holding 9,314
and 8,784 cells in the engine bands.

Failure
-------

Global routing stopped before a net was routed::

    [ERROR DRT-0073] No access point for u_z_engine.u_root_store.u_macro/rd_out[0]
    (fakeram7_2048x39). 870 pins have none (... addr_in[0] E: 1, addr_in[0] FW: 1, ...)

The turned macros' pin centres lay off the tracks, since the placer snaps a
macro to the tracks in the upright orientations only. With every turned macro
moved by less than a pitch so that each pin centre sat on a crossing of the M4
and M5 tracks, the hand-off register files were reached (their M4 obstruction
stops 0.1 um short of the pins), but 462 pins still had no access point: every
signal pin of both roots (184) and both edge stores (278). Those pins are
24 nm squares under an M4 obstruction that covers the whole macro, so the
router can enter them only along an M4 track from outside the edge, and a
via from M5 needs M4 enclosure inside the obstruction. Vias kept inside the
pins (the pin access option for M4) found none either, and lost the
register files too. This is finding L2 of the design review and run
``route-1`` of release 1.0 again.

What followed
-------------

The roots stand upright in ``cistus48-2``, which needs a core at least as tall
as a root. The floorplan note, section Derivative cistus48, gives the new
outline rule and the outline.
