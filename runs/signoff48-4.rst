signoff48-4
===========

The whole sign-off of release 1.3's layout with ``--record``: a clean checkout
of ``9bd4e5e`` beside the locked copy, an empty build folder and an empty home
folder; ``make release-1.3 d48-design`` rebuilt the final DEF of
``cistus48-8`` (``d8839f2c...2811``, the checksum matched), then
``signoff run signoff/cistus48.toml -j 4 --record``, 85 minutes, exit 0. A
first try passed ``--release`` and ``--record`` together, which the command
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``, exit 2), so the record came from this run and
the release bars from ``signoff-11``. The 15 figures it wrote are committed in
``runs/signoff.csv`` (``5a3d21f``); setup slack moved by 15.6 ps against the
record of ``signoff48-3``, more than the record's 2% of the period.

::

    SIGNOFF PASS cistus48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ======  ==========================================================
check          result  report line or figure
=============  ======  ==========================================================
lock           pass    2 of 2, the limits of both levels equal to the locked copy
goals          pass    die area 40,980.6 um2 (at most 41,000)
slack          pass    setup +44.8 ps at SS (site 1, lane 1 ``mul1_carry[1]`` to ``mul2_product[15]``); hold +4.6 ps at FF (``u_requantize.wr_data[5]`` to the layer-1 bank's ``wd_in[5]``); correction outputs +189.7 ps of setup and +69.5 ps of hold at SS
clocks         pass    latency 273.7 ps, skew 39.2 ps at SS; port registers within 18.2 ps of the mean
ir             pass    1.98% on VDD, 2.17% on VSS, both at ``u_handoff.u_z_ring.u_macro`` (limit 3%)
power          pass    133.1 mW on ``test=workload``, TT; 102.4 mW of it in the memories (estimated)
bench          pass    11 runs on the ``cistus48`` cases, ``round_cycles`` 1,862; RTL simulation 54.6 s
mutants        pass    26 of 30 caught (86.7%), 20 of 20 in control logic
size           pass    79,887 synthesized cells, 87,250 placed, cell area 14,466.7 um2
electrical     pass    0 pins over slew or capacitance; every port buffered
drc            pass    the deck on 85 of 425 windows, black boxes taken as their LEF pins
others         pass    design, structure, crossings, placement, macros, grid, routing, lvs, corners, parasitics, sdc, constrained, exceptions, coverage (lines 99.93%, branches 99.83%), equiv, rtl, gatesim
=============  ======  ==========================================================
