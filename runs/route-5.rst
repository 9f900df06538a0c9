route-5
=======

The frozen RTL with its register copies for broadcast fanout, and the power
grid at twice the strap density on M5 to M9: commit ``29c2b58``, full flow from
synthesis to GDS on 8 threads. The whole sign-off run on this layout is
recorded in ``signoff-2``.

Why
---

``signoff-1`` read a static drop of 4.76% at the Z hand-off register file
against 3%, with the first grid fed over every M9 strap. With the macros alone
loaded and bumps at 25 um, trials of the grid in the final session gave 19.9 mV
for the first grid and 10.6 mV with every strap pitch halved from M5 up. Dense
M5 straps over the macros alone gave no via on most of the macros' M4 rails and
did not lower the drop. The bump model was also corrected to one
source point a bump, on the nearest strap of its rail.

Results
-------

=====================================  =====================================
item                                   value
=====================================  =====================================
cells after synthesis                  103,308 (24,162 registers)
cells placed, before the tree          109,019
cells routed, without fill and taps    130,878 (1,658 clock and 16,576 hold buffers)
design area, routed                    31,762 um2 with the macros, 69% of the core
global route                           163 gcell edges over by one track, none short of tracks
router violations                      0
setup WNS, SS, extracted               +10.5 ps, 0 failing ends
hold WNS, FF, extracted                +5.3 ps, 0 failing ends
sign-off static drop                   VDD 2.29% (16.0 mV), VSS 2.11% (14.8 mV)
SLVT share (placed)                    8.4%
stage balance (placed)                 93.9 ps, from +46.7 to +140.6 ps
clone fanout (placed)                  24 sinks at most
lane latency                           9 cycles
scan shift, 16 chains on the netlist   pass, 0 wrong and 0 unknown bits
four-state reset simulation            pass, 0 of 1,169 control registers unknown
=====================================  =====================================

The clock tree report on the final layout with its extraction, at SS::

    arrival  sinks      earliest    latest      skew
    nominal  register      310.9     357.7      46.8
    nominal  memory        321.1     339.3      18.3
    nominal  all           310.9     357.7      46.8
    derated  all           326.4     375.6      49.1
    PASS insertion delay 357.7 ps (limit 380), skew 46.8 ps (limit 60)

The worst setup ends are lane accumulators (``acc_value[21]``) and the worst
hold ends at FF are scan inputs. The hand-off views were written one corner a
session and read back.

Weaknesses
----------

* Hold repair inserted 16,576 buffers, nearly all on scan inputs, whose
  chains are stitched by placement before the tree is built. Stitching by
  clock leaf after the tree would cut most of them. It was not tried, since it
  changes the layout after the whole sign-off run.
* The stage-balance figure rests on placement. The WR stage's worst path runs
  from the front end's ``swap_round`` and has moved by up to 53 ps between
  placements of nearly the same netlist.
* Setup margin at SS is 10.5 ps, so any change to the layout must be judged
  again at the routed stage.
