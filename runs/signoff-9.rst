signoff-9
=========

The release bars of release 1.2 on its release commit: a clean checkout of
``6cfd132``, beside the locked copy of the testbench and limits, with an
empty build folder and an empty home folder. ``make release-1.2`` rebuilt
release 1.0 to the final DEF of ``route-8`` (``8007f035...69cc``), release
1.1 to that of ``eco-2`` (``bb7c518d...8464``) and release 1.2 to that of
``dataflow-7`` (``9ea806da...d955``) in 521 s; then
``signoff run signoff/cistus_dataflow.toml -j 4 --release`` ran every check
in 70 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 304 s
    PASS  slack        36 of 36 items passed, 815 s
    PASS  gatesim      22 of 22 items passed, 3806 s
    PASS  drc          3 of 3 items passed, 3944 s
    PASS  mutants      2 of 2 items passed, 4183 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cistus_dataflow: 30 passed; not applicable: antenna, rebuilt, levels, faults

(eight of the 30 result lines; every other check passed too.) Its report
gives ``release`` true and no check left unrun. This closes the release bars
that ``signoff-8`` left open on ``46ac96a``, where only the record check
failed, for rows committed afterwards.

Figures, read from the run's report: setup +37.2 ps at SS and hold +2.5 ps
at FF (``func``), 147.9 mW on ``test=workload`` with 102.4 mW in the
memories, IR drop 2.36%, 112,845 cells, cell area 18,453.5 um2, wire length
945.6 mm, 0 router and 0 rule violations, 26 of 30 mutants caught (86.7%),
1,196 cycles a round. Each equals that of ``signoff-8``. The bench's RTL
simulation took 42.3 s on four jobs, still over the 40 s of
``cistus_tb:run_time`` in ``signoff/pending``.

A CI run on a clean checkout of ``9165933`` started about four minutes
before it ended.
