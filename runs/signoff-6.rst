signoff-6
=========

The whole sign-off of the release 1.1 layout (``eco-2``) with ``--record``:
``signoff run signoff/cistus_eco.toml -j 8 --record`` in the main checkout at
commit ``60fb485``, whose configuration, patch and ECO script are the ones
released. Our own checks ran on the same layout afterwards, with
``make own-checks``. The run took 43 minutes and ended::

    SIGNOFF PASS cistus_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the 15 figures of ``cistus_eco`` into ``runs/signoff.csv``.

Results
-------

===========  ======  ==========================================================
check        result  report line or figure
===========  ======  ==========================================================
frozen       pass    6 of 6 items with 0 changes; 9 cells added, 0 removed, resized or moved, 23 nets routed again
equiv        pass    the routed netlist equal to the synthesis of the patched RTL
rtl          pass    the routed netlist equal to the patched RTL
slack        pass    36 of 36 items; setup +25.4 ps at SS (``func``), hold +7.6 ps at FF
clocks       pass    port skew 19.2 ps at SS (at most 35.7), clock slew 40.0 ps at TT
ir           pass    2.27% on VDD and 2.10% on VSS at ``u_handoff.u_z_ring.u_macro``
power        pass    150.1 mW on ``test=workload``, ``func``, TT
drc          pass    0 wires or cells differ between GDS and database; the deck's markers lie only in rules that stock blocks break
gatesim      pass    11 runs on the synthesized and the final netlist, from three random starts and all ones
coverage     pass    99.9% of lines (1,525 of 1,526) and 99.8% of branches (597 of 598)
bench        pass    11 runs, 55 s together with the other checks running beside it
mutants      pass    26 of 30 caught over all modules (86.7%), 20 of 20 in control logic
goals        pass    1,196 round cycles (at most 1,400), die 47,273 um2 (at most 47,300)
others       pass    lock, design, size, structure, crossings, placement, macros, grid, routing, lvs, corners, parasitics, electrical, sdc, constrained, exceptions
===========  ======  ==========================================================

The four surviving mutants are the four of release 1.0 (``signoff/pending``),
now drawn from the patched copy of the RTL. The bench's run time is over the
40 s that the sign-off asks for, as in 1.0, and stays an open item.

Power
-----

The power check's instance table gives the block on the workload at TT. The
1.0 column comes from the power check alone on the 1.0 layout,
``signoff run signoff/cistus.toml --only power`` at commit ``4cc22bb``, which
also gave 150.14 mW.

=================================  ==========  ==========
figure                             1.0         1.1
=================================  ==========  ==========
all instances                      102.14 mW   102.14 mW
12 memories, from their Liberty    54.38 mW    54.38 mW
standard cells                     47.77 mW    47.77 mW
X edge store                       3.915 mW    3.915 mW
Z edge store                       3.900 mW    3.900 mW
the nine cells of the ECO          none        0.46 uW
4 mW a memory from the limits      48 mW       48 mW
total                              150.14 mW   150.14 mW
=================================  ==========  ==========

The memories draw about 102 mW of the 150.1 mW (54.4 mW from their Liberty
views and 48 mW that the limits add), and the cells about 48 mW. Of each edge
store's 3.9 mW, 3.77 mW is internal power, the clock pin's energy, which the
memories' Liberty views charge in every cycle whatever the enable, and a
little more is charged on ``ce_in``. The figure is therefore what the models
count and does not move with the enable; the reads saved (``activity-1``) are
the real measure of the change.
