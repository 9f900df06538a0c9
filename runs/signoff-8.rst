signoff-8
=========

The whole sign-off of release 1.2: ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit ``5c485ce`` with an empty build folder and an
empty home folder. The target rebuilt release 1.0 to the final DEF of
``route-8`` (``8007f035...69cc``) and release 1.1 to that of ``eco-2``
(``bb7c518d...8464``), built release 1.2 to the final DEF of ``dataflow-7``
(``9ea806da...d955``), ran the whole sign-off of
``signoff/cistus_dataflow.toml`` with ``--record`` and then our own checks.
The sign-off took 80 minutes on four jobs, with a CI run beside it for 38 of
them::

    SIGNOFF PASS cistus_dataflow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock had nothing to compare in this checkout, which has no locked copy
beside it, and the record check had no figures of this configuration to
compare; it wrote the 15 figures of ``cistus_dataflow`` to
``runs/signoff.csv``. The run with the release bars compares both.

Results
-------

===========  ======  ==========================================================
check        result  report line or figure
===========  ======  ==========================================================
frozen       pass    ports, pins, pin order and outline: 0 changes against the 1.1 final DEF; 12,156 cells added, 17,444 removed, 100,689 moved, 127,700 nets routed again
equiv, rtl   pass    the routed netlist equal to the synthesis of the 1.1 RTL, and to that RTL (``scan_en`` = 0)
slack        pass    setup +37.2 ps at SS (``func``, site 2 ``op_step[1]`` to site 3 ``op_digits[4][3]``), hold +2.5 ps at FF (site 9 to site 6 ``op_digits``); correction outputs +111.4 ps of setup at SS
ir           pass    2.36% on VDD at the X hand-off ring, 2.09% on VSS at the Z hand-off ring (limit 3%)
power        pass    147.9 mW on ``test=workload``, ``func``, TT; 102.4 mW of it in the memories
gatesim      pass    22 of 22 items, the bench on the routed netlist
bench        pass    11 runs, 57 s beside the other checks
mutants      pass    26 of 30 caught (86.7%), 20 of 20 in control logic; the four survivors of ``signoff/pending``
others       pass    design, size, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, electrical, clocks, sdc, constrained, exceptions, coverage, goals
===========  ======  ==========================================================

Against ``signoff-6`` (release 1.1): setup +37.2 against +25.4 ps, hold +2.5
against +7.6 ps, power 147.9 against 150.1 mW, IR drop 2.36% and 2.09%
against 2.27% and 2.10%, cell area 18,453 against 18,965 um2, wire length
945.6 against 962.0 mm.

Our own checks
--------------

Every check of our own passed after it, and the target ended with exit 0
(100 minutes in all, from an empty build folder):

* floorplan and scan check on the 1.2 floorplan and placement, the turned
  roots included; stage balance 95.0 ps, clone fanout 24, SLVT 14.3%;
* clock tree 332.5 ps of insertion and 51.0 ps of skew at SS; routed-design
  gate: no router violation, setup +31.7 ps at SS and hold +3.9 ps at FF;
* four-state reset, lane latency (8 cycles), clock-gate activity, unit benches,
  the sustained-arrival runs, memory activity (no access while idle);
* the scan shift through all 16 chains of the routed 1.2 netlist, stitched
  again for its placement;
* the views, each read back (mean register arrival 295.3 ps at SS and
  200.8 ps at FF);
* unit regions (99.3, 99.6 and 99.9%) and hold cells (1,222), each with its
  listed miss (``region_distances``, ``hold_cells_setup``).

Release bars
------------

A second clean checkout of ``46ac96a``, beside the locked copy of the
testbench and limits, ran ``make release-1.2`` (the same three final DEFs)
and then ``signoff run signoff/cistus_dataflow.toml -j 4 --release``. It took
68 minutes of sign-off and ended::

    PASS  lock         2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cistus_dataflow: run once with --record, and commit it
    SIGNOFF FAIL cistus_dataflow (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, the lock among them, and the run's figures equal
those of the run above. The record failed because the rows that the run above
wrote were committed only after ``46ac96a``, in ``6cfd132``, which is
therefore the release commit. The release bars were run again on a clean
checkout of ``6cfd132`` and passed, 30 checks with the lock and the record
(``signoff-9``).
