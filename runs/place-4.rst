place-4
=======

Placement of the full design at LANE_SITES = 10, made by the CI script on a
clean clone of ``8262a52`` (RTL ``fb33bff``). Against ``place-3`` the RTL
has the layer-3 drain change (every flip written 9 cycles after its last
read), a prefix adder in MUL2 and register copies in the lanes, the
partial-sum buffer and the requantizer, so that fewer broadcast registers
drive more than 24 sinks. The flow is unchanged.

.. image:: place-4.png
   :width: 100%

From the reports::

    Outline: core 1.080 1.080 271.998 170.640, die 0 0 273.078 171.720
    Swapped 23637 flops for scan flops.
    [INFO GPL-1019] Final overflow: 0.0992
    Stitched 23637 scan flops into 16 chains.
    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    wns_ps 37.8
    tns_ps 0.0

Results
-------

Timing is at SS with ideal clocks, 5% derates, 21 ps setup uncertainty and
wires estimated from placement.

===========================  ===============  ===============
figure                       place-3          place-4
===========================  ===============  ===============
cells after synthesis        97,374           101,916
registers                    22,224           23,637
placed cells                 102,160          107,080
standard-cell area (um2)     16,856           17,719
core (um)                    267.3 x 166.9    270.9 x 169.6
SLVT share of cells          7.1%             7.3%
worst setup slack (ps)       +16.6            +37.8
total negative slack (ns)    0.0              0.0
===========================  ===============  ===============

The worst units are the lanes (+37.8 ps, a first-step flag copy into the
accumulator), the partial-sum buffer (+44.5 ps) and the requantizer
(+49.5 ps). The register copies cost about 4,900 placed cells.

The same CI run passed its other steps: sign-off of lock, design, bench
(13 of 13 items, round_cycles 1,199) and mutants (2 of 2 items), the early
checks on this DEF (SIGNOFF PARTIAL, no failure), the floorplan and scan check
and the equivalence of the placed netlist against the RTL (proved in 47 s).
The bench runs took 66 s against the 40 s guidance. Stage balance and clone
fanout were not run on this database; the figures in the open items come from
a placement of the same RTL in a separate build folder.
