signoff48-2
===========

The whole sign-off of ``cistus48-5`` with the generic testbench: ``signoff
run signoff/cistus48.toml -j 4`` in the working tree at ``4581d3f`` with the
testbench merged, 66 minutes::

    SIGNOFF FAIL cistus48 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only because ``runs/signoff.csv`` had no row for
``cistus48`` yet; a run with ``--record`` writes it (``signoff48-3``).

===========  ======  ==========================================================
check        result  figure
===========  ======  ==========================================================
slack        pass    setup +37.7 ps at SS (lane ``mul2_product`` to ``acc_value``), hold +5.9 ps at FF (X engine ``walk_entry`` to the root's ``wd_in``); correction outputs +76.0 ps of setup and +68.7 ps of hold at SS
bench        pass    11 runs, ``round_cycles`` 1,862 (goal at most 2,100)
gatesim      pass    22 of 22 items
mutants      pass    the four survivors of ``cistus``
power        pass    133.0 mW on ``test=workload``, TT; 102.4 mW of it in the memories
ir           pass    2.16% on VDD and 2.89% on VSS at the Z hand-off register file (limit 3%)
clocks       pass    latency 277.0 ps, skew 34.3 ps, port registers within 14.1 ps of the mean
others       pass    lock, design, size, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions, coverage, equiv, rtl, goals
===========  ======  ==========================================================

The IR drop on VSS sits 0.11% under the limit, at the Z hand-off register
file, which ``cistus48-4`` moved to the east edge beside the Z edge store.
