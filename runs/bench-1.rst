bench-1
=======

The eleven runs of the sign-off bench took 41 to 43 s together against the
40 s budget, so the gate-level and mutant checks, which repeat them, ran
long. We measured each run as sign-off builds it (Verilator, four jobs),
profiled the back-pressure run, and made the testbench cheaper without
touching the RTL, the stimulus or any check.

Cause
-----

On ``8cd43ce`` the sign-off bench reported::

    PASS  bench        14 of 14 items passed, 90 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

A sampling profile of ``test=backpressure`` put 64% of the time in the 80
lane sites and nearly all of the rest in the block's other logic and the
triggers of its gated clocks. The testbench added two costs on top of it:

* Every memory access passed its instance name as a string and looked it up
  in maps keyed by string (``memory_activity::access``). Without the counting
  the overrun run took 7.3 s against 8.1 s.
* The two port monitors and the offer task woke a quarter period after the
  falling edge. That is a third time step in every cycle, and each step
  evaluates all the trigger logic of the block's clock gates. One more empty
  step a cycle made the overrun and workload runs 4 to 12% slower.

Per-cycle scans of large arrays, model comparisons and string formatting in
the checks did not show up in the profile.

Fix
---

* Each memory model takes a slot number from the activity package once at
  start and counts into fixed arrays. The verdict walks the slots by name, so
  the figures and the idle rule are unchanged.
* The clock process runs the port checks just before each rising edge, and
  the offer task reads the ``syn_ready`` that was sampled there. Inputs
  change only at falling edges and outputs only at rising edges, so the
  values are those of the old sample point. Only ``core_rst_n`` can move in
  between, and when the reset task drives it after the sample point and
  before the rising edge, it updates ``in_reset`` and the release flags after
  that edge, as the old monitors would have seen them.

Every one of the eleven runs printed the same lines as before, in Verilator,
faults and figures included (``bench_cycles`` 80,144, ``bench_round_cycles``
1,199). The profile of the back-pressure run now has about 98% in the block's
evaluation. The rest of the time is the design's own simulation, which the
testbench cannot reduce.

Results
-------

Times in seconds, as sign-off reports them for each run. The first column is
``8cd43ce``, the other two are the sign-off runs ``--only bench`` and
``--only bench,coverage`` after the change.

=================  ======  =====  ===============
run                before  after  with coverage
=================  ======  =====  ===============
``workload``         3.41   3.14   3.10
``config_swap``      2.23   2.02   2.00
``reset_traffic``    2.11   1.76   1.96
``reset_phase``      2.21   1.96   1.99
``reset_ports``      0.40   0.34   0.34
``backpressure``    15.14  13.67  13.72
``arrival``          1.54   1.41   1.40
``overrun``          7.98   6.73   6.75
``density``          2.32   2.07   2.07
``requant``          2.10   1.76   1.73
``windows``          3.69   3.32   3.35
total               43.1   38.2   38.4
=================  ======  =====  ===============

The times move with the load on the machine, where another whole sign-off
run was working. A third run of the same bench, while that run was at its
busiest, took 40.4 s and printed the note again, with 14.0 s and 8.1 s for
the back-pressure and overrun runs. The budget is therefore met with about
2 s in hand on a quiet machine, and not on a loaded one.

Coverage is unchanged::

    PASS  coverage     3 of 3 items passed, 147 s
    lines     99.935 % (at least 90), 1547 of 1548 covered; not rtl/sequencer.sv:184
    branches  99.834 % (at least 90), 603 of 604 covered; not rtl/sequencer.sv:184 (case)

The mutant check drew the same mutants as before and met both bars::

    PASS  mutants      2 of 2 items passed, 427 s
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The survivors are mutants 2, 8, 15 and 25, the four that ``signoff/pending``
describes (the window's zero write on port 1, the sequencer's
``entry_layer`` reset, ``hist_read`` inverted in the round-event control
gate, and the carry in the Z engine's load). Mutant 23, the second reset
synchronizer stage inverted, hangs the bench and counts as caught.

Our own simulations
-------------------

``make unit-benches``, ``make deadline`` and ``make gate-activity`` ran on
the new tree and on ``8cd43ce``. The unit benches and the activity figures
are the same line for line. ``make deadline`` had failed on ``8cd43ce``
before any case ran, because the simulation include did not compile the
activity package that the top bench instantiates since the activity work. With
that file added, every engine figure of the report (means, worst windows,
late windows, backlogs, hand-off and history peaks, falls) is the same on
both trees and equal to ``deadline-1``.

In our simulator, and not in Verilator, the random release phase of the
first reset falls differently with the new bench, so every run there starts
one cycle earlier. The
workload ends at cycle 80,144 against 80,145, and the first fall of
``syn_ready`` comes at cycles 2,487,944 and 1,302,144 against one cycle
later. These are the cycles that ``deadline-1`` recorded, and the cycle count
that sign-off reports in Verilator.
