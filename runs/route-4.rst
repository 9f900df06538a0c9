route-4
=======

The first layout that meets the clock and routes clean: commit ``92a594d``,
full flow from synthesis to GDS on 8 threads in about 8 minutes.

Clock tree
----------

Every memory took one to three trim buffers (``clock_post`` lines in the tree
stage's log), and ended between 364 and 395 ps against a register median of
376 ps at placement. On the final layout with its extraction, at SS::

    arrival  sinks      earliest    latest      skew
    nominal  register      319.5     364.1      44.6
    nominal  memory        320.8     365.7      44.9
    nominal  all           319.5     365.7      46.2
    derated  all           335.5     384.0      48.5
    PASS insertion delay 365.7 ps (limit 380), skew 46.2 ps (limit 60)

Routing and timing
------------------

=====================================  =====================
item                                   value
=====================================  =====================
router violations                      0
setup WNS, SS, extracted               +20.2 ps, 0 failing ends
hold WNS, FF, extracted                +2.6 ps, 0 failing ends
hold WNS, SS, extracted                +15.2 ps
global route, before repair            overflow on 210 edges (183 on M6), all within free tracks
flow's static drop (final report)      VDD 32.8 mV, VSS 31.5 mV, fed over every M9 strap
=====================================  =====================

The worst setup end is ``u_z_engine.slot_growth[11]`` and the worst hold end
at FF is the X edge-growth memory's ``wd_in[47]``. Global routing estimated
-52 ps during its repair, which extraction after detailed routing did not
confirm. The equivalence check proved the routed netlist, chains stitched,
equal to the RTL.

The whole sign-off run on this layout is recorded in ``signoff-1``.
