signoff-5
=========

The release run: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a clean
checkout of commit ``8e1ccd1`` with an empty build folder and an empty home
folder. The commit holds the sources of ``route-8`` and the figures that the
run with ``--record`` wrote on that layout (``signoff-4``). The flow gave the
final DEF of ``route-8`` byte for byte. The target took 51 minutes in all,
and the sign-off ended::

    SIGNOFF PASS cistus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``signoff-4`` except the bench's run time, and
the record check passed all 17 items. Our own checks after it all passed,
with the figures of ``signoff-4``.

The run with the release bars, ``signoff run signoff/cistus.toml -j 8
--release``, on the same checkout and build folder, is recorded below.

Results
-------

===========  ======  ==========================================================
check        result  report line or figure
===========  ======  ==========================================================
slack        pass    36 of 36 items; setup +26.5 ps at SS (``func``), hold +7.9 ps at FF
clocks       pass    port skew 19.2 ps at SS (at most 35.7), clock slew 40.0 ps at TT
ir           pass    2.27% on VDD and 2.10% on VSS at ``u_handoff.u_z_ring.u_macro``
power        pass    150.1 mW on ``test=workload``, ``func``, TT
drc          pass    0 violations
gatesim      pass    11 runs on the synthesized and the final netlist, from three random starts and all ones
coverage     pass    99.9% of lines (1,523 of 1,524) and 99.8% of branches (595 of 596)
bench        pass    11 runs, 46.1 s together with eight jobs beside it
mutants      pass    26 of 30 caught over all modules (86.7%), 20 of 20 in control logic
goals        pass    1,196 round cycles (at most 1,400), die 47,273 um2 (at most 47,300)
record       pass    17 of 17 figures within 2% of ``runs/signoff.csv``
others       pass    lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, corners, parasitics, electrical, sdc, constrained, exceptions
===========  ======  ==========================================================

The bench's eleven runs took 46.1 s against the 40 s that the sign-off asks
for, which it prints as a note. With four jobs in ``signoff-4`` they took
38.9 s, and 38.2 s alone (``bench-1``).

Release bars
------------

``signoff run signoff/cistus.toml -j 8 --release --out build/signoff/release``
on the same checkout took 38 minutes and ended::

    SIGNOFF PASS cistus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench ran in 46 s as well, which the release bars also leave as a note.
The row ``cistus_tb:run_time`` in ``signoff/pending``, which tracks that
time, was added after the release commit.
