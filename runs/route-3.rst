route-3
=======

The memories' clock pins stayed on the clock net, so that the tree builder
would balance them with the registers, and the leaves aimed at 45 ps of slew.
Working tree on ``ad9a71d``, full run to GDS.

Results
-------

The clock tree report on the final layout with its extraction, at SS::

    arrival  sinks      earliest    latest      skew
    nominal  register      318.9     363.4      44.5
    nominal  memory        271.3     328.9      57.6
    nominal  all           271.3     363.4      92.0
    earliest: u_predecoder.u_activations.u_layer2_bank.u_macro/clk
    FAIL skew 92.0 ps over 60 ps

The same trial on the same placement with only the slow libraries loaded had
put the memories between 342 and 373 ps, among the registers. In the flow's
session, with the slow and fast libraries both loaded, the tree builder
reported 288 to 377 ps and 88 ps of skew, and every memory came early.

Fix
---

After the tree, each memory clock pin that arrives more than 15 ps before the
registers' median gets buffers in front of it, one at a time and up to four,
with the arrival estimated again after each. ``route-4`` shows the result.
