checks-3
========

We split the requantizer into two stages and placed, routed and checked the
block on three seeds of the global placer. The RTL is that of ``ed11a1d``.
Each seed went through the flow from one synthesized netlist in a build
folder of its own, on four threads with the flow's own settings. Seeds 2 and 3
are given to the global placer through ``GLOBAL_PLACEMENT_ARGS``, as in
``checks-2``. The figures before are the tree at ``8cd43ce`` placed the same
way with the same seeds, and measured with the seven-stage list of that tree.

Cause
-----

WR was the top of the spread on every seed of ``checks-2``. Its own data path,
saturation and ReLU on the values held by RQ2, had about +435 ps of slack, so
its worst path was whichever control path reached ``wr_address`` through the
address restart (``swap_round == round_count``, the sequencer's state), and
that path moved with the placement. The requantizer holds about 1,180 ps of
logic (RQ1 540 ps, RQ2 495 ps, WR 145 ps), too little for three stages of
about 600 ps.

Change
------

* RQ1 selects the finishing site and adds the bias as before. It also decodes
  two masks from the layer's shift, the value bits below the half bit
  (sticky) and the value bits that put the quotient above 127 (overflow).
  The shift is known a stage early, so the decode stays off the adder's path.
* WR shifts, rounds half to even, saturates and applies ReLU, and loads the
  result straight into ``wr_data`` or the flip registers. A negative value
  always ends as zero, so the shifter has zero fill and no sign copies.
* The address restart is registered beside ``wr_address`` and acts one cycle
  later, in the first cycle of layer 1 or layer 2, when no word is written.
* Words are written 6 cycles after the last read and flips 8 (7 and 9
  before). The drain of layers 1 and 2 is one cycle shorter, so a round takes
  1,196 cycles at 10 sites instead of 1,199. The schedule model and the
  stage list of the stage-balance report follow.

Stage balance
-------------

Worst setup slack into each stage on the placed database, at SS with ideal
clocks (``make stage-balance``):

=======  =========  =========  =========  =========  =========  =========
stage    before     before     before     after      after      after
         default    seed 2     seed 3     default    seed 2     seed 3
=======  =========  =========  =========  =========  =========  =========
OP       +50.1 ps   +44.2 ps   +49.6 ps   +52.4 ps   +47.2 ps   +43.4 ps
MUL1     +117.0 ps  +81.0 ps   +91.0 ps   +66.7 ps   +86.0 ps   +80.8 ps
MUL2     +63.1 ps   +60.2 ps   +62.2 ps   +50.6 ps   +58.8 ps   +55.4 ps
ACC      +41.8 ps   +43.8 ps   +40.7 ps   +44.6 ps   +48.1 ps   +33.2 ps
RQ1      +53.6 ps   +52.4 ps   +58.7 ps   +55.3 ps   +52.1 ps   +45.0 ps
RQ2      +96.8 ps   +83.0 ps   +104.4 ps  --         --         --
WR       +157.1 ps  +133.5 ps  +124.2 ps  +97.1 ps   +102.3 ps  +109.7 ps
spread   115.3 ps   89.7 ps    83.5 ps    52.5 ps    55.1 ps    76.5 ps
result   miss       pass       pass       pass       pass       pass
=======  =========  =========  =========  =========  =========  =========

Before, WR's worst path started at the sequencer's ``round_count`` (default
seed) or ``state`` (seeds 2 and 3) and ended at ``wr_address``. After, it is
WR's own data path on every seed. On the default seed::

    RQ1      331        607.7       55.3  ...u_site.done_layer[0]$_DFF_P_/QN -> u_predecoder.u_requantize.rq1_value[190]$_DFF_P_/D
    WR        73        567.3       97.1  u_predecoder.u_requantize.rq1_shift[21][3]$_DFF_P_/QN -> u_predecoder.u_requantize.wr_data[61]$_DFF_P_/D
    slack spread 52.5 ps, from 44.6 to 97.1 ps
    PASS stages within 52.5 ps, limit 107 ps

On seeds 2 and 3 WR's worst path runs from ``rq1_value`` to ``wr_data`` and
arrives at 565.5 and 559.0 ps. The flip registers end the same stage but are
not in the report's WR pattern (``wr_*``). Their worst path on the default
seed has +55.1 ps (``rq1_shift`` to ``flips_x``, from the placement report),
which would narrow the spread further.

Routed design
-------------

After routing and the ECO, on the final database's extraction:

============================  ===============  ===============  ===============
item                          default          seed 2           seed 3
============================  ===============  ===============  ===============
setup WNS at SS, routed       -25.7 ps         -7.7 ps          +7.6 ps
setup WNS at SS, after ECO    +9.8 ps          +10.2 ps         +12.3 ps
hold WNS at FF, after ECO     +2.7 ps          +1.6 ps          +0.9 ps
router violations             0                0                0
``make route-gate``           pass             pass             pass
``make equivalence``          equivalent       equivalent       equivalent
insertion delay, skew         369.9, 45.4 ps   385.3, 53.3 ps   379.1, 55.0 ps
``make clock-tree``           pass             miss             pass
============================  ===============  ===============  ===============

On seed 2 the latest clock pin is a lane register
(``g_site[7]...mul2_product[1]``), 5.3 ps over the limit of 380 ps. The tree
is at its limit with the earlier RTL too. Built the same way on the same
seeds, the tree of ``8cd43ce`` gave 383.4 ps with 62.0 ps of skew on the
default seed (miss), 371.7 and 52.0 ps on seed 2 (pass) and 388.0 and 60.7 ps
on seed 3 (miss).

Size
----

=============================  ===========  ===========
item                           before       after
=============================  ===========  ===========
cells after synthesis          102,646      102,733
registers after synthesis      24,162       23,926
cells placed, default seed     109,093      108,892
cell area placed               17,998 um2   17,877 um2
=============================  ===========  ===========

The RQ2 registers and the sign copies are gone and the shift copies are
halved, 236 registers fewer. The mask registers and the logic of the merged
stage add about as many cells as the registers saved. The routed design on the
default seed holds 119,173 cells besides fill and taps.

Verification
------------

* ``signoff run --only design,bench,coverage``: 14 of 14, 14 of 14 and 3 of
  3 items passed. The bench measures 1,196 round cycles. Its runs took 46 s
  in all on the shared machine, against 40 s.
* ``signoff run --only mutants``: 26 of 30 caught (86.7%, at least 85%) and
  20 of 20 in control logic. The survivors are the four of ``signoff/pending``
  (window zero write, ``entry_layer`` reset, round-event gate enable, Z
  engine carry). One drawn mutant in the requantizer, a shift copy index, was
  proved equivalent and is not counted.
* ``make lane-latency``: 6 cycles in layers 1 and 2, 8 in layer 3, against
  10. The negative runs fail as they should, with a limit of 7 and with lanes
  three cycles late (11 cycles).
* ``make reset-sim``, ``unit-benches``, ``gate-activity``, ``scan-shift``,
  ``check-floorplan``, ``clone-fanout``, ``slvt-share`` and ``own-negative``
  pass on the default seed.
* The pre-decoder unit bench passes at 6, 10, 12 and 16 sites and stalled at
  12, with round cycles equal to the schedule model (1,862, 1,196, 1,056 and
  928).
* The reset cases of ``reset_phase`` still land in layer 2 and layer 3 of
  the second round with the shorter round.

Failed or unchecked
-------------------

* The clock tree misses on seed 2 (385.3 ps against 380 ps) at a lane
  register. The earlier RTL misses on two of the same three seeds, so the
  tree's margin, not the requantizer, sets this.
* ``make deadline`` did not run. Its file list lacks the bench's activity
  monitor (``tb/activity_tb.sv``), so every case stops at elaboration, on
  ``8cd43ce`` as well.
* The lock check is not applicable in this work tree, which has no shared
  lock to compare.
* No whole sign-off run was made on these layouts, so gate-level simulation,
  sign-off's slack, DRC, LVS and IR drop are unchecked.
* The bench's run time is over its budget (46 s against 40 s), as
  ``signoff/pending`` already lists.
