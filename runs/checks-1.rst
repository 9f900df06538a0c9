checks-1
========

We ran the project's own placed-design reports for the first time, on a
placed database built from the committed tree at ``61826d4`` (80 lanes,
``LANE_SITES`` = 10) with the reports at ``e08aad8``. The database was built in
a separate build folder with the flow's own settings, and the flow's placement
report on it gives +16.6 ps WNS and 102,160 cells. Timing is at SS with ideal
clocks, 5% derates, 21 ps setup uncertainty, the functional SDC and wires
estimated from placement, as in that report.

The reports are run with ``make checks`` (or ``make stage-balance``,
``make clone-fanout``, ``make slvt-share``). Each prints its figures and a
``PASS`` or ``FAIL`` line, and exits non-zero on a miss or when it cannot run.

Results
-------

======================  ==========  ===============================  =======
target                  limit       measured                         result
======================  ==========  ===============================  =======
lane stage balance      107 ps      145.9 ps slack spread            miss
broadcast fanout        24 sinks    621 sinks, 349 registers over    miss
SLVT share of cells     28%         7.0% (7,221 of 102,452)          met
lane latency            10 cycles   layers 1 and 2 asserted in RTL   partly
======================  ==========  ===============================  =======

Stage balance
-------------

The worst setup path into each stage's registers, from the report::

    stage inputs   arrival_ps   slack_ps
    OP      3135        650.6       18.3  op_step -> next site's op_digits
    MUL1    2510        564.2       86.9  op_digits -> mul1_sum
    MUL2    1380        653.5       16.6  mul1_carry -> mul2_product
    ACC     1920        608.1       47.6  mul2_first -> acc_value
    RQ1      206        637.4       24.6  drain_valid -> rq1_value
    RQ2       89        592.8       76.1  rq1_shift -> rq2_round_up
    WR        73        501.6      162.5  sequencer state -> wr_address
    slack spread 145.9 ps, from 16.6 to 162.5 ps
    FAIL stages spread over 145.9 ps, limit 107 ps

The spread is taken on slack. WR is the light stage. Its worst path ends at
the write address counter, and the data path alone (``rq2_low`` to
``wr_data``) has 338.7 ps of slack, because rounding, saturation and ReLU on
seven bits are short. MUL1 has 70 ps more slack than MUL2. Moving the rounding
increment from WR into RQ2, or part of the MUL2 add into MUL1, would narrow the
spread. Both are RTL changes in the pre-decoder and are not made here.

Broadcast fanout
----------------

The report counts every register in ``u_predecoder`` whose output reaches two
or more sinks. A sink is a logic, register, memory or port input behind any
buffers and inverters, so a buffer tree placed by the flow does not hide a
load. Scan inputs are left out. Of 15,136 registers, 349 are over 24 sinks:

=========================================  =========  ==========
register bank                              over 24    most sinks
=========================================  =========  ==========
lane site ``op_layer1`` (copy per lane)    80 of 80   50
lane site ``mul2_first`` (copy per lane)   80 of 80   42
lane ``mul2_product`` (sign bits)          70         37
lane site ``done_lanes`` (copy per lane)   32 of 80   30
lane site ``op_digits`` (copy per pair)    19 of 480  26
window ``fill_data``                       55         72
partial sums ``psb_row``                   1          621
requantizer ``rq1_shift``                  5          373
partial sums ``drain_valid``               1          329
sequencer ``b_step``                       1          134
weight store ``read_bank``                 1          131
four further control registers             4          41 to 79
=========================================  =========  ==========

The per-lane copies meet the 24-sink target only per lane, and a lane's own
logic takes 26 to 50 inputs from one copy, so the pre-decoder chapter's
statement that no broadcast register drives more than 24 sinks does not hold
after synthesis. The ``mul2_product`` sign bits are the sign extension into
the lane's own accumulator and are not broadcasts, but the rule counts them.
The control registers in the partial-sum buffer, requantizer and sequencer are
buffered by the flow and not cloned.

SLVT share
----------

7,221 of 102,452 logic cells are SLVT (7.0%), and 4,989 taps are left out.
The flow's report gives 0.071 of 102,160 cells, which leaves out the 292 tie
cells.

Lane latency
------------

The requantizer's assertion compares the cycle stamp of an output's last read
with the stamp at its write. It checks layer-1 and layer-2 writes only
(``wr_layer1``, ``wr_layer2``). Layer-3 flips, which the pre-decoder chapter
puts at ``R + 11`` for the last qubit row, are not checked, and that figure is
over the 10-cycle limit. The stamp is four bits wide, so a latency of 16 or
more would pass as its remainder. No figure is measured here.

Checks on a bad input
---------------------

* Every report exits 1 with ``FAIL CHECK_DB is not given or cannot be read``
  on a database that does not exist.
* The stage report exits 1 with ``FAIL stage RQ2: no register input matches``
  on a copy of the database whose ``rq2_`` registers were renamed.
* The SLVT report exits 1 at 38.0% on a copy in which every third LVT cell was
  swapped for its SLVT twin.
* The stage and fanout reports fail on the real database too. Neither was seen
  to pass, so its ``PASS`` branch is untried.

Open
----

* The make targets read the flow's DEF in the open shell, which cannot read
  the flow's database, and ``make -k checks`` took about five minutes. The
  figures above were read from the database. From the DEF the fanout and SLVT
  figures are the same, and every stage agrees within 1 ps
  except WR, whose worst path starts elsewhere (front end ``swap_round`` to
  ``wr_address``, 186.3 ps slack) and raises the spread to 169.8 ps. The cause
  was not found.
* Stage balance and fanout are misses and stay open. Both need RTL changes in
  the pre-decoder.
* The layer-3 flip latency has no assertion and its documented value is over
  the limit.
* Figures are before the clock tree and routing.
