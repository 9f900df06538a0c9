signoff-7
=========

The release run of 1.1: ``make signoff SIGNOFF_JOBS=8`` from a clean checkout
of commit ``1e8f79c`` with an empty build folder and an empty home folder. The
commit holds the sources of ``eco-2`` and the figures that the run with
``--record`` wrote on that layout (``signoff-6``). The target rebuilt release
1.0, checked its final DEF against ``route-8``, built release 1.1 through the
functional ECO, ran the whole sign-off of ``signoff/cistus_eco.toml`` and
then our own checks. It took 53 minutes in all::

    release 1.0: final DEF 8007f035a021a1cb33a725a2aa86bc4f1fc7801c44ba1a309e37053b2fd869cc, equal to route-8
    SIGNOFF PASS cistus_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The 1.1 final DEF was ``bb7c518d...8464``, that of ``eco-2``. Every figure
equals that of ``signoff-6`` except the bench's run time, and the record check
passed all 17 items. The lock check had nothing to compare in this checkout,
which has no locked copy beside it; ``signoff-6`` and the run with the release
bars below compared it and passed. Our own checks after it all passed, with
the figures of ``eco-2``.

First attempt
-------------

The same target on commit ``d9bbd1b`` failed the frozen check at once::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/flow/final.def

``make release-1.1`` built the 1.0 database that the ECO starts from but not
the 1.0 final DEF that the frozen check compares with, and the working
checkout had it from earlier builds. Since commit ``ecd7a97`` release 1.1
builds and checks release 1.0 first, so the DEF is there and the ECO can only
start from the layout of ``route-8``. The run was stopped and started again
on ``1e8f79c``.

Results
-------

===========  ======  ==========================================================
check        result  report line or figure
===========  ======  ==========================================================
frozen       pass    6 of 6 items with 0 changes; 9 cells added, 23 nets routed again
equiv, rtl   pass    the routed netlist equal to the synthesis of the patched RTL, and to that RTL
slack        pass    36 of 36 items; setup +25.4 ps at SS (``func``), hold +7.6 ps at FF
ir           pass    2.27% on VDD and 2.10% on VSS
power        pass    150.1 mW on ``test=workload``, ``func``, TT
bench        pass    11 runs, 55 s together with eight jobs beside it
mutants      pass    26 of 30 caught over all modules (86.7%), 20 of 20 in control logic; the four survivors of ``signoff/pending``
record       pass    17 of 17 figures within 2% of ``runs/signoff.csv``
others       pass    design, size, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, electrical, clocks, sdc, constrained, exceptions, gatesim, coverage, goals
===========  ======  ==========================================================

Release bars
------------

A second clean checkout of ``1e8f79c``, beside the locked copy of the
testbench and limits, ran ``make release-1.1`` (the same two final DEFs) and
then ``signoff run signoff/cistus_eco.toml -j 8 --release``. It took 38
minutes of sign-off and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cistus_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

