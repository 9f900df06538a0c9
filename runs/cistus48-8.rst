cistus48-8
==========

The layout of release 1.3: commit ``f366098`` (tag ``v1.3`` on ``9bd4e5e``,
which adds the release target and records), ``make d48-final`` on 8 threads,
about 5 minutes from the floorplan to GDS. Final DEF SHA-256
``d8839f2cbcabd83b7337b103f46412564cf3ff688b63b9a41770ba4f5dbe2811``, equal
to ``port-4``'s; ``make release-1.3`` compares it.

.. image:: cistus48-8.png
   :width: 100%

The figure is the final layout of ``cistus48-8``, cells and macros with the
M9 supply straps.

What changed against ``cistus48-6``
-----------------------------------

- Grid (``flow/power_grid_cistus48.tcl``): over the height of the Z hand-off
  register file and of the two history memories, which lie beyond the last
  VSS supply column, VSS M8 straps between the core grid's pairs (3 and 4 and
  4 straps), and M5 straps at 1.35 um over those three memories. The supply
  points are those of ``cistus48-6`` (``signoff/power_sources_cistus48.toml``
  unchanged).
- Correction port (``flow/regions_release_cistus48.tcl``): after global
  placement, each output buffer and the register behind it set down at its
  pin.
- Outline, pins, macros, regions and the other settings unchanged.

Results
-------

From ``5_eco.rpt``, our own checks (``make own-checks views LEVEL=cistus48``)
and the sign-off's power and IR checks (``ir48-2``)::

    both corners, 5_route.odb: setup_wns_ps 33.7 setup_tns_ps 0.0 hold_wns_ps -20.8
    eco    SS func  setup_wns_ps    35.8 ... hold_wns_ps   23.7
    eco    FF func  setup_wns_ps   184.1 ... hold_wns_ps    7.7
    router_violations 0 antenna_violations 0

=========================================  ===============  ===============
figure                                     cistus48-6       cistus48-8
=========================================  ===============  ===============
setup WNS at SS, flow (ps)                 +21.7            +35.8
hold WNS at FF, flow (ps)                  +7.1             +7.7
IR drop VDD, VSS (sign-off check)          2.16%, 2.88%     1.98%, 2.17%
worst IR instance                          Z hand-off       Z hand-off
hold cells (area, um2)                     877 (61.2)       1,025 (72.6)
hold cells on paths under 50 ps of setup   2                2
correction drivers beyond 20 um            15 (max 31.6)    1 (cor_ready, 25.4)
correction output drivers, farthest        31.6 um          3.8 um
state registers, farthest                  37.6 um          37.5 um
root address registers, farthest (X, Z)    105.3, 104.5 um  105.3, 105.8 um
clock tree insertion, skew (own report)    288.0, 40.7 ps   303.1, 51.2 ps
stretches without rows                     0 um2            0 um2
=========================================  ===============  ===============

Stage balance 89.4 ps, clone fanout 24, SLVT 11.0%, lane latency 8 cycles,
views each naming ``cistus48`` and read back (ports at SS: worst setup
``cor_ready`` +61.3 ps, at FF worst hold ``syn_data[108]`` +8.1 ps).
