route-1
=======

The first run past placement, on the committed tree at ``b79d9a8`` with the
first clock tree and routing stages added, stopped in global routing before a
single net was routed::

    [ERROR DRT-0073] No access point for u_z_engine.u_root_store.u_macro/rd_out[0]
    (fakeram7_2048x39). 184 pins have none (... addr_in[0] E: 1, addr_in[0] W: 1, ...)

Cause
-----

Every signal pin of the root memory is a 24 nm square on M4 at the macro's
edge, and the macro's M4 obstruction covers the whole macro, pins included.
The router can enter such a pin only along an M4 track from outside the edge.
The plan turned both roots by 90 degrees to lay them along the north and south
edges, which puts their pins on the long horizontal edges, where an M4 track
runs along the edge instead of into it. A second try moved each root by a few
nanometres so that every pin centre sat on an M4 and M5 track crossing (X root
by -6 and -22 database units, Z root by -38 and +22). All 184 pins were then on
the crossings and the error was the same, since a via from M5 needs M4
enclosure inside the obstruction.

Fix
---

The roots now stand upright, back to back in the middle of the east part, the
X root facing west and the Z root facing east. The core has grown with the
design to 169.6 um, so the 166.6 um roots fit with 3 um to spare. The floorplan
note describes the new east part, and the floorplan check holds the roots to
it. The next run (``route-2``) routed with no router violation.
