signoff-11
==========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``, both levels, from a
clean checkout of the release commit ``5a3d21f`` (tag ``v1.3``) beside the
locked copy, with empty build and home folders; 6,702 s (112 minutes), exit
0. It rebuilt releases 1.0, 1.1 and 1.2 to the final DEFs of ``route-8``,
``eco-2`` and ``dataflow-7`` and release 1.3 to that of ``cistus48-8``
(``d8839f2c...2811``), ran ``signoff run`` with the release bars on each
level, then our own checks of each, all of which passed with their listed
misses. For ``cistus48`` the sign-off step is ``signoff run
signoff/cistus48.toml -j 8 --release``.

::

    SIGNOFF PASS cistus_dataflow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cistus48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed on both levels (17 of 17 items each): the figures
equal those of ``signoff-8`` (release 1.2) and ``signoff48-4`` (release 1.3).

=====================================  ==================  ==================
figure                                 cistus (1.2)        cistus48 (1.3)
=====================================  ==================  ==================
setup slack, SS                        +37.2 ps            +44.8 ps
hold slack, FF                         +2.5 ps             +4.6 ps
clock latency, skew (SS)               297.2 ps, 54.0 ps   273.7 ps, 39.2 ps
IR drop VDD, VSS                       2.36%, 2.09%        1.98%, 2.17%
power (memories)                       147.9 mW (102.4)    133.1 mW (102.4)
placed cells                           112,845             87,250
synthesized cells                      101,714             79,887
die area                               47,273.0 um2        40,980.6 um2
round cycles                           1,196               1,862
RTL simulation of the bench            68.0 s              45.1 s
=====================================  ==================  ==================

Our own checks of ``cistus48`` in this run: stage balance 89.4 ps, clone
fanout 24, SLVT 11.0%, insertion 303.1 ps and skew 51.2 ps, lane latency
8 cycles, 1,025 hold cells with 2 under 50 ps of setup, the 128 data outputs
within 3.82 um of their pins and ``cor_ready``'s buffer at 25.42 um, no
stretch without rows, views each naming ``cistus48``.
