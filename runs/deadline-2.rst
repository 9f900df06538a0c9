deadline-2
==========

We ran the engine deadline of the derivative ``cistus48`` with
``make -j2 deadline BLOCK=cistus48`` (now ``LEVEL=cistus48``) on the tree at ``7bba148``, two cases
side by side with four simulator threads each and seed 5. The RTL is
``build/cistus48/rtl`` (``make d48-rtl``), the RTL of release 1.1 at
``LANE_SITES`` = 6 under the top module ``cistus48``. Each case offers 7,500
rounds, one every 2,100 cycles (1.5 us), with ``cor_ready`` high, so every
engine decodes 680 windows. The whole table took 185 s, about 30 to 45 s a
case.

Cause
-----

The sustained cases were paced at 1,400 cycles, the interval of ``cistus``,
and the monitor and report judged windows against 15,400 cycles. At 6 sites
the pre-decoder needs 1,862 cycles a round, so those cases fill the history
whatever the engines do. ``sustained_05`` at 1,400 cycles on the ``cistus48``
RTL gave::

    sustained_05        7500      X    1.64     680   3774  15662     1     262       33     256  6460
    FAIL sustained_05: syn_ready fell 6460 times, low 12017904 cycles

with ``syn_ready`` falling first at cycle 1,456,144 (about round 1,040),
although the engines' windows are those of the 1 us runs.

Fix
---

The case generator takes the interval as an option and writes the cases of
``cistus48`` at 2,100 cycles into ``tests/cases/cistus48``, with the same
seeds. The monitor takes the interval as ``+round_interval`` and binds into
the top module named by ``CISTUS_TOP``, and the report takes ``--interval``.
The report now also fails when the monitor counted windows against another
deadline and when a case that must keep up has a mean window over the
deadline, and it takes cases that must end over the deadline without a fall
(``--expect-over``).

The 4% stream that was planned as the falling case did not fall. With it
expected to fall, the first run ended in::

    FAIL sustained_40: syn_ready never fell on a residual that outruns the engines
    FAIL deadline

Its means are only 1.5% and 2.3% over the deadline, and the history held the
backlog to the end of the run (peak 160 of 256 rounds). A 5% stream was added
as the case that must fall, and the 4% stream and the heavy test network are
expected to end over the deadline without a fall.

Results
-------

From ``build/cistus48/deadline/deadline.rpt``::

    deadline: 23100 cycles a window (11 rounds of 2100) on average; a hand-off of 64 rounds absorbs a backlog of 65100 cycles over it
    case              rounds engine defects windows   mean  worst  late backlog hand-off history falls
    sustained_05        7500      X    1.64     680   3774  15662     0       0       32       1     0
    sustained_05        7500      Z    1.64     680   3849  22324     0       0       32       1     0
    sustained_10        7500      X    3.23     680   6327  17466     0       0       30       1     0
    sustained_10        7500      Z    3.24     680   6440  17255     0       0       30       1     0
    sustained_20        7500      X    6.20     680  12230  26286     2    3186       34       1     0
    sustained_20        7500      Z    6.19     680  12395  22188     0       0       34       1     0
    sustained_30        7500      X    8.93     680  18488  32002    49    8902       37       1     0
    sustained_30        7500      Z    8.87     680  18576  29779    49    7529       37       1     0
    sustained_40        7500      X   11.25     680  23437  32662   358  316910       64     160     0
    sustained_40        7500      Z   11.29     680  23623  32138   402  373476       64     160     0
    sustained_40: mean window over the deadline (X 23437, Z 23623), syn_ready never fell, history peak 160 of 256 rounds
    sustained_50        7500      X   13.46     680  26782  37219   653 2503887       64     256  4334
    sustained_50        7500      Z   13.51     680  27066  35258   653 2697176       64     256  4334
    sustained_50: syn_ready fell as expected, first at cycle 4471044, low 6910425 cycles
    network_05          7500      X    1.84     680   5492  20066     0       0       32       1     0
    network_05          7500      Z    2.35     680   7154  22381     0       0       32       1     0
    network_10          7500      X    3.18     680   7835  24635     1    1535       33       1     0
    network_10          7500      Z    3.49     680   9192  23161     1      61       33       1     0
    network_10_heavy    7500      X    9.85     680  23197  30869   349  209938       64      66     0
    network_10_heavy    7500      Z    8.67     680  21322  32039   163   13878       64      66     0
    network_10_heavy: mean window over the deadline (X 23197), syn_ready never fell, history peak 66 of 256 rounds
    PASS deadline

Every case ended in ``BENCH PASS`` with 16,361 correction packets and no
mismatch. The mean and worst windows of the seven streams of ``deadline-1``
are the same cycle counts as at 1,400 cycles, so only the deadline and the
buffers' fill change with the interval.

==================  ===============  ===============  ===========  ========  =============
case                deadline         mean window,     hand-off     history   ``syn_ready``
                                     X, Z             peak         peak
==================  ===============  ===============  ===========  ========  =============
sustained_05        23,100           3,774, 3,849     32 of 64     1         never fell
sustained_10        23,100           6,327, 6,440     30 of 64     1         never fell
sustained_20        23,100           12,230, 12,395   34 of 64     1         never fell
sustained_30        23,100           18,488, 18,576   37 of 64     1         never fell
sustained_40        23,100           23,437, 23,623   64 of 64     160       never fell
sustained_50        23,100           26,782, 27,066   64 of 64     256       fell, round
                                                                             2,129
network_05          23,100           5,492, 7,154     32 of 64     1         never fell
network_10          23,100           7,835, 9,192     33 of 64     1         never fell
network_10_heavy    23,100           23,197, 21,322   64 of 64     66        never fell
==================  ===============  ===============  ===========  ========  =============

The standard error of the mean window is about 100 cycles in the 4% and heavy
network cases (standard deviation 2,626 to 2,750 cycles over 680 windows).
The 4% means are three and five standard errors over the deadline. The heavy
network's X mean is one standard error over it, so that residual is at the
deadline.

The bench's workload on the ``cistus48`` RTL (our own run of the simulator,
with the same files and defines) printed::

    STEP cycle 111879: pre-decoder 1862 cycles a round, engines 1443 cycles a round
    FIGURE round_cycles 1862

equal to the schedule model.

Cases at 1,400 cycles
---------------------

The seven cases of ``cistus`` were written again by the generator into a
scratch folder and compared with ``cmp``, and each is equal byte for byte to
the one in ``tests/cases``. ``make deadline`` with no option ran the seven of
them on the release 1.1 RTL in 234 s, one after the other, and ended in
``PASS deadline``. The old report script gave the same report on those logs,
line for line. Against ``deadline-1`` every figure is equal but the counts
of ``syn_ready`` in the two falling cases, which ran on the frozen RTL there:

================  ==================================  ==================================
case              ``deadline-1``                      this run
================  ==================================  ==================================
sustained_30      fell 3,270 times, low 4,198,965     fell 3,268 times, low 4,170,202
network_10_heavy  fell 4,182 times, low 7,998,661     fell 4,182 times, low 7,961,009
================  ==================================  ==================================

The first falls are at the same cycles in both runs.

Failing inputs
--------------

``make deadline-negative LEVEL=cistus48`` runs the report on these logs with
wrong expectations, and each run must fail on every case concerned:

* every case that keeps up expected to fall, which gives, among others,
  ``FAIL sustained_30: syn_ready never fell on a residual that outruns the
  engines``,
* every case that keeps up expected over the deadline
  (``every mean window is within the deadline, over it expected``),
* no expectation at all, which gives ``FAIL sustained_50: syn_ready fell 4334
  times`` and ``FAIL sustained_40: mean window over the deadline (X 23437, Z
  23623) in a case that must keep up``,
* the interval of ``cistus`` (``the monitor counted windows over 23100
  cycles, not 15400``).

All four failed as they should. With the 3% case wrongly listed as over the
deadline, the target itself failed with ``NOT CAUGHT`` and exit 2. The same
target on the 1,400-cycle logs of ``cistus`` also passed.

What failed
-----------

* The 4% stream as the falling case, as above.
* The workload run on the ``cistus48`` RTL ended in ``BENCH FAIL`` on one
  count: ``ACTIVITY weight bank reads 88037 of 52837 MISSED``. The activity
  bench still holds the 10-site figure of 960 reads a round. The count is
  1,600 reads for each of the 55 rounds and 37 for the swap, as the
  specification gives for 6 sites.

Not checked
-----------

* One seed per stream, as in ``deadline-1``.
* The bench still instantiates ``cistus``, so the derivative ran inside a
  wrapper of that name, which the target writes. The defines for the generic
  bench (``CISTUS_TOP``, ``LANE_SITES``) were passed but not yet read by it.
* A 4% stream long enough for ``syn_ready`` to fall (about 12,700 rounds at
  the Z engine's excess) does not fit the bench's 32,768 vector words.
* The runs are of the RTL alone, with ``cor_ready`` high. No layout of
  ``cistus48`` exists yet.
