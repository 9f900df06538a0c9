checks-2
========

We ran the stage-balance report on three placements of the frozen RTL and on
three trial netlists, to find why WR's worst path moves with the placement and
whether a change of the requantizer could hold the balance by design. The
database is the flow's placed one, built from ``699cff8`` (RTL ``f3c5b6a``)
with the flow's own settings. Two more placements take seeds 2 and 3 of the
global placer through the flow variable ``GLOBAL_PLACEMENT_ARGS``, and the
default seed gives the placement of ``route-6``. Timing is at SS with ideal
clocks and wires estimated from placement, as in the report.

Frozen RTL
----------

The worst setup slack into each stage's registers:

=========  ============  ============  ============
stage      default seed  seed 2        seed 3
=========  ============  ============  ============
OP         +46.7 ps      +51.7 ps      +48.5 ps
MUL1       +97.1 ps      +90.4 ps      +101.3 ps
MUL2       +52.6 ps      +66.9 ps      +57.3 ps
ACC        +51.8 ps      +47.3 ps      +40.2 ps
RQ1        +58.2 ps      +54.5 ps      +55.1 ps
RQ2        +95.8 ps      +81.2 ps      +82.7 ps
WR         +140.6 ps     +159.2 ps     +145.1 ps
spread     93.9 ps       111.9 ps      104.9 ps
result     pass          miss          pass
=========  ============  ============  ============

WR is the top of the spread on every seed, and its worst path is a control
path into the write address counter. It starts at the front end's
``swap_round`` (default seed), the sequencer's ``round_count`` (seed 2) or the
sequencer's ``state`` (seed 3). All three reach ``wr_address`` through the
address restart, which the sequencer forms from the swap compare
(``swap_round == round_count``), ``round_start`` and its state. From the
report on the default seed, with nine cells left out::

       0.0 ^ u_front_end.swap_round[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      62.0 v u_front_end.swap_round[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      82.2 ^ _130217_/Y (INVx1_ASAP7_75t_SL)
     117.1 v _130755_/Y (XOR2x2_ASAP7_75t_L)
     473.4 v _183182_/Y (INVx1_ASAP7_75t_L)
     528.3 v _183189_/Y (AO33x2_ASAP7_75t_L)
     528.4 v u_predecoder.u_requantize.wr_address[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
     140.6   slack (MET)

The data path of WR on the same database runs from ``rq2_negative`` through
one inverter and one AOI21 to ``wr_data``, arrives at 211.0 ps and has
+435.1 ps of slack. The figure of +186.3 ps in ``checks-1`` was the
``swap_round`` path read from the DEF, not the data path.

Trial netlists
--------------

Each trial changes the frozen RTL in one place and goes through synthesis and
the same placement. None of them is committed.

* Trial A decodes the restart from the sequencer state alone (``IDLE`` or
  ``PREFILL``), so the swap compare leaves the path.
* Trial B is trial A with the rounding add moved from RQ2 into WR. RQ2 keeps
  the seven low quotient bits and a round-up bit per output, and WR adds them
  before saturation.
* Trial C registers the restart in the requantizer, beside the address
  counter, and leaves the sequencer as it is. The restart then acts one cycle
  later and also covers the first cycle of layer 1 and of layer 2, in which no
  word is written.

=========  ==========  ==========  ==========  ==========  ==========
stage      A           B           C           C, seed 2   C, seed 3
=========  ==========  ==========  ==========  ==========  ==========
OP         +42.3 ps    +52.4 ps    +33.1 ps    +35.3 ps    +49.5 ps
MUL1       +103.5 ps   +71.7 ps    +105.9 ps   +83.2 ps    +91.0 ps
MUL2       +53.2 ps    +64.7 ps    +52.9 ps    +60.6 ps    +61.0 ps
ACC        +39.7 ps    +45.4 ps    +42.9 ps    +35.2 ps    +44.6 ps
RQ1        +23.1 ps    +57.8 ps    +36.9 ps    +44.9 ps    +55.8 ps
RQ2        +97.5 ps    +181.6 ps   +91.6 ps    +61.1 ps    +97.1 ps
WR         +136.5 ps   +173.5 ps   +285.4 ps   +226.7 ps   +257.4 ps
spread     113.3 ps    136.2 ps    252.3 ps    191.6 ps    212.9 ps
=========  ==========  ==========  ==========  ==========  ==========

In trial A the sequencer's ``state`` register is still placed far from the
requantizer, and WR's worst path is the same wire with less logic in front of
it. In trials B and C it runs from the reset synchronizer through the reset
tree into ``wr_address``. The WR data path is at +223.5 ps in trial B and at
+429.9 ps in trial C (default seed), and RQ2 in trial B has +181.6 ps. The
synthesized netlists hold 103,733 (A), 103,738 (B) and 102,949 (C) cells
against 103,308, and the lane stages and RQ1 move by up to 35 ps with them.

Trial C passes the bench (13 of 13 items, ``signoff run --only design,bench``)
and the lane latency run (7 cycles in layers 1 and 2, 9 in layer 3). Trials A
and B were not simulated.

Open
----

* The requantizer cannot be shared out so that WR ends within 107 ps of the
  lane stages. The pre-decoder chapter, section Stage balance and fanout after
  placement, gives the budget.
* The frozen RTL misses the limit on one of three seeds (111.9 ps).
* The equivalence check was not run on any trial, and no trial went past
  placement.
