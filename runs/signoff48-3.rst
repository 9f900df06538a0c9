signoff48-3
===========

The whole sign-off of the derivative: ``make signoff LEVEL=cistus48
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``9d0f3d9`` beside
the locked copy, with an empty build folder and an empty home folder. The
target built the RTL copy, its synthesis and the layout of ``cistus48-6``
(final DEF ``41692e02...d79e``, the same as the working tree's), the design
description, and ran the whole sign-off of ``signoff/cistus48.toml`` on four
jobs with ``--record``, then our own checks. The target took 89 minutes in
all and ended with exit 0, with a CI run beside it for 28 of them::

    SIGNOFF PASS cistus48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had no figures of ``cistus48`` to compare; the run wrote its
15 figures to ``runs/signoff.csv``.

===========  ======  ==========================================================
check        result  report line or figure
===========  ======  ==========================================================
lock         pass    2 of 2, the limits of both levels equal to the locked copy
slack        pass    setup +29.2 ps at SS (site 0 ``op_step[3]`` to site 1 ``op_digits[7][6]``), hold +5.5 ps at FF (``u_events.next_events`` to ``newest``); correction outputs +106.2 ps of setup and +71.6 ps of hold at SS
clocks       pass    latency 265.7 ps, skew 24.8 ps at SS; port registers within 11.1 ps of the mean
ir           pass    2.16% on VDD, 2.88% on VSS, at the Z hand-off register file (limit 3%)
power        pass    133.1 mW on ``test=workload``, TT; 102.4 mW of it in the memories (estimated)
bench        pass    11 runs on the ``cistus48`` cases, ``round_cycles`` 1,862 (goal at most 2,100)
gatesim      pass    the bench on the synthesized and the routed netlist
mutants      pass    26 of 30 caught (86.7%), 20 of 20 in control logic; the four survivors of ``cistus``
size         pass    79,887 synthesized cells (limit 101,700, times 1.5), 86,429 placed
others       pass    design, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, electrical, clocks, sdc, constrained, exceptions, coverage, equiv, rtl, goals
===========  ======  ==========================================================

Our own checks ran after it in the same target and passed, each listed miss
under its ``cistus48_`` key in ``signoff/pending``: floorplan and scan check,
stage balance 88.1 ps, clone fanout 24, SLVT 8.2%, clock tree 288.0 ps and
40.7 ps, the routed-design gate, four-state reset, reset phase, lane latency
8 cycles, clock-gate activity, scan shift, unit benches, the engine deadline
at 1.5 us, the views, memory activity, regions (100.0% each, distances
listed), hold cells (877, 2 listed), correction port (15 drivers listed) and
rows (0 um2 without rows).
