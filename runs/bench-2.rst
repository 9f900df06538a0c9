bench-2
=======

The derivative ``cistus48`` is the RTL of release 1.1 at six lane sites a
pass, and every bench of ours named its dut ``cistus`` and held figures for
ten sites (design review D1, D2, D4). We made the benches generic, generated
the schedule-timed cases for each site count, and ran the sign-off bench on
both levels. The RTL under check is ``build/eco/rtl`` for ``cistus`` and
``build/cistus48/rtl`` for ``cistus48``.

Cause
-----

* The sign-off bench expected 12 passes and 960 weight reads a round. At six
  sites a round has 20 passes and reads 1,600 words.
* The overrun case's pace bound of 1,300 cycles lies below the 1,862-cycle
  round of six sites, so its check could not fail there.
* The reset-phase case's gaps (1,701 and 2,326 cycles) were timed for the
  1,196-cycle round. At six sites its first targeted reset falls in round 0
  and the second in layer 2 of round 1, not layer 3.

Fix
---

* The benches take ``CISTUS_TOP`` and ``LANE_SITES`` from defines
  (``cistus`` and 10 by default), print ``SITES elaborated N`` and fail on
  any other count than the one asked for. The sign-off bench may not look
  inside the design, so it infers the count from the longest run of layer-2
  bank writes that the memory models count: a pass writes one word a site in
  consecutive cycles and the passes are 72 steps apart. This gives the site
  count itself, so every count from 6 to 16 is told apart, and it works in
  the windows run, which accepts no swap and reads no weights. The weight
  reads of a round are computed from the asked count.
* Our own benches read ``LANE_SITES`` of the RTL. The scan bench takes the
  count from the lane-site instances that the chain trace finds in the
  netlist.
* ``model/gen_cases.py --sites N`` writes the cases for N sites. The
  reset-phase delays keep their place in the schedule model, 128 cycles into
  layer 2 and 65 cycles into layer 3 of the second round. The pace bound and
  the arrival gaps stretch with the round (2,023 cycles at six sites). At
  ten sites all eleven cases are unchanged byte for byte (``cmp`` against the
  committed files), and ``tests/cases/cistus48`` holds the six-site set.
* A probe on the sequencer (``make reset-phase``) prints the round and layer
  that each reset interrupts.

The first run on ``cistus48`` failed the overrun's pace check. The X flip
packets 70 to 85 left every 1,862 cycles, because a slower round gains less
on the engines (about 3,500 cycles a round on these rounds), so the hand-off
was not yet full. The check now starts where the pre-decoder's lead fills
the hand-off, at round 70 at ten sites and round 98 at six, and 18 rounds
follow it::

    STEP cycle 399997: X flip packets 98 to 113 left every 2878 cycles

Results
-------

``signoff run signoff/cistus_dataflow.toml -j 4 --only lock,design,bench,coverage``
on ``cistus`` before and after the change (``bench-before`` on ``2910758``,
``generic-bench`` on the generic benches)::

    PASS  bench        14 of 14 items passed, 169 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 194 s
    figures: bench_round_cycles=1196 bench_cycles=80045

Every run log of the eleven is the same line for line as before, apart from
the new ``SITES elaborated 10`` line and the line number of ``$finish``.

``signoff run signoff/cistus48.toml -j 4 --only lock,design,bench,coverage,mutants``
on ``cistus48`` (``d48-bench``)::

    PASS  bench        14 of 14 items passed, 158 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 560 s
    figures: bench_round_cycles=1862 bench_cycles=1.1228e+05

===========================  ==============  ==============  ==================
figure                       cistus, before  cistus, after   cistus48
===========================  ==============  ==============  ==================
runs passed                  11 of 11        11 of 11        11 of 11
``bench_round_cycles``       1,196           1,196           1,862
``bench_cycles`` (workload)  80,045          80,045          112,279
weight reads a round         960             960             1,600
lines covered                1,525 of 1,526  1,525 of 1,526  1,525 of 1,526
branches covered             597 of 598      597 of 598      597 of 598
mutants caught               not run         not run         26 of 30, 20 of 20
bench run time               52 s            50 s            53 s
===========================  ==============  ==============  ==================

The four surviving mutants of ``cistus48`` are 2, 8, 15 and 25, the four
that ``signoff/pending`` lists for ``cistus``. The back-pressure and overrun
runs take 18.2 s and 10.6 s of the 53 s, and the runs took 38 to 52 s on
``cistus`` as other runs shared the machine.

Our own simulations pass on both levels (``LEVEL=cistus48`` for the
derivative): four-state reset with the reset 2,466 cycles into the traffic,
lane latency of 8 cycles against 10, the clock-gate and memory activity of
the workload, the reset phases (layer 2 and layer 3 of round 1, 292 and 34
cycles into the layer at both levels) and the unit benches. Every negative
run of ``checks-negative`` and ``memory-activity-negative`` failed as it
should at both levels, among them each bench asked for the other site count,
the sparse overrun (X flip packets left every 1,862 cycles against 2,023)
and the reset-phase case of the other site count (at six sites with the ten-site
cases the resets fall in round 0, layer 2, and round 1, layer 2).

Not checked
-----------

* Scan shift on ``cistus48``, which has no routed database yet. It ran on
  the routed netlist of release 1.2 at ten sites, and with six sites asked
  for it failed there with ``SITES elaborated 10, 6 asked for``.
* The gate-level runs (gatesim) of either level.
* The deadline runs, whose target and cases are kept apart from these.
