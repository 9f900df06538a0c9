signoff48-1
===========

The first whole sign-off of the derivative, however dirty: ``signoff run
signoff/cistus48.toml -j 4`` on the layout of ``cistus48-3`` (commit
``6d8972d``), with the top-level testbench not yet generic. It took 25
minutes::

    SIGNOFF FAIL cistus48 (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record

Every failure but the record came from the testbench, which still
instantiated ``cistus``::

    error run: the bench does not build: %Error-MODMISSING: tb/cistus_tb.sv:48:3:
    Cannot find file containing module: 'cistus'

Power and IR drop need the bench's workload activity, and the goal on
``round_cycles`` needs its figure. The record check had no figures of
``cistus48`` in ``runs/signoff.csv``.

The layout passed every check that it reaches:

===========  ======  ==========================================================
check        result  figure
===========  ======  ==========================================================
slack        pass    setup +38.3 ps at SS, hold +2.4 ps at FF (flow: +31.4 and +4.8 ps)
clocks       pass    latency 273.5 ps, skew 29.2 ps
drc, lvs     pass    0 violations; the GDS traced to the cells' pins
equiv, rtl   pass    the routed netlist equal to the synthesis and to the RTL (``scan_en`` = 0)
size         pass    79,887 synthesized cells against 101,700; 86,864 placed
others       pass    lock, design, structure, crossings, placement, macros, grid, routing, corners, parasitics, electrical, sdc, constrained, exceptions
===========  ======  ==========================================================

Hold at FF read 2.4 ps under the flow's figure, below the +5 ps that the
derivative aims at, so the ECO stage now repairs hold to 8 ps
(``cistus48-5``).
