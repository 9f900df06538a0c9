checks-4
========

The stage-balance report (``scripts/report_stage_balance.tcl``) at
``571e21a`` on the placed and final databases of release 1.2
(``dataflow-7``) and release 1.3 (``cistus48-8``). The databases were
rebuilt in an empty build folder by ``make release-1.2`` and
``make release-1.3``, whose final DEFs matched the releases' checksums. Timing
is at SS with ideal clocks and wires estimated from placement, as in the
report.

Self-check
----------

The report now takes every flip-flop of the lane array, the partial-sum
buffer and the requantizer, and fails unless each falls in exactly one stage.
With the stage list of ``412e96b`` (OP, MUL1, MUL2, ACC, RQ1, WR) it failed on
every database:

==========================  =========  ==============
database                    registers  in no stage
==========================  =========  ==============
release 1.2, placed         12,444     2,055
release 1.2, final          12,444     2,055
release 1.3, placed         8,332      1,943
release 1.3, final          8,332      1,943
==========================  =========  ==============

The registers left out were the partial-sum buffer's (``psb_*``, entries
``stored``, ``touched``, ``drain_*``), the flip registers (``flips_x``,
``flips_z``), the requantizer's ``address_restart``, and in each site the
result tags (``last_site_valid``, ``done_layer``, ``done_row``,
``done_column``) and the done flag and its copies (``done``, ``done_lanes``).

Stages
------

At ``571e21a`` the stages are found by register name in the order of the
pre-decoder chapter, section Lane pipeline: OP takes the result tags loaded
with the last operand, ACC the done flag and its copies loaded with the
accumulator, WR the address restart beside the write address, and layer 3
adds PSB (the buffer's input registers), SUM (its entries, written flags and
drain registers) and FLIP (the flip registers). Every register of the lane
pipeline then falls in one stage on all four databases.

Worst setup slack into each stage, ps:

=======  ===========  ===========  ===========  ===========
stage    1.2 placed   1.2 final    1.3 placed   1.3 final
=======  ===========  ===========  ===========  ===========
OP       +28.6        +25.8        +24.9        +57.6
MUL1     +72.6        +102.0       +114.2       +104.7
MUL2     +24.3        +55.6        +43.2        +49.6
ACC      +16.2        +60.0        +38.2        +45.4
RQ1      +24.9        +52.9        +35.7        +22.6
WR       +111.2       +113.8       +93.4        +104.0
PSB      +36.2        +83.6        +43.7        +105.3
SUM      +21.5        +73.1        +37.1        +80.0
FLIP     +40.8        +89.9        +70.7        +108.2
spread   95.0         88.0         89.4         85.6
=======  ===========  ===========  ===========  ===========

Every spread is within the limit of 107 ps. The three layer-3 stages lie
inside the range of the six others on release 1.2 and on the placed
database of release 1.3. On the final database of release 1.3 FLIP and PSB
have the most slack, 3.5 and 0.6 ps above MUL1; FLIP's worst path there is
the synchronous reset from ``u_reset_sync.second_n`` into ``flips_x[38]``.
The PSB stage's worst path is the site select into ``psb_qubit[6]`` (from
``done`` or ``done_row`` of a site); it has 8.0 to 82.7 ps more slack than
RQ1, which adds the bias behind the same select.

The layouts, the RTL, the constraints and the flow did not change.

A negative run leaves the FLIP stage out (``CHECK_DROP_STAGE=FLIP``,
``make own-negative`` and ``make own-negative LEVEL=cistus48``): the report
fails with the 242 flip registers in no stage on the placed database of
each release.
