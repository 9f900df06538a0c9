deadline-1
==========

We ran ``make deadline`` on the tree at ``79252f3``, whose RTL is the frozen
RTL of ``f3c5b6a``, with two simulator threads and seed 5. Each case runs the
top-level bench unchanged with the deadline monitor bound into the block. A
case offers 7,500 rounds, one every 1,400 cycles, with ``cor_ready`` high, so
every engine decodes 680 windows. The cases come from the case generator with
fixed seeds.

The open item ``engine_budget`` judged the engines against 11,600 cycles a
window. That is neither 11 round intervals (15,400 cycles) nor 11 of the
pre-decoder's present rounds (13,189 cycles). The union-find chapter now
derives the deadline from the arrival of rounds, 15,400 cycles a window on
average, with a backlog of 43,400 cycles that the hand-off absorbs (section
Deadline).

Results
-------

From ``build/simchecks/deadline/deadline.rpt``::

    deadline: 15400 cycles a window (11 rounds of 1400) on average; a hand-off of 64 rounds absorbs a backlog of 43400 cycles over it
    case              rounds engine defects windows   mean  worst  late backlog hand-off history falls
    sustained_05        7500      X    1.64     680   3774  15662     1     262       37       1     0
    sustained_05        7500      Z    1.64     680   3849  22324     2    6924       37       1     0
    sustained_10        7500      X    3.23     680   6327  17466     6    2066       34       1     0
    sustained_10        7500      Z    3.24     680   6440  17255     6    2650       34       1     0
    sustained_20        7500      X    6.20     680  12230  26286    96   10886       43       1     0
    sustained_20        7500      Z    6.19     680  12395  22188   105   15206       43       1     0
    sustained_30        7500      X    8.93     680  18488  32002   587 2100478       64     256  3270
    sustained_30        7500      Z    8.87     680  18576  29779   581 2163236       64     256  3270
    sustained_30: syn_ready fell as expected, first at cycle 2487944, low 4198965 cycles
    network_05          7500      X    1.84     680   5492  20066     3    4666       37       1     0
    network_05          7500      Z    2.35     680   7154  22381    15    6981       37       1     0
    network_10          7500      X    3.18     680   7835  24635    12    9235       39       1     0
    network_10          7500      Z    3.49     680   9192  23161    26    7980       39       1     0
    network_10_heavy    7500      X    9.85     680  23197  30869   680 5302301       64     256  4182
    network_10_heavy    7500      Z    8.67     680  21322  32039   673 4027149       64     256  4182
    network_10_heavy: syn_ready fell as expected, first at cycle 1302144, low 7998661 cycles
    PASS deadline

The ``sustained`` cases use a network that flips nothing, so the engines see
every detection event at the case's error rate (0.5%, 1%, 2%, 3%). The
``network`` cases use the bench's test network, whose random terms add wrong
flips. ``network_10_heavy`` draws that network from another seed, and its
residual holds nearly three times the raw events. Every case ended in
``BENCH PASS`` with 16,361 correction packets and no mismatch, so the block
stayed bit-exact with the model over each stream.

==================  ===============  ==============  ===========  ============
case                deadline         mean window,    hand-off     ``syn_ready``
                                     X, Z            peak
==================  ===============  ==============  ===========  ============
sustained_05        15,400           3,774, 3,849    37 of 64     never fell
sustained_10        15,400           6,327, 6,440    34 of 64     never fell
sustained_20        15,400           12,230, 12,395  43 of 64     never fell
sustained_30        15,400           18,488, 18,576  64 of 64     fell, round
                                                                  1,777
network_05          15,400           5,492, 7,154    37 of 64     never fell
network_10          15,400           7,835, 9,192    39 of 64     never fell
network_10_heavy    15,400           23,197, 21,322  64 of 64     fell, round
                                                                  930
==================  ===============  ==============  ===========  ============

At 0.5% and 1% the longest windows (22,324 and 17,466 cycles) run over the
deadline, but the largest backlog of any run of windows is 6,924 cycles, a
sixth of what the hand-off absorbs, and the hand-off never holds more than 37
rounds. The engines keep real time there without a change to the RTL. The
history never held more than one round in the runs that kept up.

Failing inputs
--------------

The report fails when ``syn_ready`` falls in a case that must keep up. With no
case expected to fall (``DEADLINE_FALLS`` empty) on ``sustained_10`` and
``sustained_30`` it gave::

    FAIL sustained_30: syn_ready fell 3270 times, low 4198965 cycles
    FAIL deadline

and the target exited non-zero. The other way round, an earlier list that
expected ``network_10`` to fall failed with ``syn_ready never fell on a
residual that outruns the engines``. The monitor itself prints
``DEADLINE FAIL`` for ``sustained_30`` and ``network_10_heavy``.

Not checked
-----------

* One seed per error rate. The standard error of each mean window is 2% or
  less (standard deviation 1,864 to 2,922 cycles over 680 windows), but a
  rarer and longer burst than these streams hold is not excluded.
* The window cycles are with ``cor_ready`` high. A correction port that holds
  the commits back lengthens every window by its stall.
* The runs are of the RTL alone. The frozen RTL's routed netlist is proved
  equal to it, so the cycle counts carry over.
* The history's 256 rounds are not counted in the deadline. They delay the
  fall of ``syn_ready`` by up to 358,400 cycles of backlog.
* The residual of a trained pre-decoder network is not known, so the 2% limit
  holds for a network that removes nothing or that adds no defects.
